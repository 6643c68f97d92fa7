Spare cells against release 1.2
===============================

Run spares-1 is ``make final`` on the spare flow (8ed3bde) with the RTL of
release 1.2, at 900 MHz, four threads, in a build folder of its own. The RTL,
synthesis and floorplan are those of release 1.2, so every difference below
comes from the 736 spare cells and what they did to the placement, the clock
tree and the repairs. The release 1.2 figures come from the closing run's
build (close-4, 00ea80a). The flow without spares, run in this folder first,
gave the same placement classes to the tenth of a ps.

Placement by class
------------------

Worst setup path of each class at SS in functional mode after placement, from
flow/report_classes.tcl (3_report_classes.log):

================================================  ===========  ===========
Class (worst path)                                1.2          spares-1
================================================  ===========  ===========
forwarding loop, P2 half                          +206.9 ps    +206.4 ps
forwarding loop, P1 half                          +398.4 ps    +396.0 ps
top-line SRAM read into the lanes                 +710.4 ps    +710.7 ps
column SRAM read                                  +719.3 ps    +717.7 ps
SRAM inputs                                       +468.6 ps    +467.2 ps
port inputs (ipm_ready)                           +68.0 ps     +67.6 ps
port outputs (syn_ready)                          +49.3 ps     +47.4 ps
other clk paths (strength lanes' far compare)     +12.5 ps     +13.6 ps
fab_clk                                           +328.4 ps    +327.5 ps
rp_clk                                            +4,327.1 ps  +4,327.3 ps
clk to fab_clk                                    +766.7 ps    +766.8 ps
fab_clk to clk                                    +565.5 ps    +565.0 ps
clk to rp_clk                                     +979.6 ps    +979.7 ps
rp_clk to clk                                     +260.2 ps    +265.9 ps
rst_n                                             +894.5 ps    +894.6 ps
placed functional cells                           49,062       49,062
spare cells                                       none         736
================================================  ===========  ===========

The spares are placed after global placement and repair, so the functional
cells stand where they stood, and the detailed placer only makes room for the
clusters. Every class moved by 2.4 ps or less, except rp_clk to clk, which
gained 5.7 ps, so nothing needed changing at placement.

Congestion did not grow. The last global route overflows 118 tracks on 118
gcell edges against 140 on 139 in release 1.2, and make congestion-report
counts 97 overflowing edges against 120, of which 7 lie over the south SRAM
row in both (worst overflow 1) and none over the north row.

Routed
------

=====================================  ===========  ===========
Figure, flow's final report            1.2          spares-1
=====================================  ===========  ===========
setup, worst slack at SS               +69.9 ps     +59.0 ps
hold, worst slack at FF                +6.1 ps      +6.5 ps
clk sinks of the tree builder          12,525       12,617
clock leaf buffers (clkbuf_leaf)       777          881
hold cells at global route             3,403        3,681
functional cells after routing         53,711       53,893
spare cells after routing              none         736
router DRC, antenna violations         0, 0         0, 0
=====================================  ===========  ===========

The tree took all 92 spare flops. clk has 92 more sinks, and every spare flop
hangs on a clknet_leaf net. The SRAM clock feeds were chosen among 163
functional leaves, and each came 135 to 154 ps ahead of its nearest one.

The functional cells grew by 182 after routing, to 53,893 against the size
report's bar of 53,900, 7 cells under it. The growth is in the tree and in
hold repair: 104 more leaf buffers for the spare flops and the tree built
round them, 278 more hold cells at global route (clk registers 1,034 against
881, SRAM inputs 55 against 7), and 219 rebuffer cells from the repair after
the tree, which had put in none in release 1.2. The spare cells themselves
are not counted in the bar (size report: ``spare_cells_final 736 (1.37% of
the functional cells, 87.2 um2, spare_*)``).

Sign-off timing, ``signoff run --only slack``, failed on one end out of
28,083: hold at FF in both modes misses by 0.115 ps, from scan_in[5] to the
SI pin of u_topline.slice_enable[4], a register between the top-line SRAMs
on a late leaf (162 ps against the port's reference arrival of 141 ps).
Setup is +66.3 ps. The flow's hold ECO had not seen that end, because its own
extraction put it above the 6 ps margin (HOLD_ECO_MARGIN). In release 1.2
the worst hold at FF was +5.3 ps.

::

    fail hold/func/FF: -0.000115 ns (at least 0), scan_in[5] to u_topline.slice_enable[4]$_SDFF_PP0_/SI; 1 of 28083 endpoints miss, by 0.000115 ns in all
    figures: period_ns=1.111 setup_slack_ns=0.0663 hold_slack_ns=-0.000115

Checks
------

=================================  ===========================================
Check                              Result on spares-1
=================================  ===========================================
make layout-check                  pass: 736 cells in 46 clusters, none in the
                                   band, 92 spare flops off the chains
make layout-check-broken           fails as it must: the left-out flop is on
                                   no chain
make equivalence                   equivalent, with the spares in the netlist
make scan-sim                      pass: 10 chains, 13,277 scan flops, 0 wrong;
                                   92 spare flops, 0 chained, 0 not tied
make scan-sim-broken               every copy fails; loose.v (a functional
                                   flop tied like a spare) is unchained
make size-report                   pass, 53,893 functional cells
make spare-map                     46 clusters of 16, reach 17.4 um outside
                                   the SRAM rows
shift view at FF                   13,277 scan flops shifting, 92 spare flops
                                   tied
signoff --only slack               fail, hold at FF by 0.115 ps (above)
=================================  ===========================================

Not run on this layout: the whole sign-off, the other view sessions and the
Liberty check, the reset simulation, the chip harness and make ci.

With the ID register
--------------------

Run spares-2 is the same flow with the ID register merged (b021947), so its
synthesis differs from release 1.2 and its figures mix both changes. The
placement put a spare TIEHI beside each of the four metal revision tie cells,
0.32 to 0.86 um away in the routed layout (make spare-map).

=====================================  ===========  ===========  ===========
Figure                                 1.2          spares-1     spares-2
=====================================  ===========  ===========  ===========
worst placed class (other clk)         +12.5 ps     +13.6 ps     +70.1 ps
port inputs at placement (ipm_ready)   +68.0 ps     +67.6 ps     +30.7 ps
placed functional cells                49,062       49,062       49,205
last global route overflow, tracks     140          118          115
overflowing edges over the south row   7            7            5
hold cells at global route             3,403        3,681        3,292
functional cells after routing         53,711       53,893       53,706
spare cells                            none         736          740
final report, setup at SS              +69.9 ps     +59.0 ps     +75.3 ps
final report, hold at FF               +6.1 ps      +6.5 ps      +6.0 ps
sign-off setup, hold (--only slack)    +77.4, +5.3  +66.3, -0.1  +84.2, +5.5
=====================================  ===========  ===========  ===========

Every other class kept over 200 ps at placement but the port inputs, which
lost 37 ps on the same path (ipm_ready into u_out) and still pass. The tree
took all 92 spare flops again (12,617 clk sinks), and sign-off timing passed
all 42 items::

    PASS  slack        42 of 42 items passed, 584 s
    figures: period_ns=1.111 setup_slack_ns=0.084227 hold_slack_ns=0.005474

The checks on spares-2 gave what they gave on spares-1: the layout check
passes (740 spare cells, 736 of them in 46 clusters) and its broken run
fails, the placed netlist is equivalent to the RTL, the scan shift passes
with 92 spare flops tied and off the chains and every broken copy fails, the
size report passes with 53,706 functional cells (194 under the bar), and the
shift view at FF holds 13,277 scan flops shifting and 92 spare flops tied.
make spare-map passes, and spare-map-broken fails as it must on a copy
without the first partner::

    metal_revision_0 MISS: spare_metal_revision_0_tiehi is not placed

runs/spare_map.txt is the cluster list of this layout.

The hold miss of spares-1 did not come back here, but its cause stands: the
flow's hold ECO judges ends by its own extraction, which on that layout read
one port end more than 6 ps better than sign-off did, and the 1.2 layout met
hold at FF by 5.3 ps only. A spare layout moves the clk tree (92 more sinks),
so each later layout should be held to sign-off's slack check.


The band and the port ends
--------------------------

Spares-2 kept the clusters out of a band across the whole core, from the
south edge to the top of the staging SRAMs, which left the 3,400 registers
beside the pair (read FIFO and decompressor to the west, compressor and
write FIFO to the east) up to 48.7 um from a cluster. The global route's
overflow in that band lies at the pair's pin faces and over the pair
(x = 82.6 to 129.4 um), so run spares-3 stops the band 10 um beside the pair
(SPARE_BAND_SIDE). Clusters then stand in the lower corners, and the spare
map reads::

    spare_reach_worst_um 17.5 (10107 registers outside the SRAM rows)
    spare_reach_sram_row0_worst_um 20.8 (3400 registers in y 2.16 to 48.96 um, 3400 of them within 25 um)
    spare_reach_sram_row1_worst_um 53.1 (5 registers in y 113.52 to 155.52 um, 0 of them within 25 um)

The five registers over 25 um are slice enables in the top-line channels,
whose soft blockages keep every cluster out. Global-route overflow fell to
74 edges, 4 of them in the south band (x = 82.6 to 149.3 um), none on a
cluster.

Sign-off timing of spares-3 passed, but with hold at FF of +0.2 ps, on the
same kind of end that spares-1 missed::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_topline.slice_enable[4]$_SDFF_PP0_
    0.0002   slack (MET)

The next four ends were also fed from input ports (scan_in[2], syn_data[127],
scan_in[5], syn_data[125]). On these paths the flow's hold ECO reads about
6 ps more slack than sign-off's FF corner, which the 6 ps HOLD_ECO_MARGIN
just covers elsewhere. Run spares-4 gives ends fed from an input port a
margin of their own, HOLD_ECO_PORT_MARGIN = 12 ps: 22 ends took one delay
cell each, 16 of them from ports, and sign-off read::

    PASS  slack        42 of 42 items passed, 518 s
    figures: period_ns=1.111 setup_slack_ns=0.10584 hold_slack_ns=0.004975

==================================  ============  ============  ============
Figure                              spares-2      spares-3      spares-4
==================================  ============  ============  ============
registers over 25 um from a         3,403         5             5
cluster (all in the top-line
channels for spares-3 and 4)
global-route overflow edges         115           74            74
functional cells after routing      53,706        53,659        53,673
sign-off setup, hold (ps)           +84.2, +5.5   +105.8, +0.2  +105.8, +5.0
==================================  ============  ============  ============

Spares-4 is the layout of the closing run (runs/release.rst).

Metal-only ECO rehearsals
=========================

We rehearsed the physical half of the ECO stage before the logic half had an
edit list: first on the release 1.2 base with two hand-made reconnections,
then on the base with spare cells (branch spares at 8ed3bde, merged in 81b574d) with a
spare NAND2 put between two nets. Every run used four threads.

Why the other nets are held
---------------------------

Routing an ECO on the routed database with the touched nets' wires destroyed
lets the router move neighbours and clock trunks as well. The route session
therefore reads the signed-off DEF in a scratch session, makes every net that
the edits leave alone a special net whose shapes are special wires, and
routes only the touched nets. Their entries are then spliced into the base
DEF, which the flow's final steps read as variant ``eco``. The reserved M7
tracks are blocked again from flow/reserved_tracks.tcl, since the final DEF
carries no blockage. Moving those blockages out of the floorplan hook left
the base's 6_final.def byte-identical (sha256 62612ebe...).

Rehearsal on release 1.2
------------------------

``make eco ECO_EDITS=eco/rehearsal_edits.json`` moved the A inputs of
u_col_enc._2964_ and u_bs_ctrl._5742_ to two nets driven about 10 um away.
It ran with the scripts of 5be5071, before the base's timing looked up
output ports (4329690), so the base's figures below miss one port end. The
route check read::

    eco_nets_touched 4
    eco_nets_rerouted 4
    eco_nets_reconnected 4
    eco_nets_changed_off_list 0
    eco_clock_nets 1424
    eco_clock_nets_changed 0

The sign-off command's frozen check, run on the same ECO with the base's
synthesis netlist in place of the logic half's, passed all five kept items
with 0 cells added, removed, resized or moved and nets_rerouted 4. The
router's report of the touched nets held no violation (95 um of new wire,
none on M7). The whole target, from the fingerprint check to the platform
check, took 2 min 33 s. Of that, the route session itself took 10 s, most of
it reading the DEF and turning 1,292,736 wire shapes of 56,634 nets into
special wires.

=====================================  ==========  ==========
Changed ends (32), flow corners        Base        ECO
=====================================  ==========  ==========
worst setup, ps                        177.0       177.0
worst hold, ps                         16.4        14.5
largest hold change, held[312] D, ps   46.4        26.9
design setup / hold, ps                69.9 / 6.1  69.9 / 6.1
=====================================  ==========  ==========

The ECO's views by the base's rules read setup and hold at each corner:

=======  ==================  ==================
Corner   func setup / hold   shift setup / hold
=======  ==================  ==================
SS       69.9 / 22.3         219.0 / 22.3
TT       191.5 / 12.9        332.7 / 12.9
FF       243.6 / 6.1         396.9 / 6.1
=======  ==================  ==================

The track report read 0 on all six counts on the ECO's GDS and abstract, and
the platform check 0 traces.

Rehearsal with a spare cell
---------------------------

On the merged base, eco/spare_edits.json connects spare_c05_nand2_0's inputs
to u_col_enc._1416_ and u_col_enc._1608_ and its output, through the new net
eco_n1, to pin B of _19165_. That touches five nets, the cluster's TIELO net
among them. The base differs from release 1.2, so ``make eco`` first stopped
at the fingerprint::

    def_sha256 2d9e3495... differs
    gds_sha256_undated 5678815a... differs
    the base differs from eco/base.fingerprint

With a fingerprint of this base written to the build folder
(``make eco-fingerprint ECO_FINGERPRINT=build/eco/spares.fingerprint``) it
ran through. The run took 3 min 1 s
at 658288c. The route check read 5 nets touched, 5 rerouted and reconnected,
none off the list, and none of the 1,531 clock nets changed. The router
reported no violation for 14 um of new wire. The sign-off command's frozen
check passed all five kept items with nets_rerouted 5 and no cell added,
removed, resized or moved.

=============================================  ===========  ===========
Changed ends (14), flow corners                Base         ECO
=============================================  ===========  ===========
worst setup, ps                                88.2         88.2
worst hold, ps                                 16.1         12.6
setup of event_top_second[15] D, ps            456.8        341.3
design setup / hold, ps                        59.0 / 6.5   59.0 / 6.5
=============================================  ===========  ===========

The setup change is the new NAND2 on that path. The ECO's views read what
the base's views read at every mode and corner, FF hold -1.6 ps included.
That miss is the spare base's own (scan_in[5] to u_topline.slice_enable[4]'s
scan input, -1.55 ps, and u_mvp_ctrl.record[63] D, -1.31 ps, on the base's
FF view), not the ECO's. The track report and the platform check read 0.

Hold repair with spare delay cells
----------------------------------

No changed end missed the 6 ps margin in either rehearsal, and the stage
said so (``eco_hold: no changed end misses 6 ps of hold``). To see the
repair work, we ran the spare rehearsal again with HOLD_ECO_MARGIN=20 on
make's command line, on a variant of its own. The scan input of
u_context.window_top[15] then missed by 7.4 ps with 983.8 ps of setup, so
spare_c05_hb4_0 was put in front of it by reconnection and the route session
ran a second pass with both edit lists. Six nets were touched and rerouted,
none off the list, no clock net changed, and the router reported no
violation. The worst hold of the changed ends went from 12.6 to 22.2 ps.

Checks and their broken runs
----------------------------

==============================  ===========================================
Check                           Broken run
==============================  ===========================================
route check                     one untouched signal wire moved 18 nm
                                (exit 1), one clock wire moved (exit 1), DEF
                                cut short (exit 2)
fingerprint                     DEF with one line more (exit 1), one GDS
                                coordinate moved (exit 1), GDS cut short
                                (exit 2), GDS with new dates only (passes)
track report                    eco/track_broken_edits.json routed without
                                the blockages: 12 M7 shapes on reserved
                                tracks at R0 and 12 mirrored on release
                                1.2, 15 and 15 on the spare base (exit 1)
==============================  ===========================================

Those counts are of the list's first form, which named synthesized gates of
the spare base; from 018f671 its seven connections join spare cells, whose
names hold from one base to the next, and on the release 1.3 base they put
9 and 9 shapes on reserved tracks (close-6, below). The seven long
north-south connections of eco/track_broken_edits.json were chosen because
the router takes M7 for them. Routed with the blockages,
their five M7 segments stood on free tracks.

A base built on eight threads in a folder of its own (``make final
NUM_CORES=8 BUILD=...``, 3 min 17 s) gave a 6_final.def byte-identical to
the four-thread base and a GDS whose undated digest matched, so the
fingerprint check passed on it. The thread count does not change this
layout, and the stop was seen only on a base that really differs (the
spare base above) and on the broken copies.

Rehearsal in the closing run (close-6)
--------------------------------------

Release 1.3's closing run (runs/release.rst) ran the rehearsal after the
base's sign-off on the same build, at 72a67fc: make eco on the edit list
that the logic half wrote from eco/rehearsal.patch, its checks and broken
runs, and the sign-off command on eco/pdec_eco.toml. The patch is applied
to a copy under build/eco/src and is not in the released RTL.

The base matched eco/base.fingerprint::

    def_sha256 62747f6db751f83ab4c5e1ed336513cc122b0f0347ff44b299d08ec3c6f108f3 matches
    gds_sha256_undated ef35639d97a61d33fa5fbaea70f202271403e425588df584c8e71d6ec6434437 matches

The edit list (build/eco/report.txt) changes two registers and one tie:
u_regs.id_write_q is new, u_regs.rdata_q[6] reads it, and the L pin of
u_regs.u_metal_revision_0.g_cell.u_cell leaves its net to the spare TIEHI
beside it. 28 connections, one disconnection and nine new nets, on ten
spare cells:

==================  =====  ==============================================
Spare kind          Used   Cells, place in um
==================  =====  ==============================================
NAND2x1             2      spare_c00_nand2_1 (44.3, 106.9),
                           spare_c11_nand2_0 (41.7, 90.7)
NOR2x1              2      spare_c09_nor2_0 (68.5, 95.0),
                           spare_c11_nor2_1 (42.9, 90.5)
AOI22x1             1      spare_c11_aoi22_0 (41.9, 91.5)
INVx1               3      spare_c00_invx1_0 (45.8, 106.9),
                           spare_c08_invx1_0 (84.5, 96.4),
                           spare_c11_invx1_0 (43.0, 91.3)
SDFHx1              1      spare_c11_sdfh_1 (43.8, 91.8), the new register
TIEHIx1 (partner)   1      spare_metal_revision_0_tiehi
==================  =====  ==============================================

The cells stand in clusters c00, c08, c09 and c11, beside the register
port's logic. No spare delay cell was needed. make eco-check proved the base
with the list applied equal to the copy's synthesis (EQUIVALENT, with
registers free and scan_en and scan_mode at 0).

The route session held 56,626 nets (1,302,756 shapes) as fixed metal and
routed the 23 touched nets: 479 um of wire (M2 17, M3 18, M4 129, M5 181, M6
118, M7 14 um), with no router violation. The route check read::

    eco_nets_touched 23
    eco_nets_rerouted 23
    eco_nets_reconnected 23
    eco_nets_changed_off_list 0
    eco_clock_nets 1714
    eco_clock_nets_changed 0

The 23 are the nine new nets, nine base nets that gain a pin (among them
the address decodes, the write strobe, the core reset term, a scan_en branch
for the spare flop's SE and the revision net, which takes the spare TIEHI's
output once its TIELO has left it), the tie net that fed rdata_q[6]'s D,
which loses that pin, and the four clusters' TIELO nets, whose spare inputs
left them.

Timing of the 221 ends in the fan-out of the touched nets, flow corners
(flow/eco_hold.tcl), and the design's worst:

=====================================  ===========  ===========
Figure                                 Base         ECO
=====================================  ===========  ===========
changed ends, worst setup, ps          240.8        241.8
changed ends, worst hold, ps           20.6         20.6
design setup / hold, ps                98.7 / 6.3   98.7 / 6.4
=====================================  ===========  ===========

The ECO's views by the base's rules, against the base's views:

=======  ==========================  ==========================
Corner   func setup / hold, base     func setup / hold, ECO
=======  ==========================  ==========================
SS       98.7 / 19.4                 98.7 / 19.6
TT       221.9 / 10.5                223.4 / 11.2
FF       266.3 / 5.0                 265.8 / 4.0
=======  ==========================  ==========================

The shift views read the same hold, with 91 spare flops tied and one used.
The ECO's track report read 0 on all six counts on its GDS and abstract, and
the platform check 0 traces. make eco took about 4 min 40 s, from the end of
the base's sign-off to the end of its platform check (the build's file
times), most of it the plan's simulation and the views.

The sign-off command on eco/pdec_eco.toml passed, with the frozen check
judging the ECO's layout against the base's 6_final.def::

    PASS  frozen       5 of 5 items passed, 359 s
    PASS  slack        42 of 42 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 3257 s
    PASS  drc          3 of 3 items passed, 3392 s
    PASS  gatesim      24 of 24 items passed, 3623 s
    PASS  mutants      2 of 2 items passed, 3629 s
    PASS  ir           2 of 2 items passed, 3681 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45266 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9460.5 wire_length_um=4.8722e+05 power_mw=56.305 period_ns=1.111 setup_slack_ns=0.10584 hold_slack_ns=0.005727 timed_endpoints=43708 exceptions=15 excepted_endpoints=4266 max_delays_ns=12.778
    SIGNOFF PASS pdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's five kept items, base_layers, ports, pins, pin_order and
outline, read 0 changes each. Setup at SS is the base's, +105.8 ps on the
same path (u_col_dec.pointer[5] to u_col_dec.u_b_gate). Hold at FF reads
+5.7 ps (u_mvp_ctrl.first_l0_pic[3] to u_regs.flags_q[3]'s SI) against the
base's +5.0 ps on scan_in[0] to u_topline.slice_enable[0]. The ECO's written
constraints (build/eco/views/pdec.sdc) time the input ports from another
reference register than the base's (u_mvp_lane1.p1_difference[20] against
u_context.event_left_first[58] for bs_ready), the clk pin nearest the mean
register arrival on each database, which may move the port ends' budgets;
that this is why sign-off's port end moved was not confirmed. The ECO's
views read 4.0 ps at FF with the view sessions' own constraints, and the
cause of the difference from sign-off's 5.7 ps was not traced either. The equiv check proved
13,418 registers' next states and all 350 compared outputs equal to the
ECO's synthesis. The bench, coverage and mutant checks ran from the ECO's
design file, build/eco/design.json, whose sources and bench are the patched
copy's, and passed.

The broken runs of close-6 each failed as they must: the route check on a
moved signal wire, a moved clock wire (clknet_0_u_bs_ctrl__1328_, 18 nm)
and a cut DEF; the fingerprint on a changed DEF, a moved GDS coordinate and
a cut GDS (a GDS with new dates passed); the edit-list steps on a spare list
without SDFH and on a list short of its last connection; and the track
report on eco/track_broken_edits.json routed without the blockages, which
put 9 M7 shapes on reserved tracks at R0 and 9 mirrored. By hand, make
eco-config-check failed on a copy of eco/pdec_eco.toml with one space added
("is stale: run make eco-config").

Rehearsal in the closing run of release 1.4 (close-9)
-----------------------------------------------------

Release 1.4 is a new layout of the mended RTL (runs/rtl_faults.rst), and
eco/base.fingerprint names it (def_sha256 36792282...). The rehearsal's
patch is the same change as before, with the ID register's release field of
1.4 in its context lines. Its plan first stopped on this base, because a tie
cell of the new synthesis (_21014_, TIELO) had the number of an INVx1 of the
base synthesis, and scripts/eco_patch.py compared tie cells by name. It now
compares by name only the metal revision cells, whose wrappers keep their
names; every other tie cell is ordinary logic of its netlist.

In close-9 (34dac4b) the base matched the fingerprint, and the edit list
changes the same two registers and one tie as on release 1.3: 27
connections, one disconnection and nine new nets, on ten spares (four
INVx1, two NAND2x1, one NOR2x1, one OAI22x1 and one SDFHx1 in clusters c07,
c09, c11 and c21, and the revision bit 0's TIEHI). The check found the
patched base equal to the new synthesis in every register's next state
(random patterns, the two changed registers proved by the solver) and the
equivalence checker said EQUIVALENT. From the stage's log::

    eco_nets_touched 22
    eco_nets_rerouted 22
    eco_nets_changed_off_list 0
    eco_clock_nets 1518
    eco_clock_nets_changed 0
    eco_route_drc_violations 0
    eco_hold: no changed end misses 6 ps of hold
    eco_hold_spare_delay_cells 0

The track report read 0 upper-layer shapes in the ECO's GDS and LEF, and
the platform check 0 traces. The sign-off command on eco/pdec_eco.toml gave SIGNOFF PASS (29 checks passed, the frozen check 5 of 5 among them, with no change to the base's layers, ports, pins, pin order or outline).

Rehearsal in the closing run of release 1.5 (close-11)
------------------------------------------------------

Release 1.5 is a new layout of the RTL with the read-port mend
(runs/read_port.rst), and eco/base.fingerprint names it (def_sha256
fc88d2e6...). The rehearsal's patch is the same change, with the ID
register's release field of 1.5 in its context lines.

In close-11 (7cce0b5) the base matched the fingerprint, and the edit list
changes the same two registers and one tie: 27 connections, one
disconnection and nine new nets, on ten spares (four INVx1, two NAND2x1, one
NOR2x1, one OAI22x1 and one SDFHx1 in clusters c00, c08, c13 and c21, and the
revision bit 0's TIEHI). The check found the patched base equal to the new
synthesis in every register's next state and the equivalence checker said
EQUIVALENT. From the stage's log::

    eco_nets_touched 22
    eco_nets_rerouted 22
    eco_nets_changed_off_list 0
    eco_clock_nets 1308
    eco_clock_nets_changed 0
    eco_route_drc_violations 0
    eco_hold: no changed end misses 6 ps of hold
    eco_hold_spare_delay_cells 0

The track report read 0 upper-layer shapes in the ECO's GDS and LEF, and
the platform check 0 traces. The sign-off command on eco/pdec_eco.toml
gave SIGNOFF PASS (29 checks passed, the frozen check 5 of 5 among them,
with no change to the base's layers, ports, pins, pin order or outline).

In close-10 (0573b2e), on the same base, the stage itself gave the same
figures, but eco/pdec_eco.toml still lacked the crossing that the read-port
mend added to signoff/pdec.toml: eco-config-check failed, and the sign-off
command's crossings check on the rehearsal failed on
u_read_fifo.g_read_stream.core_open. 7cce0b5 writes the copy again.

Not checked
-----------

Antennas of the rerouted nets are not checked by the stage (the kit has no
antenna rules, and the sign-off command's antenna check is not applicable).
The spare flop that becomes a register stays off the scan chains, so the
new register is not observed by scan. The rehearsal was signed off at the
900 MHz grade only.

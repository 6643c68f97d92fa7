The fab_rd_valid setup arc
==========================

Release 1.0 left one arc of the timing models outside the Liberty check's
2 ps: the setup of fab_rd_valid against a rising fab_clk, which the models gave
6.21 ps (SS), 4.56 ps (TT) and 3.31 ps (FF) below the routed block's own
timing. These runs trace it, fix it and deal with the delay cells that hold
repair had put on the ports.

Trace
-----

``make arc-trace`` (flow/views/arc_trace.tcl) times the port's worst setup
path at each corner under the conditions of the model's first table entry
(no uncertainty, ideal input edges, no load), once as the block times it and
once with the timing arc from CON to SN of every full and half adder
disabled. On the release 1.0 layout (close-1 at 267c0a2) the second figure is
exactly the model's:

======  ==============  =====================  ==========  ==========
Corner  block, rise     without CON to SN      model       difference
======  ==============  =====================  ==========  ==========
SS      360.32 ps       354.11 ps              354.11 ps   6.21 ps
TT      257.10 ps       252.54 ps              252.54 ps   4.56 ps
FF      204.68 ps       201.37 ps              201.37 ps   3.31 ps
======  ==============  =====================  ==========  ==========

The falling edge agreed in both (337.57 ps at SS). Stage by stage at SS, the
two paths are the same up to the second full adder of the read FIFO's
occupancy subtractor (input slew 0, loads in fF, times in ps):

=============================  =====  =====  ======  ====================
Stage                          Load   Slew   Delay   Arrival
=============================  =====  =====  ======  ====================
input393 BUFx3 (port buffer)   0.66   7.68   12.43   12.51
_0224_ AND4x2                  3.00   29.43  36.32   48.88
_0225_ AND3x4                  3.05   19.20  28.64   78.07
hold7691 HB1xp67               4.00   76.23  52.28   130.52
_0344_ OR2x2 to _0379_ NAND2   2.19   31.76  19.47   214.93
_0380_ FAx1 CI to CON          1.54   39.64  24.73   239.77
_0381_ FAx1 CI to CON to SN    0.71   40.21  48.68   288.52 (block)
_0381_ FAx1 CI to SN           0.71   40.21  42.47   282.31 (model)
hold7686 HB4xp67 to in_ready   0.59   26.18  76.32   459.20 / 452.99
=============================  =====  =====  ======  ====================

The adder's sum output SN is timed from its carry output CON as well as from
its inputs (the kit's FAx1 and HAxp5 both have that arc), and the block's
timing takes the later of the two. The model writer does not follow an arc
between two outputs of one cell, so it stated the next worst path, 6.21 ps
shorter. The delay cell with the 76 ps edge was not the cause: with hold7691
swapped for an HB4xp67 in the same session, block and model both moved by
42 ps and still differed by 6.21 ps. tools/log_excerpts.rst has the tool's
side of this, and the stand-in that was tried and rejected.

Fix
---

The port reached in_ready through the subtractor because the occupancy was
worked out after the pointer had taken the beat at this edge
(``fab_bin_next - core_bin_seen``). The read FIFO (610e486) now compares the
occupancy of the registered pointers with 7 and with 8, and the beat taken
at this edge only selects between the two results. Behaviour is unchanged:
``make equivalence`` proved the placed netlist equal to the RTL (EQUIVALENT)
and the bench passed 17 of 17 (``signoff run --only lock,design,bench``).

On the layout of 91aeeac (run arc-1) the worst setup path of fab_rd_valid
now ends at a FIFO entry's clock gate through AND gates and three delay
cells, and the model agrees with the block at every corner:

::

    arc_trace SS block rise setup_ps 373.11
    arc_trace SS without_carry_to_sum rise setup_ps 373.11
    fabric   setup   134   373.11   -0.01   (SS)
    fabric   setup   134   260.87   -0.01   (TT)
    fabric   setup   134   197.29   +0.01   (FF)

Delay cells at the ports
------------------------

The trace also showed what the fab_clk and rp_clk classes of hold repair had
done at the ports. Allowed any HBnxp67, the repair resized port buffers into
delay cells, so that on the layout of 610e486 the first cell behind 69 inputs
(fab_rd_data 40, rp_wdata 15, rp_addr 8, scan_in 3 and rp_req) and the last
cell before 41 outputs was an xp67 delay cell. Such a cell's delay moves with
the chip's driver or load, which the block cannot know. flow/hold_repair.tcl
(91aeeac) now holds the 584 port buffers and the 616 port nets with
set_dont_touch while it repairs, so that delay goes in behind the port
buffer. fab_rd_valid itself had kept its BUFx3 port buffer.

The same commit lets clk paths take delay cells where 100 ps of setup slack
stays (CORE_DELAY_SETUP_MARGIN). The read FIFO change alone had moved the
routed cell count from 53,772 to 54,443, over the 53,900 bar of the size
report, with 3,993 hold cells, because a small netlist change reshuffles the
tree and the repair. With the delay cells on clk paths that have room:

=============================  ===============  ===============
Figure                         610e486          91aeeac (arc-1)
=============================  ===============  ===============
hold cells, clk (two passes)   1,594            1,021 + 139
hold cells, rp_clk, fab_clk,   1,126            1,164
SRAM inputs
hold cells, scan inputs        1,161            1,217
standard cells after routing   54,443 (miss)    53,672
setup at global route, SS      not recorded     +118.1 ps
sign-off setup, func SS        not run          +149.2 ps
sign-off hold, FF              not run          +4.6 ps
=============================  ===============  ===============

The sign-off figures are from ``signoff run --only slack,electrical`` on that
layout (42 of 42 slack items, 13 of 13 electrical items).

Adders in other port cones
--------------------------

The read FIFO was not the only port path through an adder. On the layout of
1babd2f (run arc-2, with the north and south pins on M7, runs/harness.rst) the
Liberty check failed on the setup of mv_ready (fall) at SS, model 2.09 ps
below the block, and ``make arc-trace TRACE_PORT=mv_ready TRACE_CLOCK=clk``
read the same cause: 35.47 ps as the block times it and 33.38 ps without the
carry-to-sum arcs. The path runs from the port buffer through an OR2 into the
carry input of a full adder in the output stage's pending count, and out of
its sum. A walk of every port's cone (get_fanout from each input to the
first registers, get_fanin from each output) found 25 adders in port cones:
behind bs_ready (9), ipm_ready (5), rp_req and rp_write (3), fab_wr_ready,
syn_valid and syn_data[127:125] (2) and mv_ready (1), and in front of
syn_ready (3). Which of them lies on a port's worst path changes from layout
to layout, so they are taken out all together.

flow/port_adders.tcl (2a830a5), run from the floorplan hook, rebuilds each
adder in a port cone from plain gates: the inverted carry as MAJx2 and
INVx1, the inverted sum as XOR2x1 and XNOR2x1 (a half adder as NAND2x1 and
XNOR2x1). Adders behind registers stay. On the layout of 2a830a5 (arc-3)
the walk finds no adder in any port cone, the placed netlist is equivalent
to the RTL (EQUIVALENT), the router closes with 0 violations and the block
has 53,715 standard cells.

Long paths of the register port
-------------------------------

On the same layout the check failed on rp_ack's clock-to-output maximum at
SS, where the model is 2.25 ps (rise) and 2.57 ps (fall) slower than the
block (1,669.55 against 1,667.30 ps). The path runs from the rp_clk reset
synchronizer through 24 hold cells, which the 300 ps hold uncertainty of
rp_clk asks for, to the port. Read without parasitics the two still differ
by 2.73 and 2.56 ps, so the difference is in the cells, not the wires, and
it is on the slow side. On the arc-1 layout syn_ready's clock-to-output at
TT showed the same kind of difference (model 3.39 ps slower; only the clock
port's own slew moves the block's figure there). The model writer's cell
delay on these paths was not traced further.

Port buffers at their pins
--------------------------

The check beyond the first table entry (runs/views.rst) found a second cause
on the layout of 8204937: the setup of mv_ready, rp_req and rp_write fell up
to 3.01 ps below the block's own timing once their pins saw a slew. Each pin
reached its input buffer over about 9 fF of wire, whose delay grows with the
slew of the edge, while the model keeps the wire delay of an ideal edge.
Global placement had put those buffers where their logic pulled them.
flow/port_buffers.tcl (a7d5aba), run before detailed placement, sets every
port buffer down at its pin, and detailed placement legalizes it there.

On the layout of 0ea9cdc with that hook (run pb-1, in a checkout of its own)
``make -j 3 views liberty-check`` passed every model of both modes at all
three points in 10 min 28 s:

::

    mode   corner  point          values  over     setup      hold  clock to output
    func   SS      ideal            2334     0     +0.29     -0.01            +1.62
    func   SS      environment      2334     0     +0.38     -0.17            +1.55
    func   SS      heavy            2334     0     -0.33     -0.01            +1.62
    LIBERTY PASS: every arc within 2 ps at every point

The same layout routed with 0 violations at 52,957 standard cells, with
+101.5 ps of setup and +1.4 ps of hold at global route. The clock-to-output
figures of rp_ack stayed inside 2 ps there (largest +1.62 ps at SS).

Shift models and the scan flops' D pins
---------------------------------------

On the layout of a7d5aba, and again on the release layout (close-3), the
shift models stated the setup of rp_req and rp_write against rp_clk up to
7.67 ps (SS), 5.10 ps (TT) and 3.88 ps (FF) above the block's own shift
timing, at all three port conditions, while the functional models agreed
within 1 ps on the same arcs. The worst paths of both ports end on the D pin
of a scan flop in the register port (u_regport.queue_count_q[2], SDFHx1).
At SS, rise:

================================================  ==========
Session                                           setup, ps
================================================  ==========
block's own timing, func and shift                983.94
functional model                                  983.95
shift model (scan_en held at 1)                   991.29
shift constraints with scan_en held at 0          983.95
================================================  ==========

OpenROAD's timer, on the same path with the constraints of each mode, takes
19.27 ps of library setup at the flop in both modes, as the block's timer
does. The kit gives that D pin setup arcs conditioned on !SE and one without
a condition. Under scan_en held at 1 the model writer takes another of them
than the timers do, which both keep the arc of functional mode. The model is
the slower one, and in shift mode those D pins capture nothing. Writing the
shift models with scan_en at 0 would remove the difference, but the models
would then no longer be shift-mode models, so that was not done. The row
stands in signoff/pending.

For release 1.2 this explanation was found wrong: both sides take the same
unconditioned arc, and the model writer takes a later data arrival at that D
pin instead. Shift mode now disables the scan flops' CLK to D checks, and the
row left signoff/pending (runs/views.rst, Shift models at the scan flops' D
pins).

Release 1.4: hold cells on the mended RTL, and clock gate copies
================================================================

The first layouts of the mended RTL (runs/rtl_faults.rst) came out over the
size report's bar of 53,900 functional cells after routing, because of hold
cells. Release 1.3 rebuilt the same day from v1.3 (run r13-rebuild, whose
6_final.def equals the release fingerprint) had 3,013 hold cells and 53,673
functional cells.

==============  ========  ==========  =========  ==============================
Run             Commit    Hold cells  Cells      Note
==============  ========  ==========  =========  ==============================
r13-rebuild     72a67fc   3,013       53,673     release 1.3 layout, rebuilt
layout-14a      fb06f39   3,792       54,459     mends without the second FIFO
                                                 change
cts-skew-14     fb06f39   3,886 (1)              tree skew limited to 15 ps
cts-notime-14   fb06f39   4,005 (1)              tree built without timing
layout-14b      d99dd06   3,918       54,119     all mends
margin-8-14     d99dd06   3,969 (1)              HOLD_SLACK_MARGIN 8 ps
gate-copy-14    d99dd06   3,337       53,387     clock gate copies
layout-14c      ca90ee7   3,524       53,923     clock gate copies, spares
                                                 clear of the south band
==============  ========  ==========  =========  ==============================

(1) Inserted by hold repair after the tree; the run was not taken further.

Cause
-----

The extra cells were on D pins of clk registers in u_bs_ctrl (55 to 243),
u_context (187 to 320), u_out (0 to 121), u_syntax_in (112 to 197) and
u_mvp_ctrl (257 to 320), counted by the first end each cell reaches. The
scan-input and rp_clk and fab_clk classes barely moved. The RTL changes moved
the placement a little, and the tree builder then fed its four quadrant
buffers straight from the root, where release 1.3 had split two ways first.
Gated register groups a few um apart came to hang from different quadrants,
so their hold paths shared only clkbuf_0_clk, and the fast corner's derate on
the long uncommon part of the clock path was not given back (clock
reconvergence pessimism 4 ps against 12 ps on release 1.3). With the tree
built and before any repair, 876 clk ends under the 12 ps hold margin had
launch and capture splitting at the root or one level below with a clock
gate on the path (745 of them between registers under 10 um apart), against
155 on release 1.3. For example, u_context.event_left_first[22] to
u_bs_ctrl.held[178] runs 2.1 um, launched through clkbuf_2_2 and
u_context.u_gate_event_first and captured through clkbuf_2_3 and
u_bs_ctrl.u_event_gate.

A tighter skew limit evens the branches but leaves the paths split at the
root, and a tree built without timing or a smaller hold margin changed
nothing that mattered (table above).

Fix
---

The tree builder now copies clk's clock gates (CTS_ARGS in flow/config.mk,
with the router's option from tools/tools.mk), so that each copy hangs from
the branch that clocks its registers' neighbours. It copies only where the
gate cell is usable, so
flow/pre_cts.tcl takes ICG* off the cells that the flow may not use for the
tree, and flow/post_cts.tcl bars it again for the repairs. Gates on rp_clk
and fab_clk stay single, because each copy's enable is a new end under those
clocks' 300 and 50 ps of hold uncertainty: copying them too put 171 more
cells in that class.

On the same placement (gate-copy-14 against layout-14b), the hold cells fell
by 581, the clock buffers from about 1,120 to 642, and the functional cells
to 53,387. The hold repair after the tree inserted 1,069 + 152, 911 and
1,120 cells in the core, slow and shift classes, against 1,542 + 175, 930
and 1,178. The flow's final report gave setup +92.4 ps and hold +6.09 ps
(+86.3 and +6.11 before) and global route 112 overflows (122). The hold
cells stayed 324 above release 1.3.

Spare clusters and the miss that remains
-----------------------------------------

gate-copy-14 placed two spare clusters (c35 and c39) on the west and east
edges of the south SRAM band, with 22 of their cells in it, and the layout
check failed. flow/spares.tcl kept the spare margin on the band's north edge
only, while a cluster runs 1.2 um west of its site and 1.8 um east of it. The
band's box now reaches out on both sides by the margin and the cluster's own
extent (layout-14c), and the layout check passes. The moved clusters moved the
tree again: 3,524 hold cells, 852 clock buffers and 53,923 functional cells,
23 over the bar. By module, u_bs_ctrl (115 to 247 hold cells) and
u_mvp_ctrl (298 to 396) took most of the change, on D pins as before and on
scan inputs (the shift class rose from 1,120 to 1,327). This is the release
layout, and the size report's miss stays open. Across these runs the count
moved by several hundred cells with small changes to the placement, so a
further setting chosen by its count alone would not hold; the remaining
cause is the same split of gated groups between branches of the tree.

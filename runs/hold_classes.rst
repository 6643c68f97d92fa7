Hold repair by endpoint class
=============================

Runs route-5 to route-7, BS_LANES 8, ``make final`` on four threads in build
folders of their own, on the RTL and floorplan of route-4 (fb20970). Each
took about five minutes from synthesis to the GDS. They test one cause of the
cell growth that route-4 left: 16,035 hold buffers of BUFx2 size, where the
kit's delay cells (HB1xp67 to HB4xp67) were barred with every other xp cell
by the platform's dont-use list.

route-5 freed the delay cells for every hold repair (the dont-use list on the
command line, without the xp pattern for HB cells). route-6 freed them only
for the scan-input pass of flow/hold_repair.tcl. route-7 (fac750f) repairs in
three classes: clk registers with plain buffers, then rp_clk and fab_clk
registers and the SRAM inputs with the delay cells too, then scan inputs.

=================================  ==========  ==========  ==========  ==========
Figure                             route-4     route-5     route-6     route-7
=================================  ==========  ==========  ==========  ==========
delay cells allowed for            none        all ends    scan ends   slow, SRAM, scan
hold buffers at global route       16,035      9,048       12,475      10,220
of which on shift-only paths       6,644       3,440       3,318       3,337
standard cells after routing       65,782      58,533      62,223      59,742
WNS after the tree, SS             +49.3 ps    +66.5 ps    +39.5 ps    +45.1 ps
WNS at global route, SS            +123.3 ps   +59.1 ps    +127.9 ps   +140.6 ps
final report, setup                +128.4 ps   +46.1 ps    +126.4 ps   +128.1 ps
final report, hold                 +1.8 ps     +6.0 ps     +0.2 ps     +4.8 ps
=================================  ==========  ==========  ==========  ==========

A delay cell gives about 35 ps at the fast corner (hold10103 in route-5:
HB4xp67, 35.3 ps), some three BUFx2 delays, so a link that needs 300 ps of
hold takes nine cells instead of about 25. At the slow corner the same cell
costs setup, and route-5 lost 82 ps of setup at the final report on clk
paths that took delay cells. route-7 keeps those paths on plain buffers and
loses nothing.

Lines from flow/report_stage.tcl at global route, route-7::

    count standard_cells           59742
    count added hold               10220
    hold_buffers clk func                     3146
    hold_buffers rp_clk shift                 1817
    hold_buffers sram func                    1752
    hold_buffers clk shift                    861
    hold_buffers port func                    812
    hold_buffers rp_clk func                  692
    hold_buffers fab_clk shift                659

The rp_clk chain still takes 1,817 cells: 169 links, each with 300 ps of hold
uncertainty in shift. The clk functional class (3,146) comes mostly from the
skew between gated and ungated branches. The sign-off command was not run on route-5 to
route-7.

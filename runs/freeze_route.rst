Route at RTL freeze
===================

Run route-8: the RTL of de71ece (the freeze, with the port reset change of
DR-17), the outline derived from it (8e60876: die 232.544 x 157.68 um, core
229.068 x 153.36 um), the hold classes of runs/hold_classes.rst and BS_LANES
8. ``make final`` on four threads, 5 min 45 s from synthesis to the GDS.

=================================  ==============
Figure                             route-8
=================================  ==============
synthesized cells                  45,001
standard cells at placement        48,682
standard cells after the tree      56,612
standard cells after routing       59,293
hold buffers                       9,634
WNS after the tree, SS             +111.0 ps
WNS at global route, SS            +86.4 ps
worst hold at global route, FF     +7.6 ps
edges over adjusted capacity       62 (none short of raw tracks)
overflow over the SRAM rows        2 edges, south row; 0, north row
router DRC, first pass             7,300
router DRC, last pass              0
final report, setup                +91.1 ps
final report, hold                 +7.4 ps
utilization after routing          56.7%
SLVT share                         1.4%
=================================  ==============

Hold buffers by domain at global route (flow/report_stage.tcl, DR-14)::

    hold_buffers clk func                     2812
    hold_buffers rp_clk shift                 1858
    hold_buffers sram func                    1600
    hold_buffers port func                    776
    hold_buffers rp_clk func                  775
    hold_buffers clk shift                    680
    hold_buffers fab_clk shift                659
    hold_buffers fab_clk func                 204
    hold_buffers clk+sram func                107
    hold_buffers gate func                    105

The setup WNS is 37 ps lower than route-7's on the same scripts. The worst
paths at the final report are on clk. The clock skew that the final report
gives for setup is 366 ps, against 213 ps at route-4's global route; the
outline is 2.9 um wider and 2.2 um taller, and the tree was built afresh.

Against the plan's 49,000 standard cells, the placed count (48,682) is on
target, and the count after routing (59,293) is 21% over it: the hold buffers
alone are 9,634, where the plan budgeted about 4,500 cells of growth in all.
scripts/size_report.py fails on that figure, and it is listed in
signoff/pending.

Whole sign-off on route-8
-------------------------

``make signoff`` on route-8's 6_final.def and 6_final.gds (build/signoff/full,
8 threads, 46 min 35 s with the project's scripts, which ran first). Both
modes were timed at SS, TT and FF with extracted parasitics; the drop
analysis fed the grid only at the 1,194 strap ends of each rail
(signoff/pdec_power.toml, DR-12). Lines from the report::

    PASS  crossings    8 of 8 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  slack        42 of 42 items passed, 815 s
            note: paths that touch fakeram7_64x256, fakeram_256x64 are
            estimates: the timing views are typical only
    PASS  rtl          6 of 6 items passed, 1032 s
    PASS  bench        17 of 17 items passed, 1058 s
    PASS  power        5 of 5 items passed, 1864 s
    PASS  coverage     3 of 3 items passed, 1897 s
    PASS  routing      6 of 6 items passed, 2256 s
    PASS  gatesim      24 of 24 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 2454 s
    PASS  ir           2 of 2 items passed, 2497 s
    FAIL  mutants      2 of 3 items passed, 2716 s
            fail pending/*: nothing fails under the pending row pdec:mutants:
            remove the row
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_cycles_per_mb: 32.07 (at most 32)
    SIGNOFF FAIL pdec (not signed off): 26 passed; failed: mutants; open:
    goals

==============================  ========  ========  ========
Slack, ps                       SS        TT        FF
==============================  ========  ========  ========
setup, func                     +104.6    +310.8    +382.7
hold, func                      +27.0     +14.1     +7.2
setup, shift                    +371.7    +516.3    +571.0
hold, shift                     +27.0     +14.1     +7.2
==============================  ========  ========  ========

Other figures: IR drop 8.83 mV (1.26%, limit 3%), power 52.1 mW at TT
(45.4 mW of it the SRAMs' 1.5 mW each and their Liberty), coverage 98.2% of
lines and 96.5% of branches, mutants 86.7% over all modules (26 of 30) and
85.0% in control logic, DRC 0, crossings 8 of 8.

The only failure is the mutant check's pending row: the row said 24 of 30,
and 26 are now caught, so the row was removed. The surviving mutants are
listed in tb/README.rst with the test that answers each.

The project's scripts on the same layout: power-sources, congestion-report,
views, track-report (all eight counts 0), scan-sim (ten chains, 13,233 flops,
no wrong or unknown bit), reset-sim (no unknown sample on the RTL or the
netlist) and their failing-input runs passed; size-report failed on
placed_cells_final (59,293), which is listed in signoff/pending.

Tree skew bound (route-9)
-------------------------

The clk hold buffers (2,812) suggested skew, since the final report gives
366 ps of setup skew. route-9 repeated route-8 in a build folder of its own
with the tree builder's skew bound (CTS_ARGS with ``-max_skew 60``). The tree
report shows that the tree was balanced already::

    route-8  [INFO CTS-0901]  Latency 263.5 - 290.3 ps, skew 26.8 ps
    route-9  [INFO CTS-0901]  Latency 266.1 - 294.9 ps, skew 28.7 ps
    route-9  [WARNING CTS-0927] clk reaches a clock gate or divider 165.1 ps
             before its last register. Reports count that as skew

The large figure is the clock gates' enable latches, which the tree reaches
early on purpose, not skew between registers. route-9 ended with 59,746
standard cells and 10,309 hold buffers (setup +121.6 ps, hold +2.1 ps at the
final report), no better than route-8, so the bound was not adopted. The clk
hold buffers sit on short register-to-register paths that need the 10 ps
uncertainty and the 20 ps repair margin over the tree's 27 ps of skew.

900 MHz speed grade
===================

The block was taken from the requirements' 800 MHz (1,250 ps) to a 900 MHz
core clock (1,111 ps) with the RTL, the bench and the reference model
unchanged. The make variable CLK_PERIOD_PS sets the period for the
constraints, synthesis and layout, the views, the harness and the sign-off
runs (README, Speed grade). Every clk path loses 138.9 ps. fab_clk, rp_clk,
scan shift, the port budgets in ps, the outline and the margins stay as they
were.

Placement by class
------------------

Both placements below come from the same flow and RTL (aab6a5d), one at
CLK_PERIOD_PS=1250 and one at 1111, so synthesis and the placement's timing
repair each worked to their own period. Figures are setup slack at SS in
functional mode, with placement parasitics, ideal clocks, the 5% derates, the
clocks' uncertainty, scan flops and clock gates in (make place, the log
3_report_classes.log of flow/report_classes.tcl).

================================================  ===========  ===========
Class (worst path)                                800 MHz      900 MHz
================================================  ===========  ===========
forwarding loop, P2 half (lane P1 to context)     +252.1 ps    +206.9 ps
forwarding loop, P1 half (context to lane P1)     +491.0 ps    +398.4 ps
top-line SRAM read into the lanes                 +840.3 ps    +710.4 ps
column SRAM read                                  +855.5 ps    +719.3 ps
SRAM inputs                                       +565.8 ps    +468.6 ps
port inputs (ipm_ready)                           +180.0 ps    +68.0 ps
port outputs (syn_ready)                          +122.9 ps    +49.3 ps
other clk paths (strength lanes' far compare)     +132.4 ps    +12.5 ps
fab_clk (fab_wr_ready into the write FIFO)        +321.3 ps    +328.4 ps
rp_clk (rp_req into the request queue)            +4,339.7 ps  +4,327.1 ps
clk to fab_clk, max delay one core period         +930.3 ps    +766.7 ps
fab_clk to clk, the same                          +632.8 ps    +565.5 ps
clk to rp_clk, the same                           +1,115.0 ps  +979.6 ps
rp_clk to clk, the same                           +328.6 ps    +260.2 ps
rst_n, the same                                   +1,033.0 ps  +894.5 ps
placed standard cells                             48,942       49,062
SLVT share                                        1.9%         4.4%
================================================  ===========  ===========

No class was short at placement, so the RTL and the floorplan stayed as they
are. The worst placed path at 900 MHz is in the strength lanes: a 14-bit
compare of a vector difference against 4, mapped as a ripple of full-adder
carries (14 FAx1 stages, about 40 ps each at SS), at +12.5 ps. Placement's
repair met the new period with 120 more cells and 1,221 more SLVT cells than
at 800 MHz. The loop halves are one cycle each and lost about 46 and 93 ps,
less than the 138.9 ps of the period, because repair at 1,111 ps sized them
up. The top-line read, 320 bits from the row of ten macros along the north
edge into both lanes (doc/pdec_placed.png), keeps over 700 ps. The ports
lost most, since their budgets are fixed in ps and only the inside of the
cycle shrank.The crossings' bounds follow the core period, so they lost up to 139 ps as
well, and keep over 260 ps.

The last global route's total congestion was 116 at 900 MHz (140 with the
SRAM clock lead below) against 150 at 800 MHz in the same flow, with no gcell
edge short of tracks.

Hold and the cell count
-----------------------

The first route at 900 MHz ended with 53,971 standard cells, 71 over the size
report's bar of 53,900. Against the 800 MHz layout of the same flow (53,156),
hold cells rose by 284, clock buffers by 76 and placed cells by 120, and the
repair after the clock tree, which had removed 326 buffers at 800 MHz with
130 ps of slack in hand, removed none. The hold cells by the class of their
ends (flow/report_stage.tcl at global route) show where the growth was:

==================================  ===========  ===========  ===========
Hold cells at global route          800 MHz,     900 MHz,     900 MHz,
                                    lead 100     lead 100     lead 120
==================================  ===========  ===========  ===========
SRAM inputs                         58           251          7
clk registers                       743          863          881
ports                               455          427          436
scan inputs, shift                  1,021        1,030        1,053
all hold cells                      3,352        3,632        3,403
standard cells                      53,149       53,960       53,703
==================================  ===========  ===========  ===========

The SRAMs' clock pins are fed from the clk tree net that arrives
SRAM_CLOCK_LEAD ahead of the nearest register leaf (flow/post_cts.tcl). The
900 MHz tree put several SRAM feeds on the first net that met 100 ps, so the
SRAM inputs' 50 ps of hold was met by delay cells. A lead of 120 ps moved
the feeds to nets 114 to 172 ps ahead and emptied that class for 18 more
cells on clk paths, since the earlier reads still met hold. A lead of 150 ps
chose the same nets on this tree and gave the same layout. The lead is now
120 ps (flow/config.mk). The delay-cell rule for clk paths moved with the
period, to 8% of it (88 ps at 1,111 ps, 100 ps at 1,250 ps).

Routed, and timed at both grades
--------------------------------

The layout with the 120 ps lead (run grade-900-2, daf04bd, the same layout as
the release's) was timed by the sign-off command's timing checks alone,
``signoff run --only timing`` with the grade's design file and period, and
then with the 800 MHz constraints on the same files (``make
other-grade-timing OTHER_PERIOD_PS=1250``, build/signoff/timing-1250). Both
passed all eight timing checks (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions). On the release build (close-4, with the
shift-mode change) the 800 MHz timing was run again and gave the same
figures (runs/release.rst).

==================  ===========  ===========  ===========  ===========
Worst slack, ps     setup SS     setup TT     setup FF     hold FF
==================  ===========  ===========  ===========  ===========
900 MHz, func       +77.4        +190.2       +242.1       +5.3
900 MHz, shift      +215.9       +330.7       +395.3       +5.3
800 MHz, func       +209.9       +329.2       +381.1       +5.3
800 MHz, shift      +354.9       +469.7       +534.3       +5.3
==================  ===========  ===========  ===========  ===========

The worst setup path at 900 MHz is a clock-gate enable in the co-located
decompressor (u_col_dec.pointer[5] to u_col_dec.u_b_gate, +77.4 ps), then
ipm_ready into u_out (+90.1 ps). At 800 MHz setup grows by 132.5 ps, less
than the 138.9 ps of the period, because the port paths, whose budgets are
in ps, come nearer the top. Hold does not depend on clk's period and is the
same. The sdc check at 900 MHz reads "target/clk: 1.111 ns (at most 1.111)
against the design's target_ns" (SG-2), and the scan ports' functional
budget is 444.4 ps (SG-4).

A whole sign-off run on this layout before the shift-mode change
(build/signoff/full900, 66 min) passed 28 checks and failed only record,
whose committed figures were still 800 MHz's (period_ns, power_mw,
setup_slack_ns). Power at the workload, now run at 1.111 ns, was 55.95 mW and
the static IR drop 1.39% (9.73 mV on VSS).

Not done at this grade: no RTL change was needed, so no review of one; the
placed loop halves were not traced further than the class table.


Release 1.3: both grades on the release commit
----------------------------------------------

The release layout (close-6 at 72a67fc, 6_final.def sha256 62747f6d...) was
timed by the sign-off command's timing checks with the 800 MHz constraints
(``make other-grade-timing OTHER_PERIOD_PS=1250``, four threads, run
at-1250-13). It ran on a build of 484a6f3, whose flow is that of 72a67fc
(the commits between change ECO scripts, documents and signoff/pending) and
whose 6_final.def has the same digest. All eight checks passed.

The 800 MHz grade was also built from the same commit in a build folder of
its own through routing (``make CLK_PERIOD_PS=1250 final``, four threads,
run grade-800-13, 34 min 27 s with its timing) and timed by the same eight
checks, which all passed. Its size report, run after, misses.

==========================  ============  ============  ============  ============
Worst slack, ps             setup SS      setup TT      setup FF      hold FF
==========================  ============  ============  ============  ============
release layout, 900 MHz     +105.8        +219.2        +261.7        +5.0
release layout, 800 MHz     +184.3        +333.4        +400.7        +5.0
800 MHz build, 800 MHz      +108.7        +266.5        +342.5        +5.4
==========================  ============  ============  ============  ============

On the release layout the worst setup path at 800 MHz is fab_rd_valid into
a read FIFO clock gate (u_read_fifo.g_read_stream.g_storage[7].u_entry_gate),
a port path whose budget is in ps, and hold is the same as at 900 MHz
(scan_in[0] to u_topline.slice_enable[0]'s SI). The 800 MHz build's worst
setup path is the clock-gate enable of the co-located decompressor
(u_col_dec.pointer[5] to u_col_dec.u_a_gate), the same kind of path as at
900 MHz; its slack is near the 900 MHz layout's, presumably because synthesis
and repair work to the longer period, which was not traced.

===================================  ==============  ==============
Size report                          release layout  800 MHz build
===================================  ==============  ==============
functional cells placed              49,205          49,299
functional cells after routing       53,673          54,062 (MISS)
spare cells                          740             740
hold cells                           3,035           3,518
clock buffers                        1,373           1,059
SLVT share after routing             6.6%            1.7%
===================================  ==============  ==============

The 800 MHz build ends 162 cells over the size report's bar of 53,900, with
483 more hold cells than the 900 MHz layout. This was not traced further:
the release is the 900 MHz layout, which passes the 800 MHz timing, so the
800 MHz build is not a released layout.

Release 1.4: the release layout at 800 MHz
------------------------------------------

The release 1.4 layout (6_final.def sha256 36792282..., the layout of
close-9) was timed with the 800 MHz design file and period by ``make
other-grade-timing OTHER_PERIOD_PS=1250`` on a build of its own with the
same DEF, on three threads beside the closing run (run at-1250-14, 36 min
35 s). All eight timing checks passed::

    PASS  corners      14 of 14 items passed, 652 s
    figures: period_ns=1.25 setup_slack_ns=0.068789 hold_slack_ns=0.005808 timed_endpoints=44362 exceptions=15 excepted_endpoints=4558 max_delays_ns=12.917
    SIGNOFF PARTIAL pdec (not signed off): 8 passed; not run: lock, design, bench, ...

The worst setup end is the fab_clk port path fab_wr_ready to
u_write_fifo.g_write_stream.out_word[46] (+68.8 ps at SS), the same as at
900 MHz, since neither its clock nor its budget follows the grade. Hold is
+5.8 ps at FF, also as at 900 MHz. No 800 MHz build of release 1.4 was made.


Release 1.5: the release layout at 800 MHz
------------------------------------------

The release 1.5 layout (6_final.def sha256 fc88d2e6..., the make final of
1e2c77e whose digests eco/base.fingerprint holds from 0573b2e) was timed
with the 800 MHz design file and period by ``make other-grade-timing
OTHER_PERIOD_PS=1250 SIGNOFF_CORES=4`` in the working build that made it,
beside the first closing run, close-10 (run at-1250-15, 12 min 29 s). All
eight timing checks passed::

    PASS  corners      14 of 14 items passed, 312 s
    figures: period_ns=1.25 setup_slack_ns=0.12983 hold_slack_ns=0.005273 timed_endpoints=44183 exceptions=15 excepted_endpoints=4492 max_delays_ns=12.917
    SIGNOFF PARTIAL pdec (not signed off): 8 passed; not run: lock, design, bench, ...

The worst setup end is the fab_clk port path fab_wr_ready to
u_write_fifo.g_write_stream.out_word[56] (+129.8 ps at SS), whose clock and
budget do not follow the grade; at 900 MHz a clk path into the read FIFO's
core pointer binds first (+109.8 ps). Hold is +5.3 ps at FF, on the scan
input of u_mvp_ctrl.early_word[116], as at 900 MHz. No 800 MHz build of
release 1.5 was made.

Release runs
============

Release 1.5: close-11
---------------------

The closing run of release 1.5, close-11, cloned main at 7cce0b5 into an
empty folder, linked its build/ to an empty cache folder and ran ``make
signoff`` once with an empty HOME at the default grade (CLK_PERIOD_PS=1111,
900 MHz): the flow on four threads, the views three sessions at a time, the
sign-off command on fourteen, then the ECO rehearsal and its sign-off
(runs/eco.rst). Nothing else ran on the machine. It took 2 h 9 min 53 s and
exited 0. Its base 6_final.def has the sha256 of eco/base.fingerprint (fc88d2e6...),
which the ECO stage checked.

An earlier clean run, close-10 at 0573b2e, built the same layout and gave the
same base figures, but eco-config-check failed and the rehearsal's crossings
check failed on the core_open crossing, which eco/pdec_eco.toml did not list;
it was stopped during the rehearsal's sign-off (runs/read_port.rst).

The sign-off command passed on the base. From its log::

    PASS  crossings    8 of 8 items passed, 109 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 1353 s
    PASS  coverage     3 of 3 items passed, 2431 s
    PASS  bench        17 of 17 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 2743 s
    PASS  ir           2 of 2 items passed, 2753 s
    PASS  gatesim      24 of 24 items passed, 2808 s
    PASS  mutants      2 of 2 items passed, 3697 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45326 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9498.3 wire_length_um=4.8972e+05 power_mw=57.082 period_ns=1.111 setup_slack_ns=0.10976 hold_slack_ns=0.005273 timed_endpoints=44183 exceptions=15 excepted_endpoints=4492 max_delays_ns=12.778
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and on the rehearsal, eco/pdec_eco.toml::

    PASS  frozen       5 of 5 items passed, 148 s
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45267 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9498.3 wire_length_um=4.8994e+05 power_mw=57.083 period_ns=1.111 setup_slack_ns=0.10976 hold_slack_ns=0.005273 timed_endpoints=44185 exceptions=15 excepted_endpoints=4496 max_delays_ns=12.778
    SIGNOFF PASS pdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup end is a clk path, u_col_dec.pointer[5] to
u_read_fifo.core_gray[2] (+109.8 ps at SS); the fab_clk port path that bound
release 1.4 now has +129.8 ps. Worst hold is +5.3 ps at FF, on the scan input
of u_mvp_ctrl.early_word[116]. IR drop is 1.47% (10.3 mV on VSS) and 1.33%
on VDD, at 57.08 mW. Coverage is 99.5% of lines and 98.3% of branches, and
the mutant check caught 27 of 30 over all modules and 20 of 20 in control
logic, with survivors 0, 4 and 20 (tb/README.rst). The twelve bench runs
simulate for 20.0 s in all (close-10: 15.3 s on the same commit's bench).

The project's scripts:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, 2,388 feed points, equal to
                        signoff/pdec_power.toml
congestion-report       73 overflowing edges at global route, 3 over the south
                        SRAM row (0 vertical) and 0 over the north row, worst
                        overflow 1 (release 1.4: 105 and 8)
views                   every view written, models one mode and corner a
                        session; shift views with 13,279 scan flops shifting
                        and 92 spare flops tied
grade-check             13 of 13 values at 1,111 ps
track-report            0 upper-layer shapes in the GDS and the LEF, at R0 and
                        MY
liberty-check           PASS: every figure of the six models within 2 ps at
                        all three points; the largest +1.80 ps, a register-port
                        output's latest clock-to-output at SS
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             PASS: 53,870 functional cells after routing (bar
                        53,900), 49,636 placed, 3,143 hold cells, 735 clock
                        buffers, 740 spare cells apart; SLVT 7.0%
spare-map               46 clusters, 0 in the south SRAM band, worst reach 18.4
                        um outside the SRAM rows and 22.6 um beside the south
                        row; 6 registers by the top-line channels up to 54.1
                        um; four revision partners within 0.80 um
scan-sim                10 chains, 13,279 flops, every bit back, 0 wrong, 0
                        unknown; 570 clock gates on scan_en; 172 lockups
reset-sim               0 unknown samples, RTL and netlist
harness                 pins, tracks and straps at R0 and MY, and timing in
                        both modes at SS and FF: all pass
broken runs             each failed on its damaged input as it must (grade-check,
                        track-report, liberty-check, platform-check, spare-map,
                        scan-sim, reset-sim and harness)
eco stage               fingerprint, eco, eco-check, eco-config-check and the
                        ECO's broken runs: all pass (runs/eco.rst)
======================  ==========================================================

Release 1.4: close-9
--------------------

The closing run of release 1.4, close-9, cloned main at 34dac4b into an
empty folder, linked its build/ to an empty cache folder and ran ``make
signoff`` once with an empty HOME at the default grade (CLK_PERIOD_PS=1111,
900 MHz): the flow on four threads, the views three sessions at a time, the
sign-off command on fourteen, then the ECO rehearsal and its sign-off
(runs/eco.rst). The 800 MHz timing run of the same layout (at-1250-14, on
three threads in a build of its own) shared the machine for its first
half hour. It took 3 h 24 min 15 s and exited 2, since two project scripts failed:
the size report and the Liberty check. Its base 6_final.def has the sha256
of eco/base.fingerprint (36792282...), which the ECO stage checked.

The sign-off command passed on the base. From its log::

    PASS  slack        42 of 42 items passed, 415 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  equiv        6 of 6 items passed, 2012 s
    PASS  bench        17 of 17 items passed, 2101 s
    PASS  gatesim      24 of 24 items passed, 4120 s
    PASS  drc          3 of 3 items passed, 4188 s
    PASS  mutants      2 of 2 items passed, 4410 s
    PASS  ir           2 of 2 items passed, 4956 s
    PASS  coverage     3 of 3 items passed, 5256 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45323 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9527.9 wire_length_um=4.8975e+05 power_mw=57.145 period_ns=1.111 setup_slack_ns=0.068789 hold_slack_ns=0.005808 timed_endpoints=44362 exceptions=15 excepted_endpoints=4558 max_delays_ns=12.778
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and on the rehearsal, eco/pdec_eco.toml::

    PASS  frozen       5 of 5 items passed, 502 s
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45193 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9527.9 wire_length_um=4.8994e+05 power_mw=57.146 period_ns=1.111 setup_slack_ns=0.068789 hold_slack_ns=0.005808 timed_endpoints=44364 exceptions=15 excepted_endpoints=4562 max_delays_ns=12.778
    SIGNOFF PASS pdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup end is now a fabric path, fab_wr_ready to
u_write_fifo.g_write_stream.out_word[46] (+68.8 ps at SS), where release 1.3
had a clk path (+105.8 ps); it is a fab_clk port path, the same at both
grades. Worst hold is +5.8 ps at FF, on a scan input in u_col_stage. IR
drop is 1.47% (10.3 mV on VSS) and 1.36% on VDD, at 57.15 mW. Coverage is
99.5% of lines and 98.2% of branches, and the mutant check caught 27 of 30
over all modules and 20 of 20 in control logic, with survivors 0, 4 and 20
(tb/README.rst). The twelve bench runs simulate for 37.6 s in all (release
1.3: about 24 s).

The project's scripts:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, 2,388 feed points, equal to
                        signoff/pdec_power.toml
congestion-report       105 overflowing edges at global route, 8 over the south
                        SRAM row (3 vertical) and 0 over the north row, worst
                        overflow 1 (release 1.3: 74 and 4)
views                   every view written, models one mode and corner a
                        session; shift views with 13,278 scan flops shifting
                        and 92 spare flops tied
grade-check             13 of 13 values at 1,111 ps
track-report            0 upper-layer shapes in the GDS and the LEF, at R0 and
                        MY
liberty-check           FAIL: the SS models of both modes state rp_ack's latest
                        clock-to-output from rp_clk +2.47 to +2.63 ps over the
                        block's own timing (tolerance 2 ps, signoff/pending);
                        every other figure of the six models within 2 ps, and
                        fab_wr_ready's hold, the miss of release 1.3, agrees
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             FAIL: 53,923 functional cells after routing (bar
                        53,900), 49,111 placed, 3,524 hold cells, 852 clock
                        buffers, 740 spare cells apart (signoff/pending,
                        runs/gate_copies.rst); SLVT 6.8%
spare-map               46 clusters, 0 in the south SRAM band, worst reach 18.0
                        um outside the SRAM rows and 24.4 um beside the south
                        row; 11 registers by the top-line channels up to 57.8
                        um; four revision partners within 0.91 um
scan-sim                10 chains, 13,278 flops, every bit back, 0 wrong, 0
                        unknown; 663 clock gates on scan_en
reset-sim               0 unknown samples, RTL and netlist
harness                 pins, tracks and straps at R0 and MY, and timing in
                        both modes at SS and FF: all pass
broken runs             each failed on its damaged input as it must (grade-check,
                        track-report, liberty-check, platform-check, spare-map,
                        scan-sim, reset-sim and harness)
======================  ==========================================================

Release 1.3: close-6
--------------------

The closing run of release 1.3, close-6, cloned main at 72a67fc into an
empty folder beside the project, linked its build/ to an empty cache folder
and ran ``make signoff`` once with an empty HOME, at the default grade
(CLK_PERIOD_PS=1111, 900 MHz): the flow on four threads, the views three
sessions at a time, the sign-off command on fourteen, then the ECO
rehearsal and its sign-off (runs/eco.rst). The 800 MHz runs of
runs/speed_grade.rst shared the machine for part of it. It took 2 h 28 min
55 s and exited 2, since the Liberty check failed; every other project
script passed. Its base 6_final.def has the sha256 of eco/base.fingerprint
(62747f6d...), which the ECO stage checked, as close-5's had.

The sign-off command passed on the base. From its log::

    PASS  slack        42 of 42 items passed, 455 s
    PASS  equiv        6 of 6 items passed, 1574 s
    PASS  bench        17 of 17 items passed, 2160 s
    PASS  coverage     3 of 3 items passed, 2464 s
    PASS  drc          3 of 3 items passed, 2576 s
    PASS  mutants      2 of 2 items passed, 2819 s
    PASS  ir           2 of 2 items passed, 3026 s
    PASS  gatesim      24 of 24 items passed, 3093 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45192 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9460.5 wire_length_um=4.8699e+05 power_mw=56.305 period_ns=1.111 setup_slack_ns=0.10584 hold_slack_ns=0.004975 timed_endpoints=43706 exceptions=15 excepted_endpoints=4262 max_delays_ns=12.778
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and on the rehearsal, eco/pdec_eco.toml::

    PASS  frozen       5 of 5 items passed, 359 s
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45266 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9460.5 wire_length_um=4.8722e+05 power_mw=56.305 period_ns=1.111 setup_slack_ns=0.10584 hold_slack_ns=0.005727 timed_endpoints=43708 exceptions=15 excepted_endpoints=4266 max_delays_ns=12.778
    SIGNOFF PASS pdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/pdec.toml -D clk_period_ps=1111 -D
design=build/grade/design.json -j 14 --release --out build/signoff/release``
on the same build, with an empty HOME, then passed as well, in 50 min 47 s::

    PASS  slack        42 of 42 items passed, 566 s
    PASS  equiv        6 of 6 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 2683 s
    PASS  ir           2 of 2 items passed, 3034 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, with the command's reasons: frozen on the base (its
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no view is listed for it), levels (no macro is a hardened block),
faults (none listed) and record on the two recording runs (they wrote the
figures, runs/signoff.csv). The LVS check traced the GDS's metal and vias to
the cells' pins, since ASAP7 has no LVS deck, and the DRC deck ran on 77 of
the die's 384 windows.

The project's scripts:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, 2,388 feed points, equal to
                        signoff/pdec_power.toml
congestion-report       74 overflowing edges at global route, 4 over the south
                        SRAM row and 0 over the north row, none vertical, worst
                        overflow 1 (DR-12; release 1.2: 120 and 7)
views                   every view written, models one mode and corner a
                        session; shift views with 13,277 scan flops shifting
                        and 92 spare flops tied
grade-check             13 of 13 values at 1,111 ps
track-report            0 on all six counts, GDS and LEF at R0 and MY
liberty-check           FAIL: the functional models' hold of fab_wr_ready
                        against fab_clk is +5.25 / +3.44 / +2.35 ps over the
                        block's own timing at SS / TT / FF (tolerance 2 ps,
                        signoff/pending); every other figure of the six models
                        within 1.58 ps
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             PASS: 53,673 functional cells after routing (bar
                        53,900), 49,205 placed, 740 spare cells apart (AOI22x1,
                        BUFx2, BUFx4, HB1xp67, HB4xp67, INVx1, INVx2, OAI22x1
                        and TIELOx1 46 each, NAND2x1, NOR2x1 and SDFHx1 92
                        each, TIEHIx1 50), 3,035 hold cells, 1,373 clock
                        buffers, SLVT 6.6%
spare-map               46 clusters, none in the band; reach 17.5 um outside
                        the SRAM rows, 20.8 um beside the staging pair, 53.1 um
                        for 5 registers in the top-line channels; each
                        revision cell's TIEHI 0.22 to 0.76 um away
scan-sim                SCAN PASS: 10 chains, 13,277 flops, 0 wrong; 92 spare
                        flops off the chains
reset-sim               RESET PASS on the RTL and the netlist
harness                 every check at R0 and MY (pins, tracks, straps, timing
                        in both modes at SS and FF)
eco                     the rehearsal's stage: 23 nets rerouted, none off the
                        list, no clock net changed, track report and platform
                        check 0 (runs/eco.rst)
eco-check               EQUIVALENT
eco-config-check        eco/pdec_eco.toml is what make eco-config writes
the -broken runs        each failed on its damaged input, as it must
======================  ==========================================================

Figures against release 1.2 (close-4), from the sign-off command and the
size report:

=====================================  ===============  ===============
Figure                                 close-4 (1.2)    close-6 (1.3)
=====================================  ===============  ===============
setup slack, func SS                   +77.4 ps         +105.8 ps
hold slack, FF (func and shift)        +5.3 ps          +5.0 ps
hold cells after routing               3,411            3,035
clock buffers after routing            1,083            1,373
global-route overflow edges, total     120              74
and over the south SRAM row            7                4
reserved-track and track reports       0                0
static IR drop, worst rail             1.39% (9.73 mV)  1.45% (10.1 mV)
power at the workload, TT              55.95 mW         56.31 mW
SLVT share after routing               6.7%             6.6%
functional cells after routing         53,711           53,673
(bar 53,900)
spare cells                            none             740
synthesized cells                      45,123           45,192
=====================================  ===============  ===============

The clock tree took the 92 spare flops as sinks; on run spares-1 they alone
brought 104 more leaf buffers, and the rest of the 290 more clock buffers
was not traced. Setup rose with
the ID register's synthesis (+84.2 ps on run spares-2) and the narrower
spare band (+105.8 ps on spares-3), runs/spares.rst.
The worst setup path is the co-located decompressor's clock-gate enable
(u_col_dec.pointer[5] to u_col_dec.u_b_gate), and the worst hold end at FF is
scan_in[0] to u_topline.slice_enable[0]'s SI, a port end.

Release 1.3: close-5, cut off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier closing run, close-5, cloned d606c02 and ran ``make signoff`` the
same way. Its base layout is the one above (the same 6_final.def digest), and
its base sign-off gave SIGNOFF PASS with the same figures. Two of the ECO
scripts failed on it, and both were fixed before close-6:

* eco-check: with the used spare flop's SE on a scan_en branch, the prover
  found no relation between any registers and gave no verdict
  (INCONCLUSIVE). The copy that it reads now takes SE from the flop's own
  tied SI, both 0 while scan_en is held at 0 (484a6f3).
* eco-track-report-broken: its edit list named synthesized gates of an
  earlier base (``_15775_`` has no pin A on the 1.3 base). It now joins
  spare cells, whose names hold from one base to the next (018f671).

The machine was shut down while close-5's rehearsal sign-off ran, so that
run has no verdict, and its build folder was lost. Nothing of close-5 is
quoted elsewhere.


Release 1.2: close-4
--------------------

The closing run of release 1.2, close-4, cloned main at 00ea80a into an
empty folder beside the project, linked its build/ to an empty cache folder
and ran ``make signoff`` once with an empty HOME, at the default grade
(CLK_PERIOD_PS=1111, 900 MHz), with the tools on four threads, the views
three sessions at a time and the sign-off command on eight. It took 79 min
2 s and exited 0. Its 6_final.def is byte for byte that of the working run
grade-900-2 (runs/speed_grade.rst).

The sign-off command passed. From its log::

    PASS  slack        42 of 42 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 3731 s
    PASS  drc          3 of 3 items passed, 3740 s
    PASS  mutants      2 of 2 items passed, 3899 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45123 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9349.7 wire_length_um=4.8168e+05 power_mw=55.946 period_ns=1.111 setup_slack_ns=0.077421 hold_slack_ns=0.005294 timed_endpoints=43703 exceptions=15 excepted_endpoints=4250 max_delays_ns=12.778
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pdec.toml -j 14 --release --out build/signoff/release``
on the same build, with an empty HOME, then passed as well, in 36 min 36 s::

    PASS  mutants      2 of 2 items passed, 1888 s
    PASS  ir           2 of 2 items passed, 2188 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, with the command's reasons, as in close-3.

Every project script passed, so make signoff exited 0:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, 2,388 feed points, equal to
                        signoff/pdec_power.toml
congestion-report       120 overflowing edges at global route, 7 over the south
                        SRAM row and 0 over the north row, 1 vertical, worst
                        overflow 1 (DR-12)
views                   every view written, models one mode and corner a session
grade-check             13 of 13 values at 1,111 ps (five max delays in each
                        mode's written SDC, clk's period, the design file's clk
                        period and target)
track-report            0 on all six counts, GDS and LEF at R0 and MY
liberty-check           LIBERTY PASS: every arc of the functional and shift
                        models within 2 ps at all three points (largest 1.41 ps,
                        a clock-to-output at SS)
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             PASS: 53,711 standard cells after routing (bar 53,900),
                        49,062 placed, 3,411 hold cells, SLVT 6.7%
scan-sim                SCAN PASS: 10 chains, 13,277 flops, 171 lockups, 0 wrong
reset-sim               RESET PASS on the RTL and the netlist, 0 unknown samples
harness                 every check at R0 and MY, timing in both modes at SS
                        and FF at 900 MHz
each -broken run        passed (each check failed on its damaged input)
======================  ==========================================================

The same layout at 800 MHz: the command of ``make other-grade-timing
OTHER_PERIOD_PS=1250`` (the sign-off command's timing checks with the 800 MHz
design file and period), run by hand on close-4's build beside the release
run (its own --out, build/signoff/timing-1250, 21 min 14 s), passed all eight
timing checks::

    PASS  parasitics   3 of 3 items passed, 546 s
    PASS  electrical   13 of 13 items passed, 546 s
    PASS  corners      14 of 14 items passed, 548 s
    PASS  slack        42 of 42 items passed, 549 s
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL pdec (not signed off): 8 passed

Worst setup at 800 MHz is +209.9 ps (func, SS) and worst hold +5.3 ps (FF),
the figures of runs/speed_grade.rst, whose run had the constraints of
daf04bd: the shift-mode change touches no functional path.

Release 1.1: close-3
--------------------

The closing run of release 1.1, close-3, cloned main at bc8261f into an
empty folder beside the project, linked its build/ to an empty cache folder
and ran ``make signoff`` once with an empty HOME, with the tools on four
threads, the views three sessions at a time and the sign-off command on
eight. It took 71 min 48 s.

An earlier closing run, close-2 at 735b663, was stopped once the sign-off
command had failed one check::

    FAIL  parasitics   0 of 3 items passed, 280 s
        fail SS: 28 of 55801 loaded nets have no or partial parasitics
        (unrouted or open?): port_adder_0_half, port_adder_0_majority,
        port_adder_10_half, port_adder_11_half, port_adder_12_majority and 23 more

flow/port_adders.tcl had given each new net the name of the gate that drives
it, so the SPEF name map held both names and the nets lost their
parasitics. The nets were renamed (bc8261f), ``signoff run --only
parasitics`` on the rebuilt layout passed 3 of 3, and the layout is otherwise
the same: its 6_final.def differs from close-2's only in those names. close-2
had passed lock, placement, size, design, grid, LVS, electrical, slack and
corners before it was stopped, and of the project's scripts every one but
the Liberty check.

Verdict
-------

The sign-off command passed. From its log::

    PASS  equiv        6 of 6 items passed, 686 s
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 3342 s
    PASS  drc          3 of 3 items passed, 3413 s
    PASS  mutants      2 of 2 items passed, 3583 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=44933 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9259.1 wire_length_um=4.792e+05 power_mw=51.8 period_ns=1.25 setup_slack_ns=0.13706 hold_slack_ns=0.005058 timed_endpoints=56926 exceptions=14 excepted_endpoints=7804 max_delays_ns=12.917
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project scripts failed: liberty-check

Not applicable, with the command's reasons, as in close-1. The DRC deck ran
on 77 of the die's 384 windows, and LVS traced the GDS's metal and vias to
the cells' pins.

``signoff run signoff/pdec.toml -j 8 --release --out build/signoff/release``
on the same build then passed as well, in 42 min 1 s::

    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's scripts, every one passed but the Liberty check, which
stands in signoff/pending:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, 2,388 feed points, equal to
                        signoff/pdec_power.toml
congestion-report       122 overflowing edges at global route, 5 over the south
                        SRAM row and 0 over the north row, none vertical, worst
                        overflow 1 (DR-12)
views                   every view written, models one mode and corner a session
track-report            0 on all six counts, GDS and LEF at R0 and MY
liberty-check           FAIL: the shift models' setup of rp_req and rp_write up
                        to 7.67 / 5.10 / 3.88 ps above the block's own shift
                        timing at SS / TT / FF; the functional models and every
                        other shift figure within 2 ps at all three points
                        (largest 1.37 ps)
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             PASS: 53,156 standard cells after routing (bar 53,900),
                        48,942 placed, 3,359 hold cells, SLVT 2.5%
scan-sim                SCAN PASS: 10 chains, 13,277 flops, 171 lockups, 0 wrong
reset-sim               RESET PASS on the RTL and the netlist, 0 unknown samples
harness                 PASS at R0 and MY: 619 of 619 pins from their edges,
                        1,212 chip nets straight, 597 and 597 straps, 0 router
                        violations, setup and hold met in both modes at SS and FF
the -broken runs        each failed on its damaged input, as it must
======================  ==========================================================

Figures
-------

=====================================  ==========================  ==========================
Figure                                 close-3                     close-1 (release 1.0)
=====================================  ==========================  ==========================
setup slack, func SS                   +137.1 ps                   +142.3 ps
hold slack, FF (func and shift)        +5.1 ps                     +5.4 ps
hold slack, SS / TT                    +20.8 / +11.9 ps            +18.9 / +12.1 ps
port skew, clk at SS                   17 ps (bar 62.5)            25 ps
static IR drop, worst rail             1.23% (8.64 mV, VSS)        1.28% (8.99 mV)
power at the workload, TT              51.80 mW                    52.17 mW
bench cycles per macroblock, latency   32.00, 7 cycles             32.00, 7 cycles
coverage, lines and branches           99.4%, 97.9%                99.4%, 97.9%
mutants caught, all and control        27 of 30, 20 of 20          27 of 30, 20 of 20
standard cells after routing           53,156                      53,772
hold cells                             3,359                       3,805
synthesized cells                      44,933                      45,063
utilization after routing              55.6%                       55.7%
router violations, DRC                 0, 0                        0, 0
=====================================  ==========================  ==========================

Not done in this run: the SRAMs' power and IR drop rest on their typical
views and power.macro_mw, as the command notes. The shift models' miss is
traced to the model writer (runs/liberty_arc.rst, tools/log_excerpts.rst)
and has no fix in the layout.


After the tag, da9e304 moves the library loading of the view and check
scripts into one file. ``make -j 3 views liberty-check`` on the close-3
layout then gave the six models, the abstract, the port tables and the
check's report byte-identical to close-3's.


Release 1.0: close-1
--------------------


The closing run, close-1, cloned main at 267c0a2 into an empty folder beside
the project, linked its build/ to an empty cache folder and ran
``make signoff`` once with an empty HOME, with the tools on four threads and
the sign-off command on eight. It built the platform, synthesis and the
layout to the GDS, ran the project's scripts and then the whole sign-off
command with ``--record``. It took 44 min 41 s.

The RTL is the frozen RTL with the changes that doc/plan.rst lists: the
staging drain at a picture's last address (DR-20), the cut macroblock
(DR-21), no x in the RTL, and the intake that takes slice and picture starts
at no macroblock cost (DR-22 to DR-27). The flow is that of
runs/hold_growth.rst: rp_clk lockups, SRAM clocks fed 100 ps ahead of their
leaf, hold repaired once after the tree at 12 ps, and the hold ECO at 6 ps.

An earlier closing run, close-0 at 43baeb8 with the hold ECO at 3 ps, was
stopped once the sign-off command had shown its timing. Its slack check
failed on one end, in func and in shift at FF::

    fail hold/func/FF: -0.000166 ns (at least 0), scan_in[9] to u_regport.rdata_q[13]$_DFF_P_/SI; 1 of 28045 endpoints miss
    fail hold/shift/FF: -0.00032 ns (at least 0), scan_in[9] to u_regport.rdata_q[13]$_DFF_P_/SI; 1 of 28045 endpoints miss

The ECO's own extraction had put that scan input at 3.3 ps, over its 3 ps
margin, so it was left alone. The margin became 6 ps (b7113ee), and on the
same netlist the ECO then gave five ends one delay cell each, that scan input
among them. The same run had also shown the Liberty check's miss, which has
no fix and was listed in signoff/pending before close-1 started.

Verdict, close-1
~~~~~~~~~~~~~~~~

The sign-off command passed. From its log::

    PASS  slack        42 of 42 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  mutants      2 of 2 items passed, 2095 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7 synth_cells=45063 die_area_um2=36668 core_area_um2=35130 cell_area_um2=9312.1 wire_length_um=4.8437e+05 power_mw=52.168 period_ns=1.25 setup_slack_ns=0.14225 hold_slack_ns=0.005398 timed_endpoints=56850 exceptions=14 excepted_endpoints=7816 max_delays_ns=12.917
    SIGNOFF PASS pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project scripts failed: liberty-check

Not applicable, with the command's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no view is listed
for it), levels (no macro is a hardened block), faults (none listed) and
record (the run wrote the figures, runs/signoff.csv). The LVS check traced the
GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, and the
DRC deck ran on 77 of the die's 384 windows.

Of the project's scripts, every one passed but the Liberty check, which
stands in signoff/pending:

======================  ==========================================================
Script                  Result
======================  ==========================================================
power-sources           597 VDD and 597 VSS straps, their ends the 1,194 feed
                        points a rail of signoff/pdec_power.toml
congestion-report       96 overflowing edges at global route, 10 over the
                        south SRAM row and 0 over the north row, none vertical,
                        worst overflow 1 (DR-12)
views                   every view written, models one corner a session
track-report            0 on all six counts, GDS and LEF at R0 and MY
liberty-check           FAIL: fab_rd_valid setup (rise) 6.21 / 4.56 / 3.31 ps
                        below the block's own timing at SS / TT / FF, tolerance
                        2 ps; the other 2,333 figures of each model within 1.4 ps
platform-check          0 traces of M8, M9, V7, V8, V9 or Pad
size-report             PASS: 53,772 standard cells after routing (bar 53,900),
                        48,965 placed, 3,805 hold cells, SLVT 1.3%
scan-sim                SCAN PASS: 10 chains, 13,258 flops, 171 lockups, 0 wrong
reset-sim               RESET PASS on the RTL and the netlist
the -broken runs        each failed on its damaged input, as it must
======================  ==========================================================

Figures, close-1
~~~~~~~~~~~~~~~~

=====================================  ==========================
Figure                                 close-1
=====================================  ==========================
setup slack, func SS                   +142.3 ps
hold slack, FF (func and shift)        +5.4 ps
hold slack, SS / TT                    +18.9 / +12.1 ps
clock skew, port skew                  48 ps, 25 ps
static IR drop, worst rail             1.28% (8.99 mV)
power at the workload, TT              52.17 mW (45.39 mW in the SRAMs)
bench cycles per macroblock, latency   32.00, 7 cycles
coverage, lines and branches           99.4%, 97.9%
mutants caught, all and control        27 of 30, 20 of 20
standard cells after routing           53,772
synthesized cells                      45,063
utilization after routing              55.7%
router violations, DRC                 0, 0
=====================================  ==========================

Not done in this run: the liberty check's miss has no fix, and its cause in
the model writer was not traced further than the path through a delay cell
with a 76 ps slew. The power and IR drop of the SRAMs rest on their typical
views and power.macro_mw, as the command notes.

After the tag, two commits on main reshape flow/hold_repair.tcl,
flow/pre_global_route.tcl and flow/post_cts.tcl without changing what they
do (ddf2a14, a34addd). ``make final`` after each gave a 6_final.def and a
6_final.v byte-identical to close-1's.

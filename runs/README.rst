Runs
====

runs.csv holds one row per run that decided something: the stage it reached,
worst setup slack (WNS) and total negative slack (TNS) at the slow corner in
functional mode, worst hold slack, global-route overflow, router DRC count,
design area (standard cells and SRAMs) and the placed standard-cell count
without tap cells. Placement figures use placement parasitics and ideal
clocks, so hold is before any repair. An empty field was not measured in that
run.

Each record below gives the cause and the fix.

* first_placement.rst: first synthesis and placement of the full design
* strength_lanes.rst: the lane sweep that set BS_LANES
* throughput.rst: the workload's cycles per macroblock
* core_timing.rst: long paths in the vector core at synthesis
* trial_route.rst: a trial run through detailed routing
* first_route.rst: the flow's own clock tree, routing and GDS, four runs
* checks.rst: each of the project's own checks seen to fail once
* hold_growth.rst: the hold-buffer growth after placement, cause by cause
* views.rst: the hand-off views and their checks
* release.rst: the closing sign-off run of each release layout
* harness.rst: the chip harness on the hand-off views, at R0 and MY
* spares.rst: the spare cells against release 1.2, placed and routed, with
  spare_map.txt, the cluster list of that layout
* eco.rst: the metal-only ECO stage rehearsed on release 1.2, on the spare base
  and in each closing run
* rtl_faults.rst: six faults of the release 1.3 RTL, their mends and bench
  steps, and why release 1.4 is a new layout
* gate_copies.rst: the hold cells of the mended RTL's layouts and the clock
  gate copies
* read_port.rst: the read port opening inside a second FIFO restart, its
  mend, bench cases, restart time and why release 1.5 is a new layout

Time of make ci
---------------

make ci used to run its parts one after another on four threads, with one
sign-off run for lock, design, bench, coverage and mutants. We timed each part
on clean clones of 9a93ecb with an empty HOME, two clones side by side on four
threads each, on a machine that other runs were loading to about 19 on its 15
cores.

=============================  =======================================  =========
part                           command                                  seconds
=============================  =======================================  =========
platform                       make platform                            2
synthesis                      make synth                               13
floorplan, IR estimate         make floorplan                           14
placement and its checks       make place                               47
equivalence                    make equivalence                         25
early sign-off run             make early (-j 4)                        284
layout check                   make layout-check                        1
strength lanes                 make lanes                               211
lock                           signoff run --only lock -j 4             0
design                         signoff run --only design -j 4           8
bench                          signoff run --only bench -j 4            102
coverage                       signoff run --only coverage -j 4         303
mutants                        signoff run --only mutants -j 4          748
mutants                        signoff run --only mutants -j 6          570
lock to mutants in one run     make bench                               1143
=============================  =======================================  =========

The old order adds up to 1,740 seconds (29 minutes). The five checks in one
run gain nothing from sharing, because each check builds its own bench (one
build for bench, four for coverage and three for mutants). They overlap inside
the run, so the seconds it prints for each check (bench 582, coverage 697) are
not what the check costs. The early run times both modes at three corners,
six sessions of one thread, and then audits each mode, so at -j 4 it takes
three rounds (87, 71 and 116 seconds).

make ci now runs three jobs side by side on 14 threads. The first builds the
layout and runs the early run, then lock, design and bench (4 threads). The
second runs the strength lanes, then coverage (4), and the third runs the
mutants (6). The machine was shared, so the runs below were held to 8 threads,
with two jobs at a time and the mutants on four threads.

==============================================  ===========  ===============
run (clean clone, empty HOME)                   time         exit status
==============================================  ===========  ===============
make ci before, parts in series (sum above)     29 min       (not run whole)
make ci CI_JOBS=2 CI_MUTANT_CORES=4 at 9a93ecb  18 min 0 s   0
the same with the limits run made to fail       13 min 3 s   2
.ci/run at dedda92, 14 threads (ci-release)     14 min 49 s  0
==============================================  ===========  ===============

In the passing run the layout job took 365 seconds and then the bench 128, the
lanes took 340 and then coverage 317, and the mutants took 736 (26 of 30 and
19 of 20 caught). In the failing run, the bench, coverage and mutant checks
each failed on the limits run, the layout and lane parts passed, and make ci
exited 2 after every part had finished. With the 14 threads that CI has, the
longest job should be the mutants, at 570 seconds on six threads (26 of 30 and
19 of 20 caught, as on four), so make ci should take about 10 minutes. That is
an estimate, since make ci was not run on 14 threads here.

Two things are left as they are. make lanes builds the bench at 2 and 4 lanes and runs context
and backpressure, which are also the extra benches in signoff/pdec.toml. The
coverage and mutant checks build and run those again, and the mutant check
fails if any of them fails with no mutant on. A mutant whose proof has not
finished after about a minute counts as a survivor, so a heavily loaded
machine could lower the mutant count. Each bench build inside the sign-off
command compiles with make -j 4 whatever the run's -j, and the mutant check
starts its three builds together, so for its first few minutes it can take
up to 12 threads.

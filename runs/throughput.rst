Cycles per macroblock
=====================

The workload run (``+test=workload``) sends pictures of 30 x 4 macroblocks of
4x4 sub-partitions with temporal direct behind full macroblocks, every output
ready, and prints the macroblock period after the first picture. The
specification's goal is at most 32, and the latency limit is 7 cycles from a
block word's acceptance to its motion beat.

=========================================  ==============  ==============
RTL                                        cycles_per_mb   latency_cycles
=========================================  ==============  ==============
706bf0f, first integrated RTL              32.27           5
c6d5b34, picture starts overlapped         32.07           5
267c0a2 (close-1), block words ahead of    32.00           7
their slots, two-word slice start
=========================================  ==============  ==============

The first two rows used slices of 30 to 120 macroblocks. The last row uses the
densest slicing that level 6.2 allows for 8K at 120 frames/s: one slice in
five is 1 to 3 macroblocks long, 22 a slice on average (18.9 in the seed-1
run), and a picture start every 120 macroblocks. The old RTL cannot run it,
because the slice start words changed.

In the first RTL each picture's first header waited for its staging entry
behind a 10-cycle multiply of the macroblock count, the co-located reader and
the direct engine, about 29 cycles a picture, and each slice start waited 4
to 5 cycles for the engine. A header with no direct quadrant now goes ahead
and owes its staging pop, the count is a two-step product, and slice parts
load their own registers.

The 0.07 that remained at c6d5b34 was the link itself. After a macroblock
whose last quadrant is split into 4x4 blocks, the block words arrived every 2
cycles and each was taken only when its slot was free, so the link had no
spare cycle for the five slice words (six with a picture start). At the
densest slicing that would have cost about 0.2 cycles a macroblock.

The fix makes room on the link and takes nothing from the forwarding loop.
Block words after a macroblock's first are taken up to 3 edges before their
slot into a two-word queue, the P2 register loads the motion port register
directly when the port is free, which takes one register out of the path to
mv_valid, and a slice start is two words. A picture start, both slice words
and the header then fit between the last 4x4 block word and the next
macroblock's first, with the last block's beat leaving exactly 7 cycles after
its word (doc/plan.rst, Slice and picture starts). Slice part 0 carries all
that the co-located engine reads and restarts it on the edge it leaves the
link, so a temporal direct macroblock right behind a slice start is ready
with no edge to spare. Three cycles of the co-located stream's start were
also taken out: the decompressor takes the stream's first beat on the edge it
accepts the picture, and an entry written into an empty staging ring loads
the head register at once, two edges earlier. Before that, a B picture whose
second macroblock was direct lost 3 cycles at its start (32.01 in the
workload). Last, an intra macroblock's first slot may begin on the edge its
intra word leaves the link, so that an intra macroblock behind a slice start
loses nothing (DR-24).

The sign-off's bench check (make bench) gives the same figures::

    FIGURE cycles_per_mb 32.00
    FIGURE latency_cycles 7
    starts: 192 macroblocks, latency at most 7
    figures: bench_cycles_per_mb=32 bench_latency_cycles=7

The starts step at the end of the workload run checks each case on its own:
each macroblock's first block word is taken 32 cycles after the previous
one's, measured across intra macroblocks, with the one cycle that
doc/interface.rst allows for an intra macroblock first in a picture behind a
4x4 quadrant. Each copy of the RTL below loses a cycle in one place and fails
the run at the first case that shows it (seed 1):

======================================  ==============  ===================================================
RTL copy                                cycles_per_mb,  BENCH FAIL starts: ...
                                        latency_cycles
======================================  ==============  ===================================================
no block word taken ahead of its slot   32.09, 4        P picture, slice start, macroblock 3, 34 cycles
engine restarted by part 1, not part 0  32.00, 7        B picture, temporal direct after a slice start,
                                                        macroblock 3, 33 cycles
no head bypass in the staging ring      32.01, 7        B picture, direct behind the picture start,
                                                        macroblock 1, 34 cycles
picture start held a cycle in the link  32.01, 7        B picture, picture start, macroblock 0, 33 cycles
part 0 held until the last slice's      32.02, 7        P picture, one-macroblock slice after another,
first macroblock has run 32 cycles                      macroblock 4, 34 cycles
intra slot only after the intra word    32.00, 7        P picture, intra macroblock after a slice start,
is registered                                           macroblock 9, 65 cycles over two macroblocks
======================================  ==============  ===================================================

Forwarding loop and port paths after placement (make place on the final RTL,
func mode, slow corner, placement parasitics, ideal clocks), by report_checks
from the lanes' P1 registers to the context motion registers and back. The
placed block has 48,934 standard cells (48,682 at the freeze), and equivalence
of the placed netlist with the RTL passed (make equivalence, EQUIVALENT).

==============================================  ==========
Path                                            Slack
==============================================  ==========
P2 half: lane P1 registers to context motion    +248.1 ps
P1 half: context motion to lane P1 registers    +511.0 ps
mv_valid (625 ps output budget)                 +406.4 ps
syn_ready (500 ps output budget)                +180.8 ps
whole block, worst endpoint                     +139.1 ps
==============================================  ==========

Not run on the changed RTL: clock tree, routing, the routed sign-off and the
gate-level scan and reset simulations.


Intra start behind a 4x4 quadrant (2b5a019)
-------------------------------------------

Release 1.0 missed the cadence in one place. An intra macroblock right behind
a quadrant of 4x4 blocks, with a picture start and a slice start in front of
it, started 1 cycle late. Counted from the slot of the last 4x4 block (edge
0), the last block word is taken at -3, the picture start at -2, the slice
words at -1 and 0 and the header at 1, so the intra word can be taken at 2
at the earliest, the edge the first slot is due. The 1.0 intake began the
slot only on the edge the intra word left the link, 3.

Taking the words further ahead does not fit. The last block word would have
to be taken at -4, and its beat would then leave 8 cycles after it, one over
the limit. So the intra word is now taken like a first block word: when the
header leaves the link on an edge at which the slot can begin, the intra word
offered on that edge starts the macroblock there, with its fields straight
from syn_data into the sequencer's record. No block word is taken earlier
than before and an intra macroblock has no motion beat, so the latency stays
at 7. The same RTL bounds the five selection-code writes of the context to
the width of their codes, and drops the slices that go back
(doc/interface.rst).

make bench on fb7e753 (this RTL, with the bench's intra starts and slices
back steps) passed all five checks in 32 min 21 s::

    FIGURE cycles_per_mb 32.00
    FIGURE latency_cycles 7
    starts: 192 macroblocks, latency at most 7
    intra starts: 80 intra macroblocks behind 4x4 macroblocks, all on time
    slices back: 11 slices dropped, 107 macroblocks decoded, 382 motion beats

Coverage is 99.4% of lines and 97.9% of branches, and the mutants caught 27 of
30 over all modules (90.0%) and 20 of 20 in control logic. The survivors are
0, 4 and 20 of tb/README.rst. An earlier make bench on 96acbc8, before the
slices back step, gave the same figures but 97.8% of branches. make lanes
passed at 2 and 4 lanes on 2b5a019. make place equivalence gave EQUIVALENT for
the placed netlist against the RTL, on 2b5a019 and again on 034178c, whose
synthesized netlist is byte for byte the same.

Built on the 1.0 RTL (8204937), the same bench fails +test=intra_starts with
16 faults over 80 intra macroblocks, all with a picture start and a slice
start in front: the intra beat leaves 1 cycle late, and the next block word is
taken 65 cycles after the 4x4 macroblock's, where 64 are due. A bench copy
with the example of doc/interface.rst (Slices that go back) as a P picture,
read by a temporal B picture, fails on the 1.0 RTL at the first motion beat of
the dropped slice (macroblock 3), which that intake decodes a second time, and
passes on this RTL.

The loop table comes from make place on the 1.0 RTL (8204937) and on this
RTL, both with the flow of 8204937, at SS in func mode with placement
parasitics and ideal clocks, through the same two checks as above::

    report_checks -path_delay max -from [get_cells {u_mvp_lane*.p1_*}] -to [get_cells {u_context.g_row*.motion*}]
    report_checks -path_delay max -from [get_cells {u_context.g_row*.motion*}] -to [get_cells {u_mvp_lane*.p1_*}]

==============================================  ==========  ==========
Path                                            1.0         2b5a019
==============================================  ==========  ==========
P2 half: lane P1 registers to context motion    +243.2 ps   +282.6 ps
P1 half: context motion to lane P1 registers    +420.5 ps   +449.1 ps
mv_valid (625 ps output budget)                 +392.1 ps   +392.3 ps
syn_ready (500 ps output budget)                +118.7 ps   +140.4 ps
syn_data to a register                          +230.7 ps   +304.0 ps
whole block, worst endpoint                     +60.8 ps    +131.1 ps
placed standard cells                           48,965      49,001
registers                                       13,322      13,341
==============================================  ==========  ==========

Neither loop half carries the change, so their moves are placement noise, as
is the worst endpoint, in the strength path in both. The 19 new registers
hold the address after the last decoded macroblock and the flag of a part 0
that goes back. The intra start adds one term to the fast issue from syn_data,
whose worst path stays above 300 ps.

Not run on this RTL: clock tree, routing, the routed sign-off and the
gate-level scan and reset simulations.

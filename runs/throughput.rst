Cycles per macroblock
=====================

The workload run (``+test=workload``) sends pictures of 30 x 4 macroblocks
of 4x4 sub-partitions with temporal direct behind full macroblocks, every
output ready, and prints the macroblock period after the first picture. The
specification's goal is at most 32.

=========================================  ==============  ==============
RTL                                        cycles_per_mb   latency_cycles
=========================================  ==============  ==============
706bf0f, first integrated RTL              32.27           5
c6d5b34, picture starts overlapped         32.07           5
=========================================  ==============  ==============

In the first RTL each picture's first header waited for its staging entry
behind a 10-cycle multiply of the macroblock count, the co-located reader and
the direct engine, about 29 cycles a picture, and each slice start waited 4
to 5 cycles for the engine. A header with no direct quadrant now goes ahead
and owes its staging pop, the count is a two-step product, and slice parts
load their own registers.

The 0.07 that remains is the link itself. After a macroblock whose last
quadrant is split into 4x4 blocks, the block words arrive every 2 cycles and
each is taken only when its slot is free, so the link has no spare cycle for
the five slice words (six with a picture start). The workload shows 49
cycles of this over 719 macroblocks. Taking block words up to two cycles
ahead into a short queue would hide them within the specification's 7-cycle
latency limit. That change was not made, because it reaches into the
start of the forwarding loop, and the miss is listed in signoff/pending.

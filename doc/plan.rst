pdec design plan
================

pdec is the parameter decoder of one H.264 decoder core in a UHD TV SoC. For
every macroblock it derives the motion vectors, the intra prediction modes and
the luma boundary strengths, and it writes the motion of every reference
picture to the memory fabric in compressed form, so that later B pictures can
read it back as co-located data. We follow the joint parameter decoder of "A
Bandwidth Optimized, 64 Cycles/MB Joint Parameter Decoder Architecture for
Ultra High Definition H.264/AVC Applications", Sections 2 to 4, at twice its
rate: every macroblock takes 32 cycles of the 800 MHz core clock.

The block is hardened flat, as one level named pdec, on ASAP7 with the metal
stack cut to M1 to M7. It holds about 49,000 standard cells and twelve SRAMs.
The ports, words, beats and registers are specified in doc/interface.rst, and
the review of this plan is kept in doc/design_review.rst.

The RTL was frozen at commit dc781b5, whose RTL is that of de71ece, after the
first full pass through routing and sign-off and the review cases DR-15 to
DR-19. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and the outline below was derived from that
RTL. The changes since then, each with its reason:

==================================  ===============================================
Change                              Reason
==================================  ===============================================
staging entries that a picture      failing test: a picture whose slices leave
leaves are drained at its last      gaps shifted the co-located data of every
address                             later picture (DR-20)
a macroblock cut off by a picture   failing test against doc/interface.rst: it
start gives no intra beat,          still gave them (DR-21)
strength beats or record
array reads bounded, no x           equivalence: the reference held x, which the
assigned                            proof had to take as don't-care
two-word slice start, block words   failing goal: bench_cycles_per_mb was 32.07
taken up to 3 edges ahead of their  against at most 32, because slice and picture
slots, one register less from P2    starts cost up to 5 and 6 cycles behind a
to the motion port, slice state     quadrant of 4x4 blocks (Throughput and sizes,
double-buffered                     DR-22 to DR-27)
an intra word offered as its        the one miss of release 1.0: an intra
header leaves the link starts the   macroblock behind a 4x4 quadrant, with a
macroblock on that edge, like a     picture start and a slice start in front of
first block word                    it, started 1 cycle late (Slice and picture
                                    starts)
selection indexes of the context    synthesis report: five writes whose index was
as wide as their codes              wider than its array
a slice that goes back to a         specification: the case was open, and the RTL
decoded address is not decoded      decoded such a slice again, so the picture took
                                    more staging entries than it has, and its
                                    write stream held more records than a reader
                                    expects
a full motion queue no longer       review finding DR-28: an intra macroblock gives
holds back an intra start           no motion beat
the read FIFO's in_ready selects    Liberty check: the port's path ran through
between two occupancy compares      the subtractor's carry-to-sum arc, which the
of the registered pointers          timing model leaves out, and the model stated
                                    the setup of fab_rd_valid 6.21 ps early
                                    (runs/liberty_arc.rst)
an ID register at 0x8A, whose       release 1.3: software reads which block and
metal revision comes from four      release it talks to, and a fix made in metal
tie cells of its own                alone can raise the revision
a picture start ends the picture    failing tests against doc/interface.rst
before it without waiting for its   (runs/rtl_faults.rst): the old picture kept
own bank's commit; the co-located   its bank until that commit, and pdec hung
engine goes on behind an abandoned  behind a cut header that opens a slice and
macroblock; the register port       behind a cut direct macroblock; a register
drops an acknowledge from its       write on the closing edge was acknowledged
closing edge and sends nothing to   and lost, and a posted write reached the
the core from the rst_n pin until   tables after a short rst_n; a second fabric
it opens; a cut FIFO restart runs   reset in the restart left fab_rd_ready low
again                               for good
ID release 0x14                     release 1.4
the read FIFO's port opens only     a failing test against doc/interface.rst,
once the core half of the restart   Resets (runs/read_port.rst): a second rst_n
runs, through one more              inside the restart let the port take beats
synchronizer (core_open)            of the first stream that a second run of
                                    the handshake then dropped
ID release 0x15                     release 1.5
==================================  ===============================================


Throughput and sizes
--------------------

8K at 120 frames/s is 480 x 270 macroblocks a picture, or 15.6 M macroblocks/s.
At 32 cycles a macroblock the core clock gives 25.0 M macroblocks/s, so a core
has 60% headroom over the level 6.2 rate, which covers fabric stalls. The goal
of 32 cycles holds in the worst case, with slice and picture starts included.

=============================  =========================  =====================
Quantity                       Derivation                 Value
=============================  =========================  =====================
Cycles per macroblock          4 quadrants x 8 cycles     32
Macroblock rate                800 MHz / 32               25.0 M/s
Top-line entries               widest picture             512 (2 x 256 rows)
Top-line entry                 4 x 64 + 2 x 22 + 4 + 2    306 of 320 bits
Staging ring                   128 entries x 256 bits     2 x fakeram7_64x256
Worst co-located record        1 + 32 + 5 + 35 + 35       108 bits
Worst macroblock stream        2 + 4 x 108                434 bits, 7 beats
Fabric cycles a macroblock     40 ns at 600 MHz           24 (7 used, 29%)
=============================  =========================  =====================


Slice and picture starts
~~~~~~~~~~~~~~~~~~~~~~~~

ITU-T H.264, clause A.3.3, limits the slices of picture n to MaxMBPS x
(tr(n) - tr(n-1)) / SliceRate. At level 6.2 MaxMBPS is 16,711,680 (Table A-1)
and SliceRate is 24 (Table A-4). At 120 frames/s that allows 16,711,680 /
120 / 24 = 5,802 slices in a picture of 129,600 macroblocks, or one slice start
every 22.3 macroblocks on average. Only the count per picture is limited, so
single-macroblock slices are legal as long as the others are longer. A picture
start comes once every 129,600 macroblocks.

The slices can all sit behind the worst macroblocks, whose last quadrant is
split into four 4x4 blocks. If a slice start cost 5 cycles there, as it did in
the first RTL, a stream of such slices would run at 32 + 5 / 22.3 = 32.22
cycles a macroblock. So a slice start (two words) and a picture start must fit
into the link cycles that the block words leave free, with no macroblock cycle
lost and no block word leaving later than 7 cycles after it was taken.

Why this is tight: the block words of a quadrant split into 4x4 blocks come in
order, and the next macroblock's first block word must be taken at the edge its
slot begins (edge 2 below), 2 cycles after the last block's slot (edge 0). The words
in between are the picture start, the two slice words and the header, four in
all, and each needs an edge of its own on the link. So the last block word must
be taken at edge -3 at the latest, 3 edges before its slot. Its beat leaves 4
edges after its slot begins, which gives the 7 cycles of the limit exactly. We
therefore take block words up to 3 edges ahead of their slot into a two-word
queue, and we made the path from slot to motion port one register shorter
(see Vector pipeline). Three edges ahead and no further keep the latency at 7,
and the two-word queue is what a 2-cycle cadence needs to hold 3 edges of lead.

The worst case, edge by edge, with edge 0 the slot of the last 4x4 block of
macroblock n, block 15 in quadrant 3. Every word is offered as soon as the link
can take it, and every output is ready. MaxMvsPer2Mb is 16 at level 6.2 (ITU-T
H.264, Table A-1), so a macroblock of sixteen 4x4 blocks can only be followed
by an intra one, but a P_8x8 or B_8x8 whose quadrant 3 alone is split (7
vectors) can be followed by any inter macroblock of up to 9 vectors. The
window is the same for both. The workload run's stream of 4x4 macroblocks is
harsher than the level allows.

====  ============================================  =============================================
Edge  Link (word taken into the link or the queue)  Elsewhere
====  ============================================  =============================================
-5    block 14 of n (its slot at -2)                block 13 of n in the queue
-3    block 15 of n, the last (its slot at 0)       queue holds blocks 14 and 15
-2    picture start                                 slot of block 14 of n
-1    slice part 0                                  picture start leaves the link: next picture's
                                                    state and the engine's table bank load; no
                                                    staging entry or commit is waited for
0     slice part 1                                  part 0 leaves the link into the spare slice
                                                    copy; slot of block 15 of n; the co-located
                                                    engine restarts for the new slice
1     header of n+1                                 part 1 leaves the link; slice complete
2     first block word of n+1                       the header leaves the link with it, and its
                                                    slot begins at once (2 cycles after edge 0,
                                                    no cycle lost); P1 of block 15 of n
4     second block word of n+1                      mv_valid for block 15 of n (taken at -3: 7
                                                    cycles); P1 of the first block of n+1
6                                                   mv_valid for the first block of n+1 (taken at
                                                    2: 4 cycles)
====  ============================================  =============================================

Without a picture start, part 0 is taken at -2, part 1 at -1 and the header
at 0, and the header waits in the link until edge 2. That case bounds the
co-located engine. If macroblock n+1 starts with a temporal direct quadrant,
its first slot is edge 2, its P1 at 4 and its P2 at 5. Part 0 leaves the link
at -1, and on that edge the engine starts quadrant 0 again for the new slice.
Its first stage, the table match at -1, compares the staging entry's picture
ID with the picture's list 0 table and reads no slice state, so it can run on
that edge. The list position at 0 reads the new list 0 order and active count
from the spare copy, loaded at -1. Then come the table entry with
DistScaleFactor and refIdxL0 at 1, the first multiply stage at 2, the list 0
vector at 3 and the list 1 vector at 4. P1 reads refIdxL0 and the picture IDs
at 4 and P2 the vectors at 5, so the engine finishes with no edge to spare. For
this reason part 0 carries everything the engine reads: the list 0 order, both
active counts, and list 1 position 0 (for colZeroFlag and the list 1 picture
ID).

The rule that keeps the engine ahead is stated on the header leaving the
link, which is when the macroblock's first slot begins or later. The engine
starts a quadrant only while the macroblock's own entry is at the head of the
staging ring, and a direct macroblock's header leaves the link no earlier than
the edge on which the engine starts quadrant 3 of that entry. Quadrant 0 then
started at least 3 edges before the first slot, and the later quadrants, one
an edge behind it, have 8, 16 and 24 cycles more. The header's staging pop
starts the run for the next entry only after that edge, so a run always
finishes its four quadrants. A header whose entry is late, at a picture start
or when the ring has run empty, waits in the link until the entry arrives and
its run reaches quadrant 3. Other headers do not wait for the engine, and
STATUS.col_map is set only when P1 uses a quadrant whose search failed.

A picture start costs nothing in the same window, whatever the next
macroblock (for an intra one see below). Its bank must already be
committed, which software does while the previous picture decodes (a late
commit still holds syn_ready low, as before). The top-line read for macroblock
(0, 0) of the new picture is started during the last macroblock of the old one,
and row 0 reads nothing. The bank switch happens at the first slot of the new
picture. A direct macroblock first in its picture waits for its staging entry,
which the co-located stream of the new picture delivers only after the picture
start. That wait depends on the fabric and comes at most once a picture.

The second macroblock of a B picture may be direct, and its entry is the
second one the decompressor produces after the picture start. The
decompressor measures one code a cycle, 13 cycles for a macroblock of four
records, so the entry is ready just in time only because the decompressor
takes the stream's first beat on the edge it accepts the picture, and because
an entry written into an empty staging ring loads the head register on the
same edge rather than two edges later through the SRAM. That holds when the
stream's first beats already wait in the read FIFO and the picture before
ended at its last macroblock, as in the workload run (doc/interface.rst, Word
order, acceptance and timing). A fabric that starts the stream later adds its
own latency to that macroblock.

Slice state is double-buffered. The spare copy takes the slice start, and the
current copy loads from it at the first slot of the slice's first macroblock.
The readers are the header decode (slice type and direct mode, from the spare
copy once it is complete), the decode stage of every slot (table entry of each
reference index, from the current copy) and the co-located engine (spare copy,
from its second stage on). Picture IDs for strengths and co-located records are carried in the
motion records, so they do not read slice state. A slice start can therefore
follow a one-macroblock slice at once, because the previous slice's
macroblock has started by the time its last block word is taken. Part 0 still
waits while a header of the previous slice waits for its slot, which only an
intra macroblock's header and intra word can do, and its 32 cycles then leave
the link more time than it needs.

An intra macroblock needs its header and its intra word by its first slot, one
word more than an inter macroblock, whose first block word comes on the slot's
own edge. With a picture start and a slice start in front of it, the intra word
is on the link at edge 2 of the table above, where an inter macroblock's first
block word would be. So the intra word is taken like a first block word: when
the header leaves the link on an edge at which the first slot can begin, the
intra word offered on that edge is taken with it, its fields go straight from
the input into the sequencer's record, and the slot begins on that edge. The
word still lands in the link register, marked as used, and leaves it on the
next edge. An intra word that comes later, or one behind a header that leaves
the link before the slot is free, goes the old way: it leaves the link on the
edge after its take into the held record, and the slot may begin on that edge.
Either way an intra macroblock costs no cycle behind a 4x4 quadrant, with or
without a picture start, and it has no motion beat whose latency could grow.

The workload run sends picture starts every 120 macroblocks, a thousand times
more often than an 8K stream, and that is harsher than the stream only if
they cost cycles. They cost none there.


Syntax and cadence
------------------

The entropy decoder sends 128-bit words of five kinds: picture start, slice
start, macroblock header, block and intra. A slice start is two words. Part 0
carries the slice type, direct_spatial_mv_pred_flag, the active list lengths,
first_mb_in_slice, the slice's list 0 order and position 0 of its list 1 order.
Part 1 carries list 1 positions 1 to 15. Each position is a 5-bit table entry
number, so reordered and duplicated list entries cost no register writes.
Because level 6.2 streams are frame pictures, num_ref_idx_lX_active_minus1 is
at most 15 and each list has at most 16 positions, while the tables keep 32
entries.

A block of the 8x8 group (P_Skip, B_Skip, B_Direct_16x16, a direct 8x8
sub-macroblock, and every partition of 8x8 or larger) owns the vector
predictor for 8 cycles for each quadrant that it covers. A block of the 4x4
group (a sub-partition smaller than 8x8, always single list at level 6.2) owns
it for 2 cycles for each 4x4 block that it covers. An 8x4 sub-partition takes 4
cycles and a 4x4 one takes 2, so every quadrant costs 8 cycles whatever its
type, and every macroblock costs 32. Skip and direct macroblocks send one block
word a quadrant because their quadrants can carry different vectors, and each
block word gives exactly one motion beat. For example, a P_8x8 macroblock whose
quadrants are 8x8, 8x4, 4x8 and 4x4 sends 1 + 2 + 2 + 4 = 9 block words and
gets 9 motion beats, in 8 + 8 + 8 + 8 cycles.

A macroblock's first block word is taken at the edge its first slot begins.
Its later block words are taken as soon as the link offers them, up to 3 edges
before their slot and with at most two waiting, into a queue in front of the
issue register. The link cycles saved that way carry the picture start, slice
words and header of the next macroblock (see Slice and picture starts).

pdec relies on the level 6.2 constraints (frame_mbs_only_flag and
direct_8x8_inference_flag equal to 1, no bi-prediction below 8x8, vector
components within [-8192, 8191.75] samples) and carries vector components as
16-bit quarter-sample values everywhere.


Vector pipeline
---------------

The vector path is four registers deep from a slot's start to the motion port.

=====  ==================  ===================================================
Edge   Stage               Work
=====  ==================  ===================================================
s      issue register      the slot begins; its block word comes from the
                           queue, or from the link on the same edge
s+1    block decode        partition, list use, reference indices, slot
s+2    P1                  neighbour select among registered context, with
                           availability and reference-index checks
s+3    P2                  median or directional select, direct select, and
                           the vector-difference add
s+4    output register     mv_valid is high
=====  ==================  ===================================================

P2 writes the current-macroblock context and feeds P1 of the next block
directly, so the next block's neighbour select sees the new vector one cycle
later. This loop closes in the two cycles of the 4x4 cadence and cannot be
pipelined further. P1 may only select among registered context, and P2 may only
compare, select and add.

The P2 register loads the motion port register directly whenever the port can
take the beat, so the register that used to hand beats to the output stage is
gone from the path. The five-entry motion queue behind P2 now fills only while
the port is held, and the path from the P2 register to the port register is a
multiplexer. The forwarding loop is untouched, and mv_data still leaves from a
register, so its 625 ps output budget is unchanged.

A block word is taken at edge t with its slot at s, t <= s <= t + 3, and its
beat is offered after edge s + 4, 4 to 7 cycles after it was taken, against the
specification's limit of 7. A word is taken only when its beat has a place
reserved in the motion queue, counted from the take through every stage to the
queue, so the vector stages never stop and a taken word always gets its slot
(DR-16). The queue has five places because at the 2-cycle cadence two queued
words, two words in the stages and the word being taken are on their way at
once.

Temporal direct does all its per-macroblock work before the macroblock's first
slot. The staging entry of macroblock n+1 is read during macroblock n. The
co-located reference's picture ID is searched in the slice's list 0 order, its
DistScaleFactor is read from the list 0 table, and the signed 11 by 16 bit
multiply runs pipelined for all four quadrants. The engine starts again for the
next header's entry after each header, and for the new slice on the edge that
slice part 0 leaves the link. Spatial direct derives its reference indices and
predictor in the first quadrant's own slot, like any block's prediction: decode
and P1 select A, B and C (the left macroblock's block 5 and the top-line
window), P1 registers MinPositive of their reference indices, and P2 takes the
median. The later quadrants reuse both and apply colZeroFlag per quadrant.

The intra lane runs the same two-cycle loop on Min(A, B) with the prev and rem
fields of the intra word.


Context and the top-line store
------------------------------

Left and current-macroblock context sits in flops, one motion record per 4x4
block (intra flag, prediction flags, reference indices and picture IDs of both
lists, both vectors). The top-line store keeps, for each macroblock column,
what the next row needs of the bottom four 4x4 blocks.

=====================================  ==========
Field                                  Bits
=====================================  ==========
vectors of both lists, 4 blocks        4 x 64
references of both lists, 2 quadrants  2 x 22
nonzero coefficients, 4 blocks         4
intra and intra NxN flags              2
total                                  306 of 320
=====================================  ==========

The 22 bits of a quadrant are the reference indices (2 x 5), prediction flags
(2) and picture IDs (2 x 5) of both lists. An intra macroblock has no vectors,
so its four bottom intra modes are stored in the vector field. The store is
ten fakeram_256x64 SRAMs, five 64-bit slices wide and two deep. Entry x lives
in bank x[8] at row x[7:0]. Each macroblock reads entry x+1 (its top-right
neighbour and the next macroblock's top) during the previous macroblock, and
writes entry x when it ends, so the SRAM read is never on the latency path. On
pictures one or two macroblocks wide a read can meet a write-back to the same
entry that has not yet been written, and the write-back is then forwarded into
the window.


Boundary strengths
------------------

Strengths follow the schedule of the reference's Section 2.2. In the slot
after a block's vector is final, the strength lanes compute the block's left
and top edges, and for a block 8 samples wide or tall its inner edges, from the
4x4 blocks that touch each edge. P1's multiplexers select them by position, so
a neighbour in another slice, or a quadrant of the same skip or direct
macroblock, is compared like any other, and only the picture's left and top
borders mask an edge (DR-15). That is 2 edge segments for a 4x4 block, 4
for an 8x4 or 4x8 block and 8 for a quadrant, so even 2 lanes finish inside
the block's slot (2, 4 and 8 cycles). A block's right and bottom edges are the
left and top edges of later blocks, and the top edges of a row read the
top-line store. A double-buffered collector sends each macroblock's strengths
as two 64-bit beats, vertical edges first, into a buffer of four macroblocks.

The number of strength lanes (BS_LANES) is the size parameter, legal from 2 to
8. Throughput does not depend on it. It is set to 8, because the placed block
then comes nearest the planned 49,000 standard cells (48,757 at placement,
against 43,988 at 2 lanes; runs/strength_lanes.rst).


Co-located path
---------------

Because direct_8x8_inference_flag is 1, only the outer corner 4x4 block of each
quadrant is ever read as co-located data. The compressor writes one record for
each partition at 8x8 granularity: one for a 16x16 partition, two for 16x8 or
8x16, four otherwise. A record holds the intra flag, refIdxCol in the unary
code of the reference's Section 3.2, the 5-bit picture ID that refIdxCol refers
to, and the list 0 vector (list 1 where list 0 is unused) in signed
Exp-Golomb, as a difference from the previous record when both refer to the
same picture and as the vector itself otherwise. Temporal direct needs the
picture ID and spatial direct needs refIdxCol equal to 0, so both are kept.
Each picture's stream ends with a trailer beat that carries its macroblock
count and an aborted flag.

The decompressor reads the co-located picture's stream in decoding order and
writes one 256-bit staging entry per macroblock (for each quadrant the vector,
picture ID, refIdxCol-is-zero and intra flags) into a 128-entry ring across the
two fakeram7_64x256 SRAMs, even macroblocks in one and odd ones in the other.
It runs up to 128 macroblocks ahead of the predictor, and the predictor's read
wins any port conflict. When the entry of the next macroblock has not arrived,
the predictor waits at the macroblock header.

Every error (an Exp-Golomb prefix longer than 17 zeros, a unary code longer
than 32 bits, a trailer too early, data past the count, an aborted trailer)
makes the decompressor fill the rest of the picture with intra entries and
discard beats up to the next beat marked last. Substitution is decided per
picture, never by arrival time.


Tables and banks
----------------

The register port is a four-phase request and acknowledge interface in the
rp_clk domain. Writes are posted into a four-entry queue. The picture
parameters and the list 0 and list 1 tables (32 entries each, with picture ID,
long-term flag and, for list 0, DistScaleFactor) live in the core domain in two
banks. Software fills the bank that no picture uses, then sets its commit bit.
A picture start on an uncommitted bank holds syn_ready low until the commit.
Banks are released in picture order, each once the last beat of its picture
has left every unit, and a write to a committed bank is refused and flagged. Tables therefore change once
a picture, and a 22-macroblock slice needs no register traffic at all.

The read-only ID register gives the block code, the release and the metal
revision. Each revision bit is a kit tie cell in a wrapper of its own
(pdec_tie), so the cells keep their names through synthesis as
u_regs.u_metal_revision_N.g_cell.u_cell. The floorplan sets them and their
nets dont_touch before the tie repair, which would otherwise replace them
with ties named after their loads (flow/pre_floorplan.tcl). Note that the
kit's TIEHIx1 and TIELOx1 differ in the active, gate and local-interconnect
layers, not in metal alone. Swapping the cell in place is therefore a
base-layer change, and a fix made in metal alone has to move the bit's net
to the output of a TIEHI that is already placed.


Clocks, resets and crossings
----------------------------

=========  ==========  ===================================  ==================
Clock      Frequency   Domain                               Uncertainty
                                                            (hold, setup)
=========  ==========  ===================================  ==================
clk        800 MHz     everything but the two below         10 ps, 40 ps
fab_clk    600 MHz     fabric halves of both FIFOs          50 ps, 50 ps
rp_clk     100 MHz     register-port capture and handshake  300 ps, 300 ps
=========  ==========  ===================================  ==================

clk's 800 MHz is the requirements'. Release 1.2 closes the same block at a
900 MHz grade (1,111 ps), set by the make variable CLK_PERIOD_PS, and its
layout meets both (runs/speed_grade.rst). Every budget below is given at
800 MHz. At 900 MHz each clk path has 138.9 ps less, and the port budgets
stay in ps.

The clocks are asynchronous to each other. In scan shift every clock runs at
100 MHz with the same uncertainties. Each domain has its own active-low reset,
asserted asynchronously at the pin and released by a reset synchronizer.
Functional registers use the synchronized reset synchronously, because ASAP7
scan flops have no reset pin, and the reset is ORed into every clock-gate
enable so that gated registers are cleared.

=====================================  =======================================
Crossing                               Scheme
=====================================  =======================================
co-located write stream, clk to        asynchronous FIFO, 8 entries, Gray
fab_clk                                pointers, two-stage synchronizers
co-located read stream, fab_clk to     the same
clk
register port, rp_clk to clk and back  posted-write queue and read handshake,
                                       fields held while the synchronized
                                       request is high
each reset into other domains          reset synchronizers
=====================================  =======================================

Each handshake output (syn_ready, fab_rd_ready, rp_ack, fab_wr_valid) is gated
by the raw reset pin of its own domain only, so it falls in the same cycle as
that pin. A partner reset reaches the fabric and register ports through the
partner's reset synchronizer and one more pdec_sync of the port's clock, so the
port closes from a register at its own clock edge, and the FIFO half or
register queue behind it takes the reset at that edge (DR-17). A core reset
therefore closes fab_rd_ready and rp_ack at the second or third edge of their
own clock, and no port accepts a transfer while the logic behind it is in
reset. A short rst_n releases the core before the register port closes, so
the register queue sends nothing to the core from the first rp_clk edge after
the rst_n pin until its port opens again, and an access that the port samples
on its closing edge is taken again once it opens.


Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) with 5% derates, a 1,250 ps cycle leaves
about 1,070 ps of logic after 40 ps of uncertainty and the flop's
clock-to-output and setup. The SRAM read (218 ps in the typical-only view, 240
ps with its 10% derate) ends in a register at its channel mouth. Port paths
start or end in a register at their own edge.

==================  ============  ==============================
Interface           Port budget   Left inside at 1,250 ps
==================  ============  ==============================
syntax input        500 ps        710 ps
motion, intra       625 ps        585 ps
boundary strength   560 ps        650 ps
fabric (1,667 ps)   915 ps        700 ps
register port       5 ns          4.7 ns at 10 ns
==================  ============  ==============================

The 300 ps hold uncertainty on rp_clk costs about 270 ps of padding on each
rp_clk path at the fast corner, in shift as well as in function. Hold repair
takes its endpoints in three classes: clk registers get plain buffers, while
rp_clk and fab_clk registers, the SRAM inputs and the scan inputs may also take
the kit's HBnxp67 delay cells (about 35 ps each at the fast corner), which cost
setup that only the slower clocks and the shift paths can spare
(runs/hold_classes.rst).


Floorplan
---------

The ten top-line SRAMs stand in one row along the north edge as five pairs.
Each pair holds one 64-bit slice of both banks, the left macro mirrored so that
both pin edges face a channel of about 8 um between them, and the read register
of each slice sits at its channel's mouth. The top-line window lies below the
row. The register port, its tables and the north pins are at the center of the
north side. The middle band runs with the data from west to east: syntax input,
context and the two vector lanes under the window, then the intra lane, the
strength lanes and the output stage at the east edge. The two 64x256 SRAMs form
a mirrored pair flush with the south edge at the center, with the read FIFO and
decompressor to their west and the compressor and write FIFO to their east,
each beside its own ``fab_`` pins.

The die is 1.5 times as wide as tall and starts at 50% utilization. Its width
is 0.192n + 0.032 um. M7 has a 64 nm pitch with its first track 16 nm from the
west edge, and every track whose index is a multiple of three belongs to the
chip top, so reserved tracks repeat every 192 nm at x = 16 + 192m nm. Mirrored
about the die's center, a track at x lands at W - x, which is again a reserved
position only if W = 32 + 192k nm. A die 0.192n um wide would put the mirrored
tracks half a pitch off the chip's grid.

North and south pins use M7, each on a track that is neither reserved nor a
strap, and east and west pins M4 or M6. No pin, wire or strap uses a reserved
M7 track. The width that keeps the reserved tracks at MY is 32 nm over a
multiple of the 48 nm M5 pitch, so an M5 pin would land 8 nm beside the
chip's M5 track at MY, while an M7 pin stays on the chip's grid.

Every port's buffer stands at its pin, and no full or half adder stands in a
port's cone. Both keep the timing models equal to the block's own timing:
the model writer leaves out an adder's carry-to-sum arc, and the growth of a
long pin wire's delay with the slew of the edge (runs/liberty_arc.rst).

The outline was fixed at RTL freeze (commit dc781b5) from the synthesized cell
area of that RTL, 7,429.8 um2, and the SRAMs' 10,134.6 um2. A 50% starting
utilization asks for a core of 35,129 um2. At 1.5 to 1 that is 229.068 by
153.36 um (568 rows, a whole number of eight-row groups so that the north SRAM
row sits on the M4 grid), and the die is 232.544 by 157.68 um, with 232.544 =
0.192 x 1211 + 0.032. flow/outline.tcl and scripts/size_report.py repeat the
arithmetic on a netlist. The top-line channels came out at 11.8 um, each with a
soft placement blockage so that the placer leaves the mouths to the read
registers and the wires. The staging SRAMs have 521 pins each, too many for one
8 um channel, so they stand back to back (west R0, east mirrored) with their
pins facing the decompressor and the compressor.


Metal stack and power grid
--------------------------

A build-time script derives the seven-layer platform from the installed ASAP7
platform into the build folder. It removes M8, M9, V7 and V8 from the
technology LEF, from the RC data and from the routing, track and grid layer
lists. Nothing from the kit is kept in the repository.

With nothing above M7, the chip grid meets the block's M7 straps only where
they cross the north and south edges, and supply enters there. The drop then
grows with the square of the distance from those edges. The limit is 3% of
0.70 V, or 21 mV per rail, at the workload's power plus 1.5 mW for each of the
twelve SRAMs. The grid uses M1 and M2 follow-pin rails, M5 vertical straps that
also reach the SRAMs' M4 supply pins, M6 horizontal straps, and M7 vertical
straps built as pairs of minimum-width wires on the two free tracks of a
three-track group, since no wider M7 shape fits between reserved tracks.

============  =============================================  ===============
Layer         Straps                                         Share per rail
============  =============================================  ===============
M1, M2        follow-pin rails, 0.018 um                     
M5            VDD and VSS pairs, 0.408 um, pitch 4.392 um    9.3% vertical
M6            0.288 um, alternating, pitch 2.7 um            10.7%
M7            0.032 um pairs on every other track group      8.3% vertical
============  =============================================  ===============

The plan's first figure of about 10% of vertical supply metal per rail did not
allow for the 2.7 to 4 um of thin M7 between each strap end and its first via,
where much of the drop is taken. A 12.8% grid read 25.4 mV in the first
estimate, and the grid above, at 17.6%, reads 17.86 mV against 21 mV with
the plan's 70 mA fed only at the strap ends. That figure is an estimate: no
cell is placed yet, and the logic's power is spread evenly over the rows.
Routing blockages 30 nm wide cover the 1,197 reserved M7 tracks.


Clock trees, scan and threshold voltages
----------------------------------------

clk has one tree from the north center. The SRAM clock pins are taken off the
tree builder and hung on the register tree afterwards, on the tree net
nearest each SRAM that arrives 120 ps (SS) ahead of its nearest leaf. Only
functional registers and clock gates count as leaves, so a leaf that clocks
spare flops alone is passed over. The SRAM clock then comes ahead of the
registers that write the SRAM, which meets the SRAMs' 50 ps of input hold
without delay cells, and the read and write paths have over 400 ps of setup
slack at SS to pay for it. At 900 MHz a lead of 100 ps left 251 delay cells
on SRAM inputs and 120 ps left 7 (runs/speed_grade.rst). fab_clk and rp_clk have small trees of their own.
Every register group with an enable is gated by an ICGx1 cell behind
pdec_clock_gate, with its test enable on scan_en. The tree builder may copy
clk's gates, so that each copy hangs from the branch that clocks its
registers' neighbours and their hold paths share more of the clock path
(runs/gate_copies.rst). Gates on rp_clk and fab_clk stay single, since a
copy's enable would be a new end under their larger hold uncertainty.

Every functional flop becomes a scan flop (SDFH, with output QN only, so
chains invert) after the floorplan, and chains are stitched by location after
global placement: eight chains in the clk domain, one in fab_clk and one in
rp_clk. The reset synchronizers and the synchronizers stay out of the chains,
and no chain ends on a synchronizer's first stage. The modes are func (scan_en
and scan_mode at 0) and shift (both at 1, 100 MHz on every clock). rp_clk has
300 ps of hold uncertainty in shift, so every link of its chain has a
falling-edge lockup flop, which gives the link half a shift period of hold on
both sides. The chain still moves one bit a cycle.

Hold is repaired once, after the tree, 12 ps past zero on the placement
estimate (5 ps on scan inputs). On the ends that repair works on, that
estimate read at most 10 ps more slack than sign-off at FF (runs/hold_growth.rst).
After detailed routing the block is extracted, and any end still under 3 ps
gets delay cells in an ECO that routes only the nets it touches. The growth
after placement was about 4,800 cells on the freeze netlist and 4,900 on the
intake netlist, of which about 4,300 are hold cells: the input ports' first
registers and the rp_clk registers (300 ps in both modes) take about 700
each.

Flops and clock buffers are LVT. SLVT is used only where timing needs it, on at
most 28% of the cells.


Spare cells
-----------

The base layers carry spare cells, so that a logic fix found after the masks
are made can be wired in the metal layers alone. Spares are placed as
clusters of 16 cells, each cluster a small kit for one fix, and the clusters
follow the registers, since a fix nearly always changes what some register
loads.

Count
~~~~~

We give 1.5% of the functional cells to spares. Counted when they are
placed, just before detailed placement, pdec has 48,892 functional cells, and
1.5% of that is 733, which we round to 46 clusters of 16 (736 cells). With the
four metal revision partners below they take 87 um2, a quarter of a percent
of the core, and their flops join
the clock tree. The size report holds its bar to the functional cells and
lists the spares beside them by kind.

Contents
~~~~~~~~

Every input of a spare is tied to the cluster's own TIELO and every output is
left open, so a fix cuts a tie net and wires the spare in. The gates and the
tie nets are dont_touch, which keeps repair from removing or resizing them.
The flops are left free, because the tree builder stops at a dont_touch flop
(ODB-0370).

======================  =====  ===========================================
Cells                   Count  Why
======================  =====  ===========================================
NAND2x1, NOR2x1         2 + 2  any small function, at the drive the flow
                               places most
AOI22x1, OAI22x1        1 + 1  an and-or term or a two-way select in one
                               cell, such as a new enable on a register
INVx1, INVx2            1 + 1  polarity, at two drives
BUFx2, BUFx4            1 + 1  a longer ECO wire, at two drives
TIEHIx1, TIELOx1        1 + 1  TIELO ties the cluster's inputs, TIEHI
                               gives a new constant 1
HB4xp67, HB1xp67        1 + 1  hold on a changed path: the two delay
                               cells hold repair uses most (1,573 and
                               1,046 in the release 1.2 layout)
SDFHx1                  2      a new register, of the kind scan insertion
                               makes, clocked from clk
======================  =====  ===========================================

Every kind is LVT and one the flow itself places. The flow bars the other xp
cells and the x1p5 drives, so the logic gates are x1 and up. A spare flop
takes clk from the tree like any register, with D, SI and SE tied low and QN
open. It is not on a chain, so a register made from it in a fix is not
scanned, and a clk leaf that clocks spare flops alone never feeds an SRAM
clock.

Placement
~~~~~~~~~

flow/spares.tcl places the clusters after the chains are stitched and before
detailed placement, which legalizes them with the port buffers. It sorts the
13,341 placed registers by location and cuts them into 46 groups of equal
count, each time across the wider side of the group, and puts a cluster at
each group's centroid. Density therefore follows the registers, and the lanes
and the context store between the north SRAM row and the south staging pair
get the most. At about 290 registers a group and 0.53 registers per um2 of
standard-cell area, a group covers about 550 um2, a square of 23 um whose
corners lie 17 um from its centre, which leaves room under 25 um for groups
of other shapes. The script checks every register against 25 um and adds a
cluster where one is short.

Three kinds of place take no cluster, and a centroid that falls in one is
moved to its nearest edge:

* the SRAM halos (1.0 um beside and 1.08 um above and below each SRAM), where
  rows stop, with a further 2 um so that the legalizer keeps the cluster
  together;
* the soft blockages over the top-line channels, which keep the channel
  mouths for the read registers and their wires;
* the band of the south SRAM row, from the core's south edge to the top of
  the staging SRAMs (y up to 48.96 um) and from 10 um west of the pair to
  10 um east of it (SPARE_BAND_SIDE), where the global route overflows at
  the SRAMs' pin faces and over the SRAMs (DR-12 of the design review, make
  congestion-report).

The band stops 10 um beside the staging pair rather than running across the
core, because the overflow edges in it lie at the pair's pin faces and over
it (x = 82.6 to 129.4 um in the spares-2 layout, 82.6 to 149.3 um with the
narrower band), while the read FIFO and decompressor
to the west of the pair and the compressor and write FIFO to its east hold
3,400 registers, a quarter of the block. Taken across the whole core, the
band left those registers up to 48.7 um from a cluster. With the narrower
band they keep clusters of their own, 20.8 um away at worst. The five slice
enables that stand between the top-line SRAMs, in the channels, are 53.1 um
from a cluster. Every other register lies within 25 um of one, 17.5 um at
worst in the routed layout. make spare-map lists every cluster with its place and
kinds, and make spare-picture rings them on the placed block.

Metal revision
~~~~~~~~~~~~~~

Each bit of the ID register's metal revision comes from its own tie cell, in
the wrappers u_regs.u_metal_revision_0 to 3 (a TIELO today, see Tables and
banks). flow/spares.tcl puts a spare TIEHI beside each, named
spare_metal_revision_N_tiehi, so that a metal change can flip a bit by moving
its net from one cell to the other. It stops unless each wrapper holds exactly
one tie cell. METAL_REVISION_BITS in flow/config.mk gives their number, and
make spare-map checks that every partner stands within 2 um of its cell in the
routed layout.

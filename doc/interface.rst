pdec interface
==============

pdec takes the parsed syntax of one H.264 decoder core and returns, for each
macroblock, its motion vectors, its intra prediction modes and its luma
boundary strengths. It also writes the motion of every reference picture to
the memory fabric in compressed form and reads it back as co-located data for
later B pictures. This document gives everything that is seen at the ports and
registers. Field semantics that come straight from H.264 (ITU-T H.264, clause
7 for syntax, clause 8.3.1 and 8.3.2 for intra modes, clause 8.4.1 for motion
vectors, clause 8.7.2 for boundary strength) are not repeated here.

All multi-bit fields are unsigned unless marked signed. Signed fields are two's
complement. Vector components are in quarter samples. Bit ranges are inclusive.


Ports
-----

=================  =====  =========  ===========================================
Port               Dir    Clock      Function
=================  =====  =========  ===========================================
clk                in                core clock, 800 MHz
rst_n              in                core reset, active low, asynchronous assert
fab_clk            in                fabric clock, 600 MHz
fab_rst_n          in                fabric reset, active low
rp_clk             in                register-port clock, 100 MHz
rp_rst_n           in                register-port reset, active low
syn_valid          in     clk        syntax word offered
syn_ready          out    clk        syntax word taken
syn_data[127:0]    in     clk        syntax word
mv_valid           out    clk        motion beat offered
mv_ready           in     clk        motion beat taken
mv_data[112:0]     out    clk        motion beat
ipm_valid          out    clk        intra beat offered
ipm_ready          in     clk        intra beat taken
ipm_data[68:0]     out    clk        intra beat
bs_valid           out    clk        strength beat offered
bs_ready           in     clk        strength beat taken
bs_data[63:0]      out    clk        strength beat
fab_wr_valid       out    fab_clk    write-stream beat offered
fab_wr_ready       in     fab_clk    write-stream beat taken
fab_wr_data[63:0]  out    fab_clk    write-stream beat
fab_wr_last        out    fab_clk    last beat of a picture's stream
fab_rd_valid       in     fab_clk    read-stream beat offered
fab_rd_ready       out    fab_clk    read-stream beat taken
fab_rd_data[63:0]  in     fab_clk    read-stream beat
fab_rd_last        in     fab_clk    last beat of a picture's stream
rp_req             in     rp_clk     register request
rp_ack             out    rp_clk     register acknowledge
rp_write           in     rp_clk     1 for a write
rp_addr[7:0]       in     rp_clk     register address
rp_wdata[31:0]     in     rp_clk     write data
rp_rdata[31:0]     out    rp_clk     read data, valid while rp_ack is high
scan_en            in                scan shift enable
scan_mode          in                scan test mode
scan_in[9:0]       in                scan chain inputs
scan_out[9:0]      out               scan chain outputs
=================  =====  =========  ===========================================

A transfer on a valid/ready pair takes place in each cycle in which both are
high at the rising clock edge. A valid, once raised, stays high with its data
unchanged until the transfer, except under the reset of its own domain.

While mv_valid, ipm_valid or bs_valid is low, its data port holds the last beat
offered on it. The first rising edge of clk at which rst_n is low clears the
valid and sets the data port to 0, and the port then reads 0 until its next
beat. For example, mv_data reads 0 from power-up until the first motion beat,
and after that beat is taken it keeps showing that beat until the next one.

scan_out is driven low in the RTL. Scan chains are inserted after the
floorplan, and scan_en and scan_mode are 0 in functional mode.


Syntax words
------------

Every word carries its kind in syn_data[127:125].

====  ==============  ===================================================
Kind  Name            Content
====  ==============  ===================================================
0     picture start   starts a picture, names its table bank
1     slice start     one of two words that start a slice
2     header          one macroblock's header
3     block           the vector differences of one prediction block
4     intra           the intra modes of one intra macroblock
5-7                   reserved, dropped and flagged (STATUS.syntax)
====  ==============  ===================================================

Bits that a kind does not define must be zero and are ignored.

Picture start
~~~~~~~~~~~~~

==========  ===================  ==========================================
Bits        Field                Meaning
==========  ===================  ==========================================
124         bank                 table bank of this picture
123:114     width_minus1         width in macroblocks minus 1 (0 to 511)
113:105     height_minus1        height in macroblocks minus 1 (0 to 511)
104:100     col_pic_id           picture ID of the co-located picture
99          col_present          the co-located stream will be delivered
==========  ===================  ==========================================

A picture start whose width_minus1 is 512 or more sets STATUS.width. Such a
picture is decoded with its width taken modulo 512, and its outputs are
undefined.

The picture has width x height macroblocks, with addresses 0 to
width x height - 1 in raster order. A picture ends after its macroblock of
address width x height - 1, or at the next picture start, whichever comes first.

syn_ready never depends on syn_data. A picture start is taken into the link
register like any other word, and it waits there until its bank's commit bit
is set (see Tables and banks). Until then syn_ready stays low, so no header of
the picture is taken before the commit.

Slice start
~~~~~~~~~~~

A slice starts with two words, part 0 and then part 1, before its first
header. The part number is in bits 124:122.

Part 0:

==========  =================================  ==============================
Bits        Field                              Meaning
==========  =================================  ==============================
121:120     slice_type                         0 P, 1 B, 2 I
119         direct_spatial_mv_pred_flag
118:115     num_ref_idx_l0_active_minus1
114:111     num_ref_idx_l1_active_minus1
110:93      first_mb_in_slice                  address of the first macroblock
84:80       list 1 position 0                  table entry number
79:0        list 0 positions 0 to 15           table entry number of position
                                               k in bits 5k+4 to 5k
==========  =================================  ==============================

Part 1 carries list 1 positions 1 to 15, position k in bits 5k+4 to 5k (bits
79:5). Reference index i of list X refers to the table entry of list X that
the slice names at position i. A list may name one table entry at several
positions, and positions past the active count are ignored.

Level 6.2 streams are frame pictures (frame_mbs_only_flag equal to 1), so
num_ref_idx_lX_active_minus1 is at most 15 (ITU-T H.264, clause 7.4.3) and
fits its 4-bit field. The entropy decoder must not send a slice with a larger
value, since pdec cannot be told of one. A header's reference index is taken
modulo 16 for its table entry and passed on unchanged in the motion beat, so
an index of 16 or more, which only a broken stream has, reads the position 16
below it.

Part 0 starts a new slice start and abandons an unfinished one without a
flag, unless it is dropped (see Malformed streams). Part 1 that does not follow part 0, and parts 2 to 7, are dropped and
set STATUS.syntax. A header after part 0 and before part 1 is dropped and sets
STATUS.syntax. In a B slice, the picture ID of the list 1 entry at position 0
must equal the picture's col_pic_id, otherwise STATUS.col_list is set when
part 0 arrives and decoding goes on with the co-located data as delivered.

Slices that leave gaps
~~~~~~~~~~~~~~~~~~~~~~

first_mb_in_slice sets the address of a slice's first macroblock, and each
later header of the slice takes the next address. A slice need not start where
the last one stopped, so a picture may have addresses that no slice covers.
Such an address gets no beats and no record, and like every macroblock outside
the current slice it is unavailable for prediction. For example, a picture of
5 by 3 macroblocks whose slices start at addresses 2, 8 and 13 with 4, 3 and 2
macroblocks gives beats for addresses 2 to 5, 8 to 10, 13 and 14 only.

A gap has three further effects:

* Strengths are taken by position, and a missing neighbour is not replaced.
  The top edge of a macroblock below an address that was not sent is compared
  with the top-line entry of its column, which still holds the last macroblock
  written there, from a row further up or from an earlier picture. The left
  edge of a macroblock right of such an address is compared with the right
  column of the macroblock decoded before it. Both edges are undefined.
* The write stream of a reference picture holds the records of the macroblocks
  sent, in decoding order, and its trailer counts them. A reader expects width
  x height records, so for it the trailer comes early, which is a stream error.
* Staging entries are taken one per header, in the order the headers arrive,
  so after a gap a macroblock takes the entry of another address. Direct
  prediction in a B picture is therefore undefined from its first gap on. The
  entries that such a picture leaves are dropped when it ends, so the next
  picture takes its own.

Slices that go back
~~~~~~~~~~~~~~~~~~~

The Main and High profiles send the slices of a picture in increasing address
order. Arbitrary slice order is a Baseline tool, and pdec does not follow it.
A slice goes back when its first_mb_in_slice is at or below the address of a
macroblock that the picture has already decoded (a dropped header does not
count). Such a slice is not decoded. While its picture is open, its two slice
start words are taken as usual, and part 0 of a B slice is still checked for
STATUS.col_list. Every
header of the slice is then dropped and sets STATUS.syntax, and so is every
block and intra word after it, as a word that no macroblock expects. The next
slice start is judged by the same rule, so a slice that follows the dropped
one and starts above the last macroblock decoded is decoded as usual.

A dropped slice leaves no trace besides STATUS.syntax. Its macroblocks take no
staging entry, give no beats or record and write nothing into the top line,
so the beats, staging entries and write stream of the picture, and the release
of its bank, are those of the same stream without that slice. The picture
ends as before, after its macroblock of address width x height - 1 or at the
next picture start. A slice start that comes after the picture has ended is
a slice part outside a picture (see Malformed streams): both words are dropped
and set STATUS.syntax, and part 0 is not checked for STATUS.col_list.

For example, take a picture of 5 by 3 macroblocks whose slices start at
addresses 0, 3 and 6 with 6, 2 and 9 macroblocks. The slice at 3 goes back,
because macroblocks 0 to 5 were decoded, so its two headers are dropped and
set STATUS.syntax. The beats cover addresses 0 to 14 once each, and the write
stream of a reference picture holds 15 records. A slice at 2 after one at 8
of 3 macroblocks goes back as well, although addresses 2 to 7 were never sent,
while a slice at 8 after one at 2 of 4 macroblocks leaves a gap (see Slices
that leave gaps) and is decoded.

Macroblock header
~~~~~~~~~~~~~~~~~

==========  ========================  =========================================
Bits        Field                     Meaning
==========  ========================  =========================================
124         mb_skip_flag              P_Skip or B_Skip, by slice type
123:118     mb_type                   as the slice type's mb_type tables
                                      (H.264 Tables 7-11, 7-13, 7-14); 0 when
                                      skipped
117:102     sub_mb_type[3:0]          4 bits each, quadrant q at 102+4q
101:82      ref_idx_l0[3:0]           5 bits each, quadrant q at 82+5q
81:62       ref_idx_l1[3:0]           5 bits each, quadrant q at 62+5q
61          transform_size_8x8_flag
60:45       nonzero[15:0]             luma 4x4 block i (luma4x4BlkIdx) has
                                      nonzero coefficients, at bit 45+i
==========  ========================  =========================================

For a 16x16 partition the reference index is in quadrant 0, for 16x8 in
quadrants 0 and 2, for 8x16 in quadrants 0 and 1. With transform_size_8x8_flag
set, the sender sets the four nonzero bits of each 8x8 block alike. For
P_8x8ref0 the reference indices are taken as 0 whatever is sent. An intra
macroblock in a P or B slice uses the I-slice mb_type numbering offset as
in the standard (5 to 30 in P, 23 to 48 in B).

Macroblocks that pdec supports: every mb_type and sub_mb_type of frame
pictures except the bi-predicted sub-partitions below 8x8 (B_Bi_8x4, B_Bi_4x8,
B_Bi_4x4), which level 6.2 does not allow. frame_mbs_only_flag and
direct_8x8_inference_flag are taken as 1.

Block and intra words
~~~~~~~~~~~~~~~~~~~~~

A block word carries mvd_l0 x in bits 63:48, mvd_l0 y in 47:32, mvd_l1 x in
31:16 and mvd_l1 y in 15:0, each signed. The difference of a list that the
block does not use is ignored. An intra word carries sixteen 4-bit fields in
bits 63:0, field i (bits 4i+3 to 4i) holding prev_intra_pred_mode_flag in its
top bit and rem_intra_pred_mode below, and intra_chroma_pred_mode in bits
65:64.

After its header a macroblock sends these words, in decoding order:

=============================================  ===============================
Macroblock                                     Words after the header
=============================================  ===============================
P_Skip, B_Skip, B_Direct_16x16                 4 block words, one per quadrant
16x16 partition                                1 block word
16x8 or 8x16 partitions                        2 block words
P_8x8, P_8x8ref0, B_8x8                        per quadrant: 1 for direct or
                                               8x8, 2 for 8x4 or 4x8, 4 for
                                               4x4
I_NxN, I_16x16, I_PCM                          1 intra word
=============================================  ===============================

The vector differences of skip and direct blocks are ignored. For I_NxN with
transform_size_8x8_flag set, fields 0 to 3 of the intra word are the four 8x8
blocks. For I_16x16 and I_PCM only the chroma mode is used.

Malformed streams
~~~~~~~~~~~~~~~~~

Words that break the order above are dropped and set STATUS.syntax:

* a block or intra word that no macroblock expects;
* a header while a macroblock still expects words, and a header after a
  picture start that no complete slice start has followed yet;
* a slice part inside a macroblock or outside a picture, part 1 out of
  order, a part number above 1, or part 0 with slice_type 3 (any other part 0
  starts a new slice start and abandons an unfinished one without a flag);
* a header whose mb_type or sub_mb_type is outside its slice type's tables, a
  skip in an I slice, or a macroblock address of width x height or more.

A dropped word changes nothing but STATUS.syntax, so the words after it are
judged as if it had not been sent.

A picture start abandons a macroblock that still expects words. It is taken
only once the block words of that macroblock taken ahead of their slots have
entered them, so every taken block word gives its motion beat, decoded with
the old picture's tables. Motion beats already sent stand, and that macroblock
gives no intra beat, strength beats or record. MapColToList0 searches
reference indices 0 to num_ref_idx_l0_active_minus1 only. Nonzero bits and
transform_size_8x8_flag are used as sent, for skipped macroblocks too.

Word order, acceptance and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 8x8 quadrant owns the vector predictor for exactly 8 cycles whatever its
type, so every macroblock, intra ones too, costs 32 cycles in steady state.
Each block word has a slot, the edge at which its block enters the vector
pipeline. The first block word of a macroblock is taken at the edge its slot
begins. Every later block word of the macroblock is taken as soon as it is
offered, but no more than 3 edges before its slot, with at most two block words
taken ahead of their slots, and only while its motion beat has a place inside
pdec.

With every output ready, the motion beat of a block word whose slot begins at
edge s is offered from edge s + 4: mv_valid is high after that edge. A word
taken at edge t has t <= s <= t + 3, so mv_valid rises 4 to 7 cycles after the
word was taken. For example, the last 4x4 block word of a macroblock may be
taken at edge 10 for its slot at 13, and mv_valid is then high after edge 17.

Picture and slice start words and headers use the link cycles that the block
words leave free, and they cost no cycles when offered without gaps. After a
macroblock whose last quadrant is split into 4x4 blocks, a picture start, both
slice words and the next header are taken between the last block word and the
next macroblock's first block word, which is taken at the edge its slot
begins, 2 cycles after the last block's slot. A picture start still waits for
its bank's commit. A header whose macroblock has a direct quadrant waits for
its staging entry, so the first such macroblock of a picture waits for the
start of the co-located stream. The direct macroblocks that open a picture
keep their slots when the stream's first beats already wait in the read FIFO
and the picture before ended at its last macroblock. After a picture cut
short by a picture start, such a macroblock can start a cycle late. A slice start after an intra macroblock whose
header waits for its slot waits until that macroblock's first slot, which
costs no cycle.

An intra word is taken as soon as it is offered after its header. Its
macroblock's first slot begins on the edge the word is taken, like a first
block word's, when on that edge the header leaves the link, the slots of the
macroblock before it have ended, and the top-line window already stands on
it. The window stands on a macroblock that follows the one decoded before it
in address order within its picture, and on address 0 after a picture that
ended at its last macroblock. Otherwise the slot begins on the edge after the
take at the earliest: for the first macroblock after rst_n, after a picture
cut short by a picture start, and after a slice that leaves a gap. A full
motion queue (mv_ready held low) does not hold an intra start back, since an
intra macroblock gives no motion beat.

So an intra macroblock also starts 2 cycles after the last block's slot
behind a 4x4 quadrant, with a picture start and both slice words in front of
it. For example, with edge 0 the slot of the last 4x4 block, taken at -3, the
picture start is taken at -2, slice part 0 at -1, part 1 at 0 and the header
at 1. The header leaves the link at 2, the intra word is taken at 2, and the
intra macroblock's first slot begins at 2.


Motion beats (mv_data)
----------------------

One beat leaves for every block word, in the order of the block words.

==========  ==================  ==============================================
Bits        Field               Meaning
==========  ==================  ==============================================
15:0        mv_l0_x             signed
31:16       mv_l0_y             signed
47:32       mv_l1_x             signed
63:48       mv_l1_y             signed
68:64       ref_idx_l0
73:69       ref_idx_l1
74          pred_flag_l0
75          pred_flag_l1
80:76       pic_id_l0           picture ID of the list 0 reference
85:81       pic_id_l1           picture ID of the list 1 reference
87:86       x4                  block's left column in 4x4 units (0 to 3)
89:88       y4                  block's top row in 4x4 units
91:90       width               0: 4, 1: 8, 2: 16 samples
93:92       height              0: 4, 1: 8, 2: 16 samples
111:94      mb_addr             macroblock address
112         mb_last             the macroblock's last motion beat
==========  ==================  ==============================================

A list with pred_flag 0 has its vector, reference index and picture ID fields
at 0. Vectors are the prediction plus the difference, wrapped to 16 bits.
Skip and direct macroblocks give one 8x8 beat per quadrant. Temporal direct
scaling wraps its result to 16 bits the same way.


Intra beats (ipm_data)
----------------------

One beat leaves for every macroblock, intra or not, in macroblock order.

==========  ==================  ==============================================
Bits        Field               Meaning
==========  ==================  ==============================================
1:0         chroma_mode         intra_chroma_pred_mode, 0 for inter
65:2        mode[15:0]          4 bits each, block i (luma4x4BlkIdx) at 2+4i
68:66       kind                0 inter, 1 I_NxN 4x4, 2 I_NxN 8x8,
                                3 I_16x16, 4 I_PCM
==========  ==================  ==============================================

mode[i] is Intra4x4PredMode for 4x4 blocks, Intra8x8PredMode of the enclosing
8x8 block (repeated in its four entries), Intra16x16PredMode (repeated in all
sixteen) for I_16x16, and 0 for inter macroblocks and I_PCM. The predicted mode
uses constrained_intra_pred_flag from the bank's PICTURE register.


Strength beats (bs_data)
------------------------

Each macroblock gives two beats: vertical edges, then horizontal edges. Edge e
(0 is the macroblock's own left or top edge) and segment s (the 4x4 row of a
vertical edge, the 4x4 column of a horizontal one) sit in bits 16e+4s+3 to
16e+4s, with values 0 to 4 as H.264 clause 8.7.2.1 for frame macroblocks,
with these choices:

* A macroblock edge on the picture's left or top border has strength 0. Slice
  borders are not special: strengths are computed across them.
* With transform_size_8x8_flag set in the current macroblock, internal edges 1
  and 3 have strength 0.
* Nonzero coefficients are the header's nonzero bits. Reference pictures are
  compared by picture ID.


Co-located stream
-----------------

Every picture whose bank has PICTURE.reference set sends one write stream, and
every picture start with col_present set reads one. A stream is a sequence of
64-bit data beats followed by one trailer beat, which alone has the last flag.
Records are packed from bit 63 of each data beat downwards. The last data beat
is padded with zeros. The trailer holds the number of macroblocks written in
bits 18:0 and the aborted flag in bit 63. An aborted trailer has a count of 0.

Each macroblock gives, in its bitstream, a 2-bit shape code and one to four
records.

=====  ==================  ==================================================
Shape  Records             Quadrants
=====  ==================  ==================================================
0      1                   16x16 (and P_Skip): quadrant 0
1      2                   16x8: quadrants 0, 2
2      2                   8x16: quadrants 0, 1
3      4                   any other, intra included: quadrants 0 to 3
=====  ==================  ==================================================

An intra macroblock has shape 3 and four intra records. Each record holds:

1. intra (1 bit). An intra record ends here.
2. refIdxCol in unary: refIdxCol ones, then a zero.
3. pic_id (5 bits), the picture that refIdxCol refers to.
4. the vector, x then y, each as a signed Exp-Golomb code (se(v)): the
   difference from the previous non-intra record of the picture when that
   record has the same pic_id, the vector itself otherwise.

The record of a quadrant takes the outer corner 4x4 block of the quadrant
(blocks 0, 5, 10 and 15 in luma4x4BlkIdx). It uses list 0 where the block
predicts from list 0, else list 1. A record's vector difference is computed and
restored in 17 bits, so it never wraps.

Decoding rules. A stream is in error when an Exp-Golomb prefix is longer than
17 zeros, a unary code is longer than 32 bits, the trailer comes before the
picture's macroblock count is reached, a data beat comes after it, or the
trailer is marked aborted. On an error the decompressor fills the remaining
macroblocks of that picture with intra entries, discards beats up to and
including the next beat marked last, and sets STATUS.stream. A picture start
with col_present clear fills the whole picture with intra entries and reads
nothing.

Each staging entry is the per-quadrant vector, pic_id, refIdxCol-is-zero and
intra flag. Direct modes use the quadrant's entry as the co-located block.


Tables and banks
----------------

The register port reaches two banks of tables in the core domain. Software
fills the bank that no picture uses and then sets its commit bit. A picture
start on that bank is then taken. Banks are released in picture order: the
bank's commit bit clears once the last beat of that picture (motion, intra,
strength and write-stream trailer), and of every picture before it, has left
pdec, and STATUS.free shows it. A write to a table or PICTURE register of
a committed bank is refused and sets STATUS.refused.

Registers
~~~~~~~~~

=============  ==========  ===================================================
Address        Name        Content
=============  ==========  ===================================================
0x00-0x1F      B0_L0[n]    bank 0, list 0 table entry n
0x20-0x3F      B0_L1[n]    bank 0, list 1 table entry n
0x40-0x5F      B1_L0[n]    bank 1, list 0 table entry n
0x60-0x7F      B1_L1[n]    bank 1, list 1 table entry n
0x80           B0_PICTURE  bank 0 picture parameters
0x81           B1_PICTURE  bank 1 picture parameters
0x88           COMMIT      commit bits
0x89           STATUS      error flags and bank state
0x8A           ID          block code, release and metal revision
=============  ==========  ===================================================

Other addresses read 0 and ignore writes.

=============  ========  ====================================================
Register       Bits      Field
=============  ========  ====================================================
Bn_L0[n]       4:0       pic_id
               5         long_term
               26:16     dist_scale_factor, signed (temporal direct, against
                         this bank's co-located picture)
Bn_L1[n]       4:0       pic_id
               5         long_term
Bn_PICTURE     0         reference: the picture's motion is written out
               1         constrained_intra_pred_flag
COMMIT         1:0       bit n commits bank n when written with 1; writing 0
                         has no effect; reads the commit bits
STATUS         0         width: a picture wider than 512 macroblocks
               1         col_list: a B slice whose list 1 entry 0 is not
                         the co-located picture
               2         refused: a write to a committed bank
               3         syntax: a word dropped under Malformed streams
                         or Slices that go back
               4         col_map: a co-located picture not found in list 0
               5         stream: a co-located stream error
               9:8       free: bank n holds no commit
ID             3:0       metal_revision: 0 until a fix made in metal alone
                         raises it
               15:8      release: the major number in bits 15:12 and the
                         minor in bits 11:8 (0x15 is release 1.5)
               31:16     block: 0x5044
=============  ========  ====================================================

STATUS bits 5:0 are sticky and clear when written with 1. Unused bits read 0.
ID is read-only. A write to it is ignored and sets no STATUS flag. Release 1.5
reads 0x50441500. Each metal_revision bit comes from a tie cell of its own.

Temporal direct maps refIdxCol by picture: refIdxL0 is the lowest reference
index of the current slice's list 0 whose table entry has the co-located
record's pic_id. If there is none, refIdxL0 is 0 and STATUS.col_map is set.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The requester raises rp_req with rp_write, rp_addr and rp_wdata stable. pdec
raises rp_ack when the access is done, with rp_rdata valid on a read. The
requester then drops rp_req, and pdec drops rp_ack. Writes are posted into a
four-entry queue and acknowledged once captured. Reads wait for the queue to
drain, so a read returns the result of every earlier write. Accesses take
effect in the core domain in the order they were made.


Where requests meet
-------------------

========================================  ====================================
Case                                      Outcome
========================================  ====================================
table write against a picture start on    the picture start waits for the
the same bank                             commit, which follows the writes in
                                          port order
write to a committed bank                 refused, STATUS.refused
commit of a committed bank                no effect
top-line read against a pending           the pending write-back is forwarded
write-back of the same entry (pictures    into the window
one or two macroblocks wide)
co-located ring read against its refill   the predictor's read wins the port;
                                          the refill waits a cycle
predictor needs an entry not yet staged   the macroblock waits at its header
========================================  ====================================


Resets
------

Each domain has its own reset, asserted asynchronously at the pin and released
synchronously by a reset synchronizer. A port falls with the reset pin of its
own domain. A partner domain's reset reaches a port only through a
synchronizer in the port's clock, so the port closes at a rising edge of its
own clock, and the port's own logic takes the reset at that same edge.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
rst_n       Clears the tables, commit bits, status, all context and every
            output buffer. syn_ready falls in the same cycle as the pin.
            fab_rd_ready and rp_ack fall after the second or third rising edge
            of their own clock that follows the pin, and the write port stops
            taking beats from its FIFO at that edge. Transfers on those ports
            until then count as before the reset. A register access
            acknowledged before the port closed is not performed again if
            rp_req is still high when the port opens, and rp_ack is then high
            again until rp_req falls. The fab_wr beat on offer at
            that edge is held until taken, and if the write stream is then
            open it is closed with an aborted trailer. If a read stream is
            open at the port when fab_rd_ready falls, beats up to and
            including its next beat marked last are discarded. Posted register
            writes that have not reached the tables are lost, and a read that
            has not been acknowledged is answered after the reset.
fab_rst_n   Resets both FIFOs. fab_rd_ready and fab_wr_valid fall with the
            pin, which withdraws an offered write beat. Read beats that the
            port took before the pin stay in the read FIFO and are decoded as
            usual, so a cut read stream gives intra entries from the first
            macroblock that they do not hold wholly, and beats up to and
            including the next beat marked last are discarded, without
            STATUS.stream. The read port opens again only once the
            decompressor has taken those beats. If the write stream was open
            at the port, it is closed with one aborted trailer, and the rest
            of every reference picture started (its picture start taken from
            the link, after its bank's commit) before the reset writes
            nothing.
rp_rst_n    Drops the access in flight. rp_ack falls with the pin. Writes
            already acknowledged still take effect, and the tables keep their
            contents. A write counts as acknowledged once rp_ack has risen for
            it.
==========  ==================================================================

Both halves of each FIFO restart together after a reset, through a
handshake between them that takes about 15 core cycles after rst_n rises and
about 27 after fab_rst_n rises, or after the decompressor has taken the read
beats left in the FIFO if that comes later.
At power-up rst_n and fab_rst_n must be asserted together.

No port accepts a transfer while the logic behind it is in reset. For a
partner reset that logic is the FIFO half or register queue at the port,
which takes the reset at the edge that closes the port. Note that a read
stream whose first beat is taken after rst_n falls and before fab_rd_ready
falls is open when the port closes, so it is discarded to its last beat and
the fabric source must send it again for the next picture that names it. A
port closed for rst_n opens again only after rst_n has risen.

After a core reset the first picture start may be offered in the first cycle
after rst_n rises, and is taken once the reset synchronizer has released the
core and the bank is committed. The fabric source must, after a fabric reset,
either resume the cut stream or end it with a beat marked last.

A reset or a stream error costs only the stream that it damaged. The
decompressor never discards past the beat marked last of that stream, so a
stream that ends early, or one whose last beat the port took before a core
reset, leaves the next picture's stream intact.


What consumers may wait for
---------------------------

The three outputs are decoupled. A block word is taken only when a place for
its motion beat is free inside pdec (reserved from the take on, so a taken
word's slot never waits for motion room), and a header only when its macroblock has
a place for its intra beat and for its strength beats. A low ready therefore
stops the taking of syntax words once those places are used up, and it stops
nothing else. The last word of a macroblock is its intra word for an intra
macroblock and its last block word otherwise.

While one ready is held low, and the other two outputs and the fabric streams
keep moving, these beats still leave:

=========  ===================================================================
Held low   Beats that still leave
=========  ===================================================================
mv_ready   the intra beat and both strength beats of every macroblock whose
           last word has been taken
ipm_ready  the motion beat of every block word that has been taken, and both
           strength beats of every macroblock whose last word has been taken
bs_ready   the motion and intra beats of the four macroblocks that follow the
           last one whose horizontal strength beat has been taken, once their
           words are offered and their picture start has been taken
=========  ===================================================================

A consumer may therefore hold mv_ready low until it has taken the strength beats
of every macroblock whose last word has been taken, for example to deblock
picture k before it takes the motion of picture k+1, and it will not deadlock.
The same holds for ipm_ready. A consumer that holds bs_ready low must not wait
for beats of a macroblock more than four past the last one whose strengths it
has taken, because the strength buffer holds four macroblocks. Note that a
picture's bank is released only after its strength beats have left. If the next
picture has three macroblocks or fewer, the picture start after it can wait
inside those four for a commit that software cannot make yet.

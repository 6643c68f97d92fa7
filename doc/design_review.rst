pdec design review
==================

The plan was reviewed from three sides, each reading only the requirements and
the plan: ordinary operation; limits, errors and mode changes; and the budgets.
Each finding below is a case worked through the plan that failed. DR-20 and
DR-21 came later, from directed bench steps on the RTL, and DR-22 to DR-27
from a review of the changed intake (two slice words, block words taken
ahead of their slots) by a reader of the requirements and the changed plan
and interface sections alone. DR-28 to DR-30 came from a review of the
release 1.1 intake change (intra word taken with its header, slices that go
back, bounded context writes) by a reader of the requirements, the changed
interface and plan sections and the RTL diff alone. SG-1 to SG-5 came from a
review of the plan for the 900 MHz grade. EC-1 to EC-5 came from a review of
the plan for spare cells and metal-only changes, and DR-31 to DR-33 from a
reader of the ID register's RTL diff, doc/interface.rst and the requirements
alone. The table
gives its severity, the fix now in doc/plan.rst and doc/interface.rst, and the
test or run that covers it. Bench runs are named as in tb/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - MB n-1 is I16x16, MB n is P_8x8 with a 4x4 quadrant, MB n+1 is
       P_L0_16x16. If strengths were computed from the context after MB n's
       last vector, MB n+1's P2 would overwrite the current context before the
       lanes finish, and 24 of 32 strengths at 4 lanes would come from the
       wrong macroblock.
     - high
     - Each block's left, top and inner edges are computed in the slot after
       its vector is final, from the neighbours that P1 selected, carried in
       the slot event.
     - Bench run context (8 lanes, the default build) and make lanes (context at 2 and 4 lanes).
   * - DR-2
     - Level 6.2 allows vectors of [-8192, 8191.75] samples. A 14-bit top-line
       field or an 11 by 14 multiplier overflows on a bottom-row vector of -600
       rows used as mvCol.
     - high
     - 16-bit components everywhere, a 306-bit top-line entry, an 11 by 16
       multiplier, records and beats recounted.
     - Bench run limits.
   * - DR-3
     - Temporal direct maps refIdxCol by picture and spatial direct tests
       refIdxCol equal to 0. In the pyramid I0, P8, B4, b2 two records with
       reference code 0 refer to different pictures, and with picture IDs only
       a duplicated list entry turns refIdxCol 1 into a false colZeroFlag.
     - high
     - Each record carries the unary refIdxCol and the picture ID, and the
       vector difference is taken against the previous record with the same
       picture ID.
     - Bench run direct.
   * - DR-4
     - Quadrant 0 of a temporal B_Skip after a full macroblock would read its
       staging entry, map, look up DistScaleFactor and multiply after its word
       arrives, and leave at 7 or 8 cycles.
     - medium
     - The staging entry of macroblock n+1 is read during macroblock n, and all
       per-macroblock direct work ends before the first slot.
     - Bench run workload: FIGURE latency_cycles 5 with temporal direct behind full macroblocks.
   * - DR-5
     - With 120-macroblock slices, 48 four-phase writes outlast the slice and a
       slice start switches to a half-written bank.
     - medium
     - As DR-8.
     - As DR-8.
   * - DR-6
     - A core reset after 400 of 2,000 read beats leaves the decompressor
       taking beat 401 of the old picture as the start of the next. A cut write
       stream runs into the next picture, and a B picture whose co-located
       picture was never written hangs.
     - high
     - fab_rd_last and trailers, recovery to the next last beat, intra fill
       decided per picture, col_present, offered beats held, cut write streams
       closed as aborted.
     - Bench runs reset_core, reset_fabric and colstreams.
   * - DR-7
     - rst_n falls 0.2 ns before an edge and a synchronously reset syn_ready
       still completes a transfer whose word is lost. fab_rd_ready stays high
       for up to three fab_clk edges after rst_n. Tables behind closed clock
       gates never see the synchronous reset.
     - high
     - Handshake outputs gated by the raw resets of their own and partner
       domains (partner resets now as DR-17), FIFO halves held in reset until
       their port closes, the reset ORed into every clock-gate enable.
     - Bench runs reset_core, reset_fabric and reset_port with their port monitors. The four-state reset simulation has not been run yet.
   * - DR-8
     - Level 6.2 allows 22-macroblock slices (0.9 us), while a per-slice reload
       of 38 register writes takes 2.3 to 3.0 us.
     - high
     - List orders travel in the slice start words as table entry numbers,
       tables change once a picture in two committed banks, a picture start
       on an uncommitted bank waits, banks are released after their picture's
       last beat, refused writes are flagged, writes are posted.
     - Bench run banks.
   * - DR-9
     - The consumer holds mv_ready low for picture k+1 until picture k is
       deblocked, but the whole pipeline stalls with picture k's last strengths
       unfinished at 2 lanes, so its strength beat never leaves.
     - medium
     - Decoupled outputs, strengths of a taken macroblock always complete into
       a four-macroblock buffer, and doc/interface.rst states what each
       consumer may wait for.
     - Bench run backpressure, and make lanes (backpressure at 2 and 4 lanes).
   * - DR-10
     - cells = 98000 lets 147,000 synthesized cells pass the size check, and a
       fab_clk period of 1.666 ns asks for 600.24 MHz.
     - high as reported
     - The period is 1.66667 ns. cells stays at twice the estimate as a
       ceiling against a runaway synthesis, and the planned size is held by
       BS_LANES and the placed-count report against 49,000.
     - signoff validate; the placed count in each run record, and scripts/size_report.py (make size-report, run by make signoff) against 49,000 within 10%: 48,682 at placement and 59,293 after routing on route-8 (runs/freeze_route.rst), which misses and is listed in signoff/pending.
   * - DR-11
     - Per-slice table reloads cap the throughput.
     - high
     - As DR-8.
     - As DR-8.
   * - DR-12
     - With every M7 strap an ideal source the drop reads 1 to 2 mV, but the
       chip grid meets the straps only at the north and south edges, where a
       stock-like grid drops about 80 mV.
     - high
     - power.sources at the strap ends, a grid with about 10% of the width per
       rail in vertical supply metal, channels of about 8 um.
     - flow/ir_estimate.tcl in the floorplan stage, an estimate: 17.86 mV against 21 mV. signoff ir on route-8 with power.sources at the 1,194 strap ends of each rail (signoff/pdec_power.toml, written by scripts/power_sources.py and checked against the layout by make power-sources): 8.83 mV, 1.26%. Congestion over the macro rows at route-8's last global route (make congestion-report): 2 overflowing edges over the south SRAM row and none over the north row (runs/freeze_route.rst).
   * - DR-13
     - A die 0.192n um wide has its last M7 track 48 nm from the east edge, so a
       mirrored copy lands half a pitch off the chip's grid.
     - medium
     - Die width 0.192n + 0.032 um.
     - flow/floorplan.mk (die 232.544 um = 0.192 x 1211 + 0.032 at the freeze) and scripts/check_layout.tcl on the placed DEF. make track-report on route-8: no shape on M8, M9, V7 or V8 and none on a reserved M7 track in the GDS and in the LEF abstract at R0 and MY (all eight counts 0); make track-report-broken shows it reading nonzero on bad copies.
   * - DR-14
     - SRAM input hold, 300 ps hold uncertainty on rp_clk, 50 ps on fab_clk
       and scan add 3,500 to 5,400 cells after synthesis, while 2 lanes save
       only 2,000.
     - medium
     - Placement growth budgeted, BS_LANES set after the first placement.
     - runs/strength_lanes.rst (placed count 48,757 at 8 lanes), runs/first_route.rst (hold buffers by domain after the clock tree and global route: 16,035 in all at route-4), runs/hold_classes.rst (delay cells for the slow domains, SRAM inputs and scan links: 10,220 at route-7) and runs/freeze_route.rst (9,634 at route-8, by domain). Still over the growth budget.
   * - DR-15
     - A P picture has two slices, deblocked across the border. The first
       macroblock of slice 2 and its left neighbour in slice 1 use the same
       reference picture, have no coefficients and are 8 quarter samples
       apart, so the edge has strength 1. Prediction treats that neighbour as
       unavailable, and strengths taken from the neighbours that prediction
       uses would leave the edge with nothing to compare. In the same way
       quadrant 3 of a B_Skip is predicted from A, B and C, while its left and
       top edges border quadrants 2 and 1. A model written from the plan's
       sentence agrees with such RTL, so the random runs with short slices
       pass.
     - high
     - None needed in the RTL or the model. The slot event takes the 4x4 blocks
       that touch the block's left and top edges, selected by position alone,
       and masks an edge only on the picture's left or top border. The model
       compares the blocks beside each edge, whatever their slice or
       macroblock type.
     - Bench run context, which ends with the strengths test (also run alone
       as +test=strengths). Every beat of its P and B pictures is checked
       against values worked out by hand as well as the model. Also the slice
       case of model/model_selftest.sv.
   * - DR-16
     - A 4x4-partitioned macroblock has its last three block words taken in
       cycles 0, 2 and 4, and mv_ready falls in cycle 3. If back-pressure
       stopped the vector stages, the last block would never get its vector,
       its strength beats would never leave, and a consumer that waits for
       strengths before it takes motion would hang. Random ready patterns miss
       it, because mv_ready always comes back.
     - medium
     - A block word is taken only when its motion beat has a place reserved
       in the three-entry motion queue, counting every word between issue and
       the queue, and the vector stages never stop. The RTL already worked
       this way and is unchanged. doc/interface.rst now gives, for each ready,
       the beats that still leave while it is held low.
     - Bench run backpressure (its last part) and make lanes (the same at 2
       and 4 lanes). It fails on a copy of the RTL in which slots without a
       block word also wait for motion room.
   * - DR-17
     - The fabric and register master run with fab_rd_valid, fab_rd_ready and
       rp_req high when rst_n falls just before their clock edge. fab_rd_ready
       and rp_ack, gated by the raw rst_n, drop inside the setup window of the
       partner's registers, which can then disagree and lose or repeat a
       transfer. The path starts at a reset pin, so no port budget bounds it.
     - high
     - A partner reset reaches the fabric and register ports only through a
       pdec_sync after its reset synchronizer. The port closes from that
       register, and the FIFO fabric halves and the register queue take the
       reset at the same edge. Register reads are held three rp_clk cycles
       before rp_ack, so that read data cleared by a core reset is never
       acknowledged. The two reset-to-port exceptions left the constraints.
     - Bench runs reset_core, reset_fabric and reset_port with a monitor that
       fails any change of a handshake output between edges of its clock. It
       failed reset_core before the fix (fab_rd_ready, then rp_ack). Static
       timing of the synthesized netlist finds no path from rst_n to
       fab_rd_ready or rp_ack, where it found both before. The read hold has
       its own step at the end of reset_core, STATUS reads raced by rst_n,
       which fails on a copy without the hold (STATUS read 0, expected 0x300).
   * - DR-18
     - A core reset or a stream that ends early would discard up to the next
       beat marked last, which then belongs to the next picture's stream. The
       first B picture after power-on, and the picture behind a stream that
       ends early or whose last beat waited in the read FIFO at a reset,
       would get intra entries.
     - high
     - Already handled. The port discards after a core reset only if a read
       stream was open at it, and the decompressor stops discarding at the
       last beat of the damaged stream, which an early end leaves at the FIFO
       head.
     - Bench runs colstreams and recovery. A copy with the rule as first
       planned hangs on the first B picture after power-on.
   * - DR-19
     - fab_rst_n clears both FIFO halves while eight beats of a half-written
       reference picture wait in the write FIFO. The compressor goes on and
       closes the stream as valid, and later B pictures decode records from
       the middle of a gap.
     - high
     - Already handled. The compressor drops the rest of every reference
       picture started before the cut, and the port closes an open stream
       with one aborted trailer, so readers fill the rest with intra entries.
     - Bench runs colstreams and recovery, with fab_wr_ready held low until
       the FIFO is full. A copy whose compressor ignores the cut fails it.
   * - DR-20
     - A P picture of 5 by 3 macroblocks whose slices leave six addresses out
       ends at its last address. Staging entries are popped one per header,
       and only a picture start that cuts a picture drained the rest, so six
       entries stay in the ring. Every later picture then takes the co-located
       data of six macroblocks earlier, and a temporal B picture gets wrong
       direct vectors.
     - high
     - The syntax input also drains the entries that a picture leaves when its
       last address arrives. doc/interface.rst says what gaps do.
     - Bench run direct: a P and a temporal B picture after the gap picture.
       Without the fix the first direct block of the B picture has vector
       (0, 0) where (-3, 3873) is due.
   * - DR-21
     - A picture start arrives while a reference picture's I_NxN macroblock
       waits for its intra word, or a P_8x8 waits for 8 of its 11 block words.
       The macroblock had claimed its intra, strength and record places at its
       header, and ran its remaining slots to release them, so it still gave an
       intra beat, two strength beats and a record, against doc/interface.rst.
     - medium
     - The abandoned flag rides with the slot events and the macroblock end.
       The intra beat and the record are not handed over and their places
       return at once, and the strengths leave the ring without beats once the
       port is empty, so the picture counts stay in order.
     - Bench run direct: both cases in reference pictures, with the beats and
       the write-stream trailers compared with the model. Without the fix it
       fails on the strength beats of the cut I_NxN.
   * - DR-22
     - A temporal B_Skip opens slice B right behind a 4x4 quadrant 3, and only
       slice B's list 0 holds the co-located picture. If the engine's first
       stage read the new list 0 order from the spare copy, which part 0 loads
       at edge -1, the list 1 vector would come at edge 5 with P2, and P2 would
       take the vector of the earlier run with slice A's list.
     - high
     - The first stage, the match of the entry's picture ID against the list 0
       table, reads no slice state and runs on the edge part 0 leaves the
       link. The list position stage reads the spare copy an edge later.
       doc/plan.rst now says which stage reads what.
     - Bench run workload, starts step: temporal and spatial direct
       macroblocks right after slice starts behind 4x4 quadrants, with the
       slices alternating two list 0 orders, checked against the model and
       for the 32-cycle cadence. A copy that restarts the engine at part 1
       fails it (33 cycles).
   * - DR-23
     - A B picture's first macroblock is a temporal B_Skip and its co-located
       stream starts late. A guard on the header's take alone would let the
       header go before its staging entry exists.
     - high
     - Already handled in the RTL. The engine starts a quadrant only while
       the entry is at the head of the ring, and a direct header leaves the
       link no earlier than the edge its entry's quadrant 3 starts, so the
       first slot follows quadrant 0 by at least 3 edges. Other headers do not
       wait. doc/plan.rst states the rule on the header leaving the link.
     - Bench run workload, starts step: a B picture whose first macroblock is
       a temporal B_Skip and whose stream arrives at 15% of the fabric rate,
       so the ring also runs empty in mid-picture, checked against the model.
   * - DR-24
     - At level 6.2 a macroblock of sixteen 4x4 blocks can only be followed by
       an intra one (MaxMvsPer2Mb 16). Behind a 4x4 quadrant 3, a picture
       start, two slice words, the header and the intra word are five words
       in a window of four.
     - medium
     - An intra macroblock's first slot may begin on the edge its intra word
       leaves the link, with the word's fields taken from the link register,
       so a slice start before it costs nothing. With a picture start as well
       it started 1 cycle late in release 1.0. Since then an intra word
       offered on the edge its header leaves the link is taken like a first
       block word, and the slot begins on that edge, so that case costs
       nothing either.
     - Bench run workload, starts step: an intra macroblock after a slice
       start behind 4x4 quadrants, a P picture that starts with an intra
       macroblock behind a 4x4 quadrant, and intra macroblocks between P_8x8
       ones with a 4x4 quadrant 3 with slice starts between, each on the
       32-cycle cadence, and the intra starts step behind sixteen 4x4 blocks.
       The release 1.0 intake fails them (65 cycles over two macroblocks).
   * - DR-25
     - A picture start cuts off a macroblock while blocks 12 and 13 wait ahead
       of their slots. Issued after the picture start, block 13 would be
       decoded with the new picture's tables.
     - medium
     - Already handled in the RTL. A picture start that abandons a macroblock
       is taken only once that macroblock's queued words have entered their
       slots, so every taken word gives its beat with the old tables.
       doc/interface.rst says so.
     - Bench run workload, with +cut as the sign-off bench runs it: the
       motion beats of the cut macroblock match the model, and it gives no
       intra beat, strength beats or record (DR-21).
   * - DR-26
     - Behind a slice start the engine's run for macroblock n+1 and the run
       for n+2 could overlap, leaving quadrants 2 and 3 of n+1 with results
       from the last slice's list and STATUS.col_map set by a discarded run.
     - medium
     - Already handled in the RTL. The header leaves the link no earlier than
       the edge quadrant 3 of its entry starts, and its staging pop starts
       the next run after that. STATUS.col_map is set only when P1 uses a
       quadrant whose search failed. doc/plan.rst says both.
     - Bench run workload, starts step (as DR-22). STATUS is read and compared
       with the model when the run ends.
   * - DR-27
     - The plan had spatial direct derived "as soon as the previous
       macroblock's last vector is known", after the first slot of a B_Skip
       that follows a 4x4 quadrant.
     - low
     - A wording fault. The RTL derives the reference indices in the first
       quadrant's decode and P1 stages and the predictor in its P2, like any
       block. doc/plan.rst now says so.
     - Bench run workload, starts step: a spatial B_Skip right after a slice
       start behind a 4x4 quadrant, and a spatial B_Direct_16x16 first in its
       slice, checked against the model and for the 32-cycle cadence.
   * - DR-28
     - doc/interface.rst had an intra macroblock's first slot begin on the
       edge its intra word is taken whenever its header leaves the link on
       that edge and the slots before it have ended. The RTL also needs the
       top-line window on the macroblock, which it is not for the first
       macroblock after rst_n, after a picture cut short by a picture start
       and after a slice that leaves a gap, and it held an intra start back
       while mv_ready was low and the motion queue full.
     - medium
     - doc/interface.rst gives the exact condition and names the three cases
       that start a cycle later at the earliest. A full motion queue no
       longer holds back an intra start (rtl/pdec_mvp_ctrl.sv), since an
       intra macroblock gives no motion beat.
     - Bench run workload, intra slots step (also +test=intra_slots): an
       intra macroblock behind a full motion queue with mv_ready low, whose
       slot begins one cycle late on the RTL before the fix, two more that
       must start on the edge the intra word is taken, and the three late
       cases, each with the 32-cycle cadence behind it.
   * - DR-29
     - A slice start that goes back after its picture's last macroblock was
       checked for STATUS.col_list under Slices that go back and dropped
       without that check under Malformed streams.
     - low
     - doc/interface.rst applies the malformed rule once the picture has
       ended: both words are dropped with STATUS.syntax, and col_list is
       not checked.
     - Bench run direct, slices-back step: a temporal B picture whose one
       slice covers every address, then a slice start back at 0 naming a
       list 1 position 0 that is not the co-located picture.
   * - DR-30
     - The STATUS table described syntax as a reserved kind or a slice part
       out of order, which leaves out most of the dropped words.
     - low
     - The table now refers to every word dropped under Malformed streams
       and Slices that go back.
     - Bench run direct, syntax words step: STATUS read after each of 19
       dropped words of every kind named, syntax alone each time.
   * - SG-1
     - Five max delays in constraints/pdec.sdc bound the clk crossings and
       rst_n by one core period, written as 1250 ps. At 1,111 ps a Gray
       pointer bit into clk could arrive over two capture edges and still
       pass, since nothing else bounds it.
     - high
     - The five bounds follow CLK_PERIOD_PS in both modes, and
       doc/integration.rst and the chip harness's clk with them.
     - The sign-off command's crossings and exceptions checks at 900 MHz, and
       make grade-check, which reads the max delays back from both modes'
       written SDC (grade-check-broken fails on an rst_n bound left at
       1,250 ps).
   * - SG-2
     - design.json gave clk period_ns and target_ns as 1.25, so the bench and
       the power workload would run at 800 MHz against a 1,111 ps SDC, and
       nothing would hold the sign-off to the grade, since the limits' 1.25 ns
       is a ceiling.
     - high
     - make writes the grade's design file (scripts/grade_design.py) and
       passes it to every sign-off run, and scripts/bench_lanes.sh runs at
       the grade's period.
     - The sign-off command's sdc check at 900 MHz (target/clk: 1.111 ns
       against the design's target_ns), and make grade-check on the design
       file.
   * - SG-3
     - The plan for the grade aimed at the forwarding loop as if its halves
       shared a two-cycle window. Each half is one cycle and loses the whole
       138.9 ps, and the worst placed endpoint is elsewhere, in the strength
       lanes.
     - medium
     - No two-cycle exception. Each class is listed by its own placed slack
       before any RTL work.
     - The placed class table in runs/speed_grade.rst (make place, log
       3_report_classes.log).
   * - SG-4
     - pdec_scan.sdc sets the scan ports at 40% of the clk period (444 ps at
       1,111 ps), while signoff/pdec.toml asked at least 0.5 ns in func mode.
     - medium
     - signoff/pdec.toml gives the scan ports 40% of their clock's period in
       func mode (input_pct, output_pct).
     - The sign-off command's sdc check at 900 MHz (input_delay/func,
       output_delay/func).
   * - SG-5
     - The limits' pending list of a single row ``*`` was read as covering
       only keys without a colon, so that a miss at the grade could not be
       listed.
     - not upheld
     - None.
     - signoff lock with a row pdec:slack:setup/func/SS added to
       signoff/pending: LOCK PASS, 0 pending rows not on the locked list.
   * - EC-1
     - About 94 spare SDFH flops off every chain make the layout check
       report them as on no chain and the scan simulation count them as
       unchained, so make ci and make signoff fail. Placed before the
       stitcher, they would be stitched, since it takes every SDFH.
     - high
     - Every spare is named spare_*, placed after the chains are stitched
       (flow/spares.tcl, before detailed placement), and skipped by the
       restitch. The layout check and the scan trace count spare flops
       apart (D, SI and SE tied low, QN open), while a functional flop off
       its chain still fails.
     - make layout-check (92 spare flops off the chains) and make scan-sim
       (13,277 scan flops on ten chains, 92 spare flops apart);
       layout-check-broken and scan-sim-broken's loose.v, a functional flop
       tied like a spare, both fail.
   * - EC-2
     - The signed-off 6_final.def carries none of the reserved-track
       blockages, so an ECO routed from it could take a chip-top M7 track,
       and the rehearsal's bar held no track count.
     - high
     - The blockages live in flow/reserved_tracks.tcl, which the floorplan
       hook and the ECO's route session both source. The track report runs
       on the ECO's GDS and LEF as part of make eco.
     - make eco-track-report (0 on every count of the rehearsal) and make
       eco-track-report-broken, an ECO of seven long connections between
       spare cells routed with the blockage step left out, which puts 9 M7
       shapes on reserved tracks of the release 1.3 base and fails the
       report.
   * - EC-3
     - A rehearsal on a base rebuilt in its own folder would be judged
       against a layout that may differ from the masks (another thread
       count or tool version), and the router's database is not a start
       that the sign-off command reads.
     - medium
     - The ECO runs on the base that the same build has just signed off,
       the frozen check starts from its 6_final.def, and make eco stops
       unless the base matches eco/base.fingerprint (the DEF's sha256 and
       the GDS records' digest with their dates left out).
     - make eco-fingerprint-broken: a DEF with one line more and a GDS with
       one coordinate moved fail, a cut GDS cannot be read, and a GDS with
       new dates alone passes. A base built at eight threads gave the same
       DEF and the same GDS digest as at four, so the stop on another
       thread count that the review expected was not seen; the flow repeats
       across thread counts (runs/eco.rst).
   * - EC-4
     - Incremental routing can move neighbours and clock trunks, hold at FF
       had 5.3 ps, and no delay cell was among the spares.
     - medium
     - Spare clusters hold both delay cells that hold repair uses most and
       two scan flops. The route session holds every untouched net as
       special wiring, repairs hold only on the ends it changed (by
       reconnecting spare delay cells), and fails when the rerouted nets
       exceed its list or a clock net moved.
     - make eco-route-check (rerouted nets against the list, every clock
       net against the base) and eco-route-check-broken (a moved signal
       wire, a moved clock wire and a cut DEF fail); hold at FF from the
       rehearsal's sign-off run (runs/eco.rst).
   * - EC-5
     - Tie cells instantiated in the RTL have no model in the lane builds
       and are missing from the equivalence reference's Liberty, and the
       flow's tie repair replaces them with new ties named after their
       loads, so no spare partner could be placed beside them by name.
     - medium
     - A wrapper (rtl/pdec_tie.sv) with simulation models of both cells
       (rtl/models/pdec_tie_cells.sv), the kit's simple-cell Liberty in the
       reference, dont_touch on the four cells and their nets before the
       floorplan (flow/pre_floorplan.tcl), and a spare TIEHI placed beside
       each by the wrapper's name.
     - make lanes and make equivalence pass on the 1.3 RTL; make spare-map
       finds the four cells in the routed DEF, each with its partner within
       0.8 um, and spare-map-broken fails on a DEF without one partner.
   * - DR-31
     - The ECO rehearsal's patch was written against an earlier state of
       the ID register's RTL and bench, and two of its hunks no longer
       applied, so the rehearsal and make signoff would stop at eco-src.
     - medium
     - The patch was rebased on the final RTL and bench, and make ci now
       applies it to a copy.
     - make ci (ci-layout runs eco-src, whose patch step stops on a hunk
       that does not apply with no fuzz).
   * - DR-32
     - The bench read unmapped addresses back as 0 at 0x8B alone. An ID
       decode on reg_addr[7] and reg_addr[3:0] alone answers 0x9A to 0xFA
       with 0x50441300 and still passed the banks run.
     - low
     - None in the RTL, whose decode is exact. The bench now covers it.
     - Bench run banks: ones written to every address from 0x82 up that
       holds no register, each read back as 0, then COMMIT, STATUS and ID
       compared. The aliasing decode fails it (register 9a read 50441300,
       expected 00000000).
   * - DR-33
     - The README's edit-list example named the metal revision cell
       u_regs.u_metal_revision_0.u_cell, which is not in the netlist (the
       generate block adds g_cell).
     - low
     - The example names u_regs.u_metal_revision_0.g_cell.u_cell, as
       flow/pre_floorplan.tcl and the spare map find it.
     - None runs the README. The path is the one that make spare-map reads
       from the routed DEF.

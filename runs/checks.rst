Own checks seen to fail
=======================

Each check that the project writes was run once on a damaged input and seen
to fail. The damaged inputs were scratch copies in build/, never committed.

=================================  ==============================================  ===============================================
Check                              Damaged input                                   What it printed
=================================  ==============================================  ===============================================
flow/check_constraints.tcl         bs\_ output delays removed                      65 unconstrained endpoints, error
flow/check_constraints.tcl         bs_ready_typo, and syn_dta[*] beside a good     "matches nothing", error
                                   pattern
flow/check_placement.tcl           one SRAM moved onto its neighbour               DPL-9520, DPL-0033, error
flow/check_placement.tcl           an SRAM's VDD pin taken off its net             "1 supply pins on no net"
flow/check_placement.tcl           the 488 M4 vias over an SRAM deleted            PSM-0039, PSM-0069 (also at the floorplan)
flow/derive_platform.tcl           a V8 line added to a copy of setRC.tcl          "names above M7 survive"
flow/ir_estimate.tcl               a grid with 12.8% vertical supply metal         25.39 mV against 21 mV, exit 1
scripts/check_layout.tcl           slice 2 bank 0 turned R0                        "not MY and R0"
scripts/check_layout.tcl           syn_data[5] moved to the east edge              "not on the west edge"
scripts/check_layout.tcl           a flop dropped from chain 3                     broken chain, lengths, "on no chain"
scripts/check_layout.tcl           chain 9 extended by a synchronizer stage        "synchronizer stage 1"
scripts/check_layout.tcl           a VDD strap pin moved 48 nm                     "meets the reserved track"
scripts/check_layout.tcl           a cell moved into an SRAM halo                  "stands in the halo"
scripts/check_layout.tcl           MAX_ROUTING_LAYER M8, M7 pins, die 229.7 um     four misses
scripts/check_layout.tcl           an M7 wire moved onto a reserved track          caught
scripts/bench_lanes.sh             a run of an unknown test                        FAIL line, exit 1
model/model_selftest.sv            one expected median changed from 7 to 8         mismatch, MODEL SELFTEST FAIL
tb/pdec_tb.sv monitors             a stub design with one fault at a time          each monitor failed the run
tb/pdec_tb.sv scoreboard           one expected bit flipped per output stream      mismatch on each stream
scripts/power_sources.py           an empty file as the DEF                        "no UNITS, DIEAREA or SPECIALNETS", exit 1
make power-sources                 the DEF of route-7 (the outline before the      "does not match the layout", exit 1
                                   freeze) against the committed feed points
scripts/size_report.py             SLVT masters swapped in; hold buffers and       SLVT share 100% MISS; 39,747 cells MISS; aspect
                                   10,000 cells removed; die 229.7 x 200 um; the   and width rule MISS; starting utilization MISS;
                                   final netlist given as the synthesized one;     exit 2 on each of the last four
                                   a missing DEF, a cut DEF, a missing component,
                                   SRAM LEFs left out
scripts/track_report.py            a GDS with one M8 shape and one M7 shape on a   counts 1, exit 1 (make track-report-broken)
                                   reserved track; an abstract with a full M7
                                   obstruction; one 64 nm wider than the die;      mirrored count 8,830, exit 1
                                   a cut abstract                                  exit 2
scripts/scan_chains.py and         a chain cut, two chains swapped, a chain one    trace error and SCAN FAIL on each
tb/gate/scan_shift_tb.sv           flop short, a clock gate's SE off scan_en       (make scan-sim-broken)
tb/gate/reset_tb.sv                the write FIFO's out_valid without reset, in    RESET FAIL, 300 and 597 unknown samples
                                   the RTL and in the netlist                      (make reset-sim-broken)
scripts/congestion_macros.py       an empty report and DEF                         "no UNITS or COMPONENTS section", exit 1
tb/pdec_tb.sv hand strengths       RTL and model masking slice borders; skip and   strengths beat mismatch against the hand values
                                   direct quadrants given outer neighbours
tb/pdec_tb.sv ready holds          slots without a block word waiting for motion   "mv_ready held low" hang report
                                   room
tb/pdec_tb.sv data-port monitor    mv clock-gate enable without reset; mv_q reset  "mv_data reads ... while mv_valid is low"
                                   to ones; bs output gate without reset
tb/pdec_tb.sv edge monitor         the RTL before DR-17 (ports gated by rst_n)     "fab_rd_ready changed ... between edges"
tb/pdec_tb.sv recovery steps       the plan's first discard rule; a decompressor   watchdog hang; "not an aborted trailer"
                                   that discards past an early last beat; a
                                   compressor that ignores a fabric cut
=================================  ==============================================  ===============================================

The bench's monitors were tried on: syn_ready high in reset, rp_ack high in
reset, fab_rd_ready high in reset, fab_wr_valid dropped before taken, mv_data
changing while offered, a word taken before its commit, outputs stalled
(watchdog), a dropped intra beat and an extra strength beat.

pdec integration
================

pdec is hardened flat on ASAP7 with nothing above M7, and the chip places it
as one macro, at R0 or mirrored about its vertical axis (MY). The chip top
owns M8 and M9 over the block and every third M7 track, and it feeds the
block's supply at the ends of the block's M7 straps. The hand-off views give
the block's shapes and timing but not the rules behind them, which are
collected here. Ports, words and registers are described in
doc/interface.rst.

Figures below come from the release 1.5 layout at the 900 MHz grade, the
closing sign-off run close-11 at 7cce0b5 (runs/release.rst), unless another
run is named. Exact pin positions are those of its pdec.lef.


Views
-----

``make views`` writes every view into build/views from the routed database.

===========================  ===============================================
File                         Content
===========================  ===============================================
pdec.gds                     the layout, cells merged, as the flow wrote it
pdec.v                       the routed netlist, scan chains stitched
pdec.lef                     the abstract: pins, M7 supply straps as pins,
                             and obstructions (see Reserved tracks)
pdec.sdc                     functional-mode constraints, resolved on the
                             routed clock tree
pdec_shift.sdc               scan-shift constraints, resolved the same way
pdec_SS.lib, _TT, _FF        functional timing models, one corner each
pdec_shift_SS.lib, _TT, _FF  scan-shift timing models, one corner each
pdec_SS.spef, _TT, _FF       extracted parasitics, one corner each
===========================  ===============================================

Each timing model is written in a session that has only its own corner loaded,
because a session with several corners gave the fast model the slow
clock-to-output. The functional models are written from the functional
constraints, and the shift models from the same files read in shift mode
(SIGNOFF_MODE=shift, as sign-off reads them for its shift mode) on the
parasitics of the functional session. Both are written without
set_driving_cell, since the router would otherwise add the driving cell's
delay to every arc from the clock ports.


Pins
----

The die is 232.544 by 157.68 um. Signal pins sit on the edges below, each
group within the span given (in um from the south-west corner, along the
edge). East and west pins alternate between M4 and M6 on the horizontal
tracks. North and south pins are on M7, each on a track that is neither
reserved for the chip nor taken by a supply strap, because only the M7 grid
survives a placement at MY (see Chip harness).

=====  ==========  ===============================================  ============
Edge   Layer       Ports                                            Span, um
=====  ==========  ===============================================  ============
west   M4, M6      syn_valid, syn_ready, syn_data[127:0]            47.1-89.6
east   M4, M6      mv_valid, mv_ready, mv_data[112:0]               62.9-92.6
east   M4, M6      ipm_valid, ipm_ready, ipm_data[68:0]             44.5-62.5
east   M4, M6      bs_valid, bs_ready, bs_data[63:0]                15.3-32.2
south  M7          fab_clk, fab_rst_n, fab_rd_valid, fab_rd_ready,  30.4-81.1
                   fab_rd_data[63:0], fab_rd_last
south  M7          fab_wr_valid, fab_wr_ready, fab_wr_data[63:0],   152.9-188.2
                   fab_wr_last
north  M7          clk, rst_n, rp_clk, rp_rst_n, rp_req, rp_ack,    71.5-133.8
                   rp_write, rp_addr[7:0], rp_wdata[31:0],
                   rp_rdata[31:0]
north  M7          scan_en, scan_mode, scan_in[9:0], scan_out[9:0]  3.9-200.2
=====  ==========  ===============================================  ============

Pin shapes are 0.084 um deep on M4, 0.069 um on M6 and 0.07 um on M7, and an
M7 pin is 0.032 um wide. Every port's buffer stands at its pin. The spans
follow flow/pins.tcl: the west and east pins stay below the SRAM row, the fabric
streams stand beside their own end of the staging SRAM pair, and the
register-port group (with clk and rst_n) is centred on the north edge within
45 um either side. The scan pins are spread along the north edge near the
ends of each chain.


Clocks
------

The three clocks are asynchronous to each other. Every port is timed against
the clock of its own domain (doc/interface.rst, Ports).

=========  ===========  ==========  =========  ================  ==================
Clock      Pin          Function    Shift      Uncertainty       Insertion, SS /
                                                (setup, hold)     TT / FF, ps
=========  ===========  ==========  =========  ================  ==================
clk        north, M7    900 MHz     100 MHz    40 ps, 10 ps      141-248 / 108-182
                                                                 / 88-145
fab_clk    south, M7    600 MHz     100 MHz    50 ps, 50 ps      135-156 / 98-116
                                                                 / 77-93
rp_clk     north, M7    100 MHz     100 MHz    300 ps, 300 ps    72-101 / 59-76
                                                                 / 51-63
=========  ===========  ==========  =========  ================  ==================

clk runs at the 900 MHz grade (1,111 ps), which the views are written for.
The same layout also meets the requirements' 800 MHz (runs/speed_grade.rst),
and the views of that grade are written by ``make views CLK_PERIOD_PS=1250``.
Only clk's period differs between the two grades.

The insertion is the shortest and longest clock path from the pin in each
model (min_clock_tree_path and max_clock_tree_path, rising, at an ideal
edge). The early end of clk is at the clock gates, which the tree reaches
early on purpose (runs/freeze_route.rst). The mean arrival at the registers, from
which the port budgets count, is given under Port budgets. The chip's clock
tree must balance against these figures, and the chip adds its own
uncertainty.


Resets
------

Each domain has its own active-low reset, asserted asynchronously at the pin
and released by a reset synchronizer of its own clock. At power-up rst_n and
fab_rst_n must be asserted together. A reset of one domain alone does this at
the ports:

==========  ======================================================================
Reset       Ports, with the others running
==========  ======================================================================
rst_n       syn_ready falls with the pin. fab_rd_ready and rp_ack fall at the
            second or third rising edge of their own clock after the pin. An
            offered fab_wr beat is held until taken, and an open write stream
            is closed with an aborted trailer. mv_valid, ipm_valid and bs_valid
            clear and their data ports read 0 from the first clk edge with the
            pin low.
fab_rst_n   fab_rd_ready and fab_wr_valid fall with the pin, which withdraws an
            offered write beat. Both FIFOs are reset. An open write stream is
            closed with one aborted trailer, and a read stream cut short gives
            intra entries from the first macroblock not wholly read.
rp_rst_n    rp_ack falls with the pin and the access in flight is dropped.
            Writes already acknowledged still take effect.
==========  ======================================================================

Both halves of each FIFO restart together about 15 core cycles after rst_n
rises and about 27 after fab_rst_n rises. The full rules for streams cut by a reset are in doc/interface.rst,
Resets. The models give each reset pin a setup arc (the recovery of its
synchronizers) to every clock that it reaches and, for the handshake outputs
above, an arc from the reset pin to the port. Hold from the reset pins is not
timed, because release is synchronized.


Crossings
---------

Every crossing is inside the block. The integrator only has to keep the three
clocks and resets as described, with no phase relation assumed.

======================================  ============================================
Crossing                                Synchronizers
======================================  ============================================
co-located write stream, clk to         u_write_fifo: 8-entry asynchronous FIFO,
fab_clk                                 Gray pointers through two-stage
                                        synchronizers
co-located read stream, fab_clk to      u_read_fifo: the same, and the core
clk                                     half's core_open to fab_clk through
                                        u_read_fifo.g_read_stream.u_open_to_fab,
                                        two stages
register request, rp_clk to clk         u_regs.u_request_sync, two stages, with the
                                        request fields held while it is high
register acknowledge, clk to rp_clk     u_regport.u_ack_sync, two stages
rst_n into fab_clk and rp_clk           u_core_reset_in_fab and u_core_reset_in_rp,
                                        then u_core_reset_sync_fab and
                                        u_core_reset_sync_rp at the ports
fab_rst_n into clk                      u_fab_reset_in_core
each reset in its own domain            u_core_reset, u_fab_reset, u_rp_reset
======================================  ============================================

The constraints bound each way between two clocks to one core period
(1,111 ps at 900 MHz) with clock latency ignored, and drop hold between them.


Port budgets
------------

Every input and output has a budget against its own clock, in both modes.
The budget is the time that the block leaves to the chip. An input may arrive
up to that long after the clock edge, and an output is valid at least that
long before the next edge. Each budget counts from the mean arrival of its
clock at the block's registers (clock gates and SRAMs left out), so the chip
sees the block's clock tree as ideal at that mean.

==================  =========================================  =========  ===========
Interface           Ports                                      Clock      Budget, ps
==================  =========================================  =========  ===========
syntax input        syn_valid, syn_data, syn_ready             clk        500
motion, intra       mv_*, ipm_*                                clk        625
boundary strength   bs_*                                       clk        560
fabric              fab_rd_*, fab_wr_*                         fab_clk    915
register port       rp_req, rp_write, rp_addr, rp_wdata,       rp_clk     5,000
                    rp_ack, rp_rdata
scan, chains 0-7    scan_in[7:0], scan_out[7:0]                clk        40% of the
                                                                          period
scan, chain 8       scan_in[8], scan_out[8]                    fab_clk    the same
scan, chain 9       scan_in[9], scan_out[9]                    rp_clk     the same
==================  =========================================  =========  ===========

The minimum delay is 0 on every port. pdec.sdc and pdec_shift.sdc write each
budget against the register whose extracted arrival at SS is nearest the
mean (set_input_delay and set_output_delay with -reference_pin), so they need
no helper. The environment is a BUFx4_ASAP7_75t_L driver on every input and
10 fF on every output.

=========  ========  ========  ========
Clock      SS, ps    TT, ps    FF, ps
=========  ========  ========  ========
clk        218.4     163.1     131.8
fab_clk    143.3     103.5     81.2
rp_clk     88.9      68.5      57.3
=========  ========  ========  ========

These are the mean register arrivals from the clock pin at each corner, with
extracted parasitics (``make liberty-check``). For example, at SS syn_data
may settle at its pin up to 218.4 + 500 = 718.4 ps after a rising edge at the
clk pin, and syn_ready is valid at its pin by 1,111 + 218.4 - 500 = 829.4 ps
after the edge that launched it.

The timing models carry the block's side of every budget as arcs. Their
setup and hold checks count the block's own 5% on-chip derates, while their
clock-to-output and input-to-output delays carry none, so the chip applies
its own derate to the macro's delays as to any cell. Setup and hold tables
are indexed by the slew at the clock pin and at the data pin, and delay
tables by the slew at the clock or input pin and the total load on the
output. A model's load axis starts at the output pin's own capacitance, so
its first entry is the delay with no load outside the port, and 10 fF
outside the port is read at that capacitance plus 10 fF.

``make liberty-check`` holds every arc of every model, in both modes, to the
routed block's own static timing at its corner, at three points of port
conditions. The same slew is set at the clock pins as at the data pins, in
the block's timing and in the model's lookup alike.

===========  ======================================  ===========
Point        Slew at every input pin                 Output load
===========  ======================================  ===========
ideal        0                                       0
environment  what a BUFx4_ASAP7_75t_L gives there:   10 fF
             10-39 ps (SS), 7-27 ps (TT),
             5-20 ps (FF)
heavy        80 ps                                   20 fF
===========  ======================================  ===========

The environment is that of the constraints. The heavy point doubles its load
and takes a slew that a long chip net reaches at SS. 80 ps is an index point
of every slew axis in the models, and 20 fF stays inside every load axis,
the shortest of which reaches 20.7 fF above its pin's capacitance. On the
release 1.5 layout every figure of the six models agrees with the block's
own timing within 2 ps at all three points. The largest difference is a
register-port output's latest clock-to-output from rp_clk in the SS models,
1.80 ps later than the block's own timing (986 ps at the ideal point). On
the release 1.4 layout the same check found rp_ack 2.47 to 2.63 ps late
there; that difference was never traced, so it may come back on another
layout (README, Open).

Two causes had kept models and block apart, and both are removed in the
layout (runs/liberty_arc.rst). The kit's full and half adders time their sum
output from their carry output as well, and the model writer does not follow
an arc between two outputs of one cell, so no adder stands in a port's cone.
A long wire between a pin and its buffer has a delay that grows with the
slew of the edge, which the models leave out, so every port buffer stands at
its pin.

The shift models carry the same arcs as the functional models, against the
100 MHz shift clocks: setup and hold of every scan_in bit and clock-to-output
of every scan_out bit, which the check requires, and every functional port
too. We keep the functional ports in them, because sign-off times those ports
in shift mode against their functional budgets (signoff/pdec.toml). With
scan_en high a scan flop loads SI alone, so shift mode disables the checks
on the scan flops' D pins (constraints/pdec.sdc). Inputs whose every path
ends on such a pin (fab_rd_data, fab_rd_last, rp_addr, rp_wdata, syn_data)
then have no setup or hold arc in the shift models, and rp_req and rp_write
are checked at the register port's clock-gate enables. The outputs are
still driven from registers. The Liberty check holds each shift model to the
block's own timing in shift mode, as it holds the functional models to
functional mode.


Supply straps
-------------

The block's grid ends on M7 in vertical strap pairs, one VDD and one VSS wire
of minimum width on the two free tracks of every other three-track group.
The straps run the whole height of the die and stop at the north and south
edges. With no M8 over the block's interior, the chip grid can meet them only
there, so supply enters at the 1,194 strap ends of each rail, 597 on each of
the two edges.

======  =====  ==========  ===========  ===================================  =======
Net     Layer  Width, um   Pitch, um    Centre lines, um from the west edge  Straps
======  =====  ==========  ===========  ===================================  =======
VDD     M7     0.032       0.384        1.808 + 0.384 n                      597
VSS     M7     0.032       0.384        1.872 + 0.384 n                      597
======  =====  ==========  ===========  ===================================  =======

Here n runs from 0 to 596.

VDD lies on track 3k+1 and VSS on track 3k+2 of the die's M7 grid (tracks at
16 + 64 i nm). The chip grid must land on each strap within the 0.032 um
square at its end, on the strap's own track, and never on a reserved track
between them. Below M7 the block has M5 pairs (0.408 um, pitch 4.392 um) and
M6 straps (0.288 um, pitch 2.7 um), as in flow/pdn.tcl.

The limit is 3% of 0.70 V, 21 mV, per rail from the chip's bumps to any cell.
The block's own static drop with the supply fed only at the strap ends is
1.47% (10.3 mV on VSS, close-11, runs/release.rst), at the workload's power at
900 MHz plus 1.5 mW for each SRAM. That leaves the chip grid 10.7 mV (1.53%)
per rail up to the strap ends.


Reserved tracks
---------------

M7 tracks run at x = 16 + 64 i nm from the die's west edge, and every track
whose index i is a multiple of three belongs to the chip top. The reserved
tracks therefore lie at x = 16 + 192 m nm, 1,212 of them across the die. The
die width W is 0.192 n + 0.032 um (n = 1,211), so a track at x lands at W - x
after MY, which is again a reserved position. The block has no pin, wire, via
landing or strap on a reserved track. Its north and south pins stand on the
M7 tracks that neither the chip nor a strap takes.

The abstract declares the straps as pins (VDD and VSS, USE POWER and GROUND,
each strap a full-height M7 rectangle with its two end squares), so that the
chip's router can connect to them. Its M7 obstruction is no full-layer
rectangle. It lists only the block's own M7 signal wires and via landings,
and the reserved tracks are left open, with no obstruction on them, for the
chip's M7 routes. Layers M1 to M6 are obstructed over the whole block.

``make track-report`` reads pdec.gds and pdec.lef and counts shapes on M8,
M9, V7 and V8 and M7 shapes on a reserved track, with the abstract as placed
at R0 and at MY. Every count must be 0:

::

    gds_upper_layer_shapes 0
    gds_reserved_shapes 0
    gds_mirrored_reserved_shapes 0
    lef_upper_layer_shapes 0
    lef_reserved_shapes 0
    lef_mirrored_reserved_shapes 0


Chip harness
------------

``make harness`` places the abstract in a small chip of its own and checks it
as an integrator would, from the views and the derived platform alone
(harness/, runs/harness.rst). The die is 284.384 by 209.52 um, with the block
25.92 um in from its south-west corner, a multiple of the 192 nm
reserved-track pitch, once at R0 and once at MY. Every block pin gets a
harness register beyond the edge that Pins gives it (west and east swap at
MY), a chip net runs on each of the 1,212 reserved M7 tracks over the block,
and a VSS ring inside a VDD ring feeds every strap end through an M7 stub.
The router's own check must find nothing, and the port paths are timed with
the models in both modes at SS and FF, with the uncertainties above and 5%
derates.

The harness registers take their clock at the block's mean register arrival
(Port budgets), while the block's clock pins take the edge through the
harness wire, and the models' arcs count from there. Note that an ideal clock
at a block clock pin is moved early by the model's clock tree path instead
(by 141 ps at SS for clk), so a chip that times with ideal clocks must run its
own registers at 0 rather than at the mean, or it counts the tree twice.

==================================  ====================  ====================
Check (make harness)                R0                    MY
==================================  ====================  ====================
pins reached from their edge        619 of 619            619 of 619
pins off the chip's tracks          0                     0
chip nets straight on their tracks  1,212 of 1,212        1,212 of 1,212
straps reached at both ends         597 VDD, 597 VSS      597 VDD, 597 VSS
router violations                   0                     0
worst setup, func and shift at SS   +550.8, +8,657.5 ps   +550.0, +8,657.8 ps
worst hold at SS and FF             +23.5, +9.9 ps        +23.3, +10.1 ps
==================================  ====================  ====================

The harness found one fault of the views, now mended. With the north and
south pins on M5, all 237 of them lay 8 nm east of the chip's M5 tracks at
MY: the block is 32 nm wider than a multiple of the 48 nm M5 pitch, so a pin
at 12 + 48 i nm from the block's west edge lands at 20 + 48 j nm after MY
with the block at a multiple of 192 nm, as the reserved tracks need. No die
width keeps both the M5 grid and the reserved M7 tracks at MY, so those pins
now stand on free M7 tracks, whose grid the die width keeps.

The models time 33 ports in neither mode, and the chip may leave them
untimed: scan_en and scan_mode, which each mode holds constant, bit 3 of every
bs_data field (bs_data[3], [7] and so on to [63]), which is always 0 because
strengths run from 0 to 4, and rp_wdata[15:6] and rp_wdata[31:27], which no
register field uses. Every other input has setup and hold arcs, but the
reset pins, which have setup (recovery) only, and every other output has a
clock-to-output arc.

The abstract leaves open every M7 track over the block that the block does
not use, not only the reserved ones. With a reserved track blocked, the
harness's router moved that chip net onto a free track of the block 1.472 um
away without a violation, so the chip's own rules must keep its M7 routes over
pdec on the reserved tracks.


Scan
----

Every functional flop is a scan flop (SDFH, output QN, so a chain inverts at
each stage), stitched by location into ten chains. scan_en and scan_mode are
0 in functional mode and 1 in shift, where every clock runs at 100 MHz with
the functional uncertainties. pdec_shift.sdc holds those settings. The chain
lengths below are the trace of scripts/scan_chains.py on this layout.

=====  =========  =====
Chain  Clock      Flops
=====  =========  =====
0-7    clk        1,562
8      fab_clk    610
9      rp_clk     173
=====  =========  =====

Chain n runs from scan_in[n] to scan_out[n]. The 13,279 scan flops are all on
these chains, the 92 spare flops (Spare cells, below) are on none, and the
570 clock gates (338 of the RTL and 232 copies made by the tree builder) take
their test enable from scan_en, so they pass the clock in shift. Each of the 172 links of chain 9 has a
falling-edge lockup flop, which meets the 300 ps hold uncertainty of rp_clk
with half a shift period. It does not add a shift cycle, but it inverts. A full
load takes 1,562 shift cycles, 15.62 us at
100 MHz. Each chain's inversion is listed in tb/gate/README.rst. The reset and
port synchronizers stay out of the chains. The chip's tester drives scan_in
and samples scan_out against the chain's own clock, with 40% of the period
each way.


Spare cells and the ID register
-------------------------------

The base layers hold 46 clusters of 16 spare cells, 736 in all: two-input
NAND and NOR, AOI22, OAI22, inverters and buffers of two drives, TIEHI and
TIELO, the HB1xp67 and HB4xp67 delay cells and two SDFHx1 flops each, every
one named spare_*. Gate inputs are tied low and outputs are open. The spare
flops hang on the clk tree like any register, with D, SI and SE tied low, so
clk has 92 more sinks than the functional design needs. A copy of the spare
map of this layout (make spare-map) is runs/spare_map.txt, and
doc/pdec_spares.png rings the clusters.

Software tells one revision of the block from another by the ID register at
0x8A of the register port. It reads 0x50441500: block code 0x5044 in bits
31:16, the release 1.5 in bits 15:8 and the metal revision, 0 in this
release, in bits 3:0 (doc/interface.rst, Registers). Each revision bit comes
from its own tie cell (u_regs.u_metal_revision_N.g_cell.u_cell) with a spare
TIEHI beside it, so a metal-only change sets the revision with the fix.

A metal-only change keeps the pins, their order, the outline and the base
layers of this release, which the sign-off command's frozen check holds it
to. The LEF's pins and the integrator's floorplan therefore stay, while the
timing views, the GDS, the netlist and the LEF's obstructions follow the
change.


SRAM views
----------

The ten fakeram_256x64 and two fakeram7_64x256 macros have a typical view
only, and the same view serves every corner under a 10% derate on their own
delays. Timing through them at SS and FF is therefore an estimate, and sign-off
marks those paths so. None of the model's port arcs on this layout passes
through an SRAM: every port path starts or ends in a register, and
``make liberty-check`` marks any arc whose worst path touches an SRAM as an
estimate. Inside the block, the SRAM read paths (218 ps typical, 240 ps with
the derate) end in registers at the channel mouths.


Rebuilding the views
--------------------

Every view follows from the routed database of ``make final``.

===========================  =====================================================
Target                       What it does
===========================  =====================================================
make views                   every file of Views above
make track-report            upper-layer and reserved-track counts of the GDS and
                             the LEF
make liberty-check           every model of both modes against the block's own
                             static timing at three port conditions
make platform-check          the derived platform, for any trace of M8, M9, V7,
                             V8, V9 or Pad
make track-report-broken     the track report on damaged copies, which must fail
make liberty-check-broken    the Liberty check on damaged models, which must fail
make platform-check-broken   the platform check on damaged copies, which must fail
make harness                 the chip harness at R0 and MY (Chip harness)
make harness-broken          each harness check on a damaged view, which must fail
===========================  =====================================================


Open
----

Open for the integrator:

* The Liberty check passes on this layout with 0.20 ps to spare (a
  register-port output at SS, Port budgets). On the release 1.4 layout the
  SS models stated rp_ack's clock-to-output up to 2.63 ps above the block's
  own, and that cause was not traced.
* Hold inside the block is met by 5.3 ps at FF. A chip's flat timing can
  read hold inside a block a few picoseconds worse than the block alone, so
  the chip's own flat timing of the block's paths decides.
* The SRAM views are typical only, so the SRAMs' timing at SS and FF, their
  power and the IR drop they cause are estimates.
* The abstract leaves open every M7 track over the block that the block does
  not use, so only the chip's own rules keep its M7 routes over pdec on the
  reserved tracks (see Chip harness).

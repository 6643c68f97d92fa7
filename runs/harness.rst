Chip harness on the hand-off views
==================================

The harness (harness/, mk/harness.mk, tools/harness.mk) places the pdec
abstract in a small chip of its own and checks it the way a chip integrator
would, from the hand-off views alone: build/views/pdec.lef, the Liberty
models and the derived platform's technology LEF, cell LEF, cell Liberty,
tracks and extraction rules. It reads no DEF, database, netlist, SPEF or
constraints of the block. Edges, clocks, budgets, straps and the track grid
are typed into harness/plan.txt and harness/harness.sdc from
doc/integration.rst.

The views came from ``make final`` and ``make views`` in this checkout, on the
sources of commit 8204937. The harness commits change no input of the flow.
The flow ran three times here (once more because an edit of tools/tools.mk
moved the synthesis key, and once after it was taken back), and the last two
abstracts are byte for byte the same. The shift models were stand-ins written
by a session that is not committed: flow/views/corner.tcl with SIGNOFF_MODE
set to shift, the corner's own SPEF and the library named pdec_shift_SS,
_TT and _FF. The make target reads them as build/views/pdec_shift_SS.lib
and so on, where the shift views will land.

Harness
-------

The die is 284.384 by 209.52 um, with the block 25.92 um in from the south
and west edges. That offset is a multiple of the 192 nm reserved-track pitch,
the 54 nm site and the 270 nm row, so the reserved tracks of the block fall on
the chip's at both orientations (16 + 192 m nm from the die's west edge).

=========================  ==================================================
Part                       Content
=========================  ==================================================
registers                  256 launch registers (one on every input, toggling
                           through its own QN) and 360 capture registers (one
                           on every output), DFFHQNx1, 8 um or more beyond the
                           pin's edge
clock ports                clk, fab_clk, rp_clk alone to the block's pins, and
                           clk_west, clk_east, clk_north, fab_clk_north,
                           fab_clk_south, rp_clk_north to the registers
chip nets                  1,212, one on each reserved M7 track over the
                           block, from a port on the north edge of the die to
                           one on the south edge
supply ring                VSS inside VDD, 0.544 um sides on M6 (north,
                           south) and M7 (west, east), 1 um and 2.28 um out
stubs                      2,388 M7 stubs at the 1,194 planned strap ends of
                           each edge, 32 nm into the end square, one cut onto
                           their own ring
=========================  ==================================================

The router ran with ``global_route -infinite_cap``. With the normal capacity
model the global router put 33% of the die over capacity (197% at the worst
gcell over the block), because the gcells over the block hold exactly the
reserved tracks, and its guides sent chip nets off their tracks. The detailed
route then ended with 194 violations. Straight wires drawn on the reserved
tracks read 0 violations in the router's check, so the guides were at fault,
not the abstract. With -infinite_cap each layout routes in about a second.

``make harness`` took 8 s on four threads with the views built, and
``make harness-broken`` 7 s.

First run, pins on M5
---------------------

On the views of 8204937 ``make harness`` exited 2: every check passed at R0,
and at MY the pin check failed on 237 pins, which was a fault of the views
(below, mended since).

========================================  ===============  ===============
Check                                     R0               MY
========================================  ===============  ===============
router DRC violations (drt::check_drc)    0                0
block pins reached from the planned edge  619 of 619       382 of 619
reached, west/east/north/south            130/252/101/136  252/130/0/0
pins off the chip's tracks                0                237 (M5, +8 nm)
chip nets straight on reserved tracks     1,212 of 1,212   1,212 of 1,212
VDD straps reached at both ends           597 of 597       597 of 597
VSS straps reached at both ends           597 of 597       597 of 597
stubs on nothing, on the other rail       0, 0             0, 0
========================================  ===============  ===============

At MY the west group (syntax) sits on the die's east side and the east groups
on its west side, as the plan mirrors them. Every net there was routed and
connected too, after the chip's M5 tracks were moved onto the pins.

Timing covers 616 endpoints: the 256 block inputs less the three clocks, and
the 360 capture registers. Of these, 583 are timed and 33 are ports that the
models do not time, as the plan lists them (below). Slack is in ps, with the
chip's uncertainties, 5% derates and the 7 ps that the chip adds to the setup
of fab_rd_valid.

======  ======  ====================  ==============  ================================
Mode    Corner  Setup, R0 (MY)        Hold, R0 (MY)   Worst endpoints, setup and hold
======  ======  ====================  ==============  ================================
func    SS      +627.6 (+627.2)       +49.3 (+49.2)   syn_data[127], ipm_data[15]
func    FF      +900.2 (+899.9)       +6.6 (+6.6)     syn_data[127], fab_wr_data[38]
                                                      (fab_wr_data[49] at MY)
shift   SS      +7,965.4 (+7,965.3)   +49.3 (+49.2)   rp_addr[6], ipm_data[15]
shift   FF      +8,826.3 (+8,826.3)   +6.6 (+6.6)     rp_addr[6], fab_wr_data[38]
                                                      (fab_wr_data[49] at MY)
======  ======  ====================  ==============  ================================

The hold figure at FF is the capture of fab_wr_data[38] in a harness register
that takes fab_clk at the block's mean arrival (77.0 ps) with the 50 ps hold
uncertainty (build/harness/R0/timing_func_FF.log)::

       1.1    1.1   clock network delay (propagated)
     140.5  141.6 v u_pdec/fab_wr_data[38] (pdec)
       0.2  141.8 v capture_fab_wr_data_38/D (DFFHQNx1_ASAP7_75t_L)
    ...
      77.0   77.0   clock network delay (ideal)
      50.0  127.0   clock uncertainty
       8.3  135.3   library hold time
    ...
              6.6   slack (MET)

The block's clock pins take the edge through the harness wire (1 to 3 ps),
and the model's arcs count from the pin with the block's tree inside them.
With an ideal clock at the pin, the router's timer moves the edge early by
the model's clock tree path instead (-157 ps at SS for clk), so the harness
registers must then run at 0, not at the mean. A first run that mixed the two
counted the tree twice and read hold at -113.8 ps on ipm_data[15].

Faults and findings
-------------------

At MY, all 237 M5 pins of the north and south edges lie 8 nm east of the
kit's M5 tracks (12 + 48 i nm from the die's west edge). The block is 232.544
um wide, 32 nm more than a multiple of 48 nm, so a pin at x = 12 + 48 i from
the block's west edge lands at x = 20 + 48 j after MY. For example clk, at
127.440 to 127.464 um in the block, is at 153.360 to 153.384 um at R0, on the
track at 153.372, and at 131.000 to 131.024 um at MY, 8 nm east of the track
at 131.004. The router found no access point on any of them (DRT-0073, "237
pins of blocks lie on no track of their layer"). No block position mends
both: the reserved tracks need the block at a multiple of 192 nm, which puts
the mirrored pins at 20 (mod 48) nm. With the chip's M5 tracks moved to
20 + 48 i nm the route closed with 0 violations and every pin connected, so
a chip that places pdec only at MY can do that. A chip with pdec at both
orientations cannot. On the block's side, M5 tracks and pins at 16 + 48 i nm
would be on one grid at both orientations. That was not tried.

The models time none of 33 ports, in both modes: scan_en and scan_mode
(held by case analysis), bs_data bit 3 of every strength field (16 pins,
always 0, since strengths run from 0 to 4) and rp_wdata[15:6] and [31:27]
(15 pins, no register field). doc/interface.rst explains the last two, but
doc/integration.rst did not list them. The plan lists all 33, and any other
port without a check fails.

The abstract leaves every M7 track over the block that the block does not
use open, as doc/integration.rst says. With a reserved track blocked (below),
the router moved track_735 from x = 141.136 um onto a free track of the
block at x = 139.664 um, 1.472 um west, with no violation. Only the chip
itself keeps its M7 routes to the reserved tracks.

Damaged views
-------------

``make harness-broken`` passed: each check exited 1 on its damaged view at
R0 (damage by harness/damage.py and scripts/liberty_broken.py).

==============================================  ========  ==============================================
Damage                                          Check     What it read
==============================================  ========  ==============================================
syn_valid moved to the south edge, M5 at        pins      syn_valid on the south edge, planned west;
x = 120.012 um                                            129 west pins reached
M7 obstruction on reserved track 600            tracks    track_735 off its track over the block,
(block x = 115.216 um, y = 60 to 70 um)                   1,211 of 1,212 straight, 0 violations
VDD strap at block x = 117.008 um removed       straps    596 declared, 597 planned, 2 stubs on
                                                          nothing at x = 142.928 um
setup of syn_valid +1,500 ps in pdec_SS.lib     timing    syn_valid setup -850.2 ps (func, SS)
mv_ready removed from pdec_shift_FF.lib         timing    mv_ready has no setup check (shift, FF)
==============================================  ========  ==============================================

::

    [straps]
      VDD stub at x = 142.928 um, y = 183.568 to 186.464 um: lands on no VDD strap
      VDD stub at x = 142.928 um, y = 23.040 to 25.952 um: lands on no VDD strap
    straps_VDD_declared 596
    straps_VDD_planned 597
    ...
    harness_straps FAIL

North and south pins on M7
--------------------------

No die width mends the fault above: the reserved tracks need the width to be
32 nm over a multiple of 192 nm, and that is 32 nm over a multiple of 48 nm
as well. Only the M7 grid is kept at MY. flow/pins_m7.tcl (1babd2f) therefore
moves each pin that place_pins puts on the north or south edge to the nearest
M7 track that is neither reserved nor taken by a strap, keeping the order
that place_pins gave. The layout check (scripts/check_layout.tcl) now holds
those 237 pins to M7, and the router closes the block with 0 violations.

On the release layout (close-3 at bc8261f, runs/release.rst), with the port
changes of runs/liberty_arc.rst, ``make harness`` passed every check at both
orientations and ``make harness-broken`` passed (each damaged view failed its
check). The layout of a7d5aba gave the same figures:

========================================  ==================  ==================
Check                                     R0                  MY
========================================  ==================  ==================
router DRC violations (drt::check_drc)    0                   0
block pins reached from the planned edge  619 of 619          619 of 619
reached, west/east/north/south            130/252/101/136     252/130/101/136
pins off the chip's tracks                0                   0
chip nets straight on reserved tracks     1,212 of 1,212      1,212 of 1,212
VDD, VSS straps reached at both ends      597, 597            597, 597
worst setup, func SS / shift SS           +616.9 / +7,952.3   +616.1 / +7,952.2
worst hold, SS / FF                       +46.6 / +13.1       +46.4 / +14.0
========================================  ==================  ==================

The timing now reads the shift models of ``make views`` (pdec_shift_SS.lib
and pdec_shift_FF.lib), not stand-ins, and no longer adds 7 ps to the setup
of fab_rd_valid, since the models agree with the block there. The worst
setup in functional mode at SS is syn_valid's, and the worst hold at FF is
the capture of fab_rd_ready.

At 900 MHz
----------

The harness's clk follows CLK_PERIOD_PS (harness/harness.sdc). On the
900 MHz layout (daf04bd with the shift-mode change of 9a4b313, the release
layout), ``make harness`` passed at both orientations and
``make harness-broken`` passed. With the scan flops' D-pin checks disabled
in shift mode, 215 inputs that reach only such pins (syn_data[124:0],
fab_rd_data, fab_rd_last, rp_addr and the defined rp_wdata bits) have no
shift arcs, and the plan lists them as untimed in shift alone
(harness/plan.txt). Before that entry the shift timing failed on exactly
those 215 pins.

========================================  ==================  ==================
Check                                     R0                  MY
========================================  ==================  ==================
router DRC violations (drt::check_drc)    0                   0
block pins reached from the planned edge  619 of 619          619 of 619
chip nets straight on reserved tracks     1,212 of 1,212      1,212 of 1,212
VDD, VSS straps reached at both ends      597, 597            597, 597
worst setup, func SS / shift SS           +583.4 / +8,598.9   +583.5 / +8,598.6
worst hold, SS / FF                       +42.0 / +10.1       +41.8 / +9.3
endpoints listed untimed, func / shift    33 / 248            33 / 248
========================================  ==================  ==================

Not checked
-----------

The TT corner was not timed. The harness's clock tree is ideal at the mean
arrival, not built, and its registers' own supply rails are not joined to the
ring. Antenna, density and the sign-off command were not run on the harness,
and no damaged view was tried at MY. The first run's shift models were
stand-ins made in a session that is not kept.

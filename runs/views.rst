Hand-off views and their checks
===============================

The routed database came from ``make final`` in the main checkout at 9a93ecb
and was copied into this build folder. The copy did not stand as it was:
the platform's content key holds the platform's absolute path, which differs
between build folders, so ``make views`` rebuilt the platform, synthesis and
the layout here first (4 min 20 s on four threads). The rebuilt 6_final.def
and 6_final.v are byte for byte those of main. The GDS differs only in its
header's date.

Views of both modes
-------------------

The views held the functional constraints only. flow/views/sdc.tcl now
takes the mode, and ``make views`` writes pdec.sdc (func) and pdec_shift.sdc
(shift) from the same constraint files, each resolved on the routed tree at
SS. The two files differ in the periods of clk and fab_clk (10,000 ps in
shift), in the scan budgets of chains 0 to 8, which are 40% of the period,
and in the case analysis on scan_en and scan_mode, which each recipe checks::

    pdec.sdc:1894:set_case_analysis 0 [get_ports {scan_en}]
    pdec_shift.sdc:1894:set_case_analysis 1 [get_ports {scan_en}]

Writing both took 15 s after the corner views.

Reserved tracks
---------------

``make track-report`` on the new views::

    gds_m7_shapes 85225
    lef_m7_shapes 15973
    gds_upper_layer_shapes 0
    gds_reserved_shapes 0
    gds_mirrored_reserved_shapes 0
    lef_upper_layer_shapes 0
    lef_reserved_shapes 0
    lef_mirrored_reserved_shapes 0

``make track-report-broken`` passed: the damaged GDS read 1 on each GDS count,
the abstract with a full M7 obstruction 1 at R0 and MY, the abstract 64 nm
wider than the die 7,894 mirrored shapes, and the cut abstract exit 2.

Liberty against static timing
-----------------------------

``make liberty-check`` times the routed block at each corner in a session of
its own (flow/views/port_timing.tcl), with the corner's SPEF and the
constraints of its view, and scripts/liberty_check.py holds every port arc of
that corner's model to the result. Both sides are taken at the model's first
table entry: ideal edges at the clock and data pins and no load outside the
outputs. The uncertainty is taken off, because the chip top sets its own.
The three sessions took about 5 min in all.

Three things had to match the way the models are written before the two
sides agreed. The models' setup and hold checks include the block's 5%
derates, but their clock-to-output and input-to-output delays do not, so the
delays are timed after unset_timing_derate. The output tables start at the
pin's own capacitance, where the delay equals static timing with no outside
load. The reset pins' recovery arcs count the clock latency at their
synchronizers, which the reset pins' max delay bounds leave out, so those
three bounds are taken off a copy of the constraints for the check.

==========  ======  ======================  ===========================
Corner      Values  Largest difference, ps  Where
==========  ======  ======================  ===========================
SS          2,334   +1.36                   rp_ack, late fall
TT          2,334   +0.74                   syn_ready, late rise
FF          2,334   +0.62                   rp_rdata[15], late fall
==========  ======  ======================  ===========================

Every value counts one edge of one arc. A positive difference is a model
figure above static timing, and only late port delays show one. The
tolerance is 2 ps. The check passed at all three corners::

    Corner SS (model minus static timing, ps; tolerance 2 ps)

    group          figure                  values      largest  largest diff  estimates  missing
    syntax         setup                      258       280.87         -0.01          0        0
    syntax         hold                       258       160.15         -0.01          0        0
    fabric         setup                      134       359.66         -0.01          0        0
    fabric         clock_to_output_max        134       406.44         +0.37          0        0
    register port  clock_to_output_max         66       844.41         +1.36          0        0
    resets         setup                        6       100.12         +0.00          0        0
    scan           clock_to_output_max         20       816.32         +1.05          0        0

    estimates: no figure rests on a path through an SRAM
    ...
    LIBERTY PASS: every arc within 2 ps

No port arc's worst path touches an SRAM at any corner, so no figure is
marked as an estimate. The mean register arrivals that the port budgets
count from, from the same sessions:

=========  ========  ========  ========
Clock      SS, ps    TT, ps    FF, ps
=========  ========  ========  ========
clk        247.3     185.5     149.6
fab_clk    128.9     95.8      77.9
rp_clk     96.6      72.9      59.2
=========  ========  ========  ========

``make liberty-check-broken`` passed. The slow model with the setup table of
syn_valid raised by 25 ps gave ``SS syn_valid clk setup rise: differs by
+25.00 ps`` and exit 1. The typical model without the mv_ready pin gave
``TT mv_ready: port missing from the model`` and four missing arcs, exit 1.
The fast model cut in half gave ``group cell_fall is not closed`` and exit 2.

Platform
--------

``make platform-check`` read the derived platform (technology and macro
LEFs, setRC.tcl, the extraction rules, tracks, config.mk, fastroute.tcl, the
grid scripts and the KLayout files) and found no trace of M8, M9, V7, V8, V9
or Pad. The kit's own platform, read the same way, gave 257 traces.
``make platform-check-broken`` passed. A copy with the kit's VIA78 left in
the technology LEF gave two traces (``VIA VIA78 uses M8``, ``uses V7``), a
copy with the kit's M8 tracks one, both exit 1, and a copy with the
technology LEF cut in half exit 2.

Not checked
-----------

The early input-to-output arcs (from the three reset pins to their handshake
outputs) are listed in the report but not judged, because hold from the
reset pins is false in the constraints, so static timing gives no early path
for them. Only the first entry of each table is compared, not the slew and
load axes beyond it. The views hold timing models of the functional mode
only. No view was read into a chip top.

Release layout
--------------

The closing run (close-1 at 267c0a2, runs/release.rst) wrote the views of the
release layout with ``make views`` inside ``make signoff`` and ran the checks
on them. The track report::

    gds_upper_layer_shapes 0
    gds_reserved_shapes 0
    gds_mirrored_reserved_shapes 0
    lef_upper_layer_shapes 0
    lef_reserved_shapes 0
    lef_mirrored_reserved_shapes 0

The Liberty check failed on one arc at every corner, and passed the other
2,333 figures of each model within 1.4 ps::

    LIBERTY FAIL: 3 out of tolerance or missing
      SS fab_rd_valid fab_clk setup rise: differs by -6.21 ps
      TT fab_rd_valid fab_clk setup rise: differs by -4.56 ps
      FF fab_rd_valid fab_clk setup rise: differs by -3.31 ps

The block's own worst setup path from fab_rd_valid at SS (360.3 ps before the
clock edge at the pin, against the model's 354.1) ends at
u_read_fifo.g_read_stream.in_ready and runs through a HB1xp67 delay cell
whose output edge takes 76 ps, then a full adder. The fall arc, the hold arcs
and every other port agree. The model is optimistic by those amounts, so
doc/integration.rst asks the chip top to add 7 ps to the arc, and the miss
stands in signoff/pending. Its mean register arrivals, from which the port
budgets count, were 249.0 / 183.1 / 145.7 ps for clk, 128.8 / 95.3 / 77.0 ps
for fab_clk and 101.0 / 75.8 / 61.6 ps for rp_clk at SS / TT / FF.

The platform check found no trace in any of its ten file groups, and each
``-broken`` run failed as it must.

Table points beyond the first entry and shift-mode models
---------------------------------------------------------

The check above read only the first entry of each table, and the views held
functional models only. ``make views`` now also writes pdec_shift_SS.lib,
_TT and _FF, from the constraints read in shift mode on each corner's own
SPEF, and ``make liberty-check`` holds all six models to the block's own
timing in their mode at three points of port conditions. The layout is this
worktree's own, built with ``make final`` at 8204937, and the check's scripts
are those of 0aafe08. At the first entry it gives the release run's
fab_rd_valid misses and mean arrivals above.

===========  ============================  ===========
Point        Slew at every input pin       Output load
===========  ============================  ===========
ideal        0                             0
environment  BUFx4_ASAP7_75t_L at the pin  10 fF
heavy        80 ps                         20 fF
===========  ============================  ===========

The environment slews come from a session of each corner that reads the
constraints with their driving cells (flow/views/port_environment.tcl): 9.6
to 39.3 ps on the data pins at SS, 6.7 to 26.6 at TT and 5.2 to 19.8 at FF,
and 37.2 ps (rise) at clk, 15.8 at fab_clk and 33.9 at rp_clk at SS. A
driving cell can't be taken off a port again, so the port timing sessions
set these slews with set_input_transition, rise and fall apart. The clock
pins get the same slew as the data pins at each point, in the block's timing
and in the model's lookup. The checker reads each table at the pin's slew of
the table's own edge (the clock's edge for the clock axis) and at the output
pin's capacitance plus the load. It interpolates bilinearly between index
points and extends the end segments beyond them, as Liberty readers do. No
lookup fell outside a table's index. The heavy slew is an index point of
every slew axis, and 20 fF fits the shortest load axis (20.7 fF above its
pin's capacitance).

The largest difference of each figure, model minus static timing in ps, from
the summary of the report (the shift models gave the same figures to
0.01 ps)::

    mode   corner  point          values  over     setup      hold  clock to output  input to output  outside index
    func   SS      ideal            2334     1     -6.21     -0.01            +1.71            +1.24              0
    func   SS      environment      2334     6     -6.25     -0.56            +1.12            +0.44              0
    func   SS      heavy            2334     6     -6.24     +0.01            +1.72            +1.04              0
    func   TT      ideal            2334     1     -4.56     +0.01            +1.46            +0.65              0
    func   TT      environment      2334     5     -4.59     -0.36            +0.64            -0.30              0
    func   TT      heavy            2334     5     -4.59     +0.01            +1.46            +0.44              0
    func   FF      ideal            2334     1     -3.31     +0.01            +1.38            +0.56              0
    func   FF      environment      2334     1     -3.36     +0.17            +0.78            -0.31              0
    func   FF      heavy            2334     5     -3.35     -0.01            +1.38            +0.34              0

By port group, the largest difference of any figure:

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======
Group          SS      SS env  SS      TT      TT env  TT      FF      FF env  FF
               ideal           heavy   ideal           heavy   ideal           heavy
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======
syntax         +1.13   -1.93   -1.59   +0.58   -1.31   -1.61   +0.30   -1.36   -1.62
motion         -1.32   -3.01   -2.78   +0.44   -1.42   -1.53   +0.38   -1.51   -1.91
intra          +0.39   -0.87   -0.73   +0.44   -0.55   -0.74   +0.37   -0.91   -0.76
strength       +0.39   -1.70   -1.59   +0.45   -1.40   -1.60   +0.36   -1.44   -1.62
fabric         -6.21   -6.25   -6.24   -4.56   -4.59   -4.59   -3.31   -3.36   -3.35
register port  +1.71   -2.12   -2.46   +1.46   -2.12   -2.47   +1.38   -1.84   -2.49
resets         -0.00   -0.32   -0.26   +0.00   -0.32   -0.27   -0.01   -0.29   -0.29
scan           +1.11   -1.33   +1.12   +0.66   -0.98   -1.10   +0.62   -1.11   -1.11
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======

Besides fab_rd_valid, which stays where it was, the check failed on the
setup of three inputs once their pins see a slew, in both modes::

    func SS environment mv_ready clk setup fall: differs by -3.01 ps
    func SS heavy rp_write rp_clk setup rise: differs by -2.46 ps
    func TT heavy rp_write rp_clk setup rise: differs by -2.47 ps
    func FF heavy rp_write rp_clk setup fall: differs by -2.49 ps
    func FF heavy rp_req rp_clk setup rise: differs by -2.36 ps

The clock axis of the setup tables follows static timing exactly, and the
data axis falls behind. We timed rp_req at SS with an ideal clock edge and
the data slew stepped, and read the model's table at the same points:

==========  ==============  =============  =========  ==========
Pin slew    Wire delay to   Static timing  Model      Difference
            input406/A, ps  setup, ps      setup, ps  ps
==========  ==============  =============  =========  ==========
0           5.01            1037.80        1037.80    0.00
20          6.72            1044.67        1042.88    -1.79
40          7.14            1048.56        1046.33    -2.23
80          7.22            1053.96        1051.64    -2.32
==========  ==============  =============  =========  ==========

rp_req reaches its input buffer over 8.95 fF of wire. Static timing gives the
wire 0.69 of its RC delay at an ideal edge and close to all of it at a slow
one, so its delay grows by 2.21 ps, 2.32 ps with the 5% derate, which is the
whole difference. The model keeps the wire's ideal-edge delay and lets only
the buffer follow the slew. The same holds for rp_write (8.94 fF, 2.33 ps
more wire delay at 80 ps) and mv_ready (8.98 fF, 1.44 ps, on top of the
1.32 ps that its model already lacked at an ideal edge). Because the wire is
the same at every corner, so is the difference. The models are optimistic by
these amounts, so doc/integration.rst asks the chip top to add 4 ps to the
setup of mv_ready and 3 ps to rp_req and rp_write. The hold figures stay
within 0.56 ps at every point.

The shift models hold the same 2,334 figures, and the check's requirement
of setup and hold on every scan_in bit and clock-to-output on every scan_out
bit passed for all six models. Their values equal the functional models'
within 0.4 ps but for the setup of scan_in[1] at u_regs.rdata_q[15]/SI, lower
in shift mode by 2.07 ps (rise) and 6.47 ps (fall) at SS, and 3.75 and
5.74 ps (fall) at TT and FF. Static timing moves by the same amounts, so
both modes agree there.

``make liberty-check-broken`` passed with two new damaged models. The slow
model with one clock-to-output entry of syn_ready raised by 25 ps (clk slew
40 ps, 23.04 fF, which the environment reads with a weight of 0.57) gave
``func SS environment syn_ready clk clock_to_output_max rise: differs by
+14.70 ps`` and nothing at the ideal point. The slow shift model with the
setup of scan_in[0] raised by 25 ps gave ``shift SS ideal scan_in[0] clk
setup rise: differs by +25.00 ps``. Both exited 1, as did the two older
damaged models, whose own lines the target now looks for as well, because
the open misses make the real views fail too. The cut model exited 2.

The three environment sessions took a few seconds each and the six port
timing sessions about 4 min each. ``make -k liberty-check
liberty-check-broken`` took 23.5 min on four threads. Run again from an empty
views folder, ``make -k views liberty-check liberty-check-broken`` took
25 min 39 s and gave the same figures.

Not checked: the clock tree insertion, pulse width and period tables, the
output transition tables, and the early input-to-output arcs as before. The
driver's late slew stands for early timing too, since the model has one
table an edge. No model was read into a chip top.

Both misses of this layout have since been removed at their causes
(runs/liberty_arc.rst): no adder stands in a port's cone, and every port
buffer stands at its pin, so the pin wires of mv_ready, rp_req and rp_write
are gone. The chip top adds nothing to those arcs any more. Run side by side
(``make -j 3``), the views and the check took 10 min 28 s on the layout of
run pb-1. The release layout's figures are in runs/release.rst.

Shift models at the scan flops' D pins
--------------------------------------

The shift models stated the setup of rp_req and rp_write against rp_clk up
to 7.67 ps (SS), 5.10 ps (TT) and 3.88 ps (FF) above the block's own shift
timing. We reran the check on the close-3 layout, rebuilt in this build
folder (its 6_final.def is byte for byte the one of close-3). Both worst
paths end on the D pin of u_regport.queue_count_q[2], an SDFHx1. The kit
gives that pin three setup arcs, two conditioned on !SE (with SI and with
!SI) and one without a condition, whose tables are the larger of the other
two. With scan_en at 1 the timer disables the two conditioned arcs
(report_edges reads "Disabled by constant") and keeps the unconditioned one,
19.27 ps at the path's slews. In functional mode it keeps all three, and
the worst of them is the same 19.27 ps.

The model writer uses the same arc. In a copy of the slow library we set the
three setup tables of that D pin to constants of 100, 200 and 300 ps (the
unconditioned arc, !SE * SI and !SE * !SI). The timer then gave the setup of
a rising rp_req as 1064.67 ps and the model 1072.02 ps, so both took the
100 ps arc and the 7.35 ps gap stayed. The gap lies in the data arrival that
the model takes at that one D pin (7.35 ps from a rising rp_req, 7.46 ps
from a falling one), and it follows scan_en at other flops of the register
port. The setup of a rising rp_req at SS in the model, one session each:

=================================================  ==========  ==========
Session                                            Model, ps   Timer, ps
=================================================  ==========  ==========
shift constraints                                  991.29      983.94
functional constraints                             983.95      983.94
functional, scan_en at 1                           991.29
functional, scan_mode at 1                         983.95
functional, SE at 1 on the scan flops only         991.29
functional, SE at 1 on the clock gates only        983.95
functional, SE at 1 on the path's own three flops  983.95
shift, queue_count_q[2]/D checks disabled          939.11      939.10
=================================================  ==========  ==========

We did not trace the model writer's extra arrival further, since the checks
that carry it are not real in shift mode. With SE at 1 the next state of an
SDFH's QN, (!D * !SE) + (!D * !SI) + (SE * !SI), reduces to !SI, so its D
pin captures nothing while the chains shift. constraints/pdec.sdc now
disables the CLK to D arcs of the SDFH cells in shift mode, setup and hold
alike, and both the timer and the model writer follow a disabled arc.
flow/views/corner.tcl stops before a shift model is written if any scan
flop's SE pin is not held at 1. On this layout all 13,277 are, and with one
SE pin set to 0 by an extra constraint file the session stopped with exit 1.

Two other fixes were tried at SS and left. A false path to the D pins
removed them from the timer (rp_req at 713.52 ps) but not from the model
(991.29 ps), since the model writer leaves out exceptions with -to. Turning
off the timer's unconditioned arcs where conditioned ones exist
(sta_cond_default_arcs_enabled 0) in the view sessions left rp_req and
rp_write with no setup arc at all in the shift model, the clock gates'
enable checks gone with the D checks. Sign-off's timer keeps those arcs, so
the views would no longer state sign-off's timing.

``make -j 3 views liberty-check`` took 10 min 22 s and passed. The largest
difference of any figure, model minus static timing:

=======  ======  ========================  ========================
Mode     Corner  Before, ps                After, ps
=======  ======  ========================  ========================
func     SS      -1.37                     -1.37
func     TT      +0.99                     +0.99
func     FF      +0.77                     +0.77
shift    SS      +7.67 (rp_write setup)    -1.37
shift    TT      +5.10 (rp_req setup)      +0.99
shift    FF      +3.88 (rp_req setup)      +0.77
=======  ======  ========================  ========================

The shift models now hold 1,474 figures a point instead of 2,334. The
setup and hold of fab_rd_data, fab_rd_last, rp_addr, rp_wdata and syn_data
in shift mode ended only on scan flops' D pins, and both sides now state
none. The setup of rp_req and rp_write moves to the enable pins of the
register port's clock gates (rp_req 713.52 ps by static timing and
713.53 ps in the model at SS). The worst shift setup slack of the view
sessions at SS rose from 356.9 to 431.1 ps, and hold is unchanged.
``make liberty-check-broken`` passed as before.

``signoff run --only timing`` passed all eight checks, with the note
"paths through the arcs disabled at constraints/pdec.sdc:71 are not timed".
Its figures timed_endpoints (43,703), exceptions (15) and
excepted_endpoints (4,250) differ from runs/signoff.csv (56,926, 14 and
7,804), so a whole run's record check will see them move until they are
recorded again.

Not changed: the clock gates' enable checks in shift mode, which a held SE
pin also makes moot, stay timed. Both sides agree on them within 0.04 ps.


Release 1.3: the hold of fab_wr_ready
-------------------------------------

On the release 1.3 layout (6_final.def sha256 62747f6d..., a build of
484a6f3 and the closing run close-6 at 72a67fc, whose slow functional
models are byte-identical) the Liberty check fails on one arc (run lib-hold-13)::

    func SS ideal fab_wr_ready fab_clk hold rise: differs by +5.25 ps
    func SS ideal fab_wr_ready fab_clk hold fall: differs by +4.60 ps
    func TT heavy fab_wr_ready fab_clk hold rise: differs by +3.44 ps
    func FF ideal fab_wr_ready fab_clk hold fall: differs by +2.35 ps

15 figures are over the tolerance, all of them this arc, at all three
points of the slow and typical corners and on the fall edge at FF. The
shift models and every other figure of the functional models agree within
1.58 ps. The slow model states 10.24 ps (rise) and 19.41 ps (fall) at ideal
edges where the block's own timing needs 4.995 and 14.811 ps, both at
u_write_fifo.fab_gray[1], whose D pin is fed by the hold cell hold7115
(HB3xp67, 51.6 ps at SS) behind an AO32; the path's max-delay branch runs
through another hold cell (hold6492, HB4xp67) into the same AO32.

Scratch sessions at SS on the routed database, with the check's own
constraints, were run by hand (not committed):

* Writing the model in a session of its own gave 10.24 / 19.41 ps again,
  and with every derate removed -5.77 ps against the block's -11.29 ps, so
  the derates are not the cause.
* Listing every end from fab_wr_ready (154 of them, rise and fall) found no
  end whose hold needs 10.24 ps.
* With hold7115's arcs disabled, the model states 2.89 / 12.51 ps, equal to
  the block's next ends (u_write_fifo.g_write_stream.stream_open rise,
  2.891 ps; g_write_stream.out_valid fall, 12.511 ps) within 0.01 ps.

So the difference lies in how the model writer times the one path through
hold7115, which was not traced further. It is pessimistic: a chip top that
meets the model's hold meets the block's. The miss stands in
signoff/pending, and the layout was not changed for it.

Metal-only ECO rehearsals
=========================

We rehearsed the physical half of the ECO stage before the logic half had an
edit list: first on the release 1.2 base with two hand-made reconnections,
then on the base with spare cells (branch spares at 8ed3bde, merged in 81b574d) with a
spare NAND2 put between two nets. Every run used four threads.

Why the other nets are held
---------------------------

Routing an ECO on the routed database with the touched nets' wires destroyed
lets the router move neighbours and clock trunks as well. The route session
therefore reads the signed-off DEF in a scratch session, makes every net that
the edits leave alone a special net whose shapes are special wires, and
routes only the touched nets. Their entries are then spliced into the base
DEF, which the flow's final steps read as variant ``eco``. The reserved M7
tracks are blocked again from flow/reserved_tracks.tcl, since the final DEF
carries no blockage. Moving those blockages out of the floorplan hook left
the base's 6_final.def byte-identical (sha256 62612ebe...).

Rehearsal on release 1.2
------------------------

``make eco ECO_EDITS=eco/rehearsal_edits.json`` moved the A inputs of
u_col_enc._2964_ and u_bs_ctrl._5742_ to two nets driven about 10 um away.
It ran with the scripts of 5be5071, before the base's timing looked up
output ports (4329690), so the base's figures below miss one port end. The
route check read::

    eco_nets_touched 4
    eco_nets_rerouted 4
    eco_nets_reconnected 4
    eco_nets_changed_off_list 0
    eco_clock_nets 1424
    eco_clock_nets_changed 0

The sign-off command's frozen check, run on the same ECO with the base's
synthesis netlist in place of the logic half's, passed all five kept items
with 0 cells added, removed, resized or moved and nets_rerouted 4. The
router's report of the touched nets held no violation (95 um of new wire,
none on M7). The whole target, from the fingerprint check to the platform
check, took 2 min 33 s. Of that, the route session itself took 10 s, most of
it reading the DEF and turning 1,292,736 wire shapes of 56,634 nets into
special wires.

=====================================  ==========  ==========
Changed ends (32), flow corners        Base        ECO
=====================================  ==========  ==========
worst setup, ps                        177.0       177.0
worst hold, ps                         16.4        14.5
largest hold change, held[312] D, ps   46.4        26.9
design setup / hold, ps                69.9 / 6.1  69.9 / 6.1
=====================================  ==========  ==========

The ECO's views by the base's rules read setup and hold at each corner:

=======  ==================  ==================
Corner   func setup / hold   shift setup / hold
=======  ==================  ==================
SS       69.9 / 22.3         219.0 / 22.3
TT       191.5 / 12.9        332.7 / 12.9
FF       243.6 / 6.1         396.9 / 6.1
=======  ==================  ==================

The track report read 0 on all six counts on the ECO's GDS and abstract, and
the platform check 0 traces.

Rehearsal with a spare cell
---------------------------

On the merged base, eco/spare_edits.json connects spare_c05_nand2_0's inputs
to u_col_enc._1416_ and u_col_enc._1608_ and its output, through the new net
eco_n1, to pin B of _19165_. That touches five nets, the cluster's TIELO net
among them. The base differs from release 1.2, so ``make eco`` first stopped
at the fingerprint::

    def_sha256 2d9e3495... differs
    gds_sha256_undated 5678815a... differs
    the base differs from eco/base.fingerprint

With a fingerprint of this base written to the build folder
(``make eco-fingerprint ECO_FINGERPRINT=build/eco/spares.fingerprint``) it
ran through. The run took 3 min 1 s
at 658288c. The route check read 5 nets touched, 5 rerouted and reconnected,
none off the list, and none of the 1,531 clock nets changed. The router
reported no violation for 14 um of new wire. The sign-off command's frozen
check passed all five kept items with nets_rerouted 5 and no cell added,
removed, resized or moved.

=============================================  ===========  ===========
Changed ends (14), flow corners                Base         ECO
=============================================  ===========  ===========
worst setup, ps                                88.2         88.2
worst hold, ps                                 16.1         12.6
setup of event_top_second[15] D, ps            456.8        341.3
design setup / hold, ps                        59.0 / 6.5   59.0 / 6.5
=============================================  ===========  ===========

The setup change is the new NAND2 on that path. The ECO's views read what
the base's views read at every mode and corner, FF hold -1.6 ps included.
That miss is the spare base's own (scan_in[5] to u_topline.slice_enable[4]'s
scan input, -1.55 ps, and u_mvp_ctrl.record[63] D, -1.31 ps, on the base's
FF view), not the ECO's. The track report and the platform check read 0.

Hold repair with spare delay cells
----------------------------------

No changed end missed the 6 ps margin in either rehearsal, and the stage
said so (``eco_hold: no changed end misses 6 ps of hold``). To see the
repair work, we ran the spare rehearsal again with HOLD_ECO_MARGIN=20 on
make's command line, on a variant of its own. The scan input of
u_context.window_top[15] then missed by 7.4 ps with 983.8 ps of setup, so
spare_c05_hb4_0 was put in front of it by reconnection and the route session
ran a second pass with both edit lists. Six nets were touched and rerouted,
none off the list, no clock net changed, and the router reported no
violation. The worst hold of the changed ends went from 12.6 to 22.2 ps.

Checks and their broken runs
----------------------------

==============================  ===========================================
Check                           Broken run
==============================  ===========================================
route check                     one untouched signal wire moved 18 nm
                                (exit 1), one clock wire moved (exit 1), DEF
                                cut short (exit 2)
fingerprint                     DEF with one line more (exit 1), one GDS
                                coordinate moved (exit 1), GDS cut short
                                (exit 2), GDS with new dates only (passes)
track report                    eco/track_broken_edits.json routed without
                                the blockages: 12 M7 shapes on reserved
                                tracks at R0 and 12 mirrored on release
                                1.2, 15 and 15 on the spare base (exit 1)
==============================  ===========================================

The seven long north-south connections of eco/track_broken_edits.json were
chosen because the router takes M7 for them. Routed with the blockages,
their five M7 segments stood on free tracks.

A base built on eight threads in a folder of its own (``make final
NUM_CORES=8 BUILD=...``, 3 min 17 s) gave a 6_final.def byte-identical to
the four-thread base and a GDS whose undated digest matched, so the
fingerprint check passed on it. The thread count does not change this
layout, and the stop was seen only on a base that really differs (the
spare base above) and on the broken copies.

Not checked
-----------

The logic half's edit list, netlist and design file did not exist yet, so
``make eco`` has not run on a real logic change and ``make eco-signoff`` has
not run. Antennas of the rerouted nets are not checked by the stage.

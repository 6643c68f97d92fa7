Read port opening inside a second FIFO restart
==============================================

The fault
---------

In pdec_afifo a second rst_n that reached the core half in CORE_HELD or
CORE_DROP, after the first reset's handshake had cleared both pointers, set
reset_pending, and the core half asked for the handshake again only once it
saw the fabric half back in FAB_RUN. The fabric half went to FAB_RUN as soon
as its synchronized core reset released and raised in_ready there, so the
read port took beats of the first stream after the reset, and the second run
of the handshake dropped them (FAB_CLOSE and fab_clear). The same window
opened for rst_n falling during the restart after fab_rst_n, and for a second
rst_n while the fabric finished a read stream that the first one cut. The
fault is as old as release 1.3. The mend and its reasons are in the commit
that makes it (8cad87e): the port opens only once the fabric half sees the
core half running, through one more pdec_sync (core_open).

The write-stream FIFO, the same module, has the same window with nothing in
it: its fabric half fetches only words that the core half pushed, and the
core half pushes only in CORE_RUN. It is left as it was. This rests on
reading the RTL and on the restart_resets cases below, each of which writes
a reference picture's stream after the reset and reads it back whole.

Bench
-----

test_restart_resets (tb/README.rst, reset_core; 41 cases) was built with the
Verilator recipe of scripts/bench_lanes.sh and run alone with seed 1:

=======================  =========  ============  ===========================
RTL                      BS_LANES   core period   result
=======================  =========  ============  ===========================
ffe88ef (before mend)    8          1.111 ns      BENCH FAIL at case 3
ffe88ef (before mend)    8          1.25 ns       BENCH FAIL at case 3
8cad87e (mended)         8          1.111 ns      BENCH PASS, 41 cases
8cad87e (mended)         8          1.25 ns       BENCH PASS, 41 cases
8cad87e (mended)         2          1.111 ns      BENCH PASS, 41 cases
=======================  =========  ============  ===========================

Case 3 is an 11-cycle rst_n pulse falling 6 cycles after a 2-cycle pulse rose.
A trace of the FIFO states on the old RTL showed reset_pending set, the port
taking six beats of the first stream, the second handshake clearing them and
the B picture then waiting for a stream that the source had already sent
(the bench's watchdog). The run stops at its first failure, so how many of
the 41 cases fail on the old RTL was not counted. The whole reset_core run
passes on the mended RTL at both periods in the same build. The sign-off
bench (make ci-bench, the lock, design and bench groups, at 1.111 ns) passed
its 17 items on 3f31a72 with the restart cases inside reset_core; it reported
781 s for the group, which includes the bench's optimized build. The total
simulated time of the twelve runs against the 40 s the bench aims at was not
read.

Restart time
------------

The later opening lengthens the FIFO restart. These figures were measured in
RTL simulation on main at 8691f02, with BS_LANES at 8 and at 2, clk at
800 MHz and fab_clk at 600 MHz with random phases, one reset pulse of up to
10 cycles with no other reset in the 50 core cycles before it, both streams
ended, the read FIFO empty and the fabric source offering a stream from then
on. The project's testbench does not measure the restart time, and it was
not measured again on a later commit:

==========  ============================  ====================
Pin         fab_rd_ready back at 8691f02  the same at ffe88ef
==========  ============================  ====================
fab_rst_n   24 to 30 core cycles after    19 to 23 core cycles
            the pin rises
rst_n       14 to 19 core cycles after    9 to 13 core cycles
            the pin rises
==========  ============================  ====================

doc/interface.rst and doc/integration.rst (Resets) give them as about 15
core cycles after rst_n and about 27 after fab_rst_n. No requirement bounds
the restart.

Layout
------

The mend does not fit the spare cells. It needs a clk register (core_open)
and two fab_clk registers for its synchronizer. Every spare flop of the
release 1.4 layout sits on the clk tree (runs/spare_map.txt of that
release), and the metal-only ECO changes no clock net, so the synchronizer
cannot be made in metal alone. The block was laid out anew from the mended
RTL with the flow unchanged (make final, four threads, about four minutes):

=============  ========  ===========  ==========  =========  ===============
Run            Commit    Cells after  Hold cells  Flow       Size report
                         routing                  setup
=============  ========  ===========  ==========  =========  ===============
layout-15      6fc6076   53,405       3,324       +95.8 ps   pass
layout-15-id   1e2c77e   53,870       3,143       +97.4 ps   pass, 30 under
=============  ========  ===========  ==========  =========  ===============

layout-15-id differs from layout-15 only in the ID register's release field
(0x15), which moved placement and the clock tree enough to change the cell
count by 465. Both had no detailed-route violation and only global-route
edges with free tracks left over. layout-15-id is the release 1.5 layout:
eco/base.fingerprint holds its digests (0573b2e), and make eco and make
eco-check passed on it before the closing run.

The first clean run of make signoff on it, close-10 at 0573b2e, passed every
project script but eco-config-check, and SIGNOFF PASS on the base; the
rehearsal's crossings check then failed on one unlisted crossing,
u_read_fifo.g_read_stream.core_open to its synchronizer, because
eco/pdec_eco.toml had not been written again from signoff/pdec.toml after
8cad87e listed it. The run was stopped there, 1 h 54 min in, before the
rehearsal's other checks had all ended. 7cce0b5 writes the copy again, and
close-11 is the closing run (runs/release.rst).

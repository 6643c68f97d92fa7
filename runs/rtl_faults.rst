Release 1.4: six RTL faults at picture cuts and resets
======================================================

Six faults were found in the release 1.3 RTL (40dcbd8) against
doc/interface.rst: four hangs, a lost register write and a table entry that
outlived a reset. Each now has a bench step that fails on that RTL and passes
on the mended one, at 8 and at 2 strength lanes, inside one of the twelve
runs, so the sign-off bench and CI run it. The commits hold each trace.

Faults and mends
----------------

**A picture start that waits for its commit.** pdec_syntax_in ended the old
picture (its close, its cut and the abandon of an open macroblock) only when
it took the new picture start, and that take waited for the new bank's
commit and for a held record that opens a slice or picture to start. So a
picture ended by the next picture start kept its bank and trailer until that
start's bank was committed (forever with both on one bank), and a picture
start right behind the header of a macroblock that opens its slice hung
pdec, because that record starts only with a word that sits behind the
picture start in the link. The end of the old picture and the abandon now
wait only for what concerns the old picture; the take of the new one still
waits for the commit. No flop is added.

**A direct macroblock behind a cut B macroblock.** pdec_mvp_ctrl lets the
co-located engine map quadrant q of the next staging entry only once the
current record's direct quadrant q has been used. An abandoned record's
direct quadrants are stripped and never used, so the next direct macroblock
waited in the link for good. The engine may now go on while the current
record is abandoned. No flop is added.

**A register write on the edge that closes the port.** pdec_regport took a
request sampled on the edge at which its port closes for rst_n, set its
acknowledge there and lost the write with the queue one edge later, while
the acknowledge survived and showed once the port opened. A new register
(ack_shown_q) keeps whether the acknowledge was shown before the port
closed. One that was not is dropped, and the access is taken again once the
port opens. An access acknowledged before the close with rp_req still high
is not performed again.

**A posted write behind a short rst_n.** A reset shorter than about three
rp_clk periods released the core before the register port closed, so a
posted write still in the queue reached the cleared tables. The crossing now
loads nothing from the first rp_clk edge after the pin (core_seen_rst_n)
until the port has closed and opened again. A request already high at the
pin is held off in the core by its settle register until the close clears
it.

**A second fabric reset inside the FIFO restart.** In pdec_afifo the fabric
half cleared its pointer as soon as it saw the restart request, and the core
half only on seeing the fabric half hold. A fabric reset between the two left
the pointers unequal, the read FIFO's drain waited for good with
fab_rd_ready low, and old words stood on offer to the decompressor. A fabric
reset that cuts the handshake now marks it pending, and the core half runs
it again instead of draining. A core reset during a fabric reset's settle
does the same. No flop is added; both FIFOs use the module.

Bench steps
-----------

=================  ============  ==========================================  ===========
Step               Run           Release 1.3 RTL (40dcbd8)                   Mended RTL
=================  ============  ==========================================  ===========
picture_cuts       direct        BENCH FAIL: no trailer, bank 0 still        BENCH PASS
                                 committed 3038 cycles after the picture
                                 start; all 16 cases fail one at a time
direct_cuts        direct        BENCH FAIL: the next B_Direct_16x16 not     BENCH PASS
                                 finished in 20001 cycles; all 36 cuts
                                 hang one at a time
reset_writes       reset_core    BENCH FAIL: register 81 reads 0 after a     BENCH PASS
                                 write acknowledged after the port
                                 opened; 7 of 12 raced writes, 1 read and
                                 4 of 12 bursts miss
fabric_resets      reset_fabric  BENCH FAIL: fab_rd_ready still low 40       BENCH PASS
                                 cycles after fab_rst_n fell again 5
                                 fab_clk edges after it rose
=================  ============  ==========================================  ===========

Of the register port's two changes, either one alone still fails
reset_writes; on the merged RTL, with core_seen_rst_n taken out of the
crossing, it fails with register 00 reading 0x0656000b after a write
acknowledged before a 4-cycle rst_n closed the port. The fabric
resets step places the last fabric reset in every state of both halves of
the restart handshake of both FIFOs (shown by a trace that was not kept).

Not checked: a double fabric reset while a write stream is open, which
should give exactly one aborted trailer, and a read stream that rst_n cut
and the source resumes after a later fab_rst_n. The bench takes the port's
close at the second rp_clk edge after the pin; a synchronizer that resolves
late closes it at the third, which simulation does not show.

Laid out anew, not in metal
---------------------------

The mends change five modules in three clock domains. The register port's
mend adds a register in rp_clk, and every spare flop hangs on the clk tree,
so the fix cannot be made in the metal layers alone. The release 1.4 layout
is a new run of the whole flow from the mended RTL, with the ID register's
release at 1.4 and the metal revision at 0. The ECO rehearsal follows on the
new layout (its fingerprint in eco/base.fingerprint).

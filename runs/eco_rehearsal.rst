ECO rehearsal, logic half
=========================

Run eco-1 is ``make eco-check eco-edits-broken`` on the spare base of this
branch (``make final`` at 10ad747, the merge of the spare and ID register
branches, 900 MHz, four threads), with eco/rehearsal.patch. The patch and
what it changes are in eco/README.rst. Nothing was routed here: the edit
list goes to the router in a separate step.

Changed registers and edits
---------------------------

Both synthesized netlists and the routed base were simulated on 65,536
patterns. Every register of the base's synthesis matched its routed twin.
1,001 registers read other leaves in the new synthesis than in the base's,
all from the restructuring that a new synthesis brings, and the solver
proved each of them unchanged. Two registers changed, and one tie cell
changed kind:

========================================  ==================================
Point                                     Change
========================================  ==================================
u_regs.id_write_q                         new register (STATUS.id_write)
u_regs.rdata_q[6]                         next state: STATUS reads the flag
u_regs.u_metal_revision_0.g_cell.u_cell   TIELO to TIEHI, by reconnection
========================================  ==================================

The cut left four cells of new logic over eight base nets (the address
decodes of ID and STATUS, the write strobe and the core reset term), which
synthesis mapped onto eight spare gates:

==================  =====  ==========================================
Spare kind          Used   Clusters
==================  =====  ==========================================
NAND2x1             2      c00, c11
NOR2x1              2      c11
AOI22x1             1      c11
INVx1               3      c00, c09, c11
SDFHx1              1      c11 (u_regs.id_write_q)
TIEHIx1 (partner)   1      spare_metal_revision_0_tiehi
==================  =====  ==========================================

The edit list has 27 connections, one disconnection (the L pin of the
revision cell) and nine new nets. Eight existing nets gain a pin, and two
lose one: the tie net that fed rdata_q[6]'s D pin, and the revision net,
which moves from its TIELO to the spare TIEHI. No base cell is added, moved,
resized or removed.

On the netlists of release 1.2, with a made-up spare list, the first version
of the change cleared the flag by a write of 1 to bit 6. Bit 6 of the write
data does not cross the register port, so synthesis kept new registers for
it in the port's queue, in rp_clk, and the plan stopped at the first
(u_regport.g_queue[0].entry_q[6]). The second read the flag at STATUS bit 16
and cleared it there. rdata_q[16] is also the table read mux's bit, whose
new synthesis shared no net with the base, so the cut rebuilt the whole mux:
34 cells over 137 base nets. Bit 6 with a clear on any STATUS write costs
the eight gates above.

Checks
------

``apply`` carried the edit list out on the DEF's netlist and compared it with
the new synthesis on 65,536 other patterns, with the two changed registers
proved by the solver::

    eco_patch: PASS the patched base equals the new netlist in every register's
    next state (13342 registers, 65536 random patterns, the 2 changed ones
    proved by the solver), output and SRAM input, with scan_en and scan_mode at 0

The equivalence step then proved the patched netlist against the new
synthesis in functional mode, in under a minute::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not
    paired one to one), assuming inputs held at constants: scan_en=0,
    scan_mode=0; ... control_rule: off ...; boxes, compared at their pins alone: 12

The broken run failed both ways, and wrote neither an edit list nor a
patched netlist::

    eco_patch: no free spare of kind SDFH (flop) is left
    eco_patch: FAIL the patched base differs from the new netlist at 1 points
      u_regs.rdata_q[0]

The second is the edit list without its last connection, the spare TIEHI's
H pin, so ID's bit 0 reads an undriven net. By hand, the patched netlist with
rdata_q[6]'s D pin put back on its old tie net ended the equivalence step
with no answer (exit 2, no relation between the registers found), which
fails make eco-check as a difference would.

The bench of the patched copy, ``signoff run signoff/pdec.toml -D
design=build/eco/design.json --only bench``, passed all 17 items in 705 s,
the banks run with the new ID and STATUS checks among them.

The whole run took 3 min 41 s, most of it the plan's simulation and its
solver calls (about two minutes).

Not checked here
----------------

The rerouted layout, its timing and the sign-off command's equiv and frozen
checks belong to the route of this edit list. The scan chains are left as
they are: the spare flop stays off every chain, so the new register is not
scanned. Glitches and crossings are not judged by the equivalence step
(control_rule off).

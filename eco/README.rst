Metal-only ECO rehearsal
========================

Release 1.3 places spare cells in the routed block and reads a metal
revision in the ID register, so that a later fix can be made in the metal
layers alone. Before we need that for real, we rehearse it once on a change
of our own. ``rehearsal.patch`` is that change. It is applied by make to a
copy of the sources under ``build/eco/src`` and is never merged into rtl/,
model/ or tb/. The released RTL stays as it is, and so does the released
layout unless a real fix follows the same path.

The change
----------

The patch does two things:

* The metal revision goes from 0 to 1. ``u_regs.u_metal_revision_0`` ties
  its bit high, which on the layout is a move of the bit's net from the
  wrapper's TIELO to the spare TIEHI placed beside it.
* STATUS bit 6, ``id_write``, records a write to the read-only ID register
  at 0x8A. It is sticky and clears on any write to STATUS. Bits 6 to 15 of
  the write data never cross the register port, and a flag cleared by
  writing 1 to its own bit would pull a new bit through the port's queue in
  rp_clk. Clearing on any STATUS write keeps the whole change in clk, so the
  new register is a spare SDFH on the clk tree.

The model follows both changes. The ``banks`` run, which already wrote the
complement of ID while a picture decodes, now checks that ID reads metal
revision 1, that the write sets STATUS.id_write and that a write to STATUS
clears it. Every other register read of the bench is compared with the
model too, so the flag and the revision are checked wherever they show.

Making the edit list
--------------------

``make eco-edits`` copies rtl/, model/, tb/ and design.json into
``build/eco/src``, applies the patch with no fuzz (a hunk that does not
apply stops the build), writes the copy's design file at the grade's clock
period (``build/eco/design.json``) and synthesizes the copy with the
project's own synthesis script into ``build/eco/synth/pdec.v``.

``scripts/eco_patch.py`` then works in three steps:

1. ``plan`` simulates the base's synthesized netlist, the new one and the
   routed base (6_final.def) on 65,536 random patterns, with register
   outputs, input ports and SRAM outputs as leaves and each cell's Liberty
   function. A clock-gated register's next state is ``enable ? D : Q``, and
   scan_en and scan_mode are held at 0. Registers are matched by name. A
   register whose next state reads other leaves in the two netlists is
   proved by a SAT solver (z3), since random patterns seldom reach a wide
   address decode. Tie cells inside ``u_metal_revision_N`` that change kind
   become tie reconnections. The changed cones are then cut at the nets of
   the routed base that already carry the needed function or its
   complement, each match proved exactly, and what is left is written as a
   small module.
2. Synthesis maps that module onto the free spare kinds alone, from
   Liberty cut from the kit's for those kinds.
3. ``implement`` takes the nearest free spare of each kind, a spare SDFH for
   each new register (SI stays on its TIELO; SE moves to the scan_en
   branch of the nearest chained flop, so that in shift the flop loads its
   tied SI like every scan flop; QN drives the logic), and writes
   ``build/eco/edits.json`` and ``build/eco/report.txt``.

The edit list has three lists. Each connection first takes the pin off its
net and then joins it to the named net, which is either a net of the base or
one of ``new_nets``. Instance and net names are odb's, without escapes. No
base cell is added, moved, resized or removed. Base cells only get a data
pin moved to another net, and the revision tie cells lose their output.

.. code-block:: json

   {"connections": [{"inst": "spare_c07_nand2_1", "pin": "A", "net": "eco_n1"}],
    "disconnections": [{"inst": "u_regs.u_metal_revision_0.g_cell.u_cell", "pin": "L"}],
    "new_nets": ["eco_n1"]}

Check before the route
----------------------

``make eco-check`` carries the edit list out on the base's netlist, read
from the DEF, and compares it with the new synthesis by the same random
simulation, with the changed registers proved by the solver. It then writes
both netlists without the scan outputs and proves them equal with the
equivalence step in functional mode (scan_en and scan_mode at 0, registers
free, so the spare flop pairs with the new register by function). In that
copy the used spare flop's SE goes to its own tied SI, as both are 0 while
scan_en is held at 0: with scan_en on one flop off the chains, the prover
related no registers and gave no verdict. The sign-off command's own equiv check on the rerouted layout still judges the
result. This check only saves a route of a wrong edit list.

``make eco-edits-broken`` shows both checks failing: a spare list without
the SDFH kind stops ``implement`` with no edit list written, and an edit
list short of its last connection fails ``apply`` with no patched netlist
written.

An existing register whose new function shares no net with the base is
rebuilt from its leaves, which can take many spares. This is why the flag is
read at STATUS bit 6, whose read data is 0 for every other address, and not
at a bit that the table read mux also drives.

Metal-only ECOs
===============

The fix kept here, for ``OPS`` and ``STALLS``, was made on release 1.2's routed database and
runs at commit ``b2fe148``. Release 1.3 carries the change in its RTL and was laid out afresh,
so the patch no longer applies to the tree, and the Makefile no longer includes ``eco/eco.mk``.
The scripts, the change list and the sign-off configuration stay as the method for the next
fix after a freeze.

The routed block carries clusters of spare cells for fixes after the layout is frozen. Each
cluster has a tie cell (``spare_<n>_tie``, net ``spare_<n>_low``) and one kit of spares, named
``spare_<n>_<kind>_<copy>``: inverters, a strong inverter (``driver``), a buffer, NAND2, NOR2,
XOR2, an AO22 (``mux``) and a scan flip-flop on the core clock. The kinds, cells and counts are
set in the flow settings, section SPARE CELLS. A spare is free while its inputs are on the tie
net and its output is open. Spares and ties are placed FIRM and kept from sizing and removal.

An AO22 serves as a two-input OR with each pair of inputs on one net, and as an AND-OR of
three nets, so most small functions need no more than two spares.

Making a fix
------------

A fix keeps the frozen design's RTL and scripts as they are, so that make still rebuilds the
base. It consists of:

- ``eco/NAME.patch``, the change to the RTL, the testbench and the interface document, for
  ``patch -p1`` on a copy of the repository. The testbench change must fail on the unpatched RTL.
- ``eco/NAME.changes``, the change list, written by hand from the RTL diff and the base's
  netlist (``build/flow/6_final.v``).
- ``signoff/vpu_eco_NAME.toml``, the fix's own sign-off configuration. It includes the locked
  limits, repeats the modes, macros and allowances of ``signoff/vpu.toml``, and freezes the
  base in its ``[frozen]`` table.

We write the change list in two kinds of line:

.. code-block:: text

   gate  eco_issued    nor       A=_13782_ B=_41605_
   move  place4838/A   _00718_   eco_issued_n

A ``gate`` line takes a spare of the kind named and drives a new net, named as the gate, from
its output. Its inputs name nets of the base or earlier gates. A ``move`` line takes an existing
pin off one net and onto another. The script refuses a line that it cannot read, a net that is
not in the base and a pin that is not on the net given, so a list written for another base stops
before anything is changed.

``flow/metal_eco.tcl`` applies the list to the base. For each gate it takes the free spare of
its kind that lies nearest to the drivers of its inputs and to the pins that move onto its
output, moves the inputs from the tie net, and connects the output. The touched nets are
routed again in the base's own database, fill included, together with other nets' M1 and M2
wires over the spares of the clusters used, whose tie nets are routed again too, and any net
with a pin connection split on a gcell line (``flow/reroute.tcl``, shared with the ECO stage).
Every other wire is handed to the detailed router as FIXED, so that the new wires are checked
against it by every rule and none of it moves. The script stops if a cell of the base moved or
changed, if a held wire changed, or if routing leaves a violation. It writes ``6_eco.odb``,
``.def``, ``.v`` and ``.gds``, a report of the spares taken, the nets routed again and the
extracted timing at SS and FF, and the list of spares taken (``reports/NAME_spares.txt``). The
route takes about 20 minutes and 27 GB at 12 threads on this block: run nothing else that
routes beside it.

A spare flip-flop has only QN, which drives the next flip-flop's SI. When one is taken, QN
stays on that scan net and the fix's loads join it, so every chain keeps its length and order.
In the change list the flip-flop's name stands for its scan net.

Running a fix
-------------

``make eco-trial`` copies the working files to ``build/eco/NAME/src``, applies the patch,
synthesizes the patched RTL with the copy's own synthesis rule into ``build/eco/NAME/flow``,
runs the patched bench there, runs the ECO on ``build/flow/6_final.odb``, runs the project's
spare-cell check on the ECO's database with the list of spares taken, and runs signoff with the
fix's configuration from inside the copy. The report goes to ``build/signoff/vpu_eco_NAME``.
``ECO_BASE`` names another base (its folder must hold the base's ``3_4_placed.odb`` and
``2_5_taps.odb`` for the spare check) and ``ECO_CORES`` sets the threads. The target is not
part of ``make signoff``.
``ECO_RECORD=1`` records the fix's figures in the copy's ``runs/signoff.csv``; its
``vpu_eco_NAME`` rows are then carried into the repository's file and committed, so that later
runs of the fix are judged by ``record``.

The configuration freezes the ports, pins, pin order, outline, placement, clock tree and the
base layers, and the power layers V7 to M9. Its goals hold the cells added, removed, moved and
resized at 0. ``equiv`` proves the ECO's netlist against the synthesized patched RTL, and
``rtl`` against the patched RTL itself.

When a fix needs a kind that no cluster nearby has left, or a spare lies too far for the
timing, the spare scheme is changed in the base (``flow/settings.tcl``, section SPARE CELLS)
before the next release.

The OPS and STALLS fix
----------------------

``OPS`` and ``STALLS`` counted their events one cycle late, from the registers
``u_issue.ev_op_issued`` and ``u_issue.ev_stall``, so a ``COUNT_CLEAR`` in the next cycle
dropped them. ``eco/ops_stalls.patch`` drives both events from the issue decision directly.
In the base, the decision is the registers' D logic without its reset term. The counter
enables read the registers' QN, so the events reach them inverted:

.. list-table::
   :header-rows: 1

   * - new net
     - spare
     - function
     - drives
   * - ``eco_issued``
     - nor
     - ``NOT (_13782_ OR _41605_)``
     - ``eco_issued_n``
   * - ``eco_issued_n``
     - driver
     - ``NOT eco_issued``
     - ``_79665_/A2``, the OPS enable
   * - ``eco_stall``
     - mux
     - ``(_13782_ OR _41605_) AND _41606_``
     - ``eco_stall_n``
   * - ``eco_stall_n``
     - driver
     - ``NOT eco_stall``
     - ``_79666_/A2``, the STALLS enable

The registers stay in place and keep only their scan chain as a load. The repair buffers that
carried the registered events across the die (``place4838``, ``place4837`` and ``place4836``)
keep their inputs and drive nothing. The reset term is left out, as in the patched RTL, because
the counters take their reset with the control registers.

The events now reach the counters' clock gates in the cycle of the issue decision, which
arrives about 1,150 ps after the clock edge at SS, 165 um from the counters at the east edge.
Each event is therefore decided by one gate beside the issue logic and driven across the die by
one strong inverter near it. In the first list, where an ``AO22x1`` drove ``OPS`` into the
repair buffer ``place4838`` 30 um away, a stand-in base left ``OPS`` at +9.6 ps and ``STALLS``
at -12.4 ps at SS.

On release 1.2's database (run 23), with both gates and one strong inverter 6 to 10 um from
the decision and the other inverter 18 um away, the fix routed clean and met setup at SS with
+46.2 ps (``STALLS``) and +79.7 ps (``OPS``); every check of its sign-off passed (run 26,
``runs/25-eco-trial.rst``).

Runs 25 and 26: the metal-only ECO trial, OPS and STALLS in their own cycle
===========================================================================

The trial makes ``OPS`` and ``STALLS`` count their event in its own cycle, so that a
``COUNT_CLEAR`` no longer drops it, as a metal-only ECO in the form that ``eco/README.rst``
gives: the patch ``eco/ops_stalls.patch`` (RTL, testbench and interface document) applied to a
copy, the change list ``eco/ops_stalls.changes``, ``flow/metal_eco.tcl`` on the base's routed
database, and the configuration ``signoff/vpu_eco_ops_stalls.toml``, which includes the locked
limits and freezes the base (``[frozen]`` with ``base_layers``), run by ``make eco-trial``. It
is not part of ``make signoff`` or of release 1.2. Run 25 tried it on a stand-in base and on
release 1.2's database, where its route did not converge; run 26 routed it in the base's own
database and took it through sign-off.

Patched RTL and testbench
-------------------------

The patch drives ``ev_op_issued`` and ``ev_stall`` from the issue decision and drops their
registers. The patched testbench writes ``COUNT_CLEAR`` and ``RUN`` 0 together while four
threads issue ``SETVL`` every cycle, and checks that ``OPS`` is then at most 1 and that ``OPS``
and ``STALLS`` add up to the cycles since the clear less one. In the copy, ``signoff run
--only design,bench``:

- patched RTL and bench: ``PASS bench 16 of 16``, with ``clear trial 0: OPS 1, STALLS 4 read 6
  cycles after the clear``;
- unpatched RTL with the patched bench: ``FAIL bench 15 of 16``, ``clear trial 0: OPS 2 after a
  COUNT_CLEAR with RUN 0, at most 1 expected``, in all four trials of the ``axi`` run.

The patched RTL synthesized to 46,787 cells, with neither event register in it.

The change
----------

In the base, each event register's D logic is the issue decision with a reset term, and the
counters' clock-gate enables read the registers' QN through repair buffers that cross the die.
The change list decides each event beside the issue logic without the reset term (a NOR2 for
``OPS``, an AO22 for ``STALLS``), inverts it with a spare ``INVx4``, and moves the enables'
inputs (``_79665_/A2`` and ``_79666_/A2``) onto the new nets. The event registers stay in place
with only their scan chain as a load. Every name in the list was found in run 23's netlist with
the connections that the list expects.

On a stand-in base
------------------

Before release 1.2's database existed, the trial ran on release 1.1's routed database with two
spare clusters placed into its fill, and an earlier list (an AO22 for ``OPS`` into a repair
buffer 30 um away). The spares taken were ``spare_2_mux_0`` at (50.33, 22.68) um and
``spare_3_mux_0`` and ``spare_3_driver_0`` near (70, 23) um; 60 nets were routed again, 10 of
them touched by the change and 50 over the clusters used. Signoff on the ECO's database gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 11 of 11: 0 cells added, removed, moved or resized
   * - ``equiv`` against the re-synthesized patched RTL
     - PASS, 6 of 6
   * - ``bench`` and the other function and layout checks that finished
     - PASS
   * - ``slack``
     - FAIL: setup at SS -12.4 ps on the ``STALLS`` enable (``OPS`` +9.6 ps); base +54.1 ps
   * - ``routing``
     - FAIL: 20 corner-spacing violations on M2 and M3, each between a rerouted net and a held one

The script routes the touched nets in a session of its own, from the DEF, with every other net
held as special wires, so that no other wire moves. The detailed router does not apply corner
spacing against special wires, which the sign-off routing check found. ``rtl``, ``drc``,
``gatesim``, ``mutants`` and the timing checks after ``slack`` had not finished when the stand-in
was set aside.

On release 1.2's database, routed in a session of its own
---------------------------------------------------------

On a copy of run 23's routed database, the script took ``spare_10_mux_0`` at (52.22, 33.21) um
and ``spare_10_nor_1`` at (51.52, 33.21) um beside the issue decision's drivers (about 54, 24 to
28 um), and ``spare_10_driver_0`` and ``spare_11_driver_0`` at (49.63, 33.21) and (69.66, 33.48)
um. It routed 64 nets again: 11 touched by the change and 53 over the 22 spares of the two
clusters used. The route did not converge: after 28 iterations 12 violations were left on M2 at
about (50.2, 33.0) um beside ``spare_10``, 2 shorts, 2 spacing and 8 end-of-line keep-outs,
between two rerouted nets (``_07584_`` and ``_07586_``) and held nets. An earlier pick stopped
at 8 violations in the same place. Holding the nearby nets as ordinary fixed wires instead took
the router past 10 GB and raised the violations, and was set aside. No ECO database was written.

Run 26: on release 1.2's database, routed in the base's database
----------------------------------------------------------------

The route was then moved into the base's own database, as the ECO stage of the flow routes: the
global router follows the edits (``global_route -start_incremental`` before them,
``-end_incremental`` after), the wires of the touched nets, of the nets over the clusters used
and of any net with a pin connection split on a gcell line are taken off, and every other wire
is handed to the detailed router as FIXED, so that the new wires are checked against it by every
rule and none of it moves (``flow/reroute.tcl``, which the ECO stage now shares). The base was
run 23's ``6_final.odb``, fill included; ``make eco-trial ECO_BASE=<run 23>/build/flow/6_final.odb``.

Spares taken, the same as in the attempt above (place of the cell's origin):

.. list-table::
   :header-rows: 1

   * - new net
     - spare
     - cell
     - place, um
   * - ``eco_stall``
     - ``spare_10_mux_0``
     - ``AO22x1_ASAP7_75t_L``
     - (52.218, 33.210)
   * - ``eco_issued``
     - ``spare_10_nor_1``
     - ``NOR2x1_ASAP7_75t_L``
     - (51.516, 33.210)
   * - ``eco_stall_n``
     - ``spare_10_driver_0``
     - ``INVx4_ASAP7_75t_L``
     - (49.626, 34.020)
   * - ``eco_issued_n``
     - ``spare_11_driver_0``
     - ``INVx4_ASAP7_75t_L``
     - (69.660, 33.480)

Nets: 64 taken off, 11 touched by the change (the four new nets, the decision's three input nets,
the two repair-buffer nets that the enables left, and the tie nets ``spare_10_low`` and
``spare_11_low``) and 53 over the 22 spares of the two clusters used; no net had a split pin
connection, and the incremental global route took off no other net. 61 came back with other
wires and 3 with the same; no held wire changed. The detailed route went from 262 violations
after its first pass to 6, 1 and 0, in 16 min 17 s on 12 threads with a peak of 27.2 GB; the
whole script, with the GDS and the extracted timing of base and ECO, took 20 min 26 s.

The project's extraction (``reports/ops_stalls.txt``) read the ECO's database at setup +46.1 ps at
SS and hold +5.4 ps at FF, as the base, with the fix's paths at:

.. list-table::
   :header-rows: 1

   * - net
     - setup at SS
     - hold at FF
   * - ``eco_stall``, ``eco_stall_n`` (STALLS enable)
     - +46.2 ps
     - +179.1 ps
   * - ``eco_issued``, ``eco_issued_n`` (OPS enable)
     - +79.7 ps
     - +147.5 ps

The project's spare-cell check on the ECO's database, with the list of the four spares taken:
CHECK PASS, 0 of 963 spares and ties changed since placement, 0 wrong spare connections; the
reach of the free spares by kind was 20.9 to 23.0 um, and 29.8 um for the strong inverter, two
of which were taken (85 left).

``signoff run signoff/vpu_eco_ops_stalls.toml`` in the patched copy, on the ECO's database, four
threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 11 of 11: 0 cells added, removed, moved or resized; ports, pins, outline, placement,
       clock tree, base layers and V7 to M9 kept
   * - ``equiv`` against the re-synthesized patched RTL
     - PASS, 6 of 6
   * - ``rtl``
     - PASS, 6 of 6
   * - ``routing``
     - PASS, 5 of 5: 0 router violations, 61 nets rerouted
   * - ``drc``
     - PASS, 3 of 3: 0 violations
   * - ``lvs``
     - PASS, 7 of 7
   * - ``slack``
     - PASS, 36 of 36: setup at SS +46.2 ps (base +49.3 ps), hold at FF +5.4 ps (base +5.4 ps)
   * - ``bench``, ``gatesim``, ``mutants``, ``coverage``
     - PASS: bench 16 of 16 (patched bench), gate-level simulation 24 of 24, mutants 2 of 2,
       coverage 99.78% of lines and 99.81% of branches; the patched netlist had 46,779 cells
   * - ``goals``
     - PASS, 7 of 7, cells added, removed, moved and resized each 0
   * - every other check but ``record``
     - PASS
   * - ``record``
     - ERROR: ``runs/signoff.csv`` had no row for ``vpu_eco_ops_stalls``

That run ended ``SIGNOFF FAIL vpu_eco_ops_stalls (not signed off): 28 passed; failed: record``.
Against run 23's sign-off the ECO moved setup at SS from +49.3 to +46.2 ps (the ``STALLS`` enable
is now the block's worst setup path), 0.003 mW of power, 87 um of wire and 192 vias.

The fix's configuration had no row in ``runs/signoff.csv``. ``make eco-trial ECO_CORES=6
ECO_RECORD=1`` then ran the sign-off again on the same ECO database (the script was run a second
time after its routing procedures moved into ``flow/reroute.tcl`` and wrote the same DEF, netlist
and GDS without dates): every check gave the same result as above, and the run ended
``SIGNOFF PASS vpu_eco_ops_stalls: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``, with its 14 figures recorded as the ``vpu_eco_ops_stalls`` rows of
``runs/signoff.csv``. The spare-cell check on the ECO's database passed again. ``record`` itself
has therefore not yet judged a run of the fix against those rows.

What it shows
-------------

- The patch, the testbench change and the change list hold: the bench tells the patched RTL from
  the unpatched one, and ``equiv`` proved the change list against the re-synthesized RTL, on the
  stand-in and on release 1.2's database.
- Release 1.2's spare scheme served the fix: every kind that it needed was free within 20 um of
  the issue decision, the ties came off and the spares were connected with no cell of the base
  added, removed, moved or resized, and the route converged with every other wire held.
- The cause of the earlier misses was the routing session, not the spares: routed in a session
  of its own with the held nets as special wires, the router did not check corner spacing
  against them and did not converge beside ``spare_10``; in the base's database, with the held
  wires FIXED, the same nets routed clean.
- Timing: with both gates and one driver 6 to 10 um from the decision's drivers and the other
  driver 18 um away, ``STALLS`` met setup at SS with +46.2 ps, against -12.4 ps on the stand-in
  with gates 20 to 30 um away.
- Not tried: a fix that takes a spare flip-flop (its scan handling has not run), and a fix in
  another part of the block.

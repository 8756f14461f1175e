Run 25: the metal-only ECO trial, OPS and STALLS in their own cycle
=====================================================================

The trial makes ``OPS`` and ``STALLS`` count their event in its own cycle, so that a
``COUNT_CLEAR`` no longer drops it, as a metal-only ECO in the form that ``eco/README.rst``
gives: the patch ``eco/ops_stalls.patch`` (RTL, testbench and interface document) applied to a
copy, the change list ``eco/ops_stalls.changes``, ``flow/metal_eco.tcl`` on the base's routed
database, and the configuration ``signoff/vpu_eco_ops_stalls.toml``, which includes the locked
limits and freezes the base (``[frozen]`` with ``base_layers``), run by ``make eco-trial``. It
is not part of ``make signoff`` or of release 1.2, and it did not complete on release 1.2's
database.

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

On release 1.2's database
-------------------------

On a copy of run 23's routed database, the script took ``spare_10_mux_0`` at (52.22, 33.21) um
and ``spare_10_nor_1`` at (51.52, 33.21) um beside the issue decision's drivers (about 54, 24 to
28 um), and ``spare_10_driver_0`` and ``spare_11_driver_0`` at (49.63, 33.21) and (69.66, 33.48)
um. It routed 64 nets again: 11 touched by the change and 53 over the 22 spares of the two
clusters used. The route did not converge: after 28 iterations 12 violations were left on M2 at
about (50.2, 33.0) um beside ``spare_10``, 2 shorts, 2 spacing and 8 end-of-line keep-outs,
between two rerouted nets (``_07584_`` and ``_07586_``) and held nets. An earlier pick stopped
at 8 violations in the same place. Holding the nearby nets as ordinary fixed wires instead took
the router past 10 GB and raised the violations, and was set aside.

No ECO database was written, so ``frozen``, ``equiv``, ``routing``, ``drc``, ``slack`` and the
spare-cell check with the list of spares taken were not run on release 1.2's database, and the
fix's setup at SS is not known there.

What it shows
-------------

- The patch, the testbench change and the change list hold: the bench tells the patched RTL from
  the unpatched one, and ``equiv`` proved such a change list against the re-synthesized RTL on
  the stand-in.
- Every kind the fix needs was free within 20 um of the issue decision, and no cell of the base
  moved in any attempt.
- The routing of a metal-only change is not solved. Rerouting the nets over a taken spare's
  cluster as well as the touched nets, with everything else held as special wires, left
  violations beside the spares in both bases. Whether the cause is the spares' pin access inside
  a cluster, the held wires or the router's view of special wires was not found.
- On the stand-in the ``STALLS`` path missed setup by 12.4 ps with its gates 20 to 30 um from
  the decision. On release 1.2's database both gates and one driver came from one cluster about
  6 to 10 um from the decision's drivers and the other driver from a cluster 18 um away, but the
  timing there was not measured.

Run 21: stage experiments on repeatability, and the mirroring pass taken out
=============================================================================

Runs 16 and 20 took one route from the same inputs and thread count, and runs 17 to 19 another.
Run 17 repeated run 16 up to the clock tree by its figures and parted at global route. A third
clean run of release 1.1's commit on another machine repeated run 20's figures up to placement
and parted inside the clock-tree stage. These experiments find the first stage whose written
database differs between runs of one input, and the command in it.

Method
------

Each experiment runs one stage of release 1.1's flow (``98b84c3``) with ``openroad -exit
-no_init -threads N flow/STAGE.tcl`` in a folder of its own, from a copy of run 20's input
database for that stage, which was written on another machine. Each written database is
compared by the MD5 sum of its DEF (``make stage-digests`` writes the same sums for a whole
run), and by the stage's ``FLW-0010`` line.

Placement
---------

Global placement (from ``2_6_pdn``), the placement repair (from ``3_2_stitch``) and the detailed
placement (from ``3_3_repair``), each on two threads on this machine, wrote databases equal to
run 20's, which was run on twelve threads on another machine.

Clock tree
----------

From run 20's ``3_4_placed``. The stage writes ``4_0_tree`` once the tree is built and balanced,
and ``4_1_cts`` after timing repair, detailed placement and ``optimize_mirroring``.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - condition
     - ``4_0_tree`` DEF
     - ``4_1_cts`` DEF
     - setup, hold (ps)
   * - run 20
     - 12
     - another machine
     - ``a7e1e6b3``
     - ``24f4ac1b``
     - +25.7, +3.6
   * - a1
     - 12
     - as it is
     - ``a7e1e6b3``
     - ``983e8eed``
     - +25.7, +3.6
   * - a2
     - 12
     - as it is, again
     - ``a7e1e6b3``
     - ``538d5992``
     - +25.7, +3.6
   * - c1
     - 1
     - one thread
     - ``a7e1e6b3``
     - ``ea1587ca``
     - +25.7, +3.6
   * - b1
     - 12
     - ``setarch -R``
     - ``a7e1e6b3``
     - ``b5c92c17``
     - +25.7, +3.6
   * - b2
     - 12
     - ``setarch -R``, again
     - ``a7e1e6b3``
     - ``e0896ca1``
     - +25.7, +3.6

The tree, its balance and every figure repeat, but each ``4_1_cts`` differs from every other.
The DEFs differ only in the orientation of two to four cells (``FS`` against ``S``, ``N``
against ``FN``), with every cell in the same place, for example::

    < - _75909_ XOR2x2_ASAP7_75t_R + PLACED ( 133164 30510 ) FS ;
    > - _75909_ XOR2x2_ASAP7_75t_R + PLACED ( 133164 30510 ) S ;

Only ``optimize_mirroring`` flips a cell in place, and it is the stage's last placement command.
It flipped a different set in each run, on one thread as on twelve and with address-space
randomization off as on. Its choice is therefore not set by the flow's inputs, and no setting of
the command pins it. A flipped cell moves its pins by up to a cell width, so every later stage
routes differently: run 17's global route ran extra overflow iterations where run 16's did not.

Fix
---

The flow no longer runs ``optimize_mirroring``, in the placement stage or in the clock-tree
stage. Without it, from the same input:

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - condition
     - ``4_0_tree`` DEF
     - ``4_1_cts`` DEF
     - setup, hold (ps)
   * - x1
     - 12
     - as it is
     - ``a7e1e6b3``
     - ``1ba5d87b``
     - +19.8, +4.9
   * - x2
     - 12
     - as it is, again
     - ``a7e1e6b3``
     - ``1ba5d87b``
     - +19.8, +4.9
   * - x3
     - 1
     - one thread
     - ``a7e1e6b3``
     - ``1ba5d87b``
     - +19.8, +4.9
   * - x4
     - 12
     - beside a full flow run on 8 threads
     - ``a7e1e6b3``
     - ``1ba5d87b``
     - +19.8, +4.9
   * - x5
     - 2
     - ``setarch -R``, beside a full flow run on 12 threads
     - ``a7e1e6b3``
     - ``1ba5d87b``
     - +19.8, +4.9

Setup after the tree stage reads 5.9 ps less without the mirroring (placement parasitics). The
later stages repair setup on global-route and extracted parasitics.

Two clean runs
--------------

Runs 23 and 24 are two clean clones of ``e08bb9e`` in folders of their own, each ``make signoff
RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12``. Run 24 started 29 minutes after run 23 and shared the
machine with it. It was paused (``SIGSTOP``) for 11 minutes in its global-route stage while run
23 routed, and its detailed route was stopped twice by the kernel, out of memory, beside run
23's ECO route and sign-off; ``make`` then went on from its saved global-route database. Run 23
ran once, without a restart. ``make stage-digests`` gave, in both clones:

.. list-table::
   :header-rows: 1

   * - item
     - run 23
     - run 24
   * - netlist, source attributes left out
     - ``6e9b0260``
     - ``6e9b0260``
   * - ``5_1_grt.guide``
     - ``4ba67012``
     - ``4ba67012``
   * - ``2_1_scan DEF``
     - ``ad43f020``
     - ``ad43f020``
   * - ``2_2_floorplan DEF``
     - ``62d0a5c8``
     - ``62d0a5c8``
   * - ``2_3_macros DEF``
     - ``c6aaaca7``
     - ``c6aaaca7``
   * - ``2_4_pins DEF``
     - ``924876a1``
     - ``924876a1``
   * - ``2_5_taps DEF``
     - ``c5f56d8a``
     - ``c5f56d8a``
   * - ``2_6_pdn DEF``
     - ``b607ecc7``
     - ``b607ecc7``
   * - ``3_1_global DEF``
     - ``a113f235``
     - ``a113f235``
   * - ``3_2_stitch DEF``
     - ``aa4b5f40``
     - ``aa4b5f40``
   * - ``3_3_repair DEF``
     - ``66079953``
     - ``66079953``
   * - ``3_4_placed DEF``
     - ``f213c5f1``
     - ``f213c5f1``
   * - ``4_0_tree DEF``
     - ``9bacbf8e``
     - ``9bacbf8e``
   * - ``4_1_cts DEF``
     - ``4354ab45``
     - ``4354ab45``
   * - ``5_1_grt DEF``
     - ``a0f66cb0``
     - ``a0f66cb0``
   * - ``5_2_route DEF``
     - ``0092a79a``
     - ``0092a79a``
   * - ``5_3_eco DEF``
     - ``d87c266f``
     - ``d87c266f``
   * - ``6_final DEF``
     - ``7164bc54``
     - ``7164bc54``

Every stage's ``FLW-0010`` line (cells, buffers, SLVT share, utilization, setup, hold), the
balance buffers (249), the hold buffers (719 and 80 in the tree stage, 619 at global route), the
latency pass (153 balance buffers out, 8 tree buffers resized) and the repair buffers at global
route (267) were the same in both logs, through the global-route stage. Run 24's global route
matched run 23's after an 11-minute ``SIGSTOP`` in the middle of it, so that stage takes no
decision on elapsed time.

The same held after global route. Both detailed routes went through the same violation counts
(17,355, 2,570, 1,762, 80, 2, 2, 0), both routed databases read setup -4.7 ps and hold -0.7 ps
extracted, and both ECO stages made the same 4,130 swaps with 47 taken back, the same 4 resizes
and 1 hold buffer, rerouted the same 28 nets and ended at +46.1 and +5.4 ps. The final netlists
(``6_final.v``) have the same sum, and so does every stage's DEF to ``6_final``. The logs' stage
lines (``FLW-0010``, the balance and latency passes, the hold and repair buffers, the ECO's
lines) are the same from the first stage to the last.

Run 24 went as far as ``make final`` in that session, for lack of time after the kernel stopped
it three times. In a later session its clone was taken on from its saved final database with the
same command, ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12`` (28 min 51 s, 8.6 GB
peak), which made the GDS, the hand-off views, the sign-off and the project checks, and nothing
before them. Against run 23:

- ``signoff``: SIGNOFF PASS, 28 passed, as in run 23; all 93 figures of its report are equal
  except ``rtl_simulation_s`` (1.033 against 1.185 s), a run time; the ``runs/signoff.csv`` that
  its ``RECORD=1`` wrote is byte for byte run 23's;
- the project checks: all nine ended CHECK PASS, and the 55 ``FIGURE`` lines of the eight
  checks with figures (accumulate loop, clock tree, four-state, load to chain, scan flush,
  SLVT share, spare cells, utilization) are equal;
- the GDS: the two streams differ only in the dates of their 192 library and structure headers;
  with those set to zero (``flow/gds_digest.py``, now part of ``make stage-digests``) their sums
  are equal (``7ff034ac``).

Run 23 and run 24 ran on one machine for every stage up to ``6_final``, so no run of this commit
on another machine was compared.

Result
------

The flow repeats from the same commit at a fixed thread count, stage by stage and in signoff's
figures, on one machine, with a different folder, beside a load and after a pause. The one command found to differ
between runs of one input, ``optimize_mirroring``, is out of the flow, and no setting of the
command was needed. No spread was left to hold by margin, so the targets of release 1.2 are
judged on run 23's figures alone; the ``clk`` skew's 6 ps under its limit is a margin of that
layout (``runs/23-release.rst``).

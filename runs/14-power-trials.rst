Power recovery, first attempt: the clock tree
=============================================

Release 1.0 (commit ``dac7c22``, runs 12 and 13) draws 58.71 mW at TT on the testbench's
workload. Release 1.1 must lower the power that the design controls, ``power_mw`` less
``macro_power_mw``, to 10.3 mW at most and ``clock_power_mw`` to 3.5 mW at most, at the same
outline and clock and with every target of release 1.0 still met. This record splits release
1.0's power, follows its causes, and judges a new clock tree at the tree stage and at global
route on run 13's placement, then through sign-off. The SRAM views are typical only, so every
power figure here is an estimate. ``macros/`` is unchanged against ``v1.0``.

Where the power goes
--------------------

``make power-table`` (``flow/power_table.py``) on run 13's signoff folder and netlist:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
   * - register-file macros
     - 4
     - 17.23
     - 0.02
     - 0.17
     - 17.42
   * - data-bank macros
     - 4
     - 8.62
     - 0.01
     - 0.52
     - 9.14
   * - specification macro power, added by ``signoff``
     -
     -
     -
     -
     - 20.00
   * - clock tree buffers
     - 1,519
     - 2.55
     - 1.54
     - 0.08
     - 4.17
   * - clock tree dummy loads
     - 890
     - 0.44
     - 0.00
     - 0.01
     - 0.46
   * - clock gates
     - 117
     - 0.05
     - 0.01
     - 0.00
     - 0.06
   * - flip-flops
     - 9,305
     - 2.88
     - 0.32
     - 0.03
     - 3.23
   * - other buffers
     - 5,100
     - 0.22
     - 0.78
     - 0.00
     - 1.01
   * - logic and inverters
     - 33,878
     - 1.64
     - 1.50
     - 0.07
     - 3.22
   * - total
     - 50,817
     - 33.64
     - 4.18
     - 0.88
     - 58.71

The classes add up to signoff's figures: ``macro_power_mw`` 46.56, ``clock_power_mw`` 4.70
(tree, dummy loads and gates), ``sequential_power_mw`` 3.23, ``combinational_power_mw`` 4.22
(logic and other buffers). The design controls 12.15 mW. By unit, the register file (17.70 mW)
and the LSU (9.87 mW) are their macros; issue (0.95 mW) and the MAC (0.67 mW) lead the rest, and
8.86 mW sit in synthesized gates, tree and repair cells that carry no unit name. Leakage of the
standard cells is 0.20 mW: SLVT 0.163 mW in 8,004 cells (15.8%), LVT 0.031 mW in 12,804,
RVT 0.003 mW in 30,001.

7,662 of the 9,305 flip-flops sit behind the 117 clock gates, whose clocks are open for 9.1%
of edges on average. 2,353 flip-flops see no clock edge at all on the workload, 3,400 see
fewer than 10%, and 1,643 (1,562 on ``clk`` and the 81 of the AXI port) see every edge.

Causes
------

**Clock network, 4.70 mW.** ``make clock-tree-cells`` on run 13's tree stage counts 2,527
cells: 890 dummy loads, about 1,100 leaf buffers that drive 7 to 9 flip-flops each, and 206
BUFx16f, of which 114 sit behind clock gates. The tree builder clustered the leaves by buffer
capacitance, and the trunk rule made every buffer that drives only buffers the strongest one,
inside the gated subtrees too. The 590 cells that run at the full clock rate take 3.4 mW of the
4.6 mW of tree cells: the leaves of the 1,562 free flip-flops (1.65 mW), 71 BUFx16f (0.92 mW),
101 balance buffers and 189 dummy loads.

**Flip-flops, 3.23 mW.** A free-running flip-flop takes 1.14 uW, a gated one 0.19 uW on
average: the 1,562 free ones take 1.78 mW, the 7,743 gated ones 1.45 mW. Most of the free ones
are issue-unit state held through a multiplexer (masks, vector length, write and read
scoreboards, reservation tables) that changes in a few percent of cycles. A study of the RTL
found enables for about 1,140 of them in 24 new gates, about 0.84 mW at TT, with every port
unchanged in every cycle of the twelve bench runs. Each new enable stuck at 1 leaves every port
unchanged, so the locked testbench cannot kill such a mutant. The first part, six gates on 508
flip-flops in the issue unit (about 0.45 mW), is left to the second attempt, with its design
review.

**Hold and repair buffers, 1.01 mW.** The 2,029 hold buffers of run 13 take 0.16 mW; the
1,991 placement repair buffers take 0.76 mW. An op-word bit passes three hold buffers, all at
the pin ahead of its input buffer, and reaches one register: hold is already repaired once at
the pin, and the count follows the clock's arrival at the port registers, about 230 ps at FF
with an input delay of 0.

The scan links of run 13's final database carry 674 hold buffers on 9,297 links, each scan
input traced back through its buffers to the flip-flop that drives it:

.. list-table::
   :header-rows: 1

   * - launch and capture flip-flops
     - links
     - links with hold buffers
     - hold buffers
   * - on one leaf net
     - 4,658
     - 4
     - 4
   * - on two leaves behind one gate, or both on the free tree
     - 4,397
     - 537
     - 554
   * - behind different gates
     - 242
     - 92
     - 116

The links that need delay are those that cross leaves, where the leaves' skew outweighs the
short scan wire. Chains are stitched by location before the tree exists, so a stitch by leaf
after the tree would remove most of them. At 0.16 mW for all hold buffers together, that is
left for later.

**Leakage and Vt.** The RVT twin of the scan flip-flop has 3% less clock-pin capacitance and
less internal energy an edge. With every flip-flop RVT, run 13's database reads 0.13 mW less
sequential power (``report_power`` with run 13's SPEF and activity, an estimate).

Tree trials
-----------

Each trial builds the tree on run 13's placement (``3_4_placed``), with the project's
``flow/clock_tree.tcl`` and its settings changed as listed. The clock power is OpenSTA's
``report_power`` at TT with run 13's workload activity, carried down from each gate to the new
tree cells, on the tree stage's placement parasitics; it read 4.95 mW for run 13's own tree,
against signoff's 4.70 mW. The arrivals are the stage's own figures at SS with global-route
parasitics; the last column is the full global-route stage, where run 13 read 292.9 to
357.6 ps, and whose latest arrival came out 24.0 ps earlier once routed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree cells
     - clock mW
     - ``clk`` before balance (ps)
     - after balance (ps)
     - at global route (ps)
   * - run 13
     - release 1.0
     - 2,527
     - 4.95
     - 241.7 to 347.4
     - 297.8 to 349.8
     - 292.9 to 357.6
   * - c
     - no dummy loads
     - 1,704
     - 4.46
     - 240.8 to 345.5
     - 316.1 to 347.6
     -
   * - a
     - c, leaves of 24 within 30 um, BUFx16f ahead of the gates only
     - 1,444
     - 3.50
     - 235.2 to 346.5
     - 317.5 to 347.8
     -
   * - b
     - a with leaves of 32 within 40 um
     - 1,439
     - 3.41
     - 230.4 to 356.2
     - 326.4 to 359.0
     -
   * - d
     - a, sibling leaves merged, BUFx4 to 12 and BUFx8 to 20 flip-flops
     - 1,127
     - 3.04
     - 222.8 to 348.7
     - 318.8 to 350.9
     - 311.8 to 390.8
   * - e
     - d, gates ICGx2 SLVT
     - 1,142
     - 3.08
     - 229.0 to 352.4
     - 322.5 to 354.1
     -
   * - g
     - leaves of 20 within 25 um, merged, BUFx4, x8 and x12 to 8, 16 and 24
     - 1,262
     - 3.49
     - 210.0 to 357.8
     - 323.5 to 357.5
     - 299.1 to 370.3
   * - h
     - d with g's leaf sizes
     - 1,110
     - 3.29
     - 238.5 to 359.4
     - 326.3 to 361.6
     - 299.3 to 376.1
   * - i
     - h, a gate drives up to six loads of its root as ICGx4 SLVT
     - 1,068
     - 3.32
     - 222.2 to 331.0
     - 296.3 to 333.6
     - 298.2 to 368.0
   * - j
     - i, balance with BUFx2 RVT
     - 1,023
     -
     - 222.2 to 331.0
     - 245.4 to 333.8
     -

Dummy loads alone were worth 0.49 mW, and leaves of 24 flip-flops another 0.96 mW. Trial d,
the cheapest tree, passed the insertion limit at global route: its latest flip-flops hang on
BUFx8 leaves of 24 flip-flops in the free tree, whose inputs the balance had set to 338 ps and
which then took 52 ps. The leaves of 24 went to BUFx12 in trial h, which cost 0.25 mW and
gained nothing, since the latest gated paths moved the balance target to 361.6 ps. Trial i took
the gate's root buffer out where it had six loads or fewer (109 of 117 gates), and that took
28 ps off the latest arrival before the balance. With BUFx2 RVT the balance stopped 88 ps short
(trial j), so BUFx4 SLVT stays. Upsizing the gates alone (trial e) moved nothing.

At global route, trial i reads setup WNS +62.9 ps and hold WNS +4.2 ps against run 13's +47.6
and +11.6, 49,331 cells against 50,809, and 3.52 mW of clock power against 5.13 mW on the same
estimate. Its latest arrival, 368.0 ps, is 34 ps past its balance target, on free-tree leaves
whose inputs arrive at 315 to 341 ps: the full global route makes the larger leaf nets slower
than the tree stage's route of the clock alone did. Trial i is the committed flow
(``3502be5``), with the flip-flops made RVT after the balance.

RVT flip-flops
--------------

Commit ``3502be5`` also made every flip-flop RVT once the tree was balanced. On trial i's
tree that read setup WNS +12.7 ps at global route against +62.9 ps, on ``u_lsu.res_valid``
into the crossbar operand registers: the RVT flip-flop's weaker output on a wide fanout, which
setup repair does not swap back. A second trial (n) swapped every flip-flop, read each one's
setup slack at its data input and output, and put back to LVT the 3,380 that had lost more than
10 ps or fell under 60 ps. ``u_lsu.res_valid`` kept its RVT cell, and global route read +23.7 ps
of setup and -4.8 ps of hold. The swap came out of the flow (``6997a53``). It is worth about
0.13 mW of sequential power, so it stays a candidate for a slack-driven swap on routed timing.

Run 14: trial i through sign-off
--------------------------------

Run 14 took commit ``3502be5`` in a clone of its own, with run 13's databases up to
``3_4_placed`` copied in (release 1.0's RTL, synthesis, floorplan and placement), and ran
``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` from the tree stage on: 2 h 40 min, of which
detailed routing took 1 h 18 min on twelve threads. Its tree is trial i's, and every
flip-flop was RVT. It is a trial, not a release run: ``record`` compared it with release 1.0's
``runs/signoff.csv`` and failed on the three figures that it set out to move::

    fail cell_area_um2: 7458.5, recorded as 7715.9 (within 154)
    fail power_mw: 57.07, recorded as 58.705 (within 1.17)
    fail setup_slack_ns: 0.011863, recorded as 0.06898 (within 0.025)
    SIGNOFF FAIL vpu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The project checks passed except the clock tree's at SS::

    clk: latest 350.3 ps at u_lsu.pend_data_q[31]$_DFF_P_/CLK, earliest 272.2 ps at u_issue.mask_q[36]$_SDFFE_PN1P_/CLK, mean 301.6 ps
    FAULT: clk insertion delay 350.3 ps, above the specification's 350 ps

The scan flush first stopped because the copied databases came without run 13's chain report
(``cannot run``); with that report copied in it passed, 9,305 flip-flops in 8 chains with no
fault.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (release 1.0)
     - run 14
   * - ``power_mw`` at TT, workload
     - 58.71
     - 57.07
   * - ``power_mw`` less ``macro_power_mw`` (target 10.3)
     - 12.15
     - 10.51
   * - ``clock_power_mw`` (target 3.5)
     - 4.70
     - 3.10
   * - ``sequential_power_mw``
     - 3.23
     - 3.09
   * - ``combinational_power_mw``
     - 4.22
     - 4.33
   * - ``clk`` tree cells (project census of ``6_final``), levels
     - 2,503, 12
     - 1,054, 10
   * - dummy loads, BUFx16f, leaf buffers
     - 890, 220, 1,123
     - 0, 60, 607
   * - ``clk`` insertion and skew at SS, SPEF read back (350 and 80 ps)
     - 333.6 and 61.4 ps
     - 350.3 and 78.1 ps
   * - ``clk`` insertion and skew at FF
     - 231.1 and 46.9 ps
     - 257.9 and 73.3 ps
   * - SRAM clocks against the mean flip-flop at SS (estimate)
     - -80.5 to -97.2 ps
     - -99.5 to -113.9 ps
   * - clock-pin slew at TT (60 ps)
     - 49.6 ps
     - 48.0 ps
   * - setup WNS at SS (target +25 ps), hold WNS at FF
     - +69.0, +4.9 ps
     - +11.9, +7.5 ps
   * - accumulate loop at SS, depth, registers
     - +394.7 ps, 17, 640
     - +350.9 ps, 17, 640
   * - cells placed, cell area
     - 50,809, 7,715.9 um2
     - 49,423, 7,458.5 um2
   * - SLVT share, static drop (estimate)
     - 15.75%, 1.52%
     - 14.14%, 1.52%

By class (``make power-table`` on run 14), the clock tree buffers fell from 4.17 to 2.99 mW,
the dummy loads from 0.46 mW to none, and the flip-flops from 3.23 to 3.08 mW with RVT cells.
The other buffers rose from 1.01 to 1.12 mW (5,100 to 5,173 cells), as setup repair buffered
round the RVT flip-flops' slower outputs.

The clock target is met with 0.40 mW to spare, and the tree holds 58% fewer cells. The power
that the design controls misses its target by 0.21 mW, and the tree misses the insertion
limit by 0.3 ps with 1.9 ps of skew margin. Setup misses the +25 ps target because of the RVT
flip-flops, which ``6997a53`` took out. Two causes are left for the next run:

- The balance sets the free tree's leaves to the tree stage's target, and the full global
  route then makes its leaves of 24 flip-flops slower: trial i's latest arrival rose from
  333.6 ps at the tree stage to 368.0 ps at global route, where run 13 rose by 7.8 ps. The
  routed tree ends 17.7 ps under the global-route figure, so the routed insertion follows the
  global-route one.
- The issue unit's free state (1,562 flip-flops on the free clock in release 1.0) goes behind
  six gates in commit ``4c65086``, about 0.45 mW (estimate), which has not yet been through
  the flow.

Not run or not checked
----------------------

- Run 14 is not a clean run and not a release run. Its early stages are run 13's, copied in,
  and its flow is ``3502be5``, not the committed flow of ``6997a53`` and ``4c65086``.
- ``make port-margins`` and the hand-off read-back figures of run 14 were not compared with
  run 13's. ``make handoff`` passed inside ``make signoff``.
- The tree trials' clock power is an OpenSTA estimate at the tree stage, not a signoff figure.
- No full run has used the issue clock gates: their tree, enable timing and power are open.

After run 14, trial p took the committed tree with leaves of 20 within 25 um (as in trial g)
to global route on run 13's placement: 209.6 to 331.4 ps before the balance, 284.3 to 332.0 ps
after 249 balance buffers, and 272.5 to 359.5 ps at global route, with setup WNS +70.5 ps and
hold WNS -3.8 ps there. Smaller leaves took 8.5 ps off the latest arrival but left an 87 ps
spread, so they are no fix for the skew and insertion on their own.

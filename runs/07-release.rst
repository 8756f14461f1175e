Release run at RTL freeze
=========================

``make signoff RECORD=1`` in a clean clone, on the frozen RTL of commit ``988dc6a``. The flow
carries four changes against run 06, one for each of its misses: far clock sinks get buffers of
their own, slew and hold are repaired again on the final global route with margins, the
register-file banks get M5 straps at 1.08 um, and the timing model is written from an SDC
without the port driver. The run started at commit ``033f76a`` and was stopped and started
again twice in the same build folder, so that only changed stages ran again: at ``e1ca852``
during global routing, to repair the scan-enable tree on the final route, and at ``488d4a2``
two minutes into detailed routing, to put the ECO stage in the chain. After the ECO's detailed
route failed (below), commit ``c1c0e1b`` took it out again and the run went on from the
detailed route to GDS, the hand-off views and ``signoff``. The SRAM views are typical only, so
every path through a macro, the power and the IR drop are estimates.

Stages
------

From the stage reports (placement parasitics up to the clock tree, global-route parasitics at
5_1)::

    3_4_placed: cells 46378, buffers 2597, SLVT 12.5%, utilization 52.87%, setup WNS 129.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
    4_1_cts: cells 53942, buffers 9518, SLVT 14.5%, utilization 56.67%, setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 1.7 ps
    [INFO FLW-0075] long leaf nets: 59 nets over 25.0 um got 61 buffers
    5_1_grt: cells 55700, buffers 11276, SLVT 14.0%, utilization 57.36%, setup WNS -38.3 ps, TNS -76.3 ps, hold WNS -5.4 ps, slew violations 0, capacitance violations 0
    [INFO FLW-0073] buffers added by repair on the final route: 1333
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:11:07, elapsed time = 01:13:23, memory = 17614.58 (MB), peak = 20648.29 (MB)

The floorplan gave the frozen outline, 163.688 x 130.950 um, at 52.91% starting utilization.
The clock tree added 5,223 hold buffers and 61 buffers for far sinks. Global routing added
349 buffers in its first repair and 1,333 in the repair on the final route (66 for slew,
1,267 for hold with an 8 ps margin). Detailed routing ended clean after 73 minutes on eight
threads, with 414,765 um of wire and 616,924 vias.

The final global route lost setup on two paths from ``u_csr.run`` to the clock-gate enables of
op-queue entries, -38.3 ps at SS with global-route parasitics. The first repair had met them,
and the repair on the final route does not repair setup. With extracted parasitics after
detailed routing the worst is -7.0 ps on one of them.

.. image:: 07-release.png

The congestion map at global route is again an estimate from the guides, and reads higher than
the router, which cleared overflow in its extra rounds::

    horizontal: 2917 gcells over 90% and 1135 over 100% of 65723
    vertical: 192 gcells over 90% and 42 over 100% of 65723

Its hot spots are those of run 06, the LSU strip and the crossbar below register-file banks 2
and 3, and a new one at the southwest corner.

.. image:: 07-congestion.png

ECO stage
---------

On the extracted routed database the ECO stage found::

    [INFO FLW-0100] routed: setup WNS -7.0 ps, TNS -7.0 ps, hold WNS -6.8 ps, TNS -14.7 ps
    [INFO FLW-0109] misses on the routed database: setup 1 hold 1 slew 0 capacitance 0

It resized one cell (setup +8.7 ps), added 76 hold buffers, and with every other cell locked
detailed placement moved only the 77 new or resized cells. Its detailed route stopped once on a
scan-enable pin without an access point (``DRT-1231``), took that net's wires off and started
again, and then went from 19,496 violations in the first pass to 892 in the fifth and stayed
there until the 64th::

    783 Metal Spacing (452 on M2, 312 on M1), 68 Short, 36 Lef58EolKeepOut, 4 Lef58SpacingEndOfLine, 1 Lef58CutSpacingTable

Nearly every one is between ``VDD`` or ``VSS`` and the root net of a clock gate's subtree
(``clknet_0_...``), which carries the tree's double-spacing rule. The same nets routed clean in
the stage before. The cause is not known yet, so the final stage takes the detailed route
again, and the ECO's database was not used.

Sign-off
--------

``signoff run`` with extracted parasitics, in ``func`` and ``shift`` at SS, TT and FF::

    SIGNOFF FAIL vpu (not signed off): 23 passed; failed: ir, clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``ir``, ``clocks`` and ``electrical`` failed only on their pending rows from run 06, since all
of their items passed; the rows are removed. ``lock`` was not applicable because the clean
clone had no locked copy beside it. ``record`` wrote ``runs/signoff.csv``.

A second whole run on the same databases, with the pending list down to ``slack`` and the
locked copy beside the clone, gave::

    SIGNOFF OPEN vpu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed there, and ``record`` found every figure within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
     - limit
   * - setup at SS, ``func``
     - +59.5 ps
     - -7.0 ps on 1 endpoint (``u_csr.run`` to the clock-gate enable of op-queue thread 2,
       entry 0)
     - 0
   * - hold at FF, ``func`` and ``shift``
     - -24.1 ps on 38 endpoints
     - -2.1 ps on 2 endpoints (port ``drain_req_addr[0]`` to ``u_lsu.drain_addr_q[0][0]``)
     - 0
   * - hold at TT
     - -10.3 ps on 1 endpoint
     - +10.4 ps
     - 0
   * - data slew, worst
     - 416 ps, 52 pins over at SS
     - 309 ps at FF (a scan-enable pin), none over
     - 320 ps
   * - clock-pin slew at TT, worst
     - 72.4 ps, 11 pins over
     - 43.0 ps, none over
     - 60 ps
   * - port-register skew of ``clk`` at SS
     - 26.3 ps
     - 62.3 ps
     - 62.5 ps
   * - static drop, VDD and VSS (estimate)
     - 2.74% and 2.48%
     - 1.52% and 1.49%, at register-file bank 1
     - 2.5%
   * - power at 800 MHz, workload run (estimate)
     - 58.6 mW
     - 58.5 mW
     -
   * - cells, buffers and ties aside
     - 43,789
     - 43,780
     - 150,000
   * - wire
     - 407,038 um
     - 414,766 um
     -

Routing, DRC, LVS, equivalence, RTL match, crossings, gate-level simulation of every run on
the synthesized and the final netlist, power, coverage (100% of lines and branches) and
mutants (30 of 30, and 18 of 20 in control logic) pass.

The worst setup path is a one-bit control that crosses the die: ``u_csr.run`` sits by the AXI
port on the east edge, and through issue's grant and the op queue's pop it reaches the
enables of the op-queue clock gates by the west edge, which are clocked early with the gates.
The hold misses are on the drain request port ``drain_req_addr[0]`` into its register, whose
budget counts from the mean clock arrival. The skew of ``clk`` at the port registers rose from
26.3 to 62.3 ps against a limit of 62.5 ps, so it passes by 0.2 ps.

The project's own checks, on the final database, all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion and skew at SS
     - ``clk`` 245.1 ps and 65.8 ps, ``s_axi_aclk`` 196.5 ps and 0.0 ps (limits 350 and 80)
   * - insertion and skew at FF
     - ``clk`` 158.0 ps and 45.2 ps, ``s_axi_aclk`` 125.6 ps and 0.1 ps
   * - SRAM clocks against the mean flip-flop arrival at SS
     - 22.0 to 7.2 ps early
   * - accumulate loop at SS
     - +513.8 ps, 17 cells deep, 640 registers keep their names
   * - scan flush
     - 8 chains, 9,304 flip-flops, no fault
   * - four-state outputs after each reset
     - 0 unknown of 288 samples
   * - SLVT share
     - 14.05%
   * - starting utilization
     - 52.84%, width to height 1.2500
   * - load to chain
     - 6 cycles

Mutants
-------

Two control-logic mutants survive, and both leave every port output unchanged. Each was
simulated beside the RTL on the same random traffic (memory fill, register loads, random ops,
masks, VL, fills, drains, AXI accesses and core resets) for more than three million cycles,
with every port output compared in every cycle, and no output differed.

- ``u_rf.g_bank[0].write_valid_q`` stuck at 1: bank 0 rewrites the write register every cycle.
  That register always holds the newest write to the bank, so once the write has reached the
  macro the rewrite changes nothing, and forwarding from a stale match gives the value that the
  macro already holds. It differs only for a write register that never reached the macro, at
  power-on or when the reset drops a write, and register contents are not defined after a reset.
- ``u_rf.g_bank[3].u_bank.read`` stuck at 1: bank 3 reads every cycle, but its data reaches
  the crossbar only through the route bits that enable the real read one cycle before, so an idle
  read is never used.

The third survivor of the first draw on the frozen RTL, the return FIFO's bypass stuck at 0, is
now caught: the interface gives the return timing, and ``+test=ret`` measures it.

Not run or not checked
----------------------

- The ECO stage's database was not used, and its failure is not understood.
- In this run setup was not repaired after the final global route. Commit ``c86138a`` adds
  that repair. Rerun on this run's clock-tree database, the global route stage then ends at
  setup WNS +4.9 ps, TNS 0 and hold WNS -5.4 ps with 55,705 cells. That result has not been
  routed.
- The congestion map is an estimate from the guides.
- The figures rest on the typical-only SRAM views.

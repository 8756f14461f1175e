Run 20: the clean run of release 1.1
====================================

Run 20 is ``make signoff RECORD=1`` in a clean clone of commit ``98b84c3``, with the locked copy
beside it, started once at 20:13 on twelve threads (``NUM_CORES=12 SIGNOFF_CORES=12``) and not
restarted, with nothing else running on the machine, which replaced run 19's. Its flow is run
17's with the ECO stage's setup repair aimed at 35 ps (``6e11fb6``) and the rerouted-nets guard
of ``98b84c3`` (below). ``macros/`` is unchanged against ``v1.0``: ``git diff dac7c22 98b84c3 --
macros/`` is empty. The SRAM views are typical only, so every path through a macro, the power
and the IR drop are estimates.

The run
-------

``make`` ended with status 0 after 1 h 24 min 39 s, with a peak of 21.9 GB resident. ``signoff``
gave::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed (``CHECK PASS`` in each log). ``record`` wrote
``runs/signoff.csv``, which this record renews: against release 1.0's file, cell area, hold,
power, setup, synthesized cells, timed endpoints and wire length changed.

Run 20 repeats run 16 stage for stage and figure for figure, on another machine: 46,537 cells
after synthesis, 46,119 placed (setup +111.1 ps), 47,924 after the tree (+25.7 ps, placement
parasitics), and at global route 119 balance buffers out in four rounds, 48,650 cells, setup
+30.6 ps and hold +11.7 ps. The routed database read setup +53.6 ps at SS and hold +0.8 ps at
FF, extracted. The ECO stage's power recovery made 4,103 SLVT cells LVT and took 86 back (setup
+54.1 ps), and with no setup, hold, slew or capacitance miss the stage kept the routed wires as
they were; its setup repair (which acts under 35 ps) and the rerouted-nets guard were therefore
not exercised in this run. Runs 17, 18 and 19 had taken another global route on the same inputs
(run 17: 125 balance buffers out, setup +6.3 ps; runs 18 and 19: 120 out, +26.2 ps); which of
the two a machine gives was not traced.

Power before and after
----------------------

``make power-table`` on run 13's and run 20's signoff folders. Every figure is an estimate: the
SRAM views are typical only, and the activity is the workload's, simulated without delays.

.. list-table::
   :header-rows: 1

   * - class
     - run 13 cells
     - run 13 mW
     - run 20 cells
     - run 20 mW
   * - register-file and data-bank macros (Liberty)
     - 8
     - 26.56
     - 8
     - 26.56
   * - specification macro power, added by ``signoff``
     -
     - 20.00
     -
     - 20.00
   * - clock tree buffers
     - 1,519
     - 4.17
     - 893
     - 2.53
   * - clock tree dummy loads
     - 890
     - 0.46
     - 0
     - 0.00
   * - clock gates
     - 117
     - 0.06
     - 123
     - 0.10
   * - flip-flops
     - 9,305
     - 3.23
     - 9,309
     - 2.74
   * - other buffers (placement, hold, ports)
     - 5,100
     - 1.01
     - 4,676
     - 0.91
   * - logic and inverters
     - 33,878
     - 3.22
     - 33,649
     - 2.89
   * - ``power_mw``
     -
     - 58.71
     -
     - 55.73
   * - ``power_mw`` less ``macro_power_mw``, the power the design controls
     -
     - 12.15
     -
     - 9.17
   * - ``clock_power_mw``
     -
     - 4.70
     -
     - 2.63

By change: the tree built for power took out the dummy loads (0.46 mW) and 626 tree buffers
(1.64 mW), and the six new clock gates cost 0.04 mW; the flip-flops fell by 0.49 mW, against the
specification's estimate of 0.45 mW for the 508 issue-unit flip-flops now behind those gates;
the power recovery on the routed database left 1,131 SLVT cells (2.3%) where run 13 had 8,004
(15.8%), so SLVT leakage fell from 0.163 to 0.044 mW, and logic and other buffers together from
4.23 to 3.80 mW. 8,174 of the 9,309 flip-flops (87.8%) sit behind the 123 gates, open for 9.0%
of edges on average; 1,135 see every edge. Standard-cell leakage is 0.08 mW at TT (LVT 0.035,
RVT 0.003, SLVT 0.044 mW).

The clock trees on the final database (``make clock-tree-cells``): 1,017 cells for both
clocks, of them 58 BUFx16f (57 in ``clk``'s trunk and above its gates), 123 clock gates and 624
leaf buffers (97 BUFx4, 255 BUFx8, 272 BUFx12) that drive the 9,309 flip-flops, 14.9 each on
average, and no dummy load. Run 13's tree had 890 dummy loads, about 1,100 leaf buffers that
drive 7 to 9 flip-flops each, and 206 BUFx16f (``runs/14-power-trials.rst``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (run 13)
     - run 20
   * - power the design controls, TT, workload (estimate)
     - 10.3 mW
     - 12.15 mW
     - 9.17 mW, 24.5% less
   * - ``clock_power_mw`` (estimate)
     - 3.5 mW
     - 4.70 mW
     - 2.63 mW, 44% less
   * - ``power_mw`` (estimate)
     -
     - 58.71 mW
     - 55.73 mW, 5.1% less
   * - setup at SS
     - +25 ps
     - +69.0 ps
     - +54.1 ps
   * - hold at FF, ``func`` and ``shift``
     - 0 ps
     - +4.9 ps
     - +3.6 ps
   * - ``clk`` insertion and skew at SS (project check, SPEF read back)
     - 350 ps, 80 ps
     - 333.6 and 61.4 ps
     - 309.4 and 60.4 ps
   * - ``clk`` insertion and skew at FF
     - reported only
     - 231.1 and 46.9 ps
     - 212.3 and 41.5 ps
   * - ``s_axi_aclk`` insertion and skew at SS
     - 350 ps, 80 ps
     - 284.4 and 1.9 ps
     - 305.5 and 4.2 ps
   * - clock-pin slew at TT
     - 60 ps
     - 49.6 ps
     - 41.8 ps
   * - port budgets: worst setup at SS and hold at FF, west, north, AXI (``make port-margins``)
     - 0 ps
     - run 12: +125.1/+24.7, +130.3/+19.9, +1,127.7/+12.0 ps
     - +184.6/+15.5, +139.5/+9.0, +1,111.6/+12.6 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 2.5%
     - 1.52% and 1.49%
     - 1.51% and 1.49%, at register-file bank 1
   * - SLVT share of cells
     - 28%
     - 15.75%
     - 2.32%
   * - accumulate loop at SS, 640 registers
     - 0 ps
     - +394.7 ps, 17 cells deep
     - +227.2 ps, 18 cells deep, 640 registers in the RTL, the netlist and the database
   * - load to chain, MAC busy
     - 8 cycles, 85%
     - 6 cycles, 100%
     - 6 cycles, 100%
   * - cells after synthesis, the tree and routing
     -
     - 46,762, 49,789, 50,809
     - 46,537, 47,924, 48,650 (46,119 placed)
   * - cell area, routed (``signoff``)
     -
     - 7,715.9 um2
     - 7,400.3 um2
   * - outline
     - 163.688 x 130.950 um
     - the same
     - the same, utilization 52.63% (project check)

Coverage reads 99.78% of lines and 99.81% of branches: the far reservations' reset branch
(``rtl/vpu_issue.sv``, line 1076) is not reached by the locked bench. The mutants: 30 of 30, and
19 of 20 in control logic; the survivor, 106, is a register-file bank's ``write_valid_q`` stuck
at 1, which leaves every port output unchanged. The other project checks passed: four-state 0
unknown of 288 samples, scan flush through 9,309 flip-flops in 8 chains (1,319 on chains 0 to
5, 1,314 on chain 6, 81 on chain 7) with 0 faults, the SRAM clocks 74.3 to 88.6 ps ahead of
the mean at SS.

Worst paths
-----------

Setup at SS, ``func``, from ``signoff``'s report: ``u_lsu.hold_wanted_q`` to the op-queue
entries (+54.1 and +59.0 ps) and a queue entry's gate enable (+61.9 ps), and to the issue
tables' near reads (+64.3 ps); ``u_xbar.g_operand[5].operand_q[0]`` to ``u_lsu.hold_wanted_q``
(+56.8 ps). Hold at FF, ``func`` and ``shift``: ``scan_in[6]`` into a crossbar flip-flop's scan
input (+3.6 ps), the fill data into the LSU's fill registers (+4.0 and +4.4 ps) and ``scan_in[0]``
into an issue flip-flop (+4.9 ps). The port paths with the least margin are given in the targets
table.

Hand-off views
--------------

Written and read back inside ``make signoff``, each constraints file in a session of its own
after its corner's SPEF: ``func`` +54.1/+20.4 ps at SS and +356.3/+3.6 ps at FF, ``shift``
+7,612.5/+20.4 ps at SS and +7,781.3/+6.3 ps at FF (setup/hold), each equal in the read-back.
The ``func`` hold figures equal ``signoff``'s at both corners. ``signoff``'s ``shift`` hold at
FF is +3.6 ps, on a scan input into a gated crossbar register that a plain OpenSTA read of the
``shift`` constraints leaves untimed (see the integration notes, Hand-off views).

Release
-------

``signoff run signoff/vpu.toml --release -j 12`` in the clone, on run 20's databases, after
``make port-margins``, ``make power-table``, ``make picture-final`` and ``make clock-tree-cells``
(the signoff folder was copied aside first), ended with status 0 after 16 min 44 s::

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 16 of 16 items: ``runs/signoff.csv`` as renewed by run 20 agrees with the
run. That is release 1.1, commit ``98b84c3``. The repository carries no tags, so the release is
named by its commit.

.. image:: 20-release.png

The routed block of run 20, registers in their unit's colour (``make picture-final``).

The rerouted-nets guard
-----------------------

Commit ``98b84c3`` lists apart, in the ECO stage's log (FLW-0131) and its report, the nets
whose wires the incremental global route takes off, and times them with the rest in the
extracted timing that follows; any other net rerouted without a reason that the stage knows
still stops it (FLW-0117). The trial on run 17's database had stopped on 8 such nets, whose
cause was not recorded; that they were taken off by the global route is the reading of the
stage's code, not a measurement. Run 20's ECO kept its wires, so the new class has not yet been
seen with a member.

Run 19
------

Run 19, the clean run of ``a3154eb`` (``runs/17-clean-run.rst``), reached the final stage and
the hand-off steps, and was stopped there before its verdict; its build folder was lost with
the machine. It decides nothing.

Trials of the ECO's setup repair after the release
--------------------------------------------------

The ECO stage of ``98b84c3`` sends a routed database into its repair only on a miss, and
counted setup as missed only below 0, so a database with setup between 0 and the 35 ps aim and
no other miss would go through unrepaired. Runs 17 to 19 went into the repair on hold misses.
A later commit counts setup under the aim as a miss. To see the repair act, the stage of that
commit ran on a copy of run 20's routed database with the aim raised to 60 ps (outside the
repository, eight threads). The power recovery repeated run 20's (4,103 SLVT cells made LVT,
86 back, +54.1 ps), the stage found 3 endpoints under 60 ps, and ``repair_timing -setup``
stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2922/Y' and net 'net2922' at grid (143925, 111435): found route to 1 pins, expected 6

A second trial with ``-skip_buffering -skip_gate_cloning`` stopped on the same net. The
database holds 32 guides for ``net2922`` and its wire; 57 of 48,406 signal nets have no guide.
Why the incremental global route builds no tree to its loads was not traced. A third trial, with
the layer adjustments of the global-route stage and ``pin_access`` before the incremental route,
and no option, stopped on the same net. A fourth, with those and the three options below,
passed the repair, but its detailed route took every wire as its own and the stage stopped on
its own check (FLW-0110, 49,338 fixed wires changed), probably because ``pin_access`` loads the
router's copy of the design before the stage marks the kept wires fixed; those two additions
were not kept.

With buffer removal off as well as buffering and cloning (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``, which a later commit makes the stage's setting), the fifth trial, 8
threads, passed in 26 min 44 s with a peak of 25.8 GB: the setup repair swapped the threshold
flavour of 2 cells (``place2922`` and ``_43550_``), the hold repair added 5 buffers, and the
detailed route ended with 0 violations. The stage's report::

    cells 48655, buffers 5574, SLVT 2.3%, utilization 54.10%, routing violations 0
    nets rerouted 29: touched by the ECO 10, split pin connections 5, over changed cells 9, taken off by the global route 5, others 0
    nets taken off by the incremental global route: _13386_ _13389_ _13390_ net2922 net2923
    5_3_eco extracted: setup WNS 66.9 ps, TNS 0.0 ps at the slow corner, hold WNS 5.3 ps, TNS 0.0 ps at the fast corner, slew violations 0, capacitance violations 0

The incremental global route took off the wires of the resized cells' nets (``net2922`` and
``net2923`` around ``place2922``) and of three more, so the class that ``98b84c3`` lists apart
is now seen with members; without it, FLW-0117 would have stopped this trial on 5 nets. The
trial's database was not taken through the final stage or ``signoff``.

Not run or not checked
----------------------

- ``make congestion`` was not run on run 20; global routing ended with 0 overflow (the routing
  check of ``signoff`` passed).
- Run 20's own ECO stage exercised neither the setup repair nor the guard's new class (no miss on
  the routed database); the trials above did, on a copy of its database, after the release.
- Why runs 16 and 20 take one global route and runs 17 to 19 another on the same inputs was not
  traced.
- Release 1.0's cell count after placement (``3_4_placed``) is not in its run records, so the
  cells table sets synthesis, the tree and routing beside run 20's, and run 20's 46,119 placed
  cells stand alone.

Run 17: the clean run of the power flow, SIGNOFF PASS with setup under the +25 ps target
========================================================================================

Run 17 is ``make signoff RECORD=1`` in a clean clone of commit ``ce8c9b4``, with the locked copy
beside it, started once at 11:26 on twelve threads (``NUM_CORES=12 SIGNOFF_CORES=12``) and not
restarted, on a machine that replaced run 16's. Its flow is run 16's (``bc80393``) with the
hand-off figures taken one session a mode and corner (``9ae1e51``) and the hand-off constraints
written for each corner (``50cd5a9``, ``584dc83``). ``macros/`` is unchanged against ``v1.0``
(``git diff dac7c22 ce8c9b4 -- macros/`` is empty). The SRAM views are typical only, so every
path through a macro, the power and the IR drop are estimates.

The run
-------

``make`` ended with status 0 after 1 h 30 min, peak memory 27.0 GB. ``signoff`` gave::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed. ``record`` wrote the clone's ``runs/signoff.csv``; that file
is not taken into the repository, because run 17 misses a target of release 1.1 (below) and is
not the release run.

Run 17 repeats run 16 stage for stage up to the clock tree (46,119 cells placed, setup +111.1
ps at placement; 47,924 cells and +25.7 ps after the tree, both equal to run 16's). The global
route then differs: on this machine it ran extra iterations to remove overflow, the latency pass
read ``clk`` 293.2 to 351.5 ps on the final route (run 16: 292.5 to 350.8 ps) and took 125
balance buffers out in three rounds (run 16: 119 in four), and the stage ended with 48,697
cells, setup +6.3 ps and hold +11.7 ps (run 16: 48,650, +30.6 and +11.7 ps). The routed database
read setup +17.5 ps at SS, extracted (run 16: +53.6 ps), and the ECO stage, whose setup repair
acted only on negative slack, kept it: +17.6 ps after the power recovery.

Figures
-------

From ``signoff``'s figures and the project checks of run 17; ``make power-table`` on its signoff
folder gives the classes.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (run 13)
     - run 17
   * - power the design controls, TT, workload (estimate)
     - 10.3 mW
     - 12.15 mW
     - 9.19 mW
   * - ``clock_power_mw`` (estimate)
     - 3.5 mW
     - 4.70 mW
     - 2.63 mW
   * - ``power_mw`` (estimate)
     -
     - 58.71 mW
     - 55.75 mW
   * - setup at SS
     - +25 ps
     - +69.0 ps
     - **+17.6 ps, missed**
   * - hold at FF, ``func`` and ``shift``
     - 0 ps
     - +4.9 ps
     - +5.8 ps
   * - ``clk`` insertion and skew at SS (project check, SPEF read back)
     - 350 ps, 80 ps
     - 333.6 and 61.4 ps
     - 310.2 and 55.9 ps
   * - ``clk`` insertion and skew at FF
     - reported only
     - 231.1 and 46.9 ps
     - 211.9 and 39.1 ps
   * - ``s_axi_aclk`` insertion and skew at SS
     - 350 ps, 80 ps
     - 284.4 and 1.9 ps
     - 304.3 and 4.3 ps
   * - clock-pin slew at TT
     - 60 ps
     - 49.6 ps
     - 41.6 ps
   * - static IR drop (estimate)
     - 2.5%
     - 1.52%
     - 1.51%
   * - SLVT share of cells
     - 28%
     - 15.75%
     - 2.39%
   * - accumulate loop at SS, 640 registers
     - 0 ps
     - +394.7 ps, 17 cells deep
     - +201.8 ps, 18 cells deep, 640 registers
   * - load to chain, MAC busy
     - 8 cycles, 85%
     - 6 cycles, 100%
     - 6 cycles, 100%
   * - cells after synthesis, placement, routing
     -
     - 46,762; 50,809 placed (``signoff``)
     - 46,537 (``signoff``), 46,119 placed, 48,739 routed (``signoff``)
   * - routed cell area (``signoff``)
     -
     - 7,715.9 um2
     - 7,407.4 um2

By class, the clock tree buffers take 2.53 mW in 887 cells, the clock gates 0.10 mW, the
flip-flops 2.75 mW, other buffers 0.93 mW in 4,771 cells and logic 2.89 mW, within 0.02 mW of run
16's in every class. Coverage reads 99.78% of lines and 99.81% of branches, the mutants 30 of 30
and 19 of 20 in control logic (survivor 106, as in run 16). Scan: 9,309 flip-flops, 1,319 on
chains 0 to 5, 1,314 on chain 6, 81 on chain 7, flushed with 0 faults. The SRAM clocks arrive
77.0 to 89.8 ps ahead of the mean at SS.

The setup miss
--------------

Every one of the 33 endpoints under 35 ps at SS starts at ``u_lsu.hold_wanted_q``: 7 are under
25 ps, the worst ``u_issue.g_table[0].read_near_q[8]`` at +17.6 ps. The path leaves a late leaf
(the launching clock at 305.3 ps, the capturing one at 241.2 ps) through the placement buffer
chain of the hold signal (``place3090``, ``place3089``, ``place3087``, fanout 51, 41 and 31, the
last a BUFx2 with 180 ps of slew) into the issue tables' near-read select. The worst endpoint of
another start point, ``u_alu.res_data[0]``, has +58.6 ps.

Commit ``6e11fb6`` makes the ECO stage's setup repair aim for 35 ps at SS
(``eco_setup_margin``): the +25 ps target and 10 ps for the nets that the ECO reroutes. Run 18 is
the clean run of that commit.

Run 18: stopped by the machine's memory
---------------------------------------

Run 18 is ``make signoff RECORD=1`` in a clean clone of ``6e11fb6``, started at 16:40 on twelve
threads. Beside it, a trial of the new ECO stage on run 17's routed database ran on three
threads. Run 18's global route again differed from run 17's on the same inputs and thread count
(120 balance buffers out, 48,723 cells, setup +26.2 ps and hold +11.7 ps at global route), so the
global route does not repeat exactly even on one machine. Its routed database read setup +56.6
ps at SS and hold -3.2 ps at FF, extracted, and the power recovery made 4,060 SLVT cells LVT
after taking 120 back (setup +55.3 ps). In the ECO's detailed route, at 21.0 GB, the kernel
stopped it (make status 2, exit 137 of the stage, after 51 min 40 s): the trial's own detailed
route held 23.7 GB at the time, and the two together passed the machine's 48 GB. Run 18 decides
nothing about the flow; the trial is reported below. Run 19, a clean clone of ``a3154eb`` (the
flow of ``6e11fb6``), started at 17:36 with nothing beside it.

The trial ran ``6e11fb6``'s ECO stage on run 17's routed database, three threads. The setup
repair found the 33 endpoints under 35 ps, made 3 cells of the ``hold_wanted_q`` buffer chain a
faster threshold flavour, and left +58.6 ps as the worst setup at SS before the reroute, on
``u_alu.res_data[0]``; hold repair added 42 buffers. The detailed route ended with 0 violations,
and the stage saved its database, but then stopped on its own guard (FLW-0117): 162 nets were
rerouted, 84 touched by the ECO, 4 split pin connections, 74 over changed cells, and 8 others
that the ECO had not taken off. Run 17's own ECO (42 cells, no setup repair) had rerouted no
others. The router moves neighbours when it clears violations, so a routed database of run 19
may meet the same guard; whether the guard should then stop the stage, or list such nets and
let the extracted timing judge them, is open.

Not run or not checked
----------------------

- The trial's saved ECO database was not extracted or timed after its reroute.

- ``signoff run --release``, ``make port-margins``, ``make picture-final`` and ``make
  congestion`` were not run on run 17: it misses the setup target and is not the release run.
- The hand-off views were written and read back inside ``make signoff`` (status 0), each
  constraints file in a session of its own: ``func`` +17.6/+25.8 ps at SS and +351.9/+5.8 ps at
  FF, ``shift`` +7,610.8/+25.8 ps at SS and +7,780.9/+5.8 ps at FF (setup/hold), each equal in
  the read-back; the hold figures equal ``signoff``'s at both corners and in both modes.
- Why the global route differs from run 16's on the same inputs was not traced. The tool
  versions of run 16's machine were not recorded beside its run, so a version change cannot be
  told from a difference of the machine.
- Run 19 was still running when this record was last written: its global route repeated run 18's
  (120 balance buffers out, setup +26.2 ps), its routed database read setup +56.6 ps at SS, and
  its ECO stage ended with setup +55.3 ps at SS and hold +4.0 ps at FF, extracted, rerouting 0
  nets that it had not taken off. Its signoff verdict is not recorded here. It was stopped during its
  hand-off steps, and its build folder was lost with the machine; run 19 has no verdict
  (``runs/20-release.rst``).

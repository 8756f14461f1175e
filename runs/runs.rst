Runs
====

One row for each run that decided something. Timing is at SS with ideal clocks and the
typical-only SRAM views until the clock tree is built. From run 06 on, the slack is
``signoff``'s, with extracted parasitics, and paths through the SRAMs are still estimates.
Hold, overflow and DRC are not measured before global routing and the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - synthesis, two lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 7,383
     - ``01-first-synthesis.rst``
   * - 02
     - synthesis, one and two lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,682 and 7,470
     - ``02-mac-lanes.rst``
   * - 03
     - detailed placement, two lanes
     - +48.7
     - 0
     - not run
     - not run
     - not run
     - 8,194 after the scan swap
     - ``03-placement-two-lanes.rst``
   * - 04
     - detailed placement, one lane
     - +87.2
     - 0
     - not run
     - not run
     - not run
     - 7,141 after the scan swap
     - ``04-placement-one-lane.rst``
   * - 05
     - global route, trial placement
     - +53.4 after the tree
     - 0
     - +0.5 after the tree
     - 0
     - not run
     - not measured
     - ``05-clock-tree-trials.rst``
   * - 06
     - GDS and a whole signoff run
     - +59.5
     - 0
     - -24.1 at FF, 38 endpoints
     - 0
     - 0
     - 7,947
     - ``06-first-full-pass.rst``
   * - 07
     - GDS and a whole signoff run, RTL freeze
     - -7.0 (1 endpoint)
     - -7.0
     - -2.1 at FF, 2 endpoints
     - 0
     - 0
     - 8,079
     - ``07-release.rst``
   * - 08a
     - clock tree, RUN registered, chains by clock-gate group
     - +52.6 after the tree
     - 0
     - +0.9 after the tree, 1,891 hold buffers
     - not run
     - not run
     - not measured
     - ``08-closure-trials.rst``
   * - 08b
     - global route, frozen outline, designed scan-enable tree
     - +26.2
     - 0
     - +4.9, 1,566 hold buffers after the tree
     - 0
     - not run
     - 7,793 at global route
     - ``08-closure-trials.rst``
   * - 09
     - detailed route and ECO, stopped; fill, GDS, views and signoff on a copy from the detailed route
     - +37.9
     - 0
     - -0.6 at FF, 1 endpoint
     - 0
     - 0 (ECO route stuck at 3)
     - 7,742
     - ``09-release.rst``
   * - 10
     - clean run to signoff and the project's checks; tree balanced by arrivals
     - +41.2
     - 0
     - +3.1 at FF
     - 0
     - 0
     - 7,767
     - ``10-release.rst``
   * - 11a
     - global route on run 10's placement; tree balanced on global-route parasitics, detour repair
     - +47.6 (flow's view)
     - 0
     - +11.6 (flow's view)
     - 0
     - not run
     - not measured
     - ``11-clock-tree-trials.rst``
   * - 11b
     - tree stage with the upper clock nets on M6 and M7, stopped in its global route
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
     - ``11-clock-tree-trials.rst``
   * - 12
     - clean run to signoff and the project's checks; tree balanced on global-route parasitics
     - +69.0
     - 0
     - +4.9 at FF
     - 0
     - 0
     - 7,716
     - ``12-release.rst``
   * - 13
     - run 12 repeated on a new machine, then ``signoff run --release``; the same figures
     - +69.0
     - 0
     - +4.9 at FF
     - 0
     - 0
     - 7,716
     - ``13-release.rst``
   * - 14
     - new clock tree and RVT flip-flops on run 13's placement, through signoff; trial
     - +11.9
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 7,459
     - ``14-power-trials.rst``
   * - 15
     - the power tree, the issue clock gates and the final-route clock pass; clean clone of
       ``0cd263a``, stopped during global route to take in the power recovery
     - +25.7 after the tree (placement parasitics)
     - 0
     - +3.6 after the tree
     - not reached
     - not run
     - not read
     - ``16-release.rst``
   * - 16
     - run 15's flow with the power recovery, clean clone of ``bc80393``; stopped at the
       hand-off read-back (1.3 ps at FF), then ``signoff`` on its databases: 28 passed,
       ``record`` failed on the moved figures
     - +54.1
     - 0
     - +3.6 at FF
     - 0
     - 0
     - 7,400
     - ``16-release.rst``
   * - 17
     - clean clone of ``ce8c9b4`` on a new machine, ``make signoff RECORD=1``: SIGNOFF PASS,
       every project check passed; setup under the +25 ps target, so not the release
     - +17.6
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 7,407
     - ``17-clean-run.rst``
   * - 18
     - clean clone of ``6e11fb6`` (ECO setup repair to 35 ps); stopped by the kernel in the ECO's
       detailed route, out of memory beside a trial
     - +56.6 routed, before the ECO
     - 0
     - -3.2 at FF, before the ECO
     - 0
     - 0
     - not read
     - ``17-clean-run.rst``
   * - 19
     - clean clone of ``a3154eb``; reached the final stage and the hand-off steps, stopped before its
       verdict, build folder lost with the machine
     - +55.3 after the ECO
     - 0
     - +4.0 at FF, after the ECO
     - 0
     - 0
     - not read
     - ``20-release.rst``
   * - 20
     - clean clone of ``98b84c3``, ``make signoff RECORD=1``: SIGNOFF PASS, every project check
       passed, every target of release 1.1 met; ``signoff run --release`` on its databases
     - +54.1
     - 0
     - +3.6 at FF
     - 0
     - 0
     - 7,400
     - ``20-release.rst``
   * - 21
     - stage experiments: the clock-tree stage of ``98b84c3`` from run 20's placed database, run
       ten times (threads, ``setarch -R``, beside a load); mirroring taken out
     - +25.7 and +19.8 at the tree, placement parasitics
     - 0
     - +3.6 and +4.9 at the tree
     - not run
     - not run
     - not read
     - ``21-repeatability.rst``
   * - 22
     - clean clone of ``c44315d``, the first with spare cells; stopped in the global-route stage by
       DPL-0033, FIRM spares without padding
     - +25.6 at the tree
     - 0
     - +5.0 at the tree
     - not reached
     - not reached
     - not read
     - ``22-spare-padding.rst``
   * - 23
     - clean clone of ``e08bb9e``, ``make signoff RECORD=1``: SIGNOFF PASS, every project check
       passed, every target met; ``signoff run --release`` on its databases
     - +49.3
     - 0
     - +5.4 at FF
     - 0
     - 0
     - 7,562
     - ``23-release.rst``
   * - 24
     - second clean clone of ``e08bb9e`` beside run 23, for repeatability; killed three times by
       the kernel (out of memory) in its detailed route and taken on from its saved stages to
       ``make final``, and in a later session to ``make signoff RECORD=1``; every stage's DEF,
       the final netlist, the GDS without dates, signoff's figures (run time aside),
       ``runs/signoff.csv`` and the project checks' figures equal run 23's
     - +46.1 after the ECO, extracted
     - 0
     - +5.4 after the ECO, extracted
     - 0
     - 0
     - not read
     - ``21-repeatability.rst``
   * - 25
     - metal-only ECO trial of the ``OPS`` and ``STALLS`` fix, not released: on a stand-in base,
       frozen and equiv passed, setup and routing failed; on run 23's database the route did not
       converge
     - -12.4 on the stand-in
     - not read
     - not read
     - not run
     - 20 on the stand-in, 12 unconverged on run 23's database
     - not read
     - ``25-eco-trial.rst``
   * - 26
     - metal-only ECO trial of the ``OPS`` and ``STALLS`` fix on run 23's database, routed in the
       base's database with the other wires held: 4 spares taken, 61 nets rerouted, 0 cells
       changed; frozen, equiv, routing, DRC, timing and the patched bench passed; not released
     - +46.2
     - 0
     - +5.4 at FF
     - 0
     - 0
     - 7,562
     - ``25-eco-trial.rst``
   * - 27
     - release 1.3: the RTL repair of the fill and drain order and of the counters' event
       cycle, laid out afresh at ``8fba49f`` and judged at ``cc29380``; SIGNOFF PASS with every
       project check passing
     - +49.1 after the ECO stage, extracted
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 7,603
     - ``27-release.rst``
   * - 28
     - clean clone of ``a83af2a`` to ``make signoff RECORD=1``, alone, for release 1.3's
       repeatability: the same stage sums, signoff figures (run time aside), ``signoff.csv`` and
       project-check figures as run 27; SIGNOFF PASS
     - +49.1 after the ECO stage, extracted
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 7,603
     - ``27-release.rst``

Run 23: release 1.2, spare cells on a flow that repeats
========================================================

Run 23 is ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of commit
``e08bb9e``, with the locked copy beside it, started once at 04:07 and not restarted. Its flow
is release 1.1's with the spare cells (``8764aac``, ``e08bb9e``) and without the mirroring pass
(``b3a0264``), and it is the first clean run with the ECO stage's setup repair to 35 ps by
sizing and swapping only (``a9b0277``, ``ab8c2fb``). ``macros/`` is unchanged against release 1.0
(``git diff dac7c22 e08bb9e -- macros/`` is empty), and the testbench and its cases are the
locked ones. The SRAM views are typical only, so every path through a macro, the power and the
IR drop are estimates.

Run 24, a second clean clone of the same commit, ran beside it for the repeatability record
(``runs/21-repeatability.rst``), so run 23 shared the machine for most of its time.

The run
-------

``make`` ended with status 0 after 2 h 4 min, peak memory 27.2 GB. ``signoff`` gave::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed, the spare-cell check among them. ``record`` wrote the clone's
``runs/signoff.csv``, which is taken into the repository with this record.

Stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 46,545
     -
     -
     - the netlist of release 1.1, equal apart from path attributes
   * - stitch (spares in)
     - 46,494
     - +129.7
     - +6.4
     - 87 clusters, 48 on the grid and 39 in dense areas, 876 spares and 87 ties
   * - placed
     - 47,084
     - +120.8
     - +6.3
     - 963 spares and ties FIRM
   * - clock tree
     - 48,826
     - +49.1
     - +3.4
     - ``clk`` 228.4 to 343.7 ps before the balance, 249 balance buffers, 719 and 80 hold
       buffers
   * - global route
     - 50,193
     - +19.2
     - +1.1
     - 267 repair buffers, 619 hold buffers, 153 balance buffers out and 8 tree buffers resized
       by the latency pass, ``clk`` 256.8 to 334.8 ps
   * - detailed route
     - 50,193
     - -4.7 (extracted)
     - -0.7 (extracted)
     - 0 violations after 40 min
   * - ECO
     - 50,194
     - +46.1 (extracted)
     - +5.4 (extracted)
     - 4,130 SLVT cells made LVT with 47 taken back, 4 cells resized (2 VT swaps), 1 hold
       buffer, 28 nets rerouted (5 touched, 5 split pin connections, 12 over changed cells, 7
       taken off by the global route, 0 others)

The routed database missed setup on one endpoint (-4.7 ps) and hold on one
(``spare_86_axi_flop_0/SI``, -0.7 ps), so the ECO stage repaired it. This was the first clean
run in which the ECO stage acted with its repair to 35 ps by sizing and swapping only.

Spare cells
-----------

From the project's spare-cell check on ``6_final``:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - reach (um)
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 87
     - 23.0
   * - driver
     - ``INVx4_ASAP7_75t_L``
     - 87
     - 22.7
   * - buffer
     - ``BUFx4f_ASAP7_75t_L``
     - 87
     - 22.4
   * - nand
     - ``NAND2x1_ASAP7_75t_L``
     - 174
     - 21.4
   * - nor
     - ``NOR2x1_ASAP7_75t_L``
     - 174
     - 20.9
   * - xor
     - ``XOR2x2_ASAP7_75t_L``
     - 87
     - 21.6
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 87
     - 21.5
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 87
     - 21.4
   * - axi_flop
     - ``SDFHx1_ASAP7_75t_L``
     - 6
     - 18.0 (from the AXI slave's cells)
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 87
     -

The spares and ties take 116.3 um2, 1.54% of the routed standard-cell area (limit 2%), and
the starting utilization with them is 53.19% against 52.63% without (53% within one point).
None of the 963 moved or changed master after placement, and every spare gate is still on its
tie with its output open. The 93 spare flip-flops are on the chains, which now hold 1,331 (six
chains), 1,329 and 87 flip-flops, 9,402 in all.

From ``make power-table`` on run 23's signoff folder (estimates): the spare cells take 91.6 uW
of the 9.52 mW that the design controls, 1.0%, of which 1.24 uW is leakage and 90.4 uW internal
power, nearly all of it the spare flip-flops' clock pins. The picture shows the spares in black
(``runs/23-release.png``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 23
     - run 20 (release 1.1)
   * - setup at SS
     - +25 ps
     - +49.3 ps
     - +54.1 ps
   * - hold at FF
     - 0
     - +5.4 ps
     - +3.6 ps
   * - ``clk`` insertion and skew at SS (project check, SPEF read back)
     - 350 and 80 ps
     - 308.8 and 74.0 ps
     - 309.4 and 60.4 ps
   * - ``s_axi_aclk`` insertion and skew at SS
     - 350 and 80 ps
     - 306.2 and 5.4 ps
     - 305.5 and 4.2 ps
   * - west port budget, setup and hold (``make port-margins``)
     - 500 ps
     - +173.6 and +21.0 ps
     - +184.6 and +15.5 ps
   * - north port budget
     - 625 ps
     - +46.1 and +34.2 ps
     - +139.5 and +9.0 ps
   * - AXI port budget
     - 1,000 ps
     - +1,082.3 and +13.0 ps
     - +1,111.6 and +12.6 ps
   * - port-register offset of ``clk``
     - 62.5 ps
     - 39.7 ps
     - 23.0 ps
   * - static IR drop
     - 2.5%
     - 1.52% (estimate)
     - 1.51%
   * - SLVT share
     - 28%
     - 2.14%
     - 2.32%
   * - accumulate loop at SS, 640 registers
     - 0 ps
     - +202.9 ps, 18 cells deep, 640 registers by name in RTL, netlist and database
     - +227.2 ps, 18
   * - load to chain, MAC busy
     - 8 cycles, 85%
     - 6 cycles, 100.0%
     - 6, 100.0%
   * - power the design controls at TT, workload
     - 10.3 mW
     - 9.52 mW (estimate), 0.09 mW of it the spares
     - 9.17 mW
   * - ``clock_power_mw``
     - 3.5 mW
     - 2.76 mW (estimate)
     - 2.63 mW
   * - ``power_mw``
     -
     - 56.08 mW (estimate)
     - 55.73 mW
   * - cells after synthesis and routing, cell area
     -
     - 46,537 and 50,194, 7,561.8 um2
     - 46,537 and 48,650, 7,400.3 um2

Coverage is 99.78% of lines and 99.81% of branches, the mutants 30 of 30 and 19 of 20 in
control logic, as in run 20.

The ``clk`` skew at SS is 74.0 ps, 6.0 ps under the limit, against run 20's 60.4 ps. The 93
spare flip-flops are sinks of the trees, and the balance on a different placement builds a
different tree. The two clean runs of this commit built the same tree exactly, so the 6 ps is a
margin of this layout, not of a spread between runs.

Worst paths
-----------

Setup at SS, ``func``: ``fill_valid`` into ``u_lsu.hold_wanted_q`` (+49.3 ps), the LSU's hold
flag into an op-queue entry's gate enable (+57.4 ps), a crossbar operand into the ALU's result
(+59.7 ps) and an op-queue full flag into the issue tables (+60.7 ps). Hold at FF: a spare
flip-flop's scan output into the next flip-flop's scan input (+5.4 ps from ``spare_24_flop_0``
into an op-queue flag, +7.9 and +8.4 ps between spare flip-flops), and the LSU's fill address
and the op queue's input buffer between neighbouring bits (+6.7 and +7.7 ps). The north port's
setup margin fell from +139.5 to +46.1 ps on the ``fill_valid`` path.

Release run
-----------

After ``make port-margins``, ``make power-table``, ``make picture-final`` and ``make
clock-tree-cells``, ``signoff run signoff/vpu.toml --release -j 12`` on run 23's databases gave,
in 25 minutes beside other runs::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, the scan netlist with its chain and
order files, the stand-alone constraints for each mode and corner and the SPEF, and read each
back as before (``build/flow/handoff/manifest.txt``): the chains were traced from ``scan_in``
to ``scan_out`` with the lengths above.

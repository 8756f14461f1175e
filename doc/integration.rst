Inhambane-VPU integration notes
===============================

The VPU is hardened as one flat ASAP7 macro, ``vpu``, and the modem places four copies of it
beside its channel decoders. Its outline is fixed at RTL freeze at 163.688 x 130.950 um, as the
Inhambane-VPU specification gives in section Floorplan. These notes state what the modem must
provide to each copy and what it may assume about it. The ports are listed in the Inhambane-VPU
interface document, section Ports, and every measured figure is kept in the table under
`Figures`_ with the run that produced it.

Pins and placement
------------------

Every signal pin lies on the outline, on M4 along the west and east edges and on M5 along
the north and south edges. The sides follow the data flow in the modem.

- The west edge, where the scalar front end abuts, carries the op input, the scalar return and
  ``rst_n``, which sits 5 um above the southwest corner.
- The north edge faces the fabric. The fill pins sit above the channel of the western pair of
  data banks and the drain pins above the channel of the eastern pair.
- The east edge carries the AXI4-Lite slave with ``s_axi_aresetn``.
- The south edge carries ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``.
- ``clk`` and ``s_axi_aclk`` sit on the south edge at the southwest corner, where the clock
  spine arrives, 4 um and 5 um from the corner.

The other pins keep 2 um away from the corners. Signals inside the block use M1 to M7, and M8
and M9 carry only the power grid.

These sides hold for a copy placed in R0, which puts the west edge toward the front end, the
north edge toward the fabric and the clock pins at the spine. The views were written and
checked in R0 only. The block is timed flat and its views carry no orientation, so R0, MX, MY
and R180 are allowed: each keeps the pins of the west and east edges on horizontal M4 and those
of the north and south edges on vertical M5, and the sides and the clock corner move with the
copy (MY puts the clock pins at the southeast corner). The turned orientations (R90, R270 and
their mirrors) would leave pins on a layer that runs along their edge and are not allowed. No
copy has been placed in the modem in any orientation. The modem's cells may abut
the outline, because the block keeps a 1.08 um margin of its own inside it, and no signal of
the modem may cross the block on M1 to M7.

Clocks
------

``clk`` runs at 1.25 ns and ``s_axi_aclk`` at 2.5 ns. The modem's clock generator makes
``s_axi_aclk`` from ``clk`` by division by two, so that every rising edge of ``s_axi_aclk``
coincides with a rising edge of ``clk``. The two clocks reach the block by separate routes, one
through the divider, and the modem must deliver their rising edges at the pins within 30 ps of
each other, at every corner and in both modes.

The paths between the two domains lie inside the block and are absent from its timing model, so
the modem's timing cannot see them. The block carries the 30 ps itself, as 70 ps of setup and
40 ps of hold uncertainty on those paths against 40 ps and 10 ps elsewhere. A larger skew
between the pins is covered by no view that the modem can time.

Each clock has one balanced tree built from its pin. The specification limits insertion delay
to 350 ps and skew to 80 ps at SS with the late derate, so that the block matches its sibling
clusters. Insertion is the latest arrival at a flip-flop clock pin, and skew is taken over the
flip-flop clock pins of one clock. The ``s_axi_aclk`` tree is delayed to the mean insertion
of the ``clk`` tree. The modem balances its spine against the sibling clusters with the
insertion at SS and FF given under `Figures`_.

Resets
------

Both resets are synchronous and active low. The modem must drive ``rst_n`` from the ``clk``
domain and ``s_axi_aresetn`` from the ``s_axi_aclk`` domain, within the budgets below, and keep
both clocks running while a reset is asserted, because each reset acts only at its clock's
edges. One edge that samples a reset low is enough. Either reset can be asserted alone. After
power-up and after scan shift, both resets must be asserted before the block is used.

``rst_n`` alone, sampled low at edge ``k`` and high again at edge ``m``, does the following.

- ``op_ready``, ``fill_ready``, ``drain_req_ready``, ``ret_valid`` and ``drain_valid`` are low
  from edge ``k``, and the readies may rise again from edge ``m+2``.
- The core state takes its reset value at edge ``k+2``. The vector registers and the data
  memory keep their contents, but these are not defined after a reset.
- Ops and drain requests that were accepted and not completed are lost, together with pending
  return beats and drain answers.
- The AXI domain sees the core reset and holds ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low. An access that it had accepted and not yet answered is still performed
  and answered with SLVERR, and the control registers and counters then take their reset values.

``s_axi_aresetn`` alone resets the AXI domain. Its readies and valids are low while it is
asserted, and the core keeps running with its control registers unchanged. A transaction that
the port accepted and had not answered is lost without a response, so the modem's AXI master
must not wait for one. The edges of every case are given in the Inhambane-VPU interface
document, section Resets.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - ``func``
     - ``shift``
   * - op input, scalar return, ``rst_n``
     - west
     - ``clk``
     - 500 ps of 1.25 ns
     - 2,000 ps of 10 ns
   * - fill, drain
     - north
     - ``clk``
     - 625 ps of 1.25 ns
     - 2,000 ps of 10 ns
   * - AXI4-Lite slave, ``s_axi_aresetn``
     - east
     - ``s_axi_aclk``
     - 1,000 ps of 2.5 ns
     - 2,000 ps of 10 ns
   * - ``scan_en``, chains 0 to 6
     - south
     - ``clk``
     - 250 ps of 1.25 ns
     - 2,000 ps of 10 ns
   * - chain 7
     - south
     - ``s_axi_aclk``
     - 500 ps of 2.5 ns
     - 2,000 ps of 10 ns

A budget is the part of the period taken outside the block, as input delay on an input and as
output delay on an output, and the block keeps the rest. It counts from the block's own mean
clock arrival at its registers, so the modem must balance the clock of its own registers at the
other end of each path to that arrival. The minimum delay of every budget is 0 ps. A new value
may therefore reach an input no earlier than the mean arrival, and an output changes no earlier
than it.

Every input is registered at the boundary and every output comes from a register, so no path
runs from an input port to an output port. The block was timed with a BUFx4_ASAP7_75t_L driving
each input and a load of 5 fF on each output.

Scan
----

Every register is a scan flop, and every clock gate is an integrated clock gate whose test
enable is ``scan_en``. There are eight chains. Chains 0 to 6 hold the ``clk`` registers and
chain 7 holds the ``s_axi_aclk`` registers, so no chain crosses a clock domain. In ``shift``
both clocks run at 100 MHz with ``scan_en`` at 1, and in ``func`` the modem must hold
``scan_en`` at 0. Each chain's ``scan_in`` and ``scan_out`` pins sit on the south edge below
its stripe of flip-flops, in chain order from west to east, with ``scan_en`` in the middle. The
chain lengths are given under `Figures`_. Scan state has no meaning after shift, so both resets
follow it.

Spare cells
-----------

Each copy carries 87 clusters of spare cells in its base layers, so that a functional fix found
after those layers are made can go in by metal only, the same in all four copies. A cluster is
one row of LVT cells: an inverter, a strong inverter, a strong buffer, two NAND2, two NOR2, an
XOR2, an AO22 and a scan flip-flop on ``clk``, with a ``TIELOx1`` that holds their inputs low.
The six clusters in the control area at the east edge hold a second flip-flop on
``s_axi_aclk``. The clusters stand on a 20 x 21.4 um grid over the core, with one more between
each four over issue and the op queues (west), the control registers and AXI slave (east) and
the load-store unit (north, below the data banks). Cells are named ``spare_<cluster>_<kind>_<n>``
and ``spare_<cluster>_tie``, on tie nets ``spare_<cluster>_low``. The spare gates' outputs are
open. The spare flip-flops are on the clock trees and on the scan chains like every other
register, with D tied low, so the chain lengths under `Figures`_ include them.

A metal-only fix is made as an ECO on the released routed database:

- the RTL and test change is a patch in ``eco/``, which make applies to a copy of the
  repository, where the patched RTL is synthesized and the patched testbench run;
- a change list in ``eco/`` names the new gates by spare kind and their connections;
- ``flow/metal_eco.tcl`` takes the nearest free spare of each kind, moves its inputs from the
  tie to the new nets, leaves every cell in place, reroutes in the released database only the
  touched nets and other nets' M1 and M2 wires over the spare clusters used, with every other
  wire held fixed, and writes the database, GDS and netlist;
- the project's spare-cell check runs on the ECO's database with the list of spares taken;
- the ECO's own ``signoff`` configuration keeps the released database's base layers in a
  ``[frozen]`` table and proves the new netlist equal to the patched RTL's.

``eco/README.rst`` gives the steps and the change-list format. The one fix made so far, ``OPS``
and ``STALLS`` counting in their own cycle, took four spares of two clusters on release 1.2's
database and rerouted 61 nets in 20 minutes on 12 threads (27 GB), with setup +46.2 ps at SS
(run 26, ``runs/25-eco-trial.rst``). Release 1.3 carries that change in its RTL and was laid
out afresh, so the ECO's scripts run at commit ``b2fe148``.

The only masks that change are metal and via layers. A copy of the block that takes the fix
needs new views (GDS, netlist, SPEF, Liberty), and its outline, pins and abstract stay as they
are.

Power
-----

The power pins are the straps of the grid's top mesh, horizontal on M8 and vertical on M9,
``VDD`` and ``VSS`` side by side. Each strap is 1.6 um wide, the two of a pair are 1.6 um
apart, and the pairs repeat every 21.6 um.

The power estimate under `Figures`_ is taken at TT and 800 MHz on the testbench's sustained
workload, four threads running complex FIR and correlation kernels. Its activity comes from a
simulation without cell delays, so glitch power is left out.

Most of the figure is not the block's own logic. Of release 1.1's 55.73 mW (run 20), 46.56 mW
are the eight SRAM macros: 26.56 mW from their typical-only Liberty views and 20.00 mW that the
specification adds for their arrays (2.0 mW for each register-file bank and 3.0 mW for each data
bank). The modem should budget the SRAMs from their real views in its place. The cells that the
block places take the other 9.17 mW (release 1.0, run 13: 12.15 mW of 58.71 mW):

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW at TT, release 1.1 (run 20)
     - mW at TT, release 1.0 (run 13)
   * - clock tree buffers, dummy loads and clock gates
     - 1,016
     - 2.63
     - 4.70
   * - flip-flops
     - 9,309
     - 2.74
     - 3.23
   * - logic and inverters
     - 33,649
     - 2.89
     - 3.22
   * - other buffers (placement, hold and port buffers)
     - 4,676
     - 0.91
     - 1.01

Leakage of the standard cells is 0.08 mW at TT, 0.044 mW of it in the 1,131 SLVT cells (release
1.0: 0.20 and 0.16 mW). 8,174 of the 9,309 flip-flops sit behind 123 clock gates, whose clocks
are open for 9.0% of the workload's edges on average. The table is written by ``make
power-table`` from a signoff run.

The specification gives the block a static drop of at most 2.5% per rail, and that is the
block's share of the chip's budget. The sign-off analysis takes ideal supplies at the block's
M9 straps, so the figure covers the path from those pins to the cells. The drop in the modem's
grid up to the pins adds to it, and what that grid must hold at the M8 and M9 pins has not been
decided.

Timing model
------------

The Liberty models are written for ``func`` at SS and FF from the routed database with
extracted parasitics. They are written from a copy of the ``func`` constraints without the
input driving cell and with ideal ports, so that the drivers and loads of the modem apply at its
level. The models leave out these paths and modes.

- Paths between ``clk`` and ``s_axi_aclk``. They stay inside the block and rely on the 30 ps
  pin-to-pin requirement under `Clocks`_.
- The ``shift`` mode. In shift the modem meets the budgets of the ``shift`` column above.

Estimates
---------

The SRAM macros have typical-only Liberty views, derated by 10% each way, and the register-file
view is generated from its LEF pin list. The power, the static drop and the timing of every path
that starts or ends at a macro rest on these views and are estimates. Every port is
registered, so no arc of the timing model passes through a macro.

Figures
-------

Run 27, the signed-off run of release 1.3, passed ``signoff`` and every project check, and its
databases passed the release bars. The insertion figures below are those a modem should balance
against. Release 1.2's figures are those of run 23, release 1.1's those of run 20, and release
1.0's those of runs 12 and 13.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - ``clk`` insertion and skew at SS (project check, SPEF read back)
     - 315.0 ps and 70.1 ps
     - 350 ps and 80 ps
     - run 27
   * - ``clk`` insertion and skew at FF (project check, SPEF read back)
     - 219.0 ps and 52.4 ps
     - reported only
     - run 27
   * - ``s_axi_aclk`` insertion and skew at SS and FF (project check, SPEF read back)
     - 280.7 and 7.5 ps at SS, 189.6 and 6.7 ps at FF
     - 350 ps and 80 ps at SS
     - run 27
   * - mean ``clk`` arrival at the registers, SS, TT and FF (signoff)
     - 263.5, 208.8 and 180.1 ps
     - reported only
     - run 27
   * - mean ``s_axi_aclk`` arrival at the registers, SS, TT and FF (signoff)
     - 260.8, 205.5 and 175.6 ps
     - reported only
     - run 27
   * - largest offset of a ``clk`` port register from the mean arrival, SS
     - 21.7 ps
     - 62.5 ps
     - run 27
   * - worst setup at SS through the west, north and AXI ports
     - +159.1, +50.7 and +1,125.7 ps
     - 0 ps
     - run 27
   * - worst hold at FF through the west, north and AXI ports
     - +13.4, +13.7 and +14.0 ps
     - 0 ps
     - run 27
   * - setup at SS, ``func``
     - +49.1 ps
     - 0 ps
     - run 27
   * - hold at FF, ``func`` and ``shift``
     - +5.0 ps
     - 0 ps
     - run 27
   * - scan flip-flops in 8 chains, spares included
     - 9,410
     -
     - run 27
   * - chain lengths
     - 1,332 on chains 0 to 5, 1,331 on chain 6, 87 on chain 7
     -
     - run 27
   * - spare cells and ties
     - 906 and 90, 120.3 um2, reach 21.0 to 23.0 um by kind
     - 2% of the cell area, 30 um
     - run 27
   * - power at TT and 800 MHz, sustained workload (estimate)
     - 56.10 mW, 9.54 mW of it in the placed cells, 0.09 mW of that in the spares
     -
     - run 27
   * - static drop on ``VDD`` and ``VSS`` (estimate)
     - 1.88% at a clock buffer and 1.49% at register-file bank 1
     - 2.5%
     - run 27

Hand-off views
--------------

The block is handed off as the views below, written from the final database. The constraints
are written for each mode and corner, each in a session of its own after that corner's SPEF,
because the ports' budgets count from the mean clock arrival at the registers, which differs
between corners; the ``shift`` files refer their ports to the register that ``func`` uses at the
same corner. A plain OpenSTA read of the ``shift`` constraints leaves the registers behind the
clock gates untimed: with ``scan_en`` held at 1, OpenSTA passes no rising edge through an ASAP7
clock gate whose SE pin is 1, so those registers have no clock there. ``signoff`` times them, and
the ``shift`` hold figure under `Figures`_ is its figure. The GDS holds the
SRAM macros as empty cells, because the kit has no layout for them. The last column gives the tool
that reads each view back, and what it found in run 27 (the same as in runs 09, 10, 12, 13, 20
and 23).

.. list-table::
   :header-rows: 1

   * - view
     - content
     - read back in
   * - GDS
     - the block's layout
     - not read back
   * - LEF abstract
     - outline, signal pins, power straps and obstructions
     - OpenROAD: 163.688 x 130.950 um, 447 signal pins, VDD and VSS
   * - Liberty at SS
     - timing model for ``func``
     - OpenROAD: 447 pins, as in the abstract
   * - Liberty at FF
     - timing model for ``func``
     - OpenROAD: 447 pins, as in the abstract
   * - netlist
     - scan-stitched, with the chain and order files
     - OpenSTA, with each SPEF and SDC
   * - SDC for ``func`` at SS and at FF (``vpu_func_slow.sdc``, ``vpu_func_fast.sdc``)
     - stand-alone constraints, one file a corner
     - OpenSTA, one session a corner: setup and hold equal the flow's own on the final database
   * - SDC for ``shift`` at SS and at FF (``vpu_shift_slow.sdc``, ``vpu_shift_fast.sdc``)
     - stand-alone constraints, one file a corner
     - OpenSTA: as for ``func``
   * - SPEF at SS
     - parasitics of the routed block
     - OpenSTA
   * - SPEF at FF
     - parasitics of the routed block, equal to those at SS because the kit has one set of extraction rules
     - OpenSTA

Placement with two MAC lanes
============================

The first full pass of our own stages from the scan swap to detailed placement, on the RTL
with two MAC lanes. Timing is at SS with ideal clocks, 5% OCV, 40 ps setup uncertainty and
10% on the typical-only SRAM views, so every slack here is an estimate.

Floorplan, from ``floorplan.txt``::

    standard cells after the scan swap: 57195 cells, 8194.1 um2
    macros: 3745.3 um2
    core: 168.912 x 134.730 um = 22757.5 um2 (499 rows), utilization 53.01%
    die: 171.113 x 136.890 um, width to height 1.2500, margin 1.08 um

The outline follows the specification's formula but is 8% wider than the plan's 156 x 125 um,
because the scan-swapped cells are 8,194 um2 against the 6,500 assumed. The data banks sit
flush with the core's top edge as two MY/R0 pairs facing 15 um channels, and the
register-file banks as two pairs facing 14 um channels. The eight chains hold 1,329 flops in
chains 0 to 5, 1,325 in chain 6 (all ``clk``) and 78 in chain 7 (``s_axi_aclk``).

The first placement ended at +3.3 ps. All ten worst paths ran from the ALU's permute step
counter through the byte select of the 64-bit index field into the result register, with
fanouts of 132 and 33 on about 700 multiplexer selects. The index pair of the next output beat
now comes from a shift register.

.. list-table::
   :header-rows: 1

   * - run
     - global placement WNS
     - detailed placement WNS
     - TNS
     - cells
     - utilization
   * - before the ALU change
     - +26.4 ps
     - +3.3 ps
     - 0
     - 55,676
     - 52.59%
   * - after
     - +52.8 ps
     - +48.7 ps
     - 0
     - 55,527
     - 52.55%

After the change the worst paths run from ``CONTROL.RUN`` into the vector-length registers of
issue (+48.7 ps) and from the op queues' full flags into the issue stage registers (+85 ps).
The accumulate loop had +394.6 ps over 17 cells.

The picture shows each unit's registers in its own colour (op queues brown, issue red,
register file purple, crossbar pink, MAC blue, ALU green, LSU orange, return FIFO cyan,
control registers olive, AXI grey) and cells whose names synthesis made up in light grey.

.. image:: 03-placement-two-lanes.png

Not run: global routing, so the crossbar's congestion was not judged, and no clock tree or
hold repair.

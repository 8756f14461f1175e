MAC lanes from the cell count
=============================

The specification plans two complex MAC lanes and accepts one if trial synthesis comes in
large, and the lane count is set to the one that comes nearest 50,000 cells. We synthesized
the same RTL at both lane counts (``VERILOG_TOP_PARAMS = MAC_LANES 1`` for the second).

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - cells
     - flip-flops
     - SLVT
     - standard-cell area (um2)
     - off 50,000
   * - 2
     - 57,484
     - 9,377
     - 17.4%
     - 7,470
     - +7,484
   * - 1
     - 50,803
     - 9,182
     - 17.0%
     - 6,682
     - +803

With two lanes the block is 7,484 cells over the plan and with one lane 803 over, so
``MAC_LANES`` is set to 1. The accumulators stay even and odd per thread, so results are
bit-identical and the MAC pipe takes a beat in two cycles. The planned size in the
specification becomes 51,000 cells.

The MAC unit bench was run at both lane counts before the change and passes at both.

Placement with one MAC lane
===========================

The flow from synthesis to detailed placement on the RTL of commit ``a8a5769``, with one MAC
lane. Timing is at SS with ideal clocks, 5% OCV, 40 ps setup uncertainty and 10% on the
typical-only SRAM views, so the slack is an estimate.

From the flow's stage reports::

    3_4_placed: cells 46083, buffers 2508, SLVT 14.0%, utilization 52.56%, setup WNS 87.2 ps, TNS 0.0 ps
    core: 161.514 x 128.790 um = 20801.4 um2 (477 rows), utilization 52.92%
    die: 163.688 x 130.950 um, width to height 1.2500, margin 1.08 um

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes (run 03)
     - one lane
   * - cells after synthesis
     - 57,492
     - 47,186
   * - die (um)
     - 171.1 x 136.9
     - 163.7 x 131.0
   * - starting utilization
     - 53.01%
     - 52.92%
   * - WNS after detailed placement
     - +48.7 ps
     - +87.2 ps
   * - SLVT share after placement
     - 11.2%
     - 14.0%

The worst paths run from ``CONTROL.RUN`` and the op queues' full flags into issue's stage
registers. ``signoff run --early`` on the stitched database passed lock, placement, sdc,
constrained and exceptions.

The picture was drawn from a later placement whose only difference is a change in issue's
head decode that is not in this commit. That placement ended at +162.7 ps with 45,775 cells.

.. image:: 04-placement-one-lane.png

Not run: global routing, so the crossbar's congestion is not judged yet, and no clock tree or
hold repair.

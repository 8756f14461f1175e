Clock-tree trials on global-route parasitics
============================================

Trials on run 10's placed database (``3_4_placed``, the same as run 09's), with the tree and
global-route stage scripts of the working tree, on eight threads. They were judged by the
``clk`` arrivals at SS of all 9,224 flip-flops, read with global-route parasitics from a fresh
global route of the stage's database. None of these trials was routed in detail, so every
figure here is an estimate; run 10 gives the step to routed arrivals (0.977 correlation, routed
23.5 ps earlier on average).

The cause of run 10's late branch
---------------------------------

Run 10's routed insertion, 373.8 ps, was set by LSU flip-flops behind three of the ten loads of
``clknet_2_3__leaf_clk``, the net of trunk buffer ``clkbuf_2_3__f_clk`` at (125, 78) um. With
run 10's global-route parasitics the loads were:

.. list-table::
   :header-rows: 1

   * - loads
     - place (um)
     - arrival at the input (ps)
     - slew (ps)
   * - seven, east and south of the driver
     - x 116 to 156
     - 174.4 to 179.3
     - 50.1 to 63.6
   * - ``clkbuf_leaf_9_clk``, ``clkbal_8``, ``clkbal_15``
     - x 83 to 94
     - 216.9 to 222.1
     - 163.2 to 177.0

The global route reached the three west loads by a detour: from (116, 75) south on M3 along
the east side of register-file bank 3 (x 105.7 to 114.1 um, y 49.9 to 77.9 um) to y = 31 um,
then west and north between banks 2 and 3. The routed wire of the net has 65 um on M3, 68 on
M4, 89 on M5, 8 on M6 and 14 on M7. The tree builder's clustering put loads on both sides of
the bank on one net, the tree stage's placement estimate (a Steiner tree on M5) did not see the
detour, and the balance added buffers to the late side as if it were early.

Seven clock nets had a load more than 10 ps after their earliest load, all of them tree nets
whose late loads are buffers; the three worst were 47.6, 33.7 and 25.6 ps, the rest 15.7 ps or
less.

Trial 11a: detour repair and a balance on global-route parasitics
-----------------------------------------------------------------

The tree stage routes the tree globally after its structural edits. A buffer or clock gate
that arrives more than 25 ps after its net's earliest tree load gets a BUFx16f repeater halfway
from the driver to it, pushed out of the macros and their halos. The balance then reads
arrivals with global-route parasitics, and each round's buffers are routed incrementally
before the next reading. This is the flow of commit ``dac7c22``.

::

    [INFO FLW-0081] detour pass 1: clknet_1_1_0_clk_regs, 6 late loads 29.0 ps after its earliest, now on clkdetour_0 at (89.0, 109.2) um, arriving at 208.3 ps
    [INFO FLW-0081] detour pass 1: clknet_2_3__leaf_clk, 2 late loads 28.9 ps after its earliest, now on clkdetour_1 at (106.3, 80.4) um, arriving at 215.7 ps
    [INFO FLW-0082] detoured loads: 2 repeaters
    [INFO FLW-0077] clk arrivals at the slow corner before balancing: 241.7 to 347.4 ps, the latest at u_issue.g_can\[3\].reads\[6\]$_DFF_P_/CLK
    [INFO FLW-0078] clk arrivals at the slow corner after 134 balance buffers over 8 levels and 12 rounds: 297.8 to 349.8 ps

(The trial's message numbers were 81 and 82; the committed stage prints them as 133 and 134.)

.. list-table::
   :header-rows: 1

   * - at the end of the global-route stage
     - run 10
     - trial 11a
   * - ``clk`` arrivals, global-route parasitics
     - 297.7 to 398.7 ps
     - 292.9 to 357.6 ps
   * - flip-flops after 350 ps
     - 578
     - 73
   * - cells, buffers
     - 51,483, 7,541
     - 50,809, 6,867
   * - buffers added on the final route
     - 1,437
     - 858
   * - setup WNS, hold WNS (flow's view)
     - +51.8 ps, +9.4 ps
     - +47.6 ps, +11.6 ps
   * - utilization
     - 55.86%
     - 55.61%

If the routed arrivals fall by run 10's 23.5 ps, the trial gives about 334 ps of insertion and
65 ps of skew, inside the limits of 350 and 80 ps. The latest groups at global route are
``u_mac.u_res_low_gate`` (351.1 to 351.8 ps), ``u_lsu.g_lane[0].u_gate_stage2`` (348.6 to
352.8 ps) and ``u_xbar.g_beat[0].u_s0_gate`` (348.6 to 349.5 ps); the earliest are
``u_alu.u_result_gate`` (292.9 to 306.0 ps) and ``u_xbar.u_scalar_gate`` (294.8 to 317.2 ps).

The remaining skew comes from the routes themselves: a fresh global route of the tree stage's
own database, before timing repair, read 303.2 to 379.9 ps where the stage's incremental routes
had read 297.8 to 349.8 ps, since a full route takes some clock nets on other paths than the
incremental one did. The global-route stage routes the whole design again, so its own reading
is the one that counts.

Trial 11b: upper tree nets on M6 and M7
---------------------------------------

As trial 11a, with the clock layers raised from M4-M7 to M6-M7, so that the tree's upper nets
(the global router keeps leaf nets on the signal layers) would use the two least used layers
(24.7% and 2.4% in run 10) with 12 ohm/um. The tree stage's global route turned off the
non-default rule of five clock nets to reduce congestion, and had not finished after 20
minutes, against 1.5 minutes for the whole design on M4-M7. The trial was stopped and not
kept.

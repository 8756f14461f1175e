Clean run with the tree balanced on global-route parasitics
===========================================================

``make signoff RECORD=1`` in a clean clone of commit ``dac7c22``, with the locked copy beside
it, started once at 06:33 on eight threads and not restarted. Beyond run 10 it carries the
tree stage of trial 11a: the tree is routed globally inside the stage, tree loads that arrive
over 25 ps after their net's earliest tree load get a BUFx16f repeater halfway to them, and the
balance reads arrivals with global-route parasitics, routing each round's buffers
incrementally. The SRAM views are typical only, so every path through a macro, the power and
the IR drop are estimates.

The run finished in 2 h 41 min (peak 21.1 GB, in detailed routing) with ``SIGNOFF PASS``, and
every project check passed on the same databases, so ``make`` ended with status 0. The
clock-tree check, which had failed in runs 09 and 10, reads 333.6 ps of insertion and 61.4 ps
of skew at SS, against 350 and 80 ps. ``signoff/pending`` is empty.

Stages
------

From the stage reports (placement parasitics up to the clock tree, global-route parasitics at
5_1). Synthesis and placement are those of runs 09 and 10, figure for figure, and the tree and
global-route stages are those of trial 11a, figure for figure::

    standard cells after the scan swap: 46762 cells, 7104.5 um2
    core: 161.514 x 128.790 um = 20801.4 um2 (477 rows), utilization 52.74%
    die: 163.688 x 130.950 um, width to height 1.2500, margin 1.08 um
    [INFO FLW-0076] 28 delay buffers of the tree builder taken out
    [INFO FLW-0079] trunk: 206 tree buffers made BUFx16f_ASAP7_75t_SL, a repeater at (44.1, 32.7) um
    [INFO FLW-0075] long leaf nets: 42 nets over 25.0 um got 47 copies of their drivers
    [INFO FLW-0133] detour pass 1: clknet_1_1_0_clk_regs, 6 late loads 29.0 ps after its earliest, now on clkdetour_0 at (89.0, 109.2) um, arriving at 208.3 ps
    [INFO FLW-0133] detour pass 1: clknet_2_3__leaf_clk, 2 late loads 28.9 ps after its earliest, now on clkdetour_1 at (106.3, 80.4) um, arriving at 215.7 ps
    [INFO FLW-0134] detoured loads: 2 repeaters
    [INFO FLW-0077] clk arrivals at the slow corner before balancing: 241.7 to 347.4 ps, the latest at u_issue.g_can\[3\].reads\[6\]$_DFF_P_/CLK
    [INFO FLW-0078] clk arrivals at the slow corner after 134 balance buffers over 8 levels and 12 rounds: 297.8 to 349.8 ps
    4_1_cts: cells 49789, buffers 5847, SLVT 16.1%, utilization 55.23%, setup WNS 80.8 ps, TNS 0.0 ps, hold WNS 4.0 ps
    [INFO RSZ-0032] Inserted 1097 hold buffers.
    [INFO FLW-0073] buffers added by repair on the final route: 858
    5_1_grt: cells 50809, buffers 6867, SLVT 15.8%, utilization 55.61%, setup WNS 47.6 ps, TNS 0.0 ps, hold WNS 11.6 ps
    [INFO FLW-0082] detailed routing leaves 0 violations
    [INFO DRT-0267] cpu time = 09:23:20, elapsed time = 01:15:42, memory = 17578.36 (MB), peak = 21052.54 (MB)
    [INFO FLW-0012] 5_2_route extracted: setup WNS 69.0 ps, TNS 0.0 ps at the slow corner, hold WNS 4.9 ps, TNS 0.0 ps at the fast corner, slew violations 0, capacitance violations 0

Detailed routing took 76 minutes and left 418,889 um of wire and 594,398 vias. Global routing
ended with no overflow on any layer (``make congestion``, from the router's gcell grid)::

    layer  direction   capacity    usage  usage% overflow over 100% over 90%
    M2     horizontal    288590   153660  53.25%        0         0    14551
    M3     vertical      609700   247550  40.60%        0         0     2310
    M4     horizontal    470802   167924  35.67%        0         0     1844
    total               2556647   728877  28.51%        0         0    20912

.. image:: 12-congestion.png

The extracted routed database met setup and hold, so the ECO stage kept it as it was::

    [INFO FLW-0109] misses on the routed database: setup 0 hold 0 slew 0 capacitance 0

.. image:: 12-release.png

Sign-off
--------

``signoff run -j 8 --record``, in ``func`` and ``shift`` at SS, TT and FF::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` from this run. From ``signoff``'s report: setup +69.0 ps
at SS (``func``), hold +4.9 ps at FF, +16.9 ps at TT and +32.2 ps at SS, port-register offset
16.1 ps, clock-pin slew 49.6 ps at TT (on ``u_xbar.data_scalar[24]``), data slew 278.3 ps at SS,
static drop 1.52% (estimate), power 58.71 mW at TT on the workload (estimate), 0 DRC violations
beyond the stock markers, mutants 100% and 90% in control logic, goals met (die 21,434.9 um2,
load to chain 6 cycles, MAC busy 100%).

Project checks
--------------

All passed: four-state (288 samples, 0 unknown), SLVT share 15.75%, utilization 52.67% and the
outline, scan flush through all 9,305 flops, load to chain 6 cycles, the accumulate loop
(+394.7 ps at SS through 17 cells, ``u_mac.g_thread[0].acc_even_im[13]`` to
``u_mac.g_thread[3].acc_odd_im[39]``, 640 registers in the RTL, the synthesized netlist and the
final database), and the clock tree, with the SPEF read back::

    clk: latest 333.6 ps at u_alu.permute_last[1]$_DFF_P_/CLK, earliest 272.2 ps at u_alu.res_data[47]$_DFF_P_/CLK, mean 307.3 ps
    s_axi_aclk: latest 284.4 ps at u_axi.write_cut$_SDFF_PN0_/CLK, earliest 282.6 ps at u_axi.rd_addr[4]$_DFFE_PP_/CLK, mean 283.5 ps
    FIGURE clk_slow_insertion_ps 333.6
    FIGURE clk_slow_skew_ps 61.4
    FIGURE clk_fast_insertion_ps 231.1
    FIGURE clk_fast_skew_ps 46.9
    CHECK PASS

Trial 11a's global-route reading, 292.9 to 357.6 ps, less run 10's 23.5 ps, had foreseen about
334 ps of insertion and 65 ps of skew. The margins are 16.4 ps on insertion and 18.6 ps on
skew. The SRAM clock pins now arrive 80.5 to 97.2 ps before the mean flip-flop (estimate), where
run 10 had 63.4 to 68.8 ps. All eight SRAM clock buffers hang on ``clknet_1_1_0_clk_regs``,
whose six late loads (the four data-bank clock buffers and two balance buffers) the detour
repair moved onto ``clkdetour_0``; the four register-file buffers that stay on the net now
arrive 92.1 to 97.2 ps ahead, the data banks 80.5 to 81.3 ps. No SRAM input needs more than
one hold buffer, and the SRAM inputs keep 607.6 ps of setup.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
     - limit
   * - setup at SS, ``func``
     - +41.2 ps
     - +69.0 ps (register, ``u_lsu.res_valid`` into the crossbar)
     - 0
   * - hold at FF, ``func`` and ``shift``
     - +3.1 ps
     - +4.9 ps
     - 0
   * - ``clk`` insertion and skew at SS (project check)
     - 373.8 and 93.2 ps
     - 333.6 and 61.4 ps
     - 350 and 80 ps
   * - ``clk`` insertion and skew at FF (project check)
     - 267.1 and 74.7 ps
     - 231.1 and 46.9 ps
     - reported only
   * - ``s_axi_aclk`` insertion and skew at SS (project check)
     - 287.2 and 1.8 ps
     - 284.4 and 1.9 ps
     - 350 and 80 ps
   * - SRAM clock pins against the mean ``clk`` arrival, SS (estimate)
     - -68.8 to -63.4 ps
     - -97.2 to -80.5 ps
     -
   * - port-register offset of ``clk``, SS (signoff)
     - 29.6 ps
     - 16.1 ps
     - 62.5 ps
   * - clock-pin slew at TT (signoff)
     - 32.1 ps
     - 49.6 ps
     - 60 ps
   * - data slew at SS (signoff)
     - 288.1 ps
     - 278.3 ps
     - 320 ps
   * - clock power at TT (signoff)
     - 4.73 mW
     - 4.70 mW
     -
   * - hold buffers after the tree, and on the routed database
     - 1,081 and 2,690
     - 1,097 and 2,029
     -
   * - hold buffers by class, routed: scan links, data, SRAM inputs, port inputs
     - 707, 1,258, 45, 680
     - 647, 642, 1, 739
     -
   * - placed cells, cell area
     - 51,483, 7,767 um2
     - 50,809, 7,716 um2
     -
   * - utilization after routing
     - 55.86%
     - 55.61%
     -
   * - accumulate loop at SS (SPEF read back)
     - +393.8 ps, 17 cells
     - +394.7 ps, 17 cells
     - 0
   * - power at TT, workload (estimate)
     - 58.75 mW
     - 58.71 mW
     -

The clock-pin slew rose from 32.1 to 49.6 ps, 10.4 ps under its limit; its worst pin is in the
crossbar's scalar group, one of the groups that the balance left earliest.

The 20 worst setup endpoints at SS on the routed database (timing classes of ``5_2_route``):
13 are register paths, 12 of them from ``u_lsu.res_valid`` into the crossbar's operand and hold
registers (worst +69.0 ps); six are clock-gate enables of op-queue entries and LSU address
gates (worst +69.3 ps, from ``u_issue.rtab_q[9]``); one is the port path ``rst_n`` to
``u_axi.s_axi_rdata[12]`` (+122.6 ps). Worst by class over every endpoint: register +69.0 ps,
clock-gate enable +69.3 ps, port +122.6 ps, SRAM input +607.6 ps, SRAM output +973.8 ps.

Release run
-----------

``signoff run --release`` on this run's databases had not ended when the machine was replaced,
and its build folder was lost. Run 13 (``13-release.rst``) repeats this run at the same commit,
figure for figure, and carries the release verdict.

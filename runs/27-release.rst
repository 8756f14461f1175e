Run 27: release 1.3, fill and drain order and counters in their own cycle
=========================================================================

Two faults were found at the ports of release 1.2, after the RTL freeze and its layout.

- A drain could return the old word although a fill of that word had been accepted with it or
  before it, and a fill could pass an older drain of its word. The fill queue and the drain
  queue were granted independently: a drain yielded only to a fill granted in its bank in the
  same cycle, so it passed a fill of its word still waiting behind another fill, and a drain
  that had waited ``FILL_LIMIT`` cycles and longer than the fill head took the bank ahead of
  the fill of its word as soon as that fill reached the head. A fill, which goes before a
  drain, passed an older queued drain of its word in the same way. With the LSU idle the order
  held.
- ``ALU_BEATS`` counted a beat one cycle after it entered the ALU pipe (``busy_beat <=
  beat_valid`` in ``vpu_alu``), so a ``COUNT_CLEAR`` in the cycle after a beat dropped it.
  ``OPS`` and ``STALLS`` had the same one-cycle lag, which run 26 had mended as a metal-only ECO
  on release 1.2's database.

Both need a change in the RTL, so they went into one repair (``8fba49f``) and one new layout
rather than a metal-only ECO.

The repair
----------

- Each entry of the two-entry fill and drain queues marks the entries of the other queue that
  hold its word and were accepted before it (a fill counts as first when both are accepted in
  one cycle), and is not granted until they are. ``drain_first`` applies only to a drain with
  no such fill ahead. Four two-bit marks and the address compares on the port side.
- ``vpu_alu`` drives ``busy_beat`` from ``beat_valid`` directly, as ``vpu_mac`` drives its own
  from S0.
- ``vpu_issue`` drives ``ev_op_issued`` and ``ev_stall`` from the issue decision, the RTL change
  of ``eco/ops_stalls.patch``.
- The other events were read for the same lag. ``CYCLES`` counts every cycle, ``MAC_BEATS``
  takes S0's own beat, and ``LSU_BUSY`` is the LSU's state register, high in exactly the cycles
  in which it holds a started op. ``ev_illegal`` and ``ev_chain`` reach ``ERROR`` and
  ``CHAIN_LATENCY``, not counters, and keep their timing, which the interface gives.

The testbench gained two checks (``c8d19b2``), each run on the RTL of ``b2fe148`` and of
``8fba49f``:

.. list-table::
   :header-rows: 1

   * - check
     - cases
     - release 1.2 RTL
     - repaired RTL
   * - ``fill_drain_order`` in ``+test=fill``: fill and drain of one word at, before and after
       the same edge, behind bursts of other fills and drains, with four threads keeping the
       LSU busy, at ``FILL_LIMIT`` 0, 1, 16 and 64
     - 576 cases, 1,440 drain answers
     - 66 fail (7 at the fill's edge, 2 after it, 57 before it)
     - pass
   * - ``count_clear_beats`` in ``+test=axi``: a ``VADD`` taken at X-10 to X+2 around a
       ``COUNT_CLEAR`` taken at shared edge X, then ``ALU_BEATS``; the same with ``VMUL`` and
       ``MAC_BEATS``
     - 26 trials
     - ``0 0 0 0 1 2 2 ...`` against ``0 0 0 0 0 1 2 ...``, 2 fail; ``MAC_BEATS`` passes
     - pass

The existing ``count_clear_stop`` task, taken from the patch, fails four times on the release
1.2 RTL and passes on the repair.

The run
-------

The flow ran in a clean clone of ``8fba49f`` with ``make handoff NUM_CORES=12`` (1 h 17 min,
peak 22.3 GB, alone on the machine). The clone was then brought to ``cc29380``, which changes
only the testbench, documents and the ECO's place in the Makefile, so every stage's content
hash stayed the same and no stage ran again, and ``make signoff RECORD=1 NUM_CORES=12
SIGNOFF_CORES=12`` ran ``signoff`` and the project checks in 28 min::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed. ``record`` wrote the clone's ``runs/signoff.csv``, taken into the
repository with this record.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 47,063
     -
     -
     - 526 more than release 1.2
   * - stitch (spares in)
     - 47,085
     - +135.1
     - +13.0
     - 90 clusters
   * - placed
     - 47,675
     - +117.9
     - +13.0
     -
   * - clock tree
     - 49,799
     - +42.6
     - +4.6
     - ``u_lsu.hold_wanted_q`` into an op-queue gate enable
   * - global route
     - 50,611
     - +24.2
     - +9.1
     -
   * - detailed route
     - 50,611
     - +50.9 (extracted)
     - +3.7 (extracted)
     - 0 violations after 41 min
   * - ECO
     - 50,611
     - +50.7 (extracted)
     - +3.7 (extracted)
     - 5,895 SLVT cells made LVT, 14 taken back; no repair needed, wires kept

The routed database met setup above the stage's 35 ps and hold, so the ECO stage changed only
threshold voltages.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 27
     - run 23 (release 1.2)
   * - setup at SS
     - +25 ps
     - +49.1 ps
     - +49.3 ps
   * - hold at FF
     - 0
     - +5.0 ps
     - +5.4 ps
   * - ``clk`` insertion and skew at SS (project check, SPEF read back)
     - 350 and 80 ps
     - 315.0 and 70.1 ps
     - 308.8 and 74.0 ps
   * - ``s_axi_aclk`` insertion and skew at SS
     - 350 and 80 ps
     - 280.7 and 7.5 ps
     - 306.2 and 5.4 ps
   * - west port budget, setup and hold (``make port-margins``)
     - 500 ps
     - +159.1 and +13.4 ps
     - +173.6 and +21.0 ps
   * - north port budget
     - 625 ps
     - +50.7 and +13.7 ps
     - +46.1 and +34.2 ps
   * - AXI port budget
     - 1,000 ps
     - +1,125.7 and +14.0 ps
     - +1,082.3 and +13.0 ps
   * - port-register offset of ``clk``
     - 62.5 ps
     - 21.7 ps
     - 39.7 ps
   * - static IR drop
     - 2.5%
     - 1.88% (estimate)
     - 1.52%
   * - SLVT share
     - 28%
     - 2.04%
     - 2.14%
   * - clock-pin slew at TT
     - 60 ps
     - 38.6 ps
     - 50.9 ps
   * - accumulate loop at SS, 640 registers
     - 0 ps
     - +140.5 ps, 17 cells deep
     - +202.9 ps, 18
   * - load to chain, MAC busy
     - 8 cycles, 85%
     - 6 cycles, 100.0%
     - 6, 100.0%
   * - power the design controls at TT, workload
     - 10.3 mW
     - 9.54 mW (estimate), 0.09 mW of it the spares
     - 9.52 mW
   * - ``clock_power_mw``
     - 3.5 mW
     - 2.67 mW (estimate)
     - 2.76 mW
   * - ``power_mw``
     -
     - 56.10 mW (estimate)
     - 56.08 mW
   * - spare cells
     - 2%
     - 906 spares and 90 ties, 120.3 um2, 1.58%; reach 21.0 to 23.0 um, AXI flip-flops 17.9 um
     - 876 and 87, 1.54%
   * - cells after synthesis and routing, cell area
     -
     - 47,063 and 50,611, 7,602.6 um2
     - 46,537 and 50,194, 7,561.8 um2

Coverage is 99.79% of lines and 99.82% of branches; the far reservations' reset branch
(``rtl/vpu_issue.sv``, line 1076) is still not reached. The mutants are 30 of 30 and 19 of 20
in control logic, with 106 (a register-file bank's ``write_valid_q`` stuck at 1) surviving as
before. The scan chains hold 9,410 flip-flops in eight chains (seven of 1,331 or 1,332 and one of
87), and the scan flush found no fault.

Worst paths
-----------

Setup at SS: ``drain_req_valid`` into ``u_lsu.drain_req_ready`` (+49.1 ps), then ``fill_valid``
into ``u_lsu.hold_wanted_q``. Both are north-port inputs, and the repair's address compares sit
on the port side beside them. Hold at FF: ``scan_in[7]`` into ``spare_88_axi_flop_0/SI``
(+5.0 ps), a scan input into a spare AXI flip-flop.

Release run
-----------

After ``make port-margins``, ``make power-table``, ``make picture-final`` and ``make
clock-tree-cells``, ``signoff run signoff/vpu.toml --release -j 12`` on run 27's databases gave::

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 25 minutes, with ``record`` passing 16 of 16 items against the renewed ``runs/signoff.csv``.

Run 28, a clean run of the final commit
---------------------------------------

Run 27's flow was built at ``8fba49f`` and judged at ``cc29380``. Run 28 is ``make signoff
RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of ``a83af2a``, which changes only
records and documents against ``cc29380``, started once and alone on the machine. It ran
through in 1 h 37 min (peak 22.1 GB) to the same verdict::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make stage-digests`` on both runs gave the same 19 sums: the synthesized netlist without
its source attributes, the routing guides, the DEF of every stage from ``2_1_scan`` to
``6_final`` and the GDS without its header dates. All 93 of ``signoff``'s figures are equal
except ``rtl_simulation_s``, a run time (1.644 and 1.773 s), the clone's ``runs/signoff.csv`` is
run 27's byte for byte, and the 55 figures of the project checks are equal. Both runs were on
one machine.

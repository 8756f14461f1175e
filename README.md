# Inhambane-VPU

Inhambane-VPU is the four-thread vector execution cluster of the modem's baseband, hardened as
one flat ASAP7 macro, `vpu`, for 800 MHz at SS. Decoded vector ops arrive on a 96-bit port,
each tagged with one of four threads, and run on complex Q1.15 vectors of 16 elements in a
complex multiply-accumulate pipe with 40-bit accumulators, an ALU and permute pipe, and a
load-store unit on an 8 KB data memory that the fabric fills and drains. The register file
holds eight vectors per thread in four 64x64 two-port macros, and the data memory is four
256x64 macros. An AXI4-Lite port at 400 MHz holds the control and performance registers.

![Routed block of run 10, registers coloured by unit](runs/10-release.png)

The block is **not signed off** against its specification. The RTL is frozen from commit
`988dc6a`, with one later change that a report called for (`RUN` registered in the issue unit,
commit `2060cc8`), and the outline is fixed at 163.688 x 130.950 um. Run 10, `make signoff
RECORD=1` from a clean clone of commit `8fd675e` with the locked copy beside it, ran through
once in 2 h 30 min and `signoff` gave SIGNOFF PASS (28 checks passed). The project's own
clock-tree check then failed: `clk` insertion is 373.8 ps and skew 93.2 ps at SS, against the
specification's 350 and 80 ps, and release 1.0 has not been made. The flow now balances the
tree on the global router's parasitics and gives detoured tree loads a repeater (see Open);
the clean run of this flow decides the item, so `signoff/pending` no longer lists it.

## Targets and results

Figures are from run 10 (`runs/10-release.rst`), the `make signoff RECORD=1` run of commit
`8fd675e` from a clean clone, timed by `signoff` with extracted parasitics, unless the row
names another run. The SRAM macros have typical-only views, so paths through them, power and
IR drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | setup WNS +41.2 ps | 10 |
| hold at FF | 0 ps | +3.1 ps; TT +18.2 ps, SS +32.0 ps | 10 |
| AXI clock, synchronous to the core clock | 2.5 ns | met in the same run | 10 |
| scan shift | 100 MHz | setup +7.38 ns; hold as in `func` | 10 |
| insertion delay, skew at SS | 350 ps, 80 ps | `clk` **373.8 ps** and **93.2 ps**, `s_axi_aclk` 287.2 ps and 1.8 ps (project check, SPEF read back; run 09: 418.5 and 153.0 ps) | 10 |
| port-register offset of `clk` from the mean | 62.5 ps | 29.6 ps at SS | 10 |
| west port budget (op input, scalar return, `rst_n`) | 500 ps | worst setup +129.2 ps, hold +20.0 ps | 10 |
| north port budget (fill, drain) | 625 ps | worst setup +98.8 ps, hold +19.1 ps | 10 |
| AXI port budget | 1,000 ps | worst setup +1,128.1 ps, hold +13.0 ps | 10 |
| outline, width to height | 1.25:1 | 1.2500, die 163.688 x 130.950 um (21,435 um2), frozen | 10 |
| starting utilization | 53% | 52.74% (project check 52.67%) | 10 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 DRC, LVS and routing checks pass | 10 |
| static IR drop per rail | 2.5% | 1.52% (estimate) | 10 |
| SLVT share of cells | 28% | 15.57% | 10 |
| clock-pin slew at TT | 60 ps | 32.1 ps | 10 |
| data slew | 320 ps (Liberty) | 288.1 ps at SS, on a logic pin | 10 |
| accumulate loop at SS, one cycle | 0 ps | +393.8 ps (SPEF read back), 17 cells deep, 640 registers with their RTL names in the RTL, the synthesized netlist and the final database | 10 |
| MAC busy share, sustained four-thread workload | 85% | 100.0% | bench `+test=workload`, run 10 |
| load to chain, no bank conflict | 8 cycles | 6 cycles | bench `+test=chain`, run 10 |
| planned size | 51,000 cells | 46,762 after synthesis, 51,483 placed | 10 |
| power at TT, sustained workload | | 58.75 mW (estimate) | 10 |

## Status

Closed:

- specification, interface, microarchitecture and integration notes, design review table (R1
  to R18);
- Python reference model with limit tests, and generated bench cases;
- RTL of every unit with unit benches, and the top-level testbench, whose twelve runs pass,
  with mutants (30 of 30, and 18 of 20 in control logic) and coverage (100% of lines and
  branches), both in CI; the `axi` test now checks when a `RUN` write reaches issue;
- constraints for `func` and `shift`, including the 30 ps clock-pin skew between `clk` and
  `s_axi_aclk` that the modem must hold;
- setup at SS: the `RUN` path that set run 07's worst path is gone; the worst endpoint is now
  an op-queue clock-gate enable at +41.2 ps, then the LSU's result tag into the crossbar at
  +51.6 ps (run 10);
- hold at FF: +3.1 ps in run 10 with no ECO needed; hold buffers after the tree went from
  5,223 (run 07) to 1,566 (run 09, chains stitched by clock-gate group) and 1,081 (run 10), and
  on the routed database from 6,839 to 2,886 and 2,690; the SRAM-input hold buffers fell from
  649 to 45 in run 10, with the SRAM clocks 63 to 69 ps ahead of the mean flip-flop;
- the scan-enable tree is built by design, and the worst data slew (288.1 ps in run 10) is not
  on it; the port-register offset is 29.6 ps against 62.5 ps (run 10);
- the congestion map comes from the global router's own gcell grid and is checked against its
  tables; `make timing-classes` classes setup endpoints and hold buffers;
- the hand-off views, each read back by the tool that consumes it (runs 09 and 10: LEF and
  both Liberty models read by OpenROAD, the netlist with each SPEF and each stand-alone SDC by
  OpenSTA, with the flow's own slack on `6_final`);
- the routed-database ECO stage: it now also takes off other nets' M1 and M2 wires over the
  cells that it adds, which left the new pins no access while kept fixed; on run 09's routed
  database it added 10 hold buffers, rerouted 68 nets (19 of its own, 5 split pin connections,
  45 over its new cells, no others) and ended with 0 violations in three iterations, hold
  +4.5 ps and setup +37.9 ps extracted, 45 minutes at 8 threads. Run 10 needed no ECO, and the
  stage kept its database as it was;
- the project's clock-tree and accumulate-loop checks now read the SPEF back before timing:
  extraction alone had left the timer with ideal wires, so run 09's records of 270.2 ps of
  insertion, 91.8 ps of skew and +533.7 ps on the accumulate loop were too good (418.5 ps,
  153.0 ps and +386.6 ps read properly);
- `signoff` on run 10, a clean run: SIGNOFF PASS, 28 checks passed (lock and goals among them);
  `record` wrote `runs/signoff.csv` from that run.

Open:

- the clock tree misses the specification: `clk` insertion 373.8 ps and skew 93.2 ps at SS
  against 350 and 80 ps (run 10; run 09 418.5 and 153.0 ps). The flow now takes the tree
  builder's delay buffers out and balances by the timer's arrivals, which put every flip-flop
  at 282.5 to 324.1 ps at the tree stage; routed, 458 LSU flip-flops behind two leaf buffers
  and the result gate came 47 to 51 ps later than that estimate, from a ten-load star, 11 to
  58 um across, that the tree builder's delay buffer had driven from beside the leaves. The global router's parasitics foresee the
  routed arrivals (correlation 0.977, 3.3 ps standard deviation on run 10) where the placement
  estimate that set the balance did not (0.371). Run 07's tree was never read with the SPEF
  back, so runs 09 and 10 are the two measured misses. A tree-stage trial that copied drivers
  for far buffer loads made the tree later (436 ps before balancing) and was not kept. The
  cause of the late branch is a detour: the global route reached three of the star's ten loads
  by a 45 um path south of a register file, partly on M3, with 170 ps of slew. The tree stage
  now routes the tree globally, gives tree loads that arrive over 25 ps after their net's
  earliest a repeater halfway to them, and balances on global-route parasitics, routing each
  round's buffers incrementally. On run 10's placement this put `clk` at 292.9 to 357.6 ps at
  the end of the global-route stage, where run 10 had 297.7 to 398.7 ps (both read with
  global-route parasitics, so estimates; run 10's routed arrivals were 23.5 ps earlier than its
  global-route ones). The clean run of this flow is the third attempt;
- the port-register offset has no designed margin: four attempts at clocking the port
  registers on purpose were worse than the tree builder's own result (run 08 record), and the
  29.6 ps of run 10 follow the tree;
- the SRAM clock buffers are still hung by tree level, not by arrival, so the SRAM-input hold
  depends on the tree (649 hold buffers in run 09, 45 in run 10);
- two control-logic mutants survive, a register-file write enable and a read enable stuck at
  1; both leave every port output unchanged (see the run 07 record);
- `OPS` and `STALLS` count their event one cycle late; the interface document now states it;
- the wire-decoding loops of the ECO stage repeat one pattern twice (`duplicates`), kept as
  they are since run 10 ran them;
- release 1.0 is not made, since the block misses the clock-tree limits of its specification.

## Test command

```
make ci
```

It runs the model's tests and the unit benches, then side by side the testbench through
`signoff run --only lock,design,bench,mutants,coverage` (7 cores) and the flow through global
placement (6 cores) with its stage checks, our floorplan and scan check with its failing input,
`signoff run --early` on the placed database, and the project checks on their failing inputs.
`bash .ci/run` installs what CI needs and runs the same command. With an empty `HOME` in a
clean clone of commit `f48ac88`, with the locked copy beside it, it passed in 1,012 s (16.9
minutes), against the aim of 20, while a release run's global and detailed routing took eight
further cores; the mutants (881 s) set the time. Commit `e998394` took 1,139 s (19.0
minutes) the same way, beside a three-thread project check, under the aim by one minute.
Commit `71fc840` had taken 1,150 s.

Other targets:

| target | builds |
|---|---|
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the stage databases in `build/flow` |
| `make gds` | the GDS, streamed by KLayout with the platform's layer map |
| `make handoff` | the hand-off views, each read back: GDS, LEF, Liberty for `func` at SS and FF (one corner a session), SPEF at SS and FF, the scan-stitched netlist with its chain and order files, and stand-alone SDC for `func` and `shift`; `make test-handoff` feeds the read-back bad views |
| `make signoff` | every stage from a clean checkout, the hand-off views, `signoff run` and the checks below; `RECORD=1` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on whatever has been built |
| `make picture`, `congestion` | the placement picture, and the congestion map from the global router's own gcell grid |
| `make timing-classes CLASSES_STAGE=...` | setup endpoints by class at SS and hold buffers by the path they repair |
| `make port-margins` | worst setup at SS and hold at FF through each port group, after `signoff` |

The project's own checks, each failing when it cannot run and seen to fail on a bad input:
scan flush through every chain (`checks/scan_flush.py`), four-state outputs after each reset
in Icarus (`checks/four_state.py`), SLVT share (`checks/slvt_share.py`), utilization of the
outline (`checks/utilization.tcl`), insertion delay and skew at each corner
(`checks/clock_tree.tcl`), the accumulate loop's slack, depth and register names and count at
SS (`checks/accumulate_loop.tcl`) and load-to-chain latency (`checks/load_chain.py`).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools of the
chip machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module in
`$PYTHON_EXE`, and Python 3 with pytest.

## Layout

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros and the register-file Liberty generator |
| `tb/` | the top-level testbench |
| `tests/` | model tests, unit benches, check tests and their inputs |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings, the Tcl stages and the hand-off and report scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, integration notes and design review |
| `runs/` | run records and the runs table |

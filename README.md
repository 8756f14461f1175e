# Inhambane-VPU

Inhambane-VPU is the four-thread vector execution cluster of the modem's baseband, hardened as
one flat ASAP7 macro, `vpu`, for 800 MHz at SS. Decoded vector ops arrive on a 96-bit port,
each tagged with one of four threads, and run on complex Q1.15 vectors of 16 elements in a
complex multiply-accumulate pipe with 40-bit accumulators, an ALU and permute pipe, and a
load-store unit on an 8 KB data memory that the fabric fills and drains. The register file
holds eight vectors per thread in four 64x64 two-port macros, and the data memory is four
256x64 macros. An AXI4-Lite port at 400 MHz holds the control and performance registers.

![Routed block, registers coloured by unit](runs/07-release.png)

The block is **not signed off**. The RTL is frozen from commit `988dc6a` with the outline of
163.688 x 130.950 um (core 161.514 x 128.790 um), and run 07 took it from a clean checkout
through every stage, the routed-database ECO included, to GDS, the hand-off views and a whole
`signoff` run. What is still short of its limits is listed below and in `signoff/pending`.

## Targets and results

Figures are from run 07 (`runs/07-release.rst`), the `make signoff` run on the frozen RTL
with the flow of commit `c1c0e1b`, timed by `signoff` with extracted parasitics. The SRAM
macros have typical-only views, so paths through them, power and IR drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | **setup WNS -7.0 ps on 1 endpoint**, TNS -7.0 ps | 07 |
| hold at FF | 0 ps | **-2.1 ps on 2 endpoints**; TT +10.4 ps | 07 |
| AXI clock, synchronous to the core clock | 2.5 ns | met in the same run | 07 |
| scan shift | 100 MHz | setup +7.42 ns; hold as in `func` | 07 |
| insertion delay, skew at SS | 350 ps, 80 ps | `clk` 245.1 ps and 65.8 ps, `s_axi_aclk` 196.5 ps and 0.0 ps | 07 |
| port-register skew of `clk` at SS | 62.5 ps | 62.3 ps | 07 |
| outline, width to height | 1.25:1 | 1.2500, die 163.688 x 130.950 um, frozen | 07 |
| starting utilization | 53% | 52.91% | 07 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 DRC, LVS and routing checks pass | 07 |
| static IR drop per rail | 2.5% | VDD 1.52%, VSS 1.49% (estimate) | 07 |
| SLVT share of cells | 28% | 14.05% | 07 |
| clock-pin slew at TT | 60 ps | 43.0 ps | 07 |
| data slew | 320 ps (Liberty) | 309 ps at FF | 07 |
| accumulate loop at SS, one cycle | 0 ps | +513.8 ps, 17 cells deep, registers keep their names | 07 |
| MAC busy share, sustained four-thread workload | 85% | 100.0% | bench `+test=workload` |
| load to chain, no bank conflict | 8 cycles | 6 cycles | bench `+test=chain` |
| planned size | 51,000 cells | 47,224 after synthesis, 55,700 after global routing | 07 |

## Status

Closed:

- specification, interface and microarchitecture notes, design review table (R1 to R18);
- Python reference model with limit tests, and generated bench cases;
- RTL of every unit with unit benches, frozen from commit `988dc6a`, and the top-level
  testbench, whose twelve runs pass, with mutants (30 of 30, and 18 of 20 in control logic)
  and coverage (100% of lines and branches), both in CI;
- constraints for `func` and `shift`, including the 30 ps clock-pin skew between `clk` and
  `s_axi_aclk` that the modem must hold;
- the flow from synthesis to GDS and the hand-off views, run by `make signoff` from a clean
  checkout in run 07; a second whole `signoff` run on its databases gave SIGNOFF OPEN with 28
  checks passing, among them electrical, clocks and IR drop, which failed in run 06, and only
  `slack` open; `runs/signoff.csv` holds the recorded figures;
- every project check passes on run 07's final database.

Open (see `signoff/pending`):

- setup at SS on one path from `u_csr.run` across the die to an op-queue clock-gate enable,
  which the final global route lengthened after setup repair, and hold at FF on two endpoints
  of the port `drain_req_addr[0]`; the global route stage now repairs setup on its final route
  too (+4.9 ps at global route on run 07's tree database, commit `c86138a`), but no run has
  routed it yet;
- the routed-database ECO stage (`flow/eco.tcl`, `make eco`) repairs those three, but its
  detailed route ended with 892 spacing violations between clock-gate root nets and the rails,
  so it is not in the chain;
- port-register skew of `clk` passes by 0.2 ps only;
- port registers at the channel mouths are kept there only by soft blockages, not placed by
  script;
- two control-logic mutants survive, a register-file write enable and a read enable stuck at
  1; both leave every port output unchanged (see the run 07 record);
- the congestion map at global route is an estimate from the guides;
- CI takes about 26 minutes, against an aim of 20, mostly in mutants and coverage.

The outline is frozen at die 163.688 x 130.950 um and core 161.514 x 128.790 um, and joins
the specification's limits at RTL freeze.

## Test command

```
make ci
```

It runs the model's tests, the unit benches, the testbench through `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with its stage checks,
our floorplan and scan check with its failing input, `signoff run --early` on the placed
database, and the project checks on their failing inputs. `bash .ci/run` installs what CI needs
and runs the same command.

Other targets:

| target | builds |
|---|---|
| `make place`, `cts`, `grt`, `route`, `final` | the stage databases in `build/flow` |
| `make eco` | the routed-database ECO stage, outside the chain (see Status) |
| `make gds` | the GDS, streamed by KLayout with the platform's layer map |
| `make handoff` | GDS, LEF, Liberty at SS and FF (one corner a session), netlist, SPEF and SDC |
| `make signoff` | every stage from a clean checkout, the hand-off views, `signoff run` and the checks below; `RECORD=1` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on whatever has been built |
| `make picture`, `congestion` | the placement picture and the congestion map at global route |

The project's own checks, each failing when it cannot run and seen to fail on a bad input:
scan flush through every chain (`checks/scan_flush.py`), four-state outputs after each reset
in Icarus (`checks/four_state.py`), SLVT share (`checks/slvt_share.py`), utilization of the
outline (`checks/utilization.tcl`), insertion delay and skew at each corner
(`checks/clock_tree.tcl`), the accumulate loop's slack, depth and register names at SS
(`checks/accumulate_loop.tcl`) and load-to-chain latency (`checks/load_chain.py`).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools of the
chip machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and
Python 3 with pytest.

## Layout

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros and the register-file Liberty generator |
| `tb/` | the top-level testbench |
| `tests/` | model tests, unit benches, check tests and their inputs |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture and design review |
| `runs/` | run records and the runs table |

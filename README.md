# Inhambane-VPU

Inhambane-VPU is the four-thread vector execution cluster of the modem's baseband, hardened as
one flat ASAP7 macro, `vpu`, for 800 MHz at SS. Decoded vector ops arrive on a 96-bit port,
each tagged with one of four threads, and run on complex Q1.15 vectors of 16 elements in a
complex multiply-accumulate pipe with 40-bit accumulators, an ALU and permute pipe, and a
load-store unit on an 8 KB data memory that the fabric fills and drains. The register file
holds eight vectors per thread in four 64x64 two-port macros, and the data memory is four
256x64 macros. An AXI4-Lite port at 400 MHz holds the control and performance registers.

![Placed block, registers coloured by unit](runs/04-placement-one-lane.png)

The block is **not signed off**. This release holds the RTL, testbench, constraints and the
flow through detailed placement. Clock tree, routing, GDS and a whole `signoff` run come next.

## Targets and results

Figures are from commit `a8a5769` and the runs named. Timing before the clock tree uses ideal
clocks and the typical-only SRAM views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | WNS +87.2 ps, TNS 0 after detailed placement (estimate) | `runs/04-placement-one-lane.rst` |
| hold at FF | 0 ps | not run | |
| AXI clock, synchronous to the core clock | 2.5 ns | timed with the core clock in the same run | `runs/04-placement-one-lane.rst` |
| scan shift | 100 MHz | constraints checked by `signoff --early`, not timed after placement | |
| insertion delay, skew at SS | 350 ps, 80 ps | not run (no clock tree yet) | |
| outline, width to height | 1.25:1 | 1.2500, die 163.69 x 130.95 um | `runs/04-placement-one-lane.rst` |
| starting utilization | 53% | 52.92% | `runs/04-placement-one-lane.rst` |
| signal layers | M1 to M7 | not routed yet | |
| static IR drop per rail | 2.5% | not run | |
| SLVT share of cells | 28% | 14.0% after placement | `runs/04-placement-one-lane.rst` |
| MAC busy share, sustained four-thread workload | 85% | 100.0% | bench `+test=workload` |
| load to chain | 8 cycles | 6 cycles | bench `+test=chain` |
| planned size | 50,000 cells | 47,186 after synthesis, one MAC lane | `runs/02-mac-lanes.rst` |

## Status

Closed:

- specification, interface and microarchitecture notes, design review table;
- Python reference model with limit tests, and generated bench cases;
- RTL of every unit with unit benches, and the top-level testbench, whose twelve runs pass;
- constraints for `func` and `shift`, and the flow from synthesis to detailed placement,
  with stage checks and our own floorplan and scan check.

Open (see `signoff/pending`):

- clock tree, routing, GDS, parasitics and every `signoff` check that needs them;
- hold at FF, the clock-tree insertion and skew, IR drop, and the scan mode's timing;
- the crossbar's congestion, which is judged at global route.

## Test command

```
make ci
```

It runs the model's tests, the unit benches, the testbench through `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its stage checks, our
floorplan and scan check with its failing input, `signoff run --early` on the placed database,
and the project checks on their failing inputs. `bash .ci/run` installs what CI needs and runs
the same command. `make place` builds the placed database and `make picture` its picture.
`make checks` runs the project's own checks on whatever has been built.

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

# Inhambane-VPU

Inhambane-VPU is the four-thread vector execution cluster of the modem's baseband, hardened as
one flat ASAP7 macro, `vpu`, for 800 MHz at SS. Decoded vector ops arrive on a 96-bit port,
each tagged with one of four threads, and run on complex Q1.15 vectors of 16 elements in a
complex multiply-accumulate pipe with 40-bit accumulators, an ALU and permute pipe, and a
load-store unit on an 8 KB data memory that the fabric fills and drains. The register file
holds eight vectors per thread in four 64x64 two-port macros, and the data memory is four
256x64 macros. An AXI4-Lite port at 400 MHz holds the control and performance registers.

![Routed block of run 12, registers coloured by unit](runs/12-release.png)

The block is signed off against its specification by run 12: `make signoff RECORD=1` from a
clean clone of commit `dac7c22`, with the locked copy beside it, ran through once in 2 h 41 min,
`signoff` gave SIGNOFF PASS (28 checks passed), every project check passed, and
`signoff/pending` is empty. The RTL is frozen from commit `988dc6a`, with one later change that
a report called for (`RUN` registered in the issue unit, commit `2060cc8`), and the outline is
fixed at 163.688 x 130.950 um. Run 13 repeated run 12 at the same commit on the machine that
replaced run 12's, figure for figure, and `signoff run --release` on run 13's databases gave
SIGNOFF PASS: that is release 1.0. Main has moved on towards release 1.1 (lower power at the
same outline and clock, see Release 1.1): run 16, a clean run of its flow, met every power and
timing target on its databases but stopped at the hand-off read-back, so main is not signed
off.

## Targets and results

Figures are from run 12 (`runs/12-release.rst`), the `make signoff RECORD=1` run of commit
`dac7c22` from a clean clone, timed by `signoff` with extracted parasitics, unless the row
names another run. The SRAM macros have typical-only views, so paths through them, power and
IR drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | setup WNS +69.0 ps | 12 |
| hold at FF | 0 ps | +4.9 ps; TT +16.9 ps, SS +32.2 ps | 12 |
| AXI clock, synchronous to the core clock | 2.5 ns | met in the same run | 12 |
| scan shift | 100 MHz | setup +7.38 ns; hold as in `func` | 12 |
| insertion delay, skew at SS | 350 ps, 80 ps | `clk` 333.6 ps and 61.4 ps, `s_axi_aclk` 284.4 ps and 1.9 ps (project check, SPEF read back; run 10: `clk` 373.8 and 93.2 ps) | 12 |
| port-register offset of `clk` from the mean | 62.5 ps | 16.1 ps at SS | 12 |
| west port budget (op input, scalar return, `rst_n`) | 500 ps | worst setup +125.1 ps, hold +24.7 ps | 12 |
| north port budget (fill, drain) | 625 ps | worst setup +130.3 ps, hold +19.9 ps | 12 |
| AXI port budget | 1,000 ps | worst setup +1,127.7 ps, hold +12.0 ps | 12 |
| outline, width to height | 1.25:1 | 1.2500, die 163.688 x 130.950 um (21,435 um2), frozen | 12 |
| starting utilization | 53% | 52.74% (project check 52.67%) | 12 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 DRC, LVS and routing checks pass | 12 |
| static IR drop per rail | 2.5% | 1.52% (estimate) | 12 |
| SLVT share of cells | 28% | 15.75% | 12 |
| clock-pin slew at TT | 60 ps | 49.6 ps | 12 |
| data slew | 320 ps (Liberty) | 278.3 ps at SS, on a logic pin | 12 |
| accumulate loop at SS, one cycle | 0 ps | +394.7 ps (SPEF read back), 17 cells deep, 640 registers with their RTL names in the RTL, the synthesized netlist and the final database | 12 |
| MAC busy share, sustained four-thread workload | 85% | 100.0% | bench `+test=workload`, run 12 |
| load to chain, no bank conflict | 8 cycles | 6 cycles | bench `+test=chain`, run 12 |
| planned size | 51,000 cells | 46,762 after synthesis, 50,809 placed | 12 |
| power at TT, sustained workload | | 58.71 mW (estimate) | 12 |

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
- setup at SS: the `RUN` path that set run 07's worst path is gone; the worst endpoints are now
  the LSU's result valid into the crossbar at +69.0 ps and an op-queue clock-gate enable at
  +69.3 ps (run 12);
- hold at FF: +4.9 ps in run 12 with no ECO needed; hold buffers after the tree went from
  5,223 (run 07) to 1,566 (run 09, chains stitched by clock-gate group), 1,081 (run 10) and
  1,097 (run 12), and on the routed database from 6,839 to 2,886, 2,690 and 2,029 (run 12); the
  SRAM-input hold buffers fell from 649 (run 09) to 45 (run 10) and 1 (run 12), with the SRAM
  clocks 80 to 97 ps ahead of the mean flip-flop;
- the clock tree: the tree builder's delay buffers are taken out, the trunk is upsized, far
  sinks hang on copies of their drivers, the tree is routed globally inside its stage, tree
  loads that a detour makes late get a repeater, and the balance reads global-route
  parasitics. Run 12 reads 333.6 ps of insertion and 61.4 ps of skew at SS, against 350 and
  80 ps; runs 09 and 10 had missed (418.5 and 153.0 ps, 373.8 and 93.2 ps);
- the scan-enable tree is built by design, and the worst data slew (278.3 ps in run 12) is not
  on it; the port-register offset is 16.1 ps against 62.5 ps (run 12);
- the congestion map comes from the global router's own gcell grid and is checked against its
  tables; `make timing-classes` classes setup endpoints and hold buffers;
- the hand-off views, each read back by the tool that consumes it (runs 09, 10 and 12: LEF and
  both Liberty models read by OpenROAD, the netlist with each SPEF and each stand-alone SDC by
  OpenSTA, with the flow's own slack on `6_final`);
- the routed-database ECO stage: it also takes off other nets' M1 and M2 wires over the cells
  that it adds, which left the new pins no access while kept fixed; on run 09's routed database
  it added 10 hold buffers, rerouted 68 nets (19 of its own, 5 split pin connections, 45 over
  its new cells, no others) and ended with 0 violations in three iterations, hold +4.5 ps and
  setup +37.9 ps extracted, 45 minutes at 8 threads. Runs 10 and 12 needed no ECO, and the
  stage kept their databases as they were;
- the project's clock-tree and accumulate-loop checks read the SPEF back before timing:
  extraction alone had left the timer with ideal wires, so run 09's records of 270.2 ps of
  insertion, 91.8 ps of skew and +533.7 ps on the accumulate loop were too good (418.5 ps,
  153.0 ps and +386.6 ps read properly);
- `signoff` on run 12, a clean run: SIGNOFF PASS, 28 checks passed (lock and goals among them);
  `record` wrote `runs/signoff.csv` from that run. Run 13, the same run of the same commit on
  a new machine, gave the same verdict and the same `runs/signoff.csv`, byte for byte;
- release 1.0: `signoff run --release` on run 13 gave SIGNOFF PASS, 29 checks passed (see
  Release 1.0).

Open:

- the port-register offset has no designed margin: four attempts at clocking the port
  registers on purpose were worse than the tree builder's own result (run 08 record), and the
  16.1 ps of run 12 follow the tree;
- the SRAM clock buffers are still hung by tree level, not by arrival, so the SRAM-input hold
  depends on the tree (649 hold buffers in run 09, 45 in run 10, 1 in run 12);
- the clock-pin slew rose from 32.1 ps (run 10) to 49.6 ps (run 12), 10.4 ps under its limit,
  on a flip-flop of the crossbar's scalar group; the tree stage does not yet bound it;
- the clock balance leaves nodes up to one balance step (about 24 ps) early, and a full global
  route moved some tree groups by up to 30 ps against the stage's incremental routes (run 11
  record): that sets most of the 61.4 ps of skew;
- two control-logic mutants survive, a register-file write enable and a read enable stuck at
  1; both leave every port output unchanged (see the run 07 record). `signoff` simulates each
  mutant as one flat netlist written by Yosys, in which the bench can watch only the ports, so
  a bench check on register-file accesses cannot reach them; `signoff run --only mutants` at
  commit `e3bb844` drew the same two survivors (30 of 30, 18 of 20 in control logic);
- `OPS` and `STALLS` count their event one cycle late; the interface document now states it;
- the wire-decoding loops of the ECO stage repeat one pattern twice (`duplicates`), kept as
  they are since runs 10 and 12 ran them.

## Release 1.0

Release 1.0 is built from commit `dac7c22`, tagged `v1.0`. Runs 12 and 13 signed it off: each
was `make signoff RECORD=1` in a clean clone of that commit, with the locked copy beside it,
started once and not restarted, to SIGNOFF PASS with every project check passing and
`signoff/pending` empty. Run 13, on the machine that replaced run 12's, repeated run 12 figure
for figure (`runs/13-release.rst`). `signoff run signoff/vpu.toml --release -j 8` on run 13's
databases gave:

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judged `record` too: `runs/signoff.csv` agreed with the run in all 16 items.

What is closed and what is open is listed under Status: every target of the table above is
met, and the open items are margins and methods, none of them a miss. The figures that rest
on the SRAM macros' typical-only views (paths through the macros, power and IR drop) are
estimates. Commits after `dac7c22` change only records and documents, unless their messages
say otherwise.

To rebuild it, with the tools below, and the locked copy of the limits beside the checkout for
`lock`:

```
git checkout v1.0
make signoff
```

`make signoff` builds every stage from the RTL, writes the hand-off views (`make handoff`) and
runs `signoff` and the project's checks; on eight threads it took 2 h 41 min in run 12 and
3 h 50 min on run 13's slower machine. `signoff run signoff/vpu.toml --release` then judges the
result.

## Release 1.1, in progress

Release 1.1 must lower the power that the design controls (`power_mw` less `macro_power_mw`,
on the unchanged workload at TT) to 10.3 mW at most and `clock_power_mw` to 3.5 mW at most, and
keep every target above at the same outline and clock, with setup at SS at least +25 ps. The
testbench and its cases are locked for this work, and `macros/` is unchanged against release
1.0's commit `dac7c22`. Release 1.0's 58.71 mW are 46.56 mW of SRAM models and the
specification's SRAM power, and 12.15 mW of placed cells, 4.70 mW of them the clock network
(`runs/14-power-trials.rst`).

Three attempts went into the flow, each with its trial first:

1. the clock tree built for power (`3502be5`): leaves of 24 flip-flops, no dummy loads, gates
   that drive their leaves, BUFx16f only ahead of the gates, and on the final global route a
   pass that takes balance buffers out or sizes tree cells up until every flip-flop arrives by
   335 ps at SS (`0cd263a`);
2. six clock gates on 508 free-running flip-flops of the issue unit (`4c65086`), reviewed first
   (R19 to R23);
3. power recovery on the routed database (`bc80393`): SLVT cells with 80 ps of setup slack made
   LVT, taken back on any endpoint under 50 ps of setup or 3 ps of hold slack.

Run 16 (`runs/16-release.rst`) is `make signoff RECORD=1` in a clean clone of `bc80393`. It
stopped after 2 h 34 min at the hand-off read-back, which found the flow's fast-corner setup,
taken with both corners loaded, 1.3 ps off a stand-alone read of the views; commit `9ae1e51`
takes the flow's figures from one session a corner. `signoff run` on run 16's databases, not a
sign-off, passed every check but `record`, which compares with release 1.0's figures:

| target | limit | release 1.0 (run 13) | run 16 |
|---|---|---|---|
| power the design controls (estimate) | 10.3 mW | 12.15 mW | 9.17 mW |
| clock network power (estimate) | 3.5 mW | 4.70 mW | 2.63 mW |
| `power_mw` (estimate) | | 58.71 mW | 55.73 mW |
| setup at SS | +25 ps | +69.0 ps | +54.1 ps |
| hold at FF | 0 ps | +4.9 ps | +3.6 ps |
| `clk` insertion and skew at SS | 350 ps, 80 ps | 333.6 and 61.4 ps | 309.4 and 60.4 ps |
| SLVT share | 28% | 15.75% | 2.32% |
| accumulate loop at SS | 0 ps | +394.7 ps | +227.2 ps |
| cells after synthesis, placement, routing | | 46,762, 50,809 placed | 46,537, 46,119, 48,650 |
| routed cell area | | 7,715.9 um2 | 7,400.3 um2 |

Port budgets, IR drop (1.51%), load to chain and MAC busy are met as well, and every project
check passed on run 16's databases.

Run 17 (`runs/17-clean-run.rst`) is `make signoff RECORD=1` in a clean clone of `ce8c9b4`, on
the machine that replaced run 16's. It ended with status 0 after 1 h 30 min: SIGNOFF PASS (28
passed), every project check passed, 9.19 mW controlled by the design, 2.63 mW of clock power,
hold +5.8 ps at FF and `clk` 310.2 and 55.9 ps of insertion and skew. Its global route differed
from run 16's, and setup at SS came out at +17.6 ps, under the +25 ps target, on 33 endpoints
that all start at `u_lsu.hold_wanted_q`, whose routed slack the ECO stage did not repair
because it was positive. Commit `6e11fb6` makes the ECO's setup repair aim for 35 ps. Run 17 is
therefore not the release. Run 18, the clean run of `6e11fb6`, was stopped by the kernel in the
ECO's detailed route, out of memory beside a trial; run 19, of `a3154eb`, started at 17:36 with
nothing beside it. Open before release 1.1:

- the ECO stage's guard against rerouted nets that it did not take off (FLW-0117): a trial of
  `6e11fb6`'s ECO on run 17's routed database repaired setup to +58.6 ps before the reroute,
  routed with 0 violations and then stopped on 8 such nets (`runs/17-clean-run.rst`); run 19
  may meet it too;
- a clean run of `6e11fb6` or later that completes (run 19), then `make port-margins`, `signoff run --release`,
  the record with `runs/signoff.csv` renewed, the hand-off views and the integration notes'
  figures from that run, and the tag;
- the hand-off constraints, rebuilt on run 16's database but not yet from a clean run: run 16's,
  one file a mode resolved before the SPEF, read -3.1 ps of hold in `shift` at FF where
  `signoff` reads +3.6 ps. They are now written for each mode and corner after that corner's
  SPEF (`50cd5a9`), and `shift` refers its ports to `func`'s register (`584dc83`), since OpenSTA
  passes no rising edge through a clock gate whose SE is held at 1 and so drops the gated
  registers from the mean in `shift`. On run 16's build `make handoff` then reads `func` equal to
  `signoff` at both corners (hold +20.4 and +3.6 ps) and `shift` +20.4 and +6.3 ps; a plain
  OpenSTA read of `shift` still leaves the gated registers untimed, which the integration notes
  must say;
- the integration notes' hand-off table, which still lists one constraints file a mode (release
  1.0's views);
- the coverage of the far reservations' reset branch, which no locked bench run reaches
  (99.78% of lines and 99.81% of branches on run 16);
- the latency pass's resize step has only been exercised in a trial (a 322 ps limit on run
  14's database); run 16 and its trial needed only balance buffers out.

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
Commit `71fc840` had taken 1,150 s. On the slower machine of run 13, whose detailed routing
took 1.65 times run 12's, commit `b08d5d8` passed the same way, alone on the machine, in 1,487 s
(24.8 minutes), over the aim; the mutants (1,289 s) set the time there too. `make ci` itself
(not `.ci/run`, so without its installs) passed at commit `b74999f` in a clean clone with an
empty `HOME`, alone on the machine, in 1,362 s (22.7 minutes); the mutants took 1,172 s.

Other targets:

| target | builds |
|---|---|
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the stage databases in `build/flow` |
| `make gds` | the GDS, streamed by KLayout with the platform's layer map |
| `make handoff` | the hand-off views, each read back: GDS, LEF, Liberty for `func` at SS and FF (one corner a session), SPEF at SS and FF, the scan-stitched netlist with its chain and order files, and stand-alone SDC for `func` and `shift` at each corner; `make test-handoff` feeds the read-back bad views |
| `make signoff` | every stage from a clean checkout, the hand-off views, `signoff run` and the checks below; `RECORD=1` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on whatever has been built |
| `make picture`, `picture-final`, `congestion` | the pictures of the placed and of the routed database, registers in their unit's colour, and the congestion map from the global router's own gcell grid |
| `make timing-classes CLASSES_STAGE=...` | setup endpoints by class at SS and hold buffers by the path they repair |
| `make port-margins` | worst setup at SS and hold at FF through each port group, after `signoff` |
| `make power-table` | the workload's power from the last `signoff` run by cell class, unit and threshold flavour, and the flip-flops behind each clock gate with its open fraction |
| `make clock-tree-cells TREE_STAGE=...` | the clock tree's buffers, gates and dummy loads of a stage by level, role and cell |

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

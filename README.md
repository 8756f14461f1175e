# Inhambane-VPU

Inhambane-VPU is the four-thread vector execution cluster of the modem's baseband, hardened as
one flat ASAP7 macro, `vpu`, for 800 MHz at SS. Decoded vector ops arrive on a 96-bit port,
each tagged with one of four threads, and run on complex Q1.15 vectors of 16 elements in a
complex multiply-accumulate pipe with 40-bit accumulators, an ALU and permute pipe, and a
load-store unit on an 8 KB data memory that the fabric fills and drains. The register file
holds eight vectors per thread in four 64x64 two-port macros, and the data memory is four
256x64 macros. An AXI4-Lite port at 400 MHz holds the control and performance registers.
The MAC pipe has one complex lane (`MAC_LANES = 1`) and takes 16 cycles for a 16-element
multiply-accumulate, half the planned rate, because synthesis gave 57,484 cells with two lanes
and 50,803 with one against the estimate of 50,000.

![Routed block of run 27, registers coloured by unit and spare cells in black](runs/27-release.png)

Release 1.3 is the current release: commit `cc29380`, signed off by run 27, a `make signoff
RECORD=1` whose flow ran in a clean clone of the RTL repair `8fba49f`, judged at `cc29380`
(which changes no stage's input), to SIGNOFF PASS (28 checks passed) with every project check
passing and `signoff/pending` empty; `signoff run --release` on its databases gave SIGNOFF PASS
as well (see Release 1.3), and run 28, a clean `make signoff RECORD=1` of `a83af2a`, repeated
it stage for stage. It keeps release 1.2's outline, clock, targets and spare cells, and repairs
two faults of the RTL: fills and drains of one word now keep their port order, and
every performance counter takes its event in the event's own cycle. Release 1.2, commit
`e08bb9e` (run 23), release 1.1, commit `98b84c3` (run 20), and release 1.0, commit `dac7c22`
(runs 12 and 13), stay buildable from their commits. The RTL is frozen from commit `988dc6a`,
with three later changes: `RUN` registered in the issue unit (`2060cc8`), which a report called
for, six clock gates in the issue unit for release 1.1 (`4c65086`), reviewed first (design
review rows R19 to R23), and the repair of release 1.3 (`8fba49f`).

## Targets and results

Figures are from run 27 (`runs/27-release.rst`), the `make signoff RECORD=1` run of release
1.3, timed by `signoff` with extracted parasitics, unless the row names another run; the last
column gives release 1.2's figure (run 23). The SRAM macros have
typical-only views, so paths through them, power and IR drop are estimates.

| target | limit | measured | run | release 1.2 |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | setup WNS +49.1 ps (target +25 ps) | 27 | +49.3 ps |
| hold at FF | 0 ps | +5.0 ps; TT +9.5 ps, SS +13.4 ps | 27 | +5.4 ps |
| AXI clock, synchronous to the core clock | 2.5 ns | met in the same run | 27 | met |
| scan shift | 100 MHz | setup +7.41 ns; hold as in `func` | 27 | +7.42 ns |
| insertion delay, skew at SS | 350 ps, 80 ps | `clk` 315.0 ps and 70.1 ps, `s_axi_aclk` 280.7 ps and 7.5 ps (project check, SPEF read back) | 27 | 308.8 and 74.0 ps, 306.2 and 5.4 ps |
| port-register offset of `clk` from the mean | 62.5 ps | 21.7 ps at SS | 27 | 39.7 ps |
| west port budget (op input, scalar return, `rst_n`) | 500 ps | worst setup +159.1 ps, hold +13.4 ps (`make port-margins`) | 27 | +173.6 and +21.0 ps |
| north port budget (fill, drain) | 625 ps | worst setup +50.7 ps, hold +13.7 ps | 27 | +46.1 and +34.2 ps |
| AXI port budget | 1,000 ps | worst setup +1,125.7 ps, hold +14.0 ps | 27 | +1,082.3 and +13.0 ps |
| outline, width to height | 1.25:1 | 1.2500, die 163.688 x 130.950 um (21,435 um2), frozen | 27 | the same |
| starting utilization | 53% | 52.84% (project check); 53.42% with the spares (spare-cell check) | 27 | 52.63% and 53.19% |
| signal layers | M1 to M7 | routed on M2 to M7, 0 DRC, LVS and routing checks pass | 27 | the same |
| static IR drop per rail | 2.5% | 1.88% (estimate) | 27 | 1.52% |
| SLVT share of cells | 28% | 2.04% | 27 | 2.14% |
| clock-pin slew at TT | 60 ps | 38.6 ps | 27 | 50.9 ps |
| accumulate loop at SS, one cycle | 0 ps | +140.5 ps (SPEF read back), 17 cells deep, 640 registers with their RTL names in the RTL, the synthesized netlist and the final database | 27 | +202.9 ps, 18 cells |
| MAC busy share, sustained four-thread workload, one MAC lane (16 cycles a 16-element multiply-accumulate) | 85% | 100.0% | bench `+test=workload`, run 27 | 100.0% |
| load to chain, no bank conflict | 8 cycles | 6 cycles | bench `+test=chain`, run 27 | 6 cycles |
| planned size | 51,000 cells | 47,063 after synthesis, 50,611 routed | 27 | 46,537 and 50,194 |
| power the design controls at TT, workload (`power_mw` less `macro_power_mw`) | 10.3 mW | 9.54 mW (estimate), 0.09 mW of it the spare cells | 27 | 9.52 mW |
| clock network power at TT, workload (`clock_power_mw`) | 3.5 mW | 2.67 mW (estimate) | 27 | 2.76 mW |
| power at TT, sustained workload (`power_mw`) | | 56.10 mW (estimate), 46.56 mW of it the SRAM models and the specification's SRAM power | 27 | 56.08 mW |
| spare cells, share of the standard-cell area | 2% | 906 spares and 90 ties, 120.3 um2, 1.58% | 27 | 876 and 87, 1.54% |
| spare reach by kind, Manhattan | 30 um | 21.0 to 23.0 um; 17.9 um for the AXI flip-flops | 27 | 20.9 to 23.0 um; 18.0 um |
| repeatability, two clean runs of one commit | the same databases | runs 27 and 28 equal stage by stage, and in every `signoff` and project-check figure but run times | 27, 28 | runs 23 and 24 equal stage by stage |

## Status

The lists were written for release 1.0 (runs 12 and 13); where a figure has moved, release
1.1's run 20, release 1.2's run 23 or release 1.3's run 27 is named beside it.

Closed:

- specification, interface, microarchitecture and integration notes, design review table (R1
  to R29; R19 to R23 for the issue unit's clock gates of release 1.1, R24 to R29 for the spare
  cells of release 1.2);
- Python reference model with limit tests, and generated bench cases;
- RTL of every unit with unit benches, and the top-level testbench, whose twelve runs pass,
  with mutants (30 of 30, and 18 of 20 in control logic; run 20: 30 of 30 and 19 of 20) and
  coverage (100% of lines and branches; run 20: 99.78% and 99.81%, see Open), both in CI; the `axi` test now checks when a `RUN` write reaches issue;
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
  Release 1.0);
- release 1.1, power recovery at the same outline and clock: the clock tree built for power,
  six clock gates in the issue unit and the SLVT-to-LVT recovery on the routed database; run 20,
  a clean run, gave SIGNOFF PASS with every project check passing and every target met, with
  9.17 mW controlled by the design and 2.63 mW of clock power (estimates), and `signoff run
  --release` on it gave SIGNOFF PASS (see Release 1.1);
- release 1.2, spare cells for metal-only fixes: 87 clusters of LVT spares with their ties,
  planned in the specification (section Spare cells) and reviewed before they entered the flow
  (R24 to R29); the spare-cell check holds their count, area, reach, places and ties on every
  full run; run 23 gave SIGNOFF PASS with every project check passing and every target met;
- a repeatable sign-off: the mirroring pass flipped a different handful of cells in each run,
  and every later stage then routed apart; without it the clock-tree stage wrote the same
  database in every experiment, and runs 23 and 24, two clean runs of `e08bb9e`, gave the same
  databases stage by stage (`runs/21-repeatability.rst`);
- the ECO stage's setup repair to 35 ps by sizing and swapping only, and its class of nets taken
  off by the incremental global route, ran in a clean run: in run 23 it made 4 cells larger or
  faster, added 1 hold buffer and rerouted 28 nets (7 taken off by the global route, 0 others),
  from -4.7 to +46.1 ps of setup and -0.7 to +5.4 ps of hold, extracted;
- release 1.3, the RTL repair: fills and drains of one word keep their port order, and
  `ALU_BEATS`, `OPS` and `STALLS` take their event in its own cycle, each shown by a bench check
  that fails on release 1.2's RTL and passes on the repair; run 27 gave SIGNOFF PASS with every
  project check passing and every target met (see Release 1.3).

Open:

- the port-register offset has no designed margin: four attempts at clocking the port
  registers on purpose were worse than the tree builder's own result (run 08 record), and the
  16.1 ps of run 12 and the 23.0 ps of run 20 follow the tree;
- the SRAM clock buffers are still hung by tree level, not by arrival, so the SRAM-input hold
  depends on the tree (649 hold buffers in run 09, 45 in run 10, 1 in run 12);
- the clock-pin slew rose from 32.1 ps (run 10) to 49.6 ps (run 12), 10.4 ps under its limit,
  on a flip-flop of the crossbar's scalar group, and is 41.8 ps in run 20; the tree stage does
  not bound it;
- the clock balance leaves nodes up to one balance step (about 24 ps) early, and a full global
  route moved some tree groups by up to 30 ps against the stage's incremental routes (run 11
  record): that sets most of the 61.4 ps of skew (60.4 ps in run 20);
- two control-logic mutants survive, a register-file write enable and a read enable stuck at
  1; both leave every port output unchanged (see the run 07 record). `signoff` simulates each
  mutant as one flat netlist written by Yosys, in which the bench can watch only the ports, so
  a bench check on register-file accesses cannot reach them; `signoff run --only mutants` at
  commit `e3bb844` drew the same two survivors (30 of 30, 18 of 20 in control logic). Runs 16,
  17, 20 and 27 drew one survivor, 106, a register-file bank's `write_valid_q` stuck at 1 (19
  of 20);
- the far reservations' reset branch of the issue unit (`rtl/vpu_issue.sv`, line 1076), added
  with release 1.1's clock gates, is not reached by the bench (99.78% of lines and 99.81% of
  branches in run 20, 99.79% and 99.82% in run 27); the checks added for release 1.3 do not
  reach it;
- the repeatability was shown on one machine: runs 23 and 24 and the stage experiments ran on
  the same machine, and no run of `e08bb9e` has been made on another. Runs 16 and 20, made on
  two machines before the mirroring pass was taken out, took one route, and runs 17 to 19
  another, which fits the mirroring pass's run-to-run choice but was not shown to be it. Runs
  27 and 28 of release 1.3 ran on that same machine too;
- the `clk` skew at SS is 70.1 ps in run 27, 9.9 ps under the limit (74.0 ps in run 23, 60.4
  ps in run 20); the margin is small, and the balance still leaves nodes up to one step early;
- the north port's setup margin fell from +139.5 ps (run 20) to +46.1 ps (run 23) on the
  `fill_valid` path into `u_lsu.hold_wanted_q`, and is +50.7 ps in run 27 on `drain_req_valid`
  into `u_lsu.drain_req_ready`, which is also the block's worst setup path (+49.1 ps);
- the clock latency pass's resize step has run only in a trial (a 322 ps limit on run 14's
  database); runs 16 and 20 needed only balance buffers out;
- a plain OpenSTA read of the `shift` hand-off constraints leaves the registers behind the
  clock gates untimed (the integration notes, Hand-off views); `signoff` times them;
- the metal-only ECO flow (`eco/`, `flow/metal_eco.tcl`) has run once, on release 1.2's
  database at commit `b2fe148` (run 26); release 1.3 carries that fix in its RTL, so the flow
  is outside the build and CI and has not run on release 1.3's database;
- the two wire-decoding loops that the ECO stage and the metal-only ECO share
  (`flow/reroute.tcl`, a pin connection split on a gcell line and wires over changed cells)
  repeat one pattern (`duplicates`), kept as they are since runs 10 to 26 ran them;
  `flow/metal_eco.tcl` takes its routing procedures from the same file;
- a metal-only fix that takes a spare flip-flop has not run, so the scan handling of a taken
  spare flip-flop (its QN stays on the scan net, which takes the fix's loads) is untried; only
  one fix, in one part of the block, has been tried;
- the spare flip-flops hold scan links with little hold margin (+5.4 ps from `spare_24_flop_0`,
  the block's worst hold path in run 23); in run 27 the worst hold path is `scan_in[7]` into
  `spare_88_axi_flop_0/SI` at FF, +5.0 ps.

## Release 1.0

Release 1.0 is built from commit `dac7c22` (the repository carries no tags, so releases are
named by their commits). Runs 12 and 13 signed it off: each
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
estimates. Commits after `dac7c22` up to `98b84c3` are the work of release 1.1 (below).

To rebuild it, with the tools below, and the locked copy of the limits beside the checkout for
`lock`:

```
git checkout dac7c22
make signoff
```

`make signoff` builds every stage from the RTL, writes the hand-off views (`make handoff`) and
runs `signoff` and the project's checks; on eight threads it took 2 h 41 min in run 12 and
3 h 50 min on run 13's slower machine. `signoff run signoff/vpu.toml --release` then judges the
result.

## Release 1.3

Release 1.3 is built from commit `cc29380`. It repairs two faults of release 1.2's RTL, found
at the ports after the freeze, in one RTL change (`8fba49f`) and one new layout, at the same
outline, clock, targets and spare scheme:

1. a drain could return the old word although a fill of that word was accepted with it or
   before it, and a fill could pass an older drain of its word, while vector ops kept the
   banks busy. Each fill and drain queue entry now marks the entries of the other queue that
   hold its word and came before it, and waits for them, so fills and drains of one word take
   effect in port order, the fill first in one cycle (interface, Requests that meet);
2. `ALU_BEATS` counted a beat one cycle after it entered the ALU pipe, and `OPS` and `STALLS`
   counted one cycle late, so a `COUNT_CLEAR` in the next cycle dropped the event. Every counter
   now takes its event in the event's own cycle. This takes in the `OPS` and `STALLS` change that
   release 1.2 had tried as a metal-only ECO.

The testbench gained a check for each fault (`c8d19b2`): the fill and drain order under LSU
traffic (576 cases, 1,440 drain answers) in `+test=fill`, and `ALU_BEATS` and `MAC_BEATS`
around a `COUNT_CLEAR` in `+test=axi`. On release 1.2's RTL the first failed 66 times and the
second twice, and the `OPS` and `STALLS` check failed four times; on the repair all pass. No
existing check changed.

Run 27 (`runs/27-release.rst`) signed it off. Its flow ran in a clean clone of `8fba49f`, with
the locked copy beside it, by `make handoff NUM_CORES=12` in 1 h 17 min (peak 22.3 GB, alone on
the machine). The clone was then brought to `cc29380`, which changes only the testbench,
documents and the Makefile's ECO include, so no stage's content hash changed and no stage ran
again, and `make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12` gave, in 28 min,

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every project check passing and `signoff/pending` empty; `record` renewed
`runs/signoff.csv`. `signoff run signoff/vpu.toml --release -j 12` on run 27's databases gave:

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 25 min; the release bars judged `record` too, and `runs/signoff.csv` agreed with the run in
all 16 items.

| figure | target | release 1.2 (run 23) | release 1.3 (run 27) |
|---|---|---|---|
| setup at SS | +25 ps | +49.3 ps | +49.1 ps |
| hold at FF | 0 ps | +5.4 ps | +5.0 ps |
| `clk` insertion and skew at SS | 350, 80 ps | 308.8, 74.0 ps | 315.0, 70.1 ps |
| north port setup and hold | 625 ps | +46.1, +34.2 ps | +50.7, +13.7 ps |
| power the design controls, TT, workload | 10.3 mW | 9.52 mW | 9.54 mW |
| cells after synthesis and routing | | 46,537, 50,194 | 47,063, 50,611 |
| routed cell area | | 7,561.8 um2 | 7,602.6 um2 |

Power is an estimate, since the SRAM views are typical only. Every target of release 1.2 is
still met.

Run 28, `make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12` in a clean clone of `a83af2a`
(records and documents only against `cc29380`), alone on the machine, ran through in 1 h 37 min
(peak 22.1 GB) to the same SIGNOFF PASS. `make stage-digests` gave run 27's 19 sums (netlist,
routing guides, every stage's DEF, the GDS without dates), all 93 `signoff` figures but a run
time were equal, `runs/signoff.csv` was equal byte for byte, and so were the 55 project-check
figures.

The metal-only ECO of release 1.2 (the patch, its change list, `flow/metal_eco.tcl`,
`eco/eco.mk` and `signoff/vpu_eco_ops_stalls.toml`) stays in the tree as the method for the next
fix after a freeze. Its patch no longer applies, so the Makefile no longer includes `eco/eco.mk`
and CI does not run it; it runs at commit `b2fe148`.

To rebuild release 1.3, with the tools below, and the locked copy of the limits beside the
checkout for `lock`:

```
git checkout cc29380
make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12
make port-margins
signoff run signoff/vpu.toml --release -j 12
```

Run nothing else that routes beside it.

## Release 1.2

Release 1.2 is built from commit `e08bb9e`. It is the tape-out base for late fixes: the same
function, outline, clock and targets as release 1.1, with spare cells in the base layers so that
a functional fix can go in by metal only, built by a flow that gives the same databases from the
same commit. The testbench and its cases are locked and unchanged, and `macros/` is unchanged
against release 1.0 (`git diff dac7c22 e08bb9e -- macros/` is empty).

Run 23 (`runs/23-release.rst`) signed it off: `make signoff RECORD=1` in a clean clone of
`e08bb9e`, with the locked copy beside it, started once and not restarted, ran through in 2 h
4 min on twelve threads, beside run 24, to

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every project check passing and `signoff/pending` empty; `record` renewed
`runs/signoff.csv`. `make port-margins` then gave the port figures of the targets table, and
`signoff run signoff/vpu.toml --release -j 12` on run 23's databases gave:

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 25 min beside other runs; the release bars judged `record` too, and `runs/signoff.csv`
agreed with the run in all 16 items.

What changed against release 1.1:

1. spare cells (`8764aac`, `e08bb9e`), planned in the specification (section Spare cells) and
   reviewed first (design review R24 to R29): 87 clusters of an inverter, a strong inverter, a
   strong buffer, two NAND2, two NOR2, an XOR2, an AO22 and a scan flip-flop, all LVT, with a
   tie each, on a 20 x 21.4 um grid and a second grid over issue, the control registers and the
   LSU; the control area's six clusters hold a flip-flop on `s_axi_aclk` as well. Gate inputs
   are tied low and outputs open, the flip-flops are on the trees and the chains, and the spares
   are kept from repair and FIRM after legalization;
2. the spare-cell check (`c44315d`), and the spares as a class of their own in the power table
   and the picture;
3. the mirroring pass taken out of the placement and clock-tree stages (`b3a0264`): it flipped
   a different two to four cells in each run, which sent every later stage on another route;
4. `make stage-digests`, the sums of the netlist, each stage's DEF and the routing guides, to
   compare two runs stage by stage (`8764aac`, `4f4fb2f`).

What it gained, and what it cost (estimates where the SRAM views count):

| figure | target | release 1.1 (run 20) | release 1.2 (run 23) |
|---|---|---|---|
| spare cells | | none | 876 spares and 87 ties, 116.3 um2, 1.54% of the standard cells |
| spare reach by kind | 30 um | | 20.9 to 23.0 um; AXI flip-flops 18.0 um |
| two clean runs of one commit | the same databases | runs 16 and 20 against runs 17 to 19 | runs 23 and 24 equal stage by stage |
| setup at SS | +25 ps | +54.1 ps | +49.3 ps |
| hold at FF | 0 ps | +3.6 ps | +5.4 ps |
| `clk` insertion and skew at SS | 350, 80 ps | 309.4, 60.4 ps | 308.8, 74.0 ps |
| power the design controls, TT, workload | 10.3 mW | 9.17 mW | 9.52 mW, 0.09 mW of it the spares |
| `clock_power_mw` | 3.5 mW | 2.63 mW | 2.76 mW |
| cells after synthesis and routing | | 46,537, 48,650 | 46,537, 50,194 |
| routed cell area | | 7,400.3 um2 | 7,561.8 um2 |

Every target of release 1.1 is still met. The `clk` skew and the north port's setup margin came
closer to their limits; both are under Status, Open.

Repeatability (`runs/21-repeatability.rst`). The first stage whose database differed between
runs of one input was the clock-tree stage, and the command in it `optimize_mirroring`, its last
placement step: from run 20's placed database it flipped a different two to four cells in each
of six runs (12 threads twice, 1 thread, `setarch -R` twice), while the tree and every figure
repeated. A flipped cell moves its pins, so every later stage routed differently. The flow no
longer runs it (`b3a0264`), and the stage then wrote the same database on 12 threads twice, on
one thread, beside a full flow run and with `setarch -R`. Runs 23 and 24, two clean runs of `e08bb9e` on
one machine, gave the same netlist (path attributes aside), the same routing guides, the same DEF
at every stage from `2_1_scan` to `6_final`, the same final netlist and the same figures at every
stage, although run 24 shared the machine with run 23, was paused for 11 minutes in its global
route and was taken on three times from its saved stages after the kernel stopped its detailed
route for memory. Run 24 was taken on in a later session, from its saved final database, with
the same `make signoff RECORD=1`: SIGNOFF PASS with 28 passed, all 93 of `signoff`'s figures
equal to run 23's except the RTL simulation's run time, its `runs/signoff.csv` byte for byte run
23's, every project check passing with the same figures, and the same GDS apart from the dates
in its headers (`flow/gds_digest.py`, now in `make stage-digests`). No spread was left to hold
by margin.

Metal-only ECO trial. The fix that makes `OPS` and `STALLS` count their event in its own cycle
was tried as a metal-only ECO on run 23's database, by `make eco-trial`, apart from `make
signoff`, and is not part of release 1.2: the patch, the change list, the ECO script and its own
sign-off configuration are in `eco/`, `flow/metal_eco.tcl` and
`signoff/vpu_eco_ops_stalls.toml`, and the record is `runs/25-eco-trial.rst`. The patched
testbench passes on the patched RTL and fails on the unpatched one. Run 25 routed the touched
nets in a session of their own with every other net as special wires, which the router does not
check for corner spacing: on a stand-in base the route left 20 corner-spacing violations and
setup missed by 12.4 ps, and on run 23's database it did not converge. Run 26 routed them in the
base's own database with every other wire held fixed (`flow/reroute.tcl`, which the ECO stage
now shares): four spares of two clusters taken (a NOR2, an AO22 and two `INVx4`), 61 nets
rerouted, 0 routing violations, in 20 minutes on 12 threads at 27 GB, and on the ECO's database
`frozen` (0 cells added, removed, moved or resized), `equiv` against the re-synthesized patched
RTL, `rtl`, routing, DRC, LVS, the patched bench and every timing check passed, with setup at SS
+46.2 ps (the `STALLS` enable, now the block's worst path; base +49.3 ps) and hold at FF +5.4 ps;
the project's spare-cell check passed with the four taken spares listed. `signoff` with the fix's configuration ended SIGNOFF PASS, 28 passed, in a run that
recorded the fix's figures in `runs/signoff.csv` (its first run failed only `record`, for want of
those rows), so `record` has not yet judged a run of the fix. The trial runs at commit
`b2fe148`, whose Makefile includes `eco/eco.mk`; release 1.3 carries the fix in its RTL.

To rebuild release 1.2, with the tools below, and the locked copy of the limits beside the
checkout for `lock`:

```
git checkout e08bb9e
make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12
make port-margins
signoff run signoff/vpu.toml --release -j 12
```

On this machine (15 cores, 48 GB) run 23 took 2 h 4 min beside run 24, with a peak of 27.2 GB in
the ECO stage's detailed route (run 20, alone, took 1 h 25 min). Run nothing else that routes
beside it: run 24's detailed route was stopped twice by the kernel, out of memory, beside run
23's ECO route and sign-off. Commits
after `e08bb9e` change records, documents, the metal-only ECO trial, `make stage-digests` and
the spare-cell check's reading of a fix's list of taken spares. One changes a stage's script:
the ECO stage (`flow/eco.tcl`) takes its wire procedures from `flow/reroute.tcl`, shared with
the metal-only ECO; run again from run 23's routed database, the stage wrote the same DEF and
the same report as in run 23.

## Release 1.1

Release 1.1 is built from commit `98b84c3`. It lowers the power that the design controls
(`power_mw` less `macro_power_mw`, on the unchanged workload at TT) and the clock network's
power, at release 1.0's outline and clock, with every target of release 1.0 still met and
setup at SS at least +25 ps. The testbench and its cases are locked and unchanged, and
`macros/` is unchanged against release 1.0 (`git diff dac7c22 98b84c3 -- macros/` is empty), so
the power recovered comes from the design, not from its models.

Run 20 (`runs/20-release.rst`) signed it off: `make signoff RECORD=1` in a clean clone of
`98b84c3`, with the locked copy beside it, started once and not restarted, ran through in 1 h
25 min on twelve threads to

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every project check passing and `signoff/pending` empty; `record` renewed
`runs/signoff.csv`. `make port-margins` then gave the port figures of the targets table, and
`signoff run signoff/vpu.toml --release -j 12` on run 20's databases gave:

    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 16 min 44 s; the release bars judged `record` too, and `runs/signoff.csv` agreed with the
run in all 16 items.

What changed against release 1.0, each change judged in a trial first (`runs/14-power-trials.rst`,
`runs/16-release.rst`):

1. the clock tree built for power (`3502be5`, `0cd263a`): leaves of up to 24 flip-flops, no
   dummy loads, gates that drive their leaves, BUFx16f only ahead of the gates, and on the final
   global route a pass that takes balance buffers out, or sizes tree cells up, until every
   flip-flop arrives by 335 ps at SS. Tree buffers went from 1,519 cells and 4.17 mW to 893 and
   2.53 mW, and the 890 dummy loads (0.46 mW) are gone;
2. six clock gates on 508 free-running flip-flops of the issue unit (`4c65086`), reviewed first
   (design review R19 to R23): the flip-flops went from 3.23 to 2.74 mW in all, against the
   specification's estimate of 0.45 mW for the 508 gated ones, and the gates from 0.06 to 0.10
   mW;
3. power recovery on the routed database (`bc80393`): SLVT cells with 80 ps of setup slack made
   LVT, taken back on any endpoint under 50 ps of setup or 3 ps of hold slack. The SLVT share
   went from 15.75% to 2.32%, SLVT leakage from 0.163 to 0.044 mW, and logic with other buffers
   from 4.23 to 3.80 mW;
4. flow changes for a repeatable sign-off: the hand-off figures and constraints are taken one
   session per mode and corner (`9ae1e51`, `50cd5a9`, `584dc83`), the ECO stage repairs setup to
   35 ps at SS (`6e11fb6`), and it lists apart the nets that the incremental global route takes
   off (`98b84c3`).

What it gained (estimates, since the SRAM views are typical only):

| figure | target | release 1.0 (run 13) | release 1.1 (run 20) |
|---|---|---|---|
| power the design controls, TT, workload | 10.3 mW | 12.15 mW | 9.17 mW, 24.5% less |
| `clock_power_mw` | 3.5 mW | 4.70 mW | 2.63 mW, 44% less |
| `power_mw` | | 58.71 mW | 55.73 mW, 5.1% less |
| setup at SS | +25 ps | +69.0 ps | +54.1 ps |
| hold at FF | 0 ps | +4.9 ps | +3.6 ps |
| cells after synthesis, the tree, routing | | 46,762, 49,789, 50,809 | 46,537, 47,924, 48,650 |
| routed cell area | | 7,715.9 um2 | 7,400.3 um2 |

For the four copies in the modem, that is 11.9 mW less at TT on the workload (estimate). The
other targets are in the targets table above, all met. What is closed and open is listed under
Status; no target is missed. The far reservations' reset branch, added with the issue unit's
gates, is not reached by the locked bench (99.78% of lines and 99.81% of branches).

To rebuild it, with the tools below, and the locked copy of the limits beside the checkout for
`lock`:

```
git checkout 98b84c3
make signoff RECORD=1 NUM_CORES=12 SIGNOFF_CORES=12
make port-margins
signoff run signoff/vpu.toml --release -j 12
```

On this machine (15 cores, 48 GB) `make signoff` took 1 h 25 min with a peak of 21.9 GB; run
nothing else that routes beside it, since the ECO's detailed route alone can take over 20 GB.
Commits after `98b84c3` change only records and documents, unless their messages say otherwise.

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
empty `HOME`, alone on the machine, in 1,362 s (22.7 minutes); the mutants took 1,172 s. On the 15-core
machine of run 20, `bash .ci/run` with an empty `HOME` in a clean clone of commit `ab8c2fb`, with
the locked copy beside it and nothing else running, passed in 806 s (13.4 minutes); the mutants
set the time there too. On run 23's machine, the same run at commit `f81a0d6`, with the spare
cells in the flow and the spare-cell tests, passed in 757 s (12.6 minutes). At commit `d93f72a`, with the
checks of release 1.3 in the bench, it passed in 1,001 s (16.7 minutes), alone on the machine;
the mutants (876 s) set the time.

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
| `eco/` | metal-only fixes: their patches, change lists and `make eco-trial`, which runs at commit `b2fe148` |

#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from common import BUILD, ROOT, CannotRun, figure, main, require, run

PHASES = ["power-up", "rst_n", "s_axi_aresetn", "both"]
BENCH = ROOT / "checks" / "four_state_tb.sv"
MODELS = [ROOT / "macros" / "fakeram_256x64.v", ROOT / "macros" / "fakeregfile_64x64.v",
          ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.v"]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", help="RTL files in place of those in design.json")
parser.add_argument("--out", default=str(BUILD / "four_state"))
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()


def check():
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(require(ROOT / "design.json", "design file").read_text())
    rtl = [Path(name).resolve() for name in args.rtl] if args.rtl else [ROOT / name for name in design["files"]]
    for path in rtl + MODELS + [BENCH]:
        require(path, "source")

    # ELABORATE
    # Icarus 13 cannot elaborate the RTL's variable selects of multi-dimensional packed arrays,
    # so Yosys elaborates it with the slang front end into word-level Verilog, with no
    # optimization beyond constant folding. Registers and memories still start at X. The
    # macros and the clock gate stay black boxes and are simulated from their own models.
    stubs = out / "black_boxes.v"
    stubs.write_text("(* blackbox *) module ICGx1_ASAP7_75t_L(output GCLK, input ENA, input SE, input CLK);\n"
                     "endmodule\n")
    elaborated = out / "vpu_elaborated.v"
    script = (f"read_verilog -lib {stubs} {MODELS[0]} {MODELS[1]}; "
              f"read_slang {' '.join(map(str, rtl))} --top {design['top']}; "
              f"hierarchy -top {design['top']}; bwmuxmap; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-m", "slang", "-p", script], out / "elaborate.log", args.timeout)

    # SIMULATE
    binary = out / "four_state.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(BENCH), str(elaborated)]
        + [str(model) for model in MODELS], out / "compile.log", args.timeout)
    log = run(["vvp", "-n", str(binary)], out / "simulate.log", args.timeout)

    # RESULTS
    unknown = {}
    phases = {}
    total = None
    for line in log.splitlines():
        if not line.strip():
            continue
        if match := re.fullmatch(r"FOURSTATE unknown (\S+) (\d+) (\S+)", line):
            first, count = unknown.get((match[3], match[1]), (int(match[2]), 0))
            unknown[(match[3], match[1])] = (first, count + 1)
        elif match := re.fullmatch(r"FOURSTATE phase (\S+) samples (\d+) unknown (\d+)", line):
            phases[match[1]] = (int(match[2]), int(match[3]))
            print(f"phase {match[1]}: {match[2]} samples, {match[3]} unknown")
        elif match := re.fullmatch(r"FOURSTATE traffic (.*)", line):
            print(f"traffic: {match[1]}")
        elif match := re.fullmatch(r"FOURSTATE done samples (\d+) unknown (\d+)", line):
            total = (int(match[1]), int(match[2]))
        else:
            raise CannotRun(f"unparsed simulation line: {line}")
    if total is None:
        raise CannotRun("the simulation ended before its last phase")
    for phase in PHASES:
        if phase not in phases or phases[phase][0] == 0:
            raise CannotRun(f"the simulation sampled nothing in phase {phase}")

    figure("four_state_unknown_samples", total[1])
    figure("four_state_samples", total[0])
    return [f"{output} is X or Z in {count} samples of phase {phase}, first at {first / 1000:.3f} ns"
            for (output, phase), (first, count) in unknown.items()]


main(check)

#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from common import BUILD, FLOW, CannotRun, figure, main, require, run

LIMIT_PCT = 28.0
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb); default: the latest flow database")
parser.add_argument("--out", default=str(BUILD / "slvt_share"))
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def latest_design():
    stages = sorted(path for path in FLOW.glob("*.odb") if re.match(r"\d_\d", path.stem))
    if stages:
        return stages[-1]
    return require(FLOW / "1_synth.v", "synthesized netlist")


def database_masters(database, out):
    script = out / "masters.tcl"
    script.write_text(f"read_db {database}\n"
                      "set counts {}\n"
                      "foreach inst [[ord::get_db_block] getInsts] {\n"
                      "  dict incr counts [[$inst getMaster] getName]\n"
                      "}\n"
                      "dict for {master count} $counts {\n"
                      "  puts \"MASTER $master $count\"\n"
                      "}\n")
    log = run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], out / "masters.log", args.timeout)
    counts = {}
    for line in log.splitlines():
        if match := re.fullmatch(r"MASTER (\S+) (\d+)", line):
            counts[match[1]] = int(match[2])
    if not counts:
        raise CannotRun(f"{database} lists no instances, see {out / 'masters.log'}")
    return counts


def netlist_masters(netlist):
    counts = {}
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            counts[match[1]] = counts.get(match[1], 0) + 1
    if not counts:
        raise CannotRun(f"{netlist} has no cell instances")
    return counts


def check():
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = require(Path(args.design), "design") if args.design else latest_design()
    if design.suffix == ".odb":
        counts = database_masters(design.resolve(), out)
    elif design.suffix == ".v":
        counts = netlist_masters(design)
    else:
        raise CannotRun(f"{design} is neither a netlist (.v) nor a database (.odb)")
    print(f"design {design}")

    # Taps, fillers and decaps are left out because they hold no logic. Macros and any other
    # master that is not a kit standard cell are left out and listed.
    cells = {master: count for master, count in counts.items()
             if STANDARD_CELL.match(master) and not PHYSICAL.match(master)}
    others = sorted(master for master in counts if not STANDARD_CELL.match(master))
    if others:
        print(f"not standard cells: {' '.join(others)}")
    total = sum(cells.values())
    if total == 0:
        raise CannotRun(f"{design} holds no standard cells")
    flavours = {flavour: sum(count for master, count in cells.items() if master.endswith(f"_ASAP7_75t_{flavour}"))
                for flavour in ("L", "R", "SL")}
    print("cells {}: LVT {}, RVT {}, SLVT {}".format(total, flavours["L"], flavours["R"], flavours["SL"]))
    share = 100.0 * flavours["SL"] / total
    figure("slvt_share_pct", f"{share:.2f}")
    if share > LIMIT_PCT:
        return [f"SLVT share {share:.2f}% of {total} cells, above the specification's {LIMIT_PCT:.0f}%"]
    return []


main(check)

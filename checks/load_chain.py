#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

from common import ROOT, CannotRun, figure, main, require

LIMIT_CYCLES = 8
FIGURE_NAME = "bench_load_chain_cycles"

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", default=str(ROOT / "build" / "signoff" / "vpu" / "report.json"),
                    help="report.json of 'signoff run signoff/vpu.toml --only bench'")
args = parser.parse_args()


def check():
    path = require(Path(args.report), "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        raise CannotRun(f"{path} holds no bench check, so it is not from a bench run")
    print(f"report {path}, bench {bench.get('status')}")

    # The bench prints FIGURE load_chain_cycles, which the sign-off command records with the
    # bench_ prefix.
    value = report.get("figures", {}).get(FIGURE_NAME, bench.get("figures", {}).get(FIGURE_NAME))
    if value is None:
        return [f"the report has no {FIGURE_NAME}: no run of the bench (status {bench.get('status')}) "
                "printed FIGURE load_chain_cycles"]
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{FIGURE_NAME} is {value!r}, not a number")
    figure("load_chain_cycles", value)
    if value > LIMIT_CYCLES:
        return [f"load to chain takes {value} cycles, above the specification's {LIMIT_CYCLES}"]
    return []


main(check)

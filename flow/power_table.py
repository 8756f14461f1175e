import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import pandas as pd

ROOT = Path(__file__).resolve().parents[1]
ADDED = "specification macro power (added)"
UNASSIGNED = "unassigned (top level, synthesized logic, tree and repair cells)"
MACROS = ["register-file macros", "data-bank macros"]
CLOCK = ["clock tree buffers", "clock-tree dummy loads", "clock gates"]
SPARE = "spare cells"
SPARE_FLOPS = "spare flip-flops"
SPARE_GATES = "spare gates and ties"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
WIDEST_GATES = 20
FLOP = r"(DFF|SDF|DLL|DHL|ASYNC)"

# First match wins, so the tree rules on instance names come after the masters that are never buffers.
RULES = [
    (SPARE, "instance", r"spare_\d+_(tie|[a-z_]+_\d+)$"),
    ("register-file macros", "cell", r"fakeregfile"),
    ("data-bank macros", "cell", r"fakeram"),
    ("physical cells", "cell", r"(TAPCELL|FILLER|DECAP)"),
    ("clock gates", "cell", r"ICG"),
    ("flip-flops and latches", "cell", FLOP),
    ("clock-tree dummy loads", "instance", r"clkload"),
    ("clock tree buffers", "instance", r"(clkbuf|clkleaf|clkbal|clkdetour|clk_|axi_clock_delay)"),
    ("other buffers", "cell", r"(BUF|HB)"),
    ("logic and inverters", "cell", r"(A2O1A1|O2A1O1|AO|OA|AND|NAND|OR|NOR|XOR|XNOR|MAJ|FA|HA|INV|CKINVDC|TIE)"),
]
CLASSES = MACROS + [ADDED, "clock tree buffers", "clock-tree dummy loads", "clock gates", "flip-flops and latches",
                    "other buffers", "logic and inverters", SPARE, "physical cells"]

# Signoff figure, classes that make it up, and what they are
FIGURES = [
    ("power_mw", None, "every class"),
    ("internal_power_mw", "internal", "every class but the added macro power"),
    ("switching_power_mw", "switching", "every class but the added macro power"),
    ("leakage_power_mw", "leakage", "every class but the added macro power"),
    ("clock_power_mw", CLOCK, "tree, dummy loads and clock gates"),
    ("sequential_power_mw", ["flip-flops and latches", SPARE_FLOPS], "flip-flops and latches, spare flip-flops"),
    ("combinational_power_mw", ["logic and inverters", "other buffers", SPARE_GATES],
     "logic, other buffers, spare gates and ties"),
    ("macro_power_mw", MACROS, "macros and the added macro power"),
]
BUFFER = re.compile(r"(BUF|HB|INV|CKINVDC)")
SETTING = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


class InputError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# INPUTS
def read_figures(path):
    try:
        figures = json.loads(read(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise InputError(f"{path} has no figures table") from None
    missing = [name for name, _, _ in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return figures


def cell_class(instance, cell):
    for name, field, pattern in RULES:
        if re.match(pattern, cell if field == "cell" else instance):
            return name
    raise InputError(f"cannot class {instance} ({cell})")


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        table = pd.read_csv(path, sep="\t", dtype={"instance": str, "cell": str})
    except (OSError, pd.errors.ParserError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if list(table.columns) != columns:
        raise InputError(f"{path} has columns {', '.join(table.columns)}, not {', '.join(columns)}")
    numbers = table[columns[2:]].apply(pd.to_numeric, errors="coerce")
    broken = table[numbers.isna().any(axis=1) | table["cell"].isna()]
    if len(broken):
        raise InputError(f"{path}:{broken.index[0] + 2}: unparsed row for {broken.iloc[0]['instance']}")
    table[columns[2:]] = numbers * 1e3
    table.columns = ["instance", "cell", "internal", "switching", "leakage", "total"]
    table["class"] = [cell_class(instance, cell) for instance, cell in zip(table["instance"], table["cell"])]

    # Signoff counts the spare flip-flops as sequential and the spare gates and ties as
    # combinational, so the figures are compared by these groups.
    spare = table["class"] == SPARE
    flop = table["cell"].str.match(FLOP)
    table["group"] = table["class"].mask(spare & flop, SPARE_FLOPS).mask(spare & ~flop, SPARE_GATES)

    # Tree cells are named after the clock net that they drive, which can carry a unit's name.
    named = ~table["class"].isin(CLOCK[:2] + ["other buffers", "physical cells"])
    named &= table["instance"].str.contains(".", regex=False)
    table["unit"] = table["instance"].str.split(".").str[0].where(named, UNASSIGNED).mask(spare, SPARE)
    return table


def read_activity(path):
    rates = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("foreach"):
            break
        match = SETTING.fullmatch(line)
        try:
            rates[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
        except (TypeError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}") from None
    if "clk" not in rates:
        raise InputError(f"{path} gives no activity for the clk port")
    return rates


def trace_clocks(path, table):
    text = read(path)
    masters, pins, sinks = {}, {}, defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        masters[name] = master
        pins[name] = {pin: net.lstrip("\\") for pin, net in PIN.findall(body)}
        for pin, net in pins[name].items():
            sinks[net].append((name, pin))
    ports = re.findall(r"^\s*input\s+(\w+)\s*;", text, re.M)
    if not masters or not ports:
        raise InputError(f"{path} holds no cell instances or no scalar inputs")

    def reach(net):
        found, stack = [], [net]
        while stack:
            for name, pin in sinks.get(stack.pop(), []):
                if pin == "A" and BUFFER.match(masters[name]) and "Y" in pins[name]:
                    stack.append(pins[name]["Y"])
                elif pin == "CLK":
                    found.append(name)
        return found

    root = {name: port for port in ports for name in reach(port)}
    gate_of = {}
    for gate in table.loc[table["class"] == "clock gates", "instance"]:
        if gate not in root or "GCLK" not in pins[gate]:
            raise InputError(f"{path}: clock gate {gate} is not traced to a clock port")
        for name in reach(pins[gate]["GCLK"]):
            gate_of[name] = gate
            root[name] = root[gate]
    lost = [name for name in table.loc[table["class"] == "flip-flops and latches", "instance"] if name not in root]
    if lost:
        raise InputError(f"{path}: {len(lost)} flip-flops are not traced to a clock port, first {lost[0]}")
    return root, gate_of


# TABLES
def rst_table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).rjust(width) if column and re.fullmatch(r"-?[\d.]+%?|-", str(cell))
                 else str(cell).ljust(width) for column, (cell, width) in enumerate(zip(row, widths))]
        lines += ["   " + "  ".join(cells).rstrip()] + ([rule] if index == 0 else [])
    return lines + [rule, ""]


def power_row(name, part, added=0.0):
    sums = [f"{part[column].sum():.2f}" for column in ["internal", "switching", "leakage"]]
    return [name, len(part)] + sums + [f"{part['total'].sum() + added:.2f}"]


def class_power(table, groups):
    return table.loc[table["group"].isin(groups), "total"].sum()


def power_sections(table, figures, added):
    total = table["total"].sum() + added
    for name, value in [("power_mw", total), ("macro_power_mw", class_power(table, MACROS) + added)]:
        if abs(figures[name] - value) > 0.01:
            raise InputError(f"{name} is {figures[name]:.3f} mW but the classes give {value:.3f} mW")

    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    added_row = [ADDED, "-", "-", "-", "-", f"{added:.2f}"]
    rows = [added_row if name == ADDED else power_row(name, table[table["class"] == name]) for name in CLASSES]
    rows.append(power_row("total", table, added))
    lines = rst_table("Power by cell class on the workload (estimate)", header, rows)
    spare = table[table["class"] == SPARE]
    flops = table[table["group"] == SPARE_FLOPS]
    lines += [f"Spare cells are the spare gates, flip-flops and ties kept for metal-only fixes ({len(spare)} cells, "
              f"{1e3 * spare['total'].sum():.1f} uW in all, {1e3 * spare['leakage'].sum():.2f} uW of it leakage). "
              f"The spare flip-flops are clocked by the clock trees, so their clock-pin power is counted here, "
              f"within their {1e3 * flops['internal'].sum():.1f} uW of internal power, and not under flip-flops "
              f"and latches.", ""]

    rows = []
    for name, classes, meaning in FIGURES:
        if isinstance(classes, str):
            own = table[classes].sum()
        else:
            own = total if classes is None else class_power(table, classes)
            own += added if classes == MACROS else 0
        rows.append([name, f"{figures[name]:.2f}", f"{own:.2f}", meaning])
    controlled = figures["power_mw"] - figures["macro_power_mw"]
    rows.append(["power_mw - macro_power_mw", f"{controlled:.2f}", "", "power the design controls"])
    header = ["figure", "signoff mW", "classes mW", "classes"]
    lines += rst_table("Signoff figures beside the classes (estimate)", header, rows)

    cells = table[table["class"] != "physical cells"]
    units = cells[cells["unit"] != UNASSIGNED].groupby("unit")["total"].sum().sort_values(ascending=False).index
    rows = [power_row(unit, cells[cells["unit"] == unit]) for unit in list(units) + [UNASSIGNED]]
    rows += [added_row, power_row("total", cells, added)]
    header = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    lines += rst_table("Power by unit on the workload, physical cells left out (estimate)", header, rows)

    macros = cells[cells["class"].isin(MACROS)]
    cells = cells[~cells["class"].isin(MACROS)]
    flavour = cells["cell"].str.extract(r"_ASAP7_75t_(L|R|SL)$")[0].map(FLAVOURS)
    if flavour.isna().any():
        raise InputError(f"cell {cells['cell'][flavour.isna()].iloc[0]} has no threshold flavour")
    rows = [[name, (flavour == name).sum(), f"{100 * (flavour == name).mean():.1f}%",
             f"{cells.loc[flavour == name, 'leakage'].sum():.3f}"] for name in FLAVOURS.values()]
    rows += [["macros", len(macros), "-", f"{macros['leakage'].sum():.3f}"],
             ["total", len(cells) + len(macros), "100.0%", f"{table['leakage'].sum():.3f}"]]
    lines += rst_table("Leakage by threshold flavour, physical cells left out (estimate)",
                       ["flavour", "cells", "share of cells", "leakage mW"], rows)
    return lines


def gate_sections(table, rates, root, gate_of):
    def open_share(name, pin):
        if f"{name}.{pin}" not in rates or root[name] not in rates:
            raise InputError(f"the activity has no toggle rate for {name}.{pin} or its clock {root[name]}")
        return rates[f"{name}.{pin}"] / rates[root[name]]

    flops = table[table["class"] == "flip-flops and latches"].set_index("instance")
    flops["open"] = [open_share(name, "CLK") for name in flops.index]
    flops["gate"] = [gate_of.get(name, "") for name in flops.index]
    gated = flops[flops["gate"] != ""]
    lines = [f"{len(gated)} of {len(flops)} flip-flops ({100 * len(gated) / len(flops):.1f}%) sit behind "
             f"{table['class'].eq('clock gates').sum()} clock gates. Their clock is open for "
             f"{100 * gated['open'].mean():.1f}% of edges on average over the workload.", ""]

    # Toggle rates carry six digits, so a clock within 0.05% of its port counts as always open.
    share = flops["open"]
    bins = [("0%", share == 0), ("below 10%", (share > 0) & (share < 0.1)),
            ("10 to 50%", (share >= 0.1) & (share < 0.5)), ("50 to 99%", (share >= 0.5) & (share < 0.9995)),
            ("100%", share >= 0.9995)]
    rows = [[name, mask.sum(), f"{100 * mask.mean():.1f}%", (mask & (flops["gate"] != "")).sum()]
            for name, mask in bins]
    header = ["clock open", "flip-flops", "share", "gated"]
    lines += rst_table("Flip-flops by how often their clock is open", header, rows)

    rows = []
    for unit, part in flops.groupby("unit"):
        behind = part[part["gate"] != ""]
        rows.append([unit, len(part), len(behind), behind["gate"].nunique(),
                     f"{100 * behind['open'].mean():.1f}%" if len(behind) else "-"])
    lines += rst_table("Clock gating by unit", ["unit", "flip-flops", "gated", "gates", "mean open"], rows)

    gates = table.loc[table["class"] == "clock gates", ["instance", "unit"]].copy()
    gates["flops"] = [int((gated["gate"] == gate).sum()) for gate in gates["instance"]]
    gates["open"] = [open_share(gate, "GCLK") for gate in gates["instance"]]
    gates = gates.sort_values(["flops", "instance"], ascending=[False, True])
    shown, rest = gates.head(WIDEST_GATES), gates.iloc[WIDEST_GATES:]
    rows = [[gate.instance, gate.flops, f"{100 * gate.open:.1f}%", gate.unit] for gate in shown.itertuples()]
    header = ["gate", "flip-flops", "open", "unit"]
    lines += rst_table(f"The {len(shown)} clock gates with the most flip-flops", header, rows)
    if len(rest):
        lines.append(f"The other {len(rest)} gates hold {rest['flops'].sum()} flip-flops and are open for "
                     f"{100 * rest['open'].mean():.1f}% of edges on average.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tables of the signoff power by class, unit, flavour and clock gate")
    parser.add_argument("signoff", type=Path, help="signoff output folder")
    parser.add_argument("--netlist", help="final Verilog netlist, to trace the flip-flops behind each clock gate")
    parser.add_argument("--limits", default=ROOT / "signoff" / "vpu.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--out", help="reStructuredText to write instead of printing")
    arguments = parser.parse_args()
    try:
        figures = read_figures(arguments.signoff / "report.json")
        table = read_instances(arguments.signoff / "power" / "instances.tsv")
        rates = read_activity(arguments.signoff / "activity" / "activity.tcl")

        # Signoff adds the specification's figure to each macro's Liberty power.
        try:
            macro_mw = tomllib.loads(read(arguments.limits))["power"]["macro_mw"]
            added = sum(macro_mw[master] for master in table.loc[table["class"].isin(MACROS), "cell"])
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise InputError(f"{arguments.limits} has no [power] macro_mw {error}") from None
        lines = power_sections(table, figures, added)
        if arguments.netlist:
            lines += gate_sections(table, rates, *trace_clocks(arguments.netlist, table))
        else:
            lines.append("The clock gates are not tabled, because no netlist was given to trace them.")
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

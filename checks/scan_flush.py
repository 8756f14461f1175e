#!/usr/bin/env python3
import argparse
import gzip
import math
import random
import re
from pathlib import Path

from common import BUILD, FLOW, PLATFORM, ROOT, CannotRun, figure, main, require, run

CHAINS = 8
AXI_CHAIN = 7
BENCH = ROOT / "checks" / "scan_flush_tb.sv"
MACRO_MODELS = [ROOT / "macros" / "fakeram_256x64.v", ROOT / "macros" / "fakeregfile_64x64.v"]

parser = argparse.ArgumentParser()
parser.add_argument("--db", help="stitched database; default: the latest from 3_2_stitch on in build/flow")
parser.add_argument("--netlist", help="Verilog netlist to flush in place of one written from the database")
parser.add_argument("--chains-report", help="the flow's scan_chains.txt, whose lengths must match")
parser.add_argument("--out", default=str(BUILD / "scan_flush"))
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()


def latest_stitched():
    stages = sorted(path for path in FLOW.glob("*.odb") if re.match(r"\d_\d", path.stem) and path.stem >= "3_2")
    if not stages:
        raise CannotRun(f"no stitched database (3_2_stitch.odb or later) in {FLOW}")
    return stages[-1]


# CELL MODELS
# Combinational cells take their Liberty function. Sequential cells get small models of
# their own, because the kit's Verilog builds them from UDPs, which Verilator cannot read.
SEQUENTIAL = {
    r"SDFH": ("CLK D SE SI", "QN", "always @(posedge CLK) state <= SE ? SI : D;\n  assign QN = ~state;"),
    r"SDFL": ("CLK D SE SI", "QN", "always @(negedge CLK) state <= SE ? SI : D;\n  assign QN = ~state;"),
    r"DFFHQN": ("CLK D", "QN", "always @(posedge CLK) state <= D;\n  assign QN = ~state;"),
    r"DFFHQ": ("CLK D", "Q", "always @(posedge CLK) state <= D;\n  assign Q = state;"),
    r"DFFLQN": ("CLK D", "QN", "always @(negedge CLK) state <= D;\n  assign QN = ~state;"),
    r"DFFLQ": ("CLK D", "Q", "always @(negedge CLK) state <= D;\n  assign Q = state;"),
    r"DHL": ("CLK D", "Q", "always_latch if (CLK) state = D;\n  assign Q = state;"),
    r"DLL": ("CLK D", "Q", "always_latch if (!CLK) state = D;\n  assign Q = state;"),
    r"ICG": ("CLK ENA SE", "GCLK", "always_latch if (!CLK) state = ENA | SE;\n  assign GCLK = CLK & state;"),
}
LIBERTY_LINE = re.compile(r'^\s*(?:(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)|(direction|function)\s*:\s*"?([^";]*)"?\s*;'
                          r'|(ff|latch|statetable)\s*\()')


def read_liberty(masters):
    files = sorted(PLATFORM.glob("lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*"))
    if not files:
        raise CannotRun(f"no ASAP7 SS Liberty in {PLATFORM}/lib/NLDM")
    cells = {}
    for path in files:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as handle:
            cell = pin = None
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                if match[1] == "cell":
                    cell = cells.setdefault(match[2].strip(), {"pins": {}, "sequential": False})
                    pin = None
                elif match[1] == "pin" and cell is not None:
                    pin = cell["pins"].setdefault(match[2].strip(), {})
                elif match[5] and cell is not None:
                    cell["sequential"] = True
                elif match[3] and pin is not None:
                    pin[match[3]] = match[4].strip()
    return {name: cells[name] for name in masters if name in cells}


def cell_models(masters):
    liberty = read_liberty(masters)
    models = []
    for master in sorted(masters):
        if master not in liberty:
            raise CannotRun(f"no Liberty cell for {master}")
        pins = liberty[master]["pins"]
        inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
        ports = ", ".join([f"input {name}" for name in inputs] + [f"output {name}" for name in outputs])
        if liberty[master]["sequential"]:
            family = next((key for key in SEQUENTIAL if re.match(key + r"x", master)), None)
            if family is None:
                raise CannotRun(f"no flush model for the sequential cell {master}")
            wanted_inputs, wanted_output, body = SEQUENTIAL[family]
            if sorted(inputs) != sorted(wanted_inputs.split()) or outputs != [wanted_output]:
                raise CannotRun(f"{master} has pins {inputs} {outputs}, not those of its flush model")
            models.append(f"module {master} ({ports});\n  reg state;\n  {body}\nendmodule\n")
            continue
        assigns = []
        for name in outputs:
            function = pins[name].get("function")
            if function is None or not re.fullmatch(r"[A-Za-z0-9_()!*+^ ]+", function):
                raise CannotRun(f"{master}/{name} has no plain Liberty function: {function}")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"^([01])$", r"1'b\1", expression.strip())
            assigns.append(f"  assign {name} = {expression};\n")
        models.append(f"module {master} ({ports});\n{''.join(assigns)}endmodule\n")
    return "".join(models)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")


def netlist_masters(text):
    masters = {}
    connected = set()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters[match[1]] = masters.get(match[1], 0) + 1
        if match[3].strip() != ");":
            connected.add(match[1])
    return masters, connected


# STIMULUS
# Per chain: zeros, a walking one, zeros, an alternating pattern and a random pattern of the
# chain's own seed, each segment longer than the longest chain can be, then a flush.
def stimulus(segment):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        stream = [0] * segment + [1] + [0] * segment
        stream += [(index + chain) % 2 for index in range(segment)]
        stream += [generator.randint(0, 1) for _ in range(segment)]
        stream += [0] * segment
        streams.append(stream)
    return streams


def flush(binary, out, streams, name, core_clock, axi_clock):
    cycles = len(streams[0])
    stimulus_file = out / "stimulus.hex"
    stimulus_file.write_text("".join(f"{sum(streams[k][i] << k for k in range(CHAINS)):02x}\n" for i in range(cycles)))
    log = run([str(binary), f"+stimulus={stimulus_file}", f"+cycles={cycles}", f"+core_clock={core_clock}",
               f"+axi_clock={axi_clock}"], out / f"flush_{name}.log", args.timeout)
    samples = {}
    done = False
    for line in log.splitlines():
        if match := re.fullmatch(r"FLUSH (\d+) ([0-9a-f]{2})", line):
            samples[int(match[1])] = int(match[2], 16)
        elif re.fullmatch(rf"FLUSH done {cycles}", line):
            done = True
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            raise CannotRun(f"unparsed line in {out / f'flush_{name}.log'}: {line}")
    if not done or len(samples) != cycles:
        raise CannotRun(f"the {name} flush ended after {len(samples)} of {cycles} cycles")
    return [[(samples[i] >> k) & 1 for i in range(cycles)] for k in range(CHAINS)]


def shifts(stream, output, delay):
    """True when output is stream delayed by delay cycles and inverted once per flop."""
    return delay > 0 and all(output[i] == stream[i - delay] ^ (delay & 1) for i in range(delay, len(stream)))


def check():
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in MACRO_MODELS + [BENCH]:
        require(path, "source")

    # NETLIST
    if args.netlist:
        netlist = require(Path(args.netlist).resolve(), "netlist")
        database = None
    else:
        database = Path(args.db).resolve() if args.db else latest_stitched()
        require(database, "database")
        netlist = out / "vpu.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], out / "write_netlist.log", args.timeout)
    print(f"netlist {netlist}" + (f" from {database}" if database else ""))
    text = netlist.read_text()
    masters, connected = netlist_masters(text)
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    unscanned = sum(count for master, count in masters.items() if re.match(r"(DFF|DHL|DLL)", master))
    macros = {path.stem for path in MACRO_MODELS}
    physical = {master for master in masters if master not in connected}
    models = cell_models(set(masters) - macros - physical)
    models += "".join(f"module {master} ();\nendmodule\n" for master in sorted(physical))
    (out / "cells.v").write_text(models)
    figure("scan_flops", scan_flops)

    # EXPECTED LENGTHS
    report = Path(args.chains_report) if args.chains_report else None
    if report is None and database is not None and database.stem >= "3_2":
        report = require(FLOW / "reports" / "scan_chains.txt", "chain report")
    expected = {}
    if report is not None:
        for line in require(report, "chain report").read_text().splitlines():
            match = re.fullmatch(r"chain (\d+): (\w+), (\d+) flops", line.strip())
            if not match:
                raise CannotRun(f"unparsed line in {report}: {line}")
            expected[int(match[1])] = (match[2], int(match[3]))
        if sorted(expected) != list(range(CHAINS)):
            raise CannotRun(f"{report} gives chains {sorted(expected)}")
    longest = max(length for _, length in expected.values()) if expected else 2 * math.ceil(scan_flops / (CHAINS - 1))
    segment = longest + 16

    # BUILD
    objects = out / "obj"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_flush_tb", "-j", "3", "-Mdir", str(objects), "-o", "scan_flush",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
         str(BENCH), str(netlist), str(out / "cells.v")] + [str(path) for path in MACRO_MODELS],
        out / "verilate.log", args.timeout)
    binary = objects / "scan_flush"

    # FLUSH
    # Both clocks together give each chain's length, then each clock alone tells which chains
    # it shifts, so a chain that crosses a domain shifts under neither.
    streams = stimulus(segment)
    both = flush(binary, out, streams, "both", 1, 1)
    core_only = flush(binary, out, streams, "clk", 1, 0)
    axi_only = flush(binary, out, streams, "s_axi_aclk", 0, 1)

    # RESULTS
    faults = []
    lengths = []
    for chain in range(CHAINS):
        stream = streams[chain]
        output = both[chain]
        arrival = next((i for i in range(segment, 2 * segment + 1) if output[i] != output[segment]), None)
        if arrival is None:
            faults.append(f"chain {chain}: the walking one never reaches scan_out[{chain}]")
            lengths.append(0)
            continue
        length = arrival - segment
        lengths.append(length)
        if not shifts(stream, output, length):
            faults.append(f"chain {chain}: scan_out[{chain}] is not scan_in[{chain}] delayed by {length} cycles"
                          + (" and inverted" if length & 1 else ""))
            continue
        domains = [name for name, run_output in (("clk", core_only), ("s_axi_aclk", axi_only))
                   if shifts(stream, run_output[chain], length)]
        domain = domains[0] if len(domains) == 1 else "mixed"
        wanted = "s_axi_aclk" if chain == AXI_CHAIN else "clk"
        print(f"chain {chain}: {length} flops, {domain}, {'inverting' if length & 1 else 'not inverting'}")
        figure(f"scan_chain_{chain}_length", length)
        if domain != wanted:
            faults.append(f"chain {chain} shifts on {domain}, not on {wanted} alone")
        if expected and expected[chain] != (wanted, length):
            faults.append(f"chain {chain}: {length} flops on {domain}, the chain report gives "
                          f"{expected[chain][1]} on {expected[chain][0]}")
    if sum(lengths) != scan_flops:
        faults.append(f"the chains hold {sum(lengths)} flops of the netlist's {scan_flops} scan flops")
    if unscanned:
        faults.append(f"{unscanned} registers are not scan flops")
    figure("scan_flush_faults", len(faults))
    return faults


main(check)

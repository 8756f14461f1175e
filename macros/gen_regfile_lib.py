#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = "fakeregfile_64x64"
CLOCK_TO_OUTPUT_NS = 0.218
SETUP_NS = 0.050
HOLD_NS = 0.050
SLEW_INDEX = "0.009, 0.227"
LOAD_INDEX = "0.005, 0.500"
CLOCK_PIN_PF = 0.025
INPUT_PIN_PF = 0.005
MAX_OUTPUT_PF = 0.500
LEAKAGE_UW = 43.0
CLOCK_ENERGY = "1.345, 1.345"
INPUT_ENERGY = "0.013, 0.013"

# READ AND WRITE PORTS
READ_CLOCK = "rclk"
WRITE_CLOCK = "wclk"
CLOCK_OF = {
    "rdata_out": READ_CLOCK,
    "raddr_in": READ_CLOCK,
    "ren_in": READ_CLOCK,
    "wdata_in": WRITE_CLOCK,
    "wmask_in": WRITE_CLOCK,
    "waddr_in": WRITE_CLOCK,
    "wen_in": WRITE_CLOCK,
}


def read_lef(path):
    """Size and signal ports of the macro: {name: (direction, width)}."""
    text = path.read_text()
    macro = re.search(rf"MACRO\s+{CELL}\b(.*?)END\s+{CELL}\b", text, re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO {CELL}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"{path}: {CELL} has no SIZE")
    ports = {}
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        if not direction:
            sys.exit(f"{path}: pin {name} has no DIRECTION")
        base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        kind, width = ports.get(base, (direction.group(1).lower(), 0))
        if kind != direction.group(1).lower():
            sys.exit(f"{path}: bus {base} mixes directions")
        ports[base] = (kind, max(width, int(bit) + 1) if bit is not None else 0)
    return float(size.group(1)), float(size.group(2)), ports


def table(name, template, index_1, index_2, value):
    lines = [f"            {name}({CELL}_{template}) {{", f'                index_1 ("{index_1}");']
    if index_2 is None:
        lines.append(f'                values ("{value}, {value}")')
    else:
        lines += [f'                index_2 ("{index_2}");', "                values ( \\",
                  f'                  "{value}, {value}", \\', f'                  "{value}, {value}" \\', "                )"]
    lines.append("            }")
    return lines


def constraint(clock, kind, value):
    lines = ["        timing() {", f"            related_pin : {clock};", f"            timing_type : {kind}_rising ;"]
    for edge in ("rise", "fall"):
        lines += table(f"{edge}_constraint", "constraint_template", SLEW_INDEX, SLEW_INDEX, f"{value:.3f}")
    return lines + ["        }"]


def energy(template, values):
    lines = ["        internal_power(){"]
    for edge in ("rise", "fall"):
        lines += [f"            {edge}_power({CELL}_{template}) {{", f'                index_1 ("{SLEW_INDEX}");',
                  f'                values ("{values}")', "            }"]
    return lines + ["        }"]


def port(name, direction, width):
    group = f"bus({name})" if width else f"pin({name})"
    lines = [f"    {group} {{"]
    if width:
        lines.append(f"        bus_type : {CELL}_{name};")
    lines.append(f"        direction : {direction};")
    clock = CLOCK_OF.get(name)
    if name in (READ_CLOCK, WRITE_CLOCK):
        lines += [f"        capacitance : {CLOCK_PIN_PF:.3f};", "        clock : true;", "        min_period : 0.157 ;"]
        lines += energy("energy_template_clkslew", CLOCK_ENERGY)
    elif clock is None:
        sys.exit(f"pin {name} of the LEF belongs to neither port of the macro")
    elif direction == "output":
        lines += [f"        max_capacitance : {MAX_OUTPUT_PF:.3f};", "        memory_read() {", "            address : raddr_in;",
                  "        }", "        timing() {", f'            related_pin : "{clock}" ;', "            timing_type : rising_edge;",
                  "            timing_sense : non_unate;"]
        for edge in ("rise", "fall"):
            lines += table(f"cell_{edge}", "mem_out_delay_template", SLEW_INDEX, LOAD_INDEX, f"{CLOCK_TO_OUTPUT_NS:.3f}")
        for edge in ("rise", "fall"):
            lines += [f"            {edge}_transition({CELL}_mem_out_slew_template) {{", f'                index_1 ("{LOAD_INDEX}");',
                      f'                values ("{SLEW_INDEX}")', "            }"]
        lines.append("        }")
    else:
        if name == "wdata_in":
            lines += ["        memory_write() {", "            address : waddr_in;", f'            clocked_on : "{clock}";', "        }"]
        lines.append(f"        capacitance : {INPUT_PIN_PF:.3f};")
        lines += constraint(clock, "setup", SETUP_NS)
        lines += constraint(clock, "hold", HOLD_NS)
        lines += energy("energy_template_sigslew", INPUT_ENERGY)
    return lines + ["    }"]


def liberty(width_um, height_um, ports):
    header = f"""library({CELL}) {{
    technology (cmos);
    delay_model : table_lookup;
    revision : 1.0;
    comment : "SRAM";
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    nom_process : 1;
    nom_temperature : 25.000;
    nom_voltage : 0.7;
    capacitive_load_unit (1,pf);

    pulling_resistance_unit : "1kohm";

    operating_conditions(tt_1.0_25.0) {{
        process : 1;
        temperature : 25.000;
        voltage : 0.7;
        tree_type : balanced_tree;
    }}

    default_cell_leakage_power : 0;
    default_fanout_load : 1;
    default_inout_pin_cap : 0.0;
    default_input_pin_cap : 0.0;
    default_output_pin_cap : 0.0;
    default_max_transition : 0.227;

    default_operating_conditions : tt_1.0_25.0;
    default_leakage_power_density : 0.0;

    slew_derate_from_library : 1.000;
    slew_lower_threshold_pct_fall : 20.000;
    slew_upper_threshold_pct_fall : 80.000;
    slew_lower_threshold_pct_rise : 20.000;
    slew_upper_threshold_pct_rise : 80.000;
    input_threshold_pct_fall : 50.000;
    input_threshold_pct_rise : 50.000;
    output_threshold_pct_fall : 50.000;
    output_threshold_pct_rise : 50.000;

    lu_table_template({CELL}_mem_out_delay_template) {{
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
            index_1 ("1000, 1001");
            index_2 ("1000, 1001");
    }}
    lu_table_template({CELL}_mem_out_slew_template) {{
        variable_1 : total_output_net_capacitance;
            index_1 ("1000, 1001");
    }}
    lu_table_template({CELL}_constraint_template) {{
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
            index_1 ("1000, 1001");
            index_2 ("1000, 1001");
    }}
    power_lut_template({CELL}_energy_template_clkslew) {{
        variable_1 : input_transition_time;
            index_1 ("1000, 1001");
    }}
    power_lut_template({CELL}_energy_template_sigslew) {{
        variable_1 : input_transition_time;
            index_1 ("1000, 1001");
    }}
    library_features(report_delay_calculation);"""
    lines = header.split("\n")
    for name, (_, width) in sorted(ports.items()):
        if width:
            lines += [f"    type ({CELL}_{name}) {{", "        base_type : array ;", "        data_type : bit ;",
                      f"        bit_width : {width};", f"        bit_from : {width - 1};", "        bit_to : 0 ;",
                      "        downto : true ;", "    }"]
    address = ports.get("raddr_in", (None, 0))[1]
    data = ports.get("rdata_out", (None, 0))[1]
    if not address or not data:
        sys.exit("the LEF has no raddr_in or rdata_out bus")
    lines += [f"cell({CELL}) {{", f"    area : {width_um * height_um:.3f};", "    interface_timing : true;",
              "    memory() {", "        type : ram;", f"        address_width : {address};", f"        word_width : {data};", "    }"]
    order = sorted(ports, key=lambda name: (name not in (READ_CLOCK, WRITE_CLOCK), ports[name][0] != "output", name))
    for name in order:
        lines += port(name, *ports[name])
    lines += [f"    cell_leakage_power : {LEAKAGE_UW:.3f};", "}", "", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the typical Liberty view of the register-file macro.")
    parser.add_argument("--lef", type=Path, required=True, help="the kit's fakeregfile_64x64.lef")
    parser.add_argument("--out", type=Path, required=True, help="the Liberty file to write")
    arguments = parser.parse_args()
    width_um, height_um, ports = read_lef(arguments.lef)
    missing = set(CLOCK_OF) | {READ_CLOCK, WRITE_CLOCK}
    missing -= ports.keys()
    if missing:
        sys.exit(f"{arguments.lef}: no pin {', '.join(sorted(missing))}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(liberty(width_um, height_um, ports))


if __name__ == "__main__":
    main()

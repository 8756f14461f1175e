import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FLOW = ROOT / "build" / "flow"
CASES = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "checks" / "bad"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
STAGE_ENV = {
    "PLATFORM_DIR": str(PLATFORM),
    "FLOW_DIR": str(FLOW),
    "PROJECT_DIR": str(ROOT),
    "REGFILE_LIB": str(FLOW / "macros" / "fakeregfile_64x64.lib"),
}


def database(first, last="9"):
    """The latest flow database of a stage from first up to, not including, last."""
    stages = sorted(path for path in FLOW.glob("*.odb") if first <= path.stem < last)
    if not stages:
        pytest.fail(f"no flow database from stage {first} to {last} in {FLOW}: build the flow first")
    return stages[-1]


def run_check(command, env=None, timeout=1800):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **STAGE_ENV, **(env or {})})
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, result.stdout + result.stderr


def expect_failure(command, fault, env=None):
    code, lines, output = run_check(command, env)
    assert code == 1, output
    assert lines and lines[-1] == "CHECK FAIL", output
    assert any(re.search(fault, line) for line in lines if line.startswith("FAULT:")), output


def openroad(script, env):
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800, env={**os.environ, **STAGE_ENV, **env})
    assert result.returncode == 0, result.stdout + result.stderr


def test_four_state_finds_unreset_output():
    expect_failure([sys.executable, "checks/four_state.py", "--rtl", str(CASES / "four_state_unreset.sv"),
                    "--out", str(SCRATCH / "four_state")], r"s_axi_bvalid is X or Z .* phase power-up")


def test_scan_flush_finds_swapped_scan_inputs():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    stitched = database("3_2")
    netlist = SCRATCH / "scan_stitched.v"
    script = SCRATCH / "write_netlist.tcl"
    script.write_text(f"read_db {stitched}\nwrite_verilog {netlist}\n")
    openroad(script, {})

    # Exchange the scan inputs of the tenth and the thousandth scan flop in netlist order.
    text = netlist.read_text()
    inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    assert len(inputs) > 1000
    first, second = inputs[10], inputs[1000]
    assert first[1] != second[1]
    swapped = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)] + first[1]
               + text[second.end(1):])
    damaged = SCRATCH / "scan_swapped.v"
    damaged.write_text(swapped)

    expect_failure([sys.executable, "checks/scan_flush.py", "--netlist", str(damaged),
                    "--chains-report", str(FLOW / "reports" / "scan_chains.txt"),
                    "--out", str(SCRATCH / "scan_flush")], r"chain \d|the chains hold")


def test_slvt_share_finds_slvt_heavy_netlist():
    expect_failure([sys.executable, "checks/slvt_share.py", str(CASES / "slvt_heavy.v"),
                    "--out", str(SCRATCH / "slvt_share")], r"SLVT share 42.86%")


def test_utilization_finds_stretched_outline():
    damaged = SCRATCH / "outline_stretched.odb"
    SCRATCH.mkdir(parents=True, exist_ok=True)
    openroad(CASES / "outline_stretched.tcl", {"SOURCE_DB": str(FLOW / "2_5_taps.odb"), "DAMAGED_DB": str(damaged)})
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "1", "checks/utilization.tcl"],
                   r"outline width to height 1.5000", {"CHECK_DB": str(damaged)})


def test_clock_tree_fails_without_tree():
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "3", "checks/clock_tree.tcl"],
                   r"clk has no clock tree", {"CHECK_DB": str(database("3_1", "4"))})


def test_spare_cells_fails_without_spares():
    """Global placement comes before the spares are inserted."""
    global_placed = database("3_1", "3_2")
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "3", "checks/spare_cells.tcl"],
                   r"no spare inverter in", {"CHECK_DB": str(global_placed), "CHECK_PLACED_DB": str(global_placed),
                                             "CHECK_TAPS_DB": str(database("2_5", "2_6"))})


# One spare moved by two sites, or one spare inverter driving the spare driver, as a fix would.
# The database refuses to move a FIRM cell or connect a don't-touch one, so each is released first.
SPARE_DAMAGE = {
    "moved": """set spare [$block findInst spare_0_nand_0]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 108}] $y
$spare setPlacementStatus FIRM
""",
    "connected": """[$block findNet spare_1_low] setDoNotTouch 0
set net [odb::dbNet_create $block spare_damage]
foreach {name pin} {spare_1_inverter_0 Y spare_1_driver_0 A} {
  set spare [$block findInst $name]
  $spare setDoNotTouch 0
  [$spare findITerm $pin] connect $net
}
""",
}


@pytest.mark.parametrize("damage, fault", [("moved", r"spare_0_nand_0 is at .* it was placed at"),
                                           ("connected", r"spare_1_inverter_0/Y drives spare_damage")])
def test_spare_cells_finds_damaged_spare(damage, fault):
    SCRATCH.mkdir(parents=True, exist_ok=True)
    placed = database("3_2", "3_3")
    damaged = SCRATCH / f"spare_{damage}.odb"
    script = SCRATCH / f"spare_{damage}.tcl"
    script.write_text(f"read_db {placed}\nset block [ord::get_db_block]\n{SPARE_DAMAGE[damage]}write_db {damaged}\n")
    openroad(script, {})
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "3", "checks/spare_cells.tcl"], fault,
                   {"CHECK_DB": str(damaged), "CHECK_PLACED_DB": str(placed),
                    "CHECK_TAPS_DB": str(database("2_5", "2_6"))})


def test_accumulate_loop_finds_register_lost_in_synthesis():
    """A synthesized netlist that holds 639 of the 640 accumulator registers."""
    SCRATCH.mkdir(parents=True, exist_ok=True)
    netlist = SCRATCH / "accumulate_missing.v"
    names = [f"u_mac.g_thread[{thread}].acc_{parity}_{part}[{bit}]" for thread in range(4)
             for parity in ("even", "odd") for part in ("re", "im") for bit in range(40)]
    netlist.write_text("".join(f"  DFFHQNx1_ASAP7_75t_L \\{name}$_DFF_P_  (\n" for name in names[1:]))
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "3", "checks/accumulate_loop.tcl"],
                   r"1 accumulator registers are in only one of the synthesized netlist",
                   {"CHECK_DB": str(database("3_1")), "CHECK_NETLIST": str(netlist)})


def test_accumulate_loop_finds_multicycle():
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "3", "checks/accumulate_loop.tcl"],
                   r"exception on the accumulate loop: set_multicycle_path",
                   {"CHECK_DB": str(database("3_1")), "CHECK_EXTRA_SDC": str(CASES / "accumulate_multicycle.sdc")})


@pytest.mark.parametrize("case, fault", [("load_chain_slow.json", r"9 cycles, above"),
                                         ("load_chain_missing.json", r"has no bench_load_chain_cycles")])
def test_load_chain_finds_slow_or_missing_figure(case, fault):
    expect_failure([sys.executable, "checks/load_chain.py", str(CASES / case)], fault)


# CONGESTION MAP
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


@pytest.mark.parametrize("log, fault", [("congestion_hidden_overflow_grt.log",
                                         r"M2 total overflow is 0 in the router's table but 1 from the gcell grid"),
                                        ("congestion_missing_grt.log", r"congestion_missing_grt.log")])
def test_congestion_map_refuses_logs_that_disagree(log, fault):
    SCRATCH.mkdir(parents=True, exist_ok=True)
    picture = SCRATCH / "congestion.png"
    picture.unlink(missing_ok=True)
    result = subprocess.run([PYTHON, "flow/congestion_map.py", str(CASES / "congestion_small_grid.txt"), str(CASES / log),
                             str(picture)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(fault, result.stdout + result.stderr), result.stdout + result.stderr
    assert not picture.exists()


def test_congestion_map_draws_small_case():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    picture = SCRATCH / "congestion_small.png"
    picture.unlink(missing_ok=True)
    result = subprocess.run([PYTHON, "flow/congestion_map.py", str(CASES / "congestion_small_grid.txt"),
                             str(CASES / "congestion_small_grt.log"), str(picture)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "agrees with the router's tables" in result.stdout + result.stderr
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


# TIMING CLASSES
def test_timing_classes_refuses_truncated_dump():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    report = SCRATCH / "timing_classes.txt"
    report.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, "flow/timing_classes.py", str(CASES / "timing_classes_truncated.data"),
                             str(report)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"has no .* section", result.stdout + result.stderr), result.stdout + result.stderr
    assert not report.exists()


def test_extraction_read_back_finds_unannotated_drivers():
    expect_failure(["openroad", "-exit", "-no_init", "-threads", "1", str(CASES / "extract_unannotated.tcl")],
                   r"2000 of 2100 drivers have no parasitics after reading")


# POWER TABLE
def test_power_table_refuses_unknown_cell():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    table = SCRATCH / "power_table.rst"
    table.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, "flow/power_table.py", str(CASES / "power_unknown_cell"),
                             "--out", str(table)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stderr.startswith("power_table: cannot class u_lsu.g_bank[0].u_bank.u_sram"), result.stderr
    assert not table.exists()


def test_spare_cells_refuses_unknown_taken_spare():
    """A fix's list of taken spares that names a register, not a spare."""
    stitched = database("3_2", "3_3")
    code, lines, output = run_check(["openroad", "-exit", "-no_init", "-threads", "3", "checks/spare_cells.tcl"],
                                    {"CHECK_DB": str(stitched), "CHECK_PLACED_DB": str(stitched),
                                     "CHECK_TAPS_DB": str(database("2_5", "2_6")),
                                     "CHECK_SPARES_TAKEN": str(CASES / "spare_taken_unknown.txt")})
    assert code == 2, output
    assert lines and lines[-1] == "CHECK FAIL", output
    assert any("which is no spare" in line for line in lines), output


# GDS DIGEST
def gds_stream(year, endlib=True):
    """A GDS stream of one empty structure, written in the given year."""
    def record(kind, payload=b""):
        return (4 + len(payload)).to_bytes(2, "big") + kind.to_bytes(2, "big") + payload
    dates = b"".join(value.to_bytes(2, "big") for value in (year, 1, 2, 3, 4, 5) * 2)
    stream = (record(0x0002, (600).to_bytes(2, "big")) + record(0x0102, dates) + record(0x0206, b"LIB\0")
              + record(0x0502, dates) + record(0x0606, b"TOP\0") + record(0x0700))
    return stream + (record(0x0400) if endlib else b"")


def gds_digest(path):
    return subprocess.run([sys.executable, "flow/gds_digest.py", str(path)], cwd=ROOT, capture_output=True,
                          text=True, timeout=60)


def test_gds_digest_ignores_dates_only():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    sums = []
    for year in (2025, 2026):
        path = SCRATCH / f"dated_{year}.gds"
        path.write_bytes(gds_stream(year))
        result = gds_digest(path)
        assert result.returncode == 0, result.stdout + result.stderr
        sums.append(result.stdout.split()[0])
    assert sums[0] == sums[1]
    renamed = SCRATCH / "renamed.gds"
    renamed.write_bytes(gds_stream(2025).replace(b"TOP\0", b"BOT\0"))
    assert gds_digest(renamed).stdout.split()[0] != sums[0]


def test_gds_digest_refuses_cut_stream():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    path = SCRATCH / "cut.gds"
    path.write_bytes(gds_stream(2025, endlib=False))
    result = gds_digest(path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no ENDLIB record" in result.stderr, result.stderr

"""Pin plan generator and report parsers against good and broken inputs."""

import csv
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAKE_LPF = ROOT / "constraints" / "make_lpf.py"
FLOW = ROOT / "flow"


def run(script, *args):
    return subprocess.run([sys.executable, str(script), *map(str, args)],
                          capture_output=True, text=True)


def make_lpf(tmp_path, *moves):
    args = ["--lpf", tmp_path / "scl.lpf", "--table", tmp_path / "table.inc"]
    for move in moves:
        args += ["--move", move]
    return run(MAKE_LPF, *args)


# Pin plan

def test_plan_is_clean(tmp_path):
    result = make_lpf(tmp_path)
    assert result.returncode == 0, result.stderr
    lpf = (tmp_path / "scl.lpf").read_text()
    assert lpf.count("LOCATE COMP") == 194
    assert lpf.count("IOBUF PORT") == 194
    assert 'FREQUENCY PORT "src0_clk" 148.515 MHz;' in lpf
    assert 'FREQUENCY PORT "osc_b" 27.00135 MHz;' in lpf
    assert 'LOCATE COMP "osc_b" SITE "A24";' in lpf


def table_rows(path):
    body = path.read_text().split("\n\n", 2)[2]
    return [[field.strip() for field in row] for row in csv.reader(body.splitlines(), skipinitialspace=True)]


def test_table_lists_every_top_port(tmp_path):
    result = make_lpf(tmp_path)
    assert result.returncode == 0, result.stderr
    sys.path.insert(0, str(MAKE_LPF.parent))
    from make_lpf import top_ports
    ports = top_ports(ROOT / "rtl" / "scl_top.v")
    rows = table_rows(tmp_path / "table.inc")
    assert sorted(row[2] for row in rows) == sorted(ports)
    for bank, pin, port, group, direction, standard, vccio, drive, slew, function in rows:
        assert direction == ports[port]
        assert vccio == {"LVCMOS33": "3.3 V", "LVCMOS18": "1.8 V"}[standard]
        if direction == "output":
            assert drive and slew, port
        else:
            assert not drive and not slew, port


def test_reused_pin_fails(tmp_path):
    result = make_lpf(tmp_path, "src0_data[3]=A12")
    assert result.returncode == 1
    assert "A12: used by src0_clk, src0_data[3]" in result.stderr
    assert not (tmp_path / "scl.lpf").exists()


def test_pin_outside_package_fails(tmp_path):
    result = make_lpf(tmp_path, "port_fs[7]=B5")
    assert result.returncode == 1
    assert "B5: not a pin of CABGA554" in result.stderr


def test_mixed_bank_voltage_fails(tmp_path):
    # A4 is a free bank 0 pin, so only the voltage rule can catch this move
    result = make_lpf(tmp_path, "port_data[0]=A4")
    assert result.returncode == 1
    assert "bank 0: mixes VCCIO 1.8 and 3.3 V" in result.stderr


def test_clock_off_its_pin_fails(tmp_path):
    result = make_lpf(tmp_path, "osc_b=A23", "spi_cs_n=A24")
    assert result.returncode == 1
    assert "osc_b: A23 is not URC_GPLL1T_IN" in result.stderr


# Utilisation

UTILISATION = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     194/    365    53%
Info: \t              DP16KD:     {ebr}/    208    {percent}%
Info: \t          TRELLIS_FF:     206/  83640     0%

Info: Program finished normally.
"""


def test_utilisation_fits(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(UTILISATION.format(ebr=186, percent=89))
    assert run(FLOW / "check_utilization.py", log).returncode == 0


def test_utilisation_overflow_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(UTILISATION.format(ebr=212, percent=101))
    result = run(FLOW / "check_utilization.py", log)
    assert result.returncode == 1
    assert "DP16KD" in result.stderr


def test_utilisation_missing_section_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Program finished normally.\n")
    assert run(FLOW / "check_utilization.py", log).returncode == 1


def test_utilisation_unparsed_line_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(UTILISATION.format(ebr="x", percent=0))
    result = run(FLOW / "check_utilization.py", log)
    assert result.returncode == 1
    assert "unparsed" in result.stderr


# Synthetic runs for the timing report, the hold check and the crossing check

NETS = {"src0_clk": "$glbnet$src0_clk$TRELLIS_IO_IN", "src1_clk": "$glbnet$src1_clk$TRELLIS_IO_IN",
        "clk_eng": "$glbnet$clk_eng", "clk_pix": "$glbnet$clk_pix", "clk_reg": "$glbnet$clk_reg"}
TARGET_MHZ = {"src0_clk": 148.515, "src1_clk": 148.515, "clk_eng": 90.0045, "clk_pix": 74.2537,
              "clk_reg": 27.00135}
ROUTED_LOG = "Info: Routing complete.\nInfo: Router1 time 0.01s\n\nInfo: Program finished normally.\n"
HOLD_LOG = ("Info: Routing complete.\n\nInfo: 1 Hold/min time violations (showing 10 worst paths):\n\n"
            "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_eng':\n"
            "Info:       type curr  total name\n\nInfo: Program finished normally.\n")


def ff(clock, data, out):
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK", "REGSET": "RESET"}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [out]}}


def netlist():
    """An engine register crossing into the pixel domain through a 2-flop
    synchronizer and through a LUT that a pixel register also drives, and a
    block RAM written on the engine clock and read on the pixel clock."""
    bits = {"src0_clk": 2, "src1_clk": 3, "clk_eng": 4, "clk_pix": 5, "clk_reg": 6, "d": 7}
    ports = {name: {"direction": "input", "bits": [bit]} for name, bit in bits.items()}
    ports["q"] = {"direction": "output", "bits": [14]}
    cells = {
        "a_TRELLIS_FF_Q": ff(4, 7, 10),
        "sync.d_meta_TRELLIS_FF_Q": ff(5, 10, 11),
        "sync.d_sync_TRELLIS_FF_Q": ff(5, 11, 12),
        "mix_LUT4_Z": {"type": "LUT4", "parameters": {}, "attributes": {},
                       "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                       "connections": {"A": [10], "B": [12], "C": ["0"], "D": ["0"], "Z": [13]}},
        "mix_TRELLIS_FF_Q": ff(5, 13, 14),
        "ram.mem.0.0": {"type": "DP16KD", "attributes": {},
                        "parameters": {"DATA_WIDTH_A": "00000000000000000000000000010010",
                                       "DATA_WIDTH_B": "00000000000000000000000000010010"},
                        "port_directions": {"CLKA": "input", "CLKB": "input", "WEA": "input", "WEB": "input",
                                            "DIA0": "input", "DOB0": "output"},
                        "connections": {"CLKA": [4], "CLKB": [5], "WEA": [10], "WEB": ["0"], "DIA0": [10],
                                        "DOB0": [20]}},
        "r_TRELLIS_FF_Q": ff(5, 20, 21),
    }
    netnames = {name: {"bits": [bit]} for name, bit in bits.items()}
    return {"modules": {"scl_top": {"ports": ports, "cells": cells, "netnames": netnames}}}


TABLE = """# crossings of the synthetic netlist
from,to,destination,source,method,bound
clk_eng,clk_pix,ram.mem.*,ram.mem.*,dual-clock memory,none
clk_eng,clk_pix,sync.d_meta*,a_*,2-flop synchronizer,period
clk_eng,clk_pix,mix*,a_*,level held stable by protocol,period
"""


def endpoint(cell, port, clock, low, high):
    return {"cell": cell, "port": port, "event": f"posedge {NETS[clock]}", "delay": [low, high]}


def steps(delay, end="b"):
    return [{"delay": 0.4, "type": "clk-to-q",
             "from": {"cell": "a", "port": "Q", "loc": [1, 1]}, "to": {"cell": "a", "port": "Q", "loc": [1, 1]}},
            {"delay": delay - 0.4, "type": "routing", "net": "n",
             "from": {"cell": "a", "port": "Q", "loc": [1, 1]}, "to": {"cell": end, "port": "M", "loc": [2, 2]}}]


def report(achieved=None, arrivals=None, crossing_end="sync.d_meta_TRELLIS_FF_Q"):
    fmax = {NETS[name]: {"achieved": (achieved or {}).get(name, 200.0), "constraint": mhz}
            for name, mhz in TARGET_MHZ.items()}
    paths = [{"from": f"posedge {NETS['clk_eng']}", "to": f"posedge {NETS['clk_eng']}", "path": steps(9.4)},
             {"from": f"posedge {NETS['clk_eng']}", "to": f"posedge {NETS['clk_pix']}",
              "path": steps(1.0, crossing_end)}]
    timings = {
        "sync.d_meta": [endpoint("sync.d_meta_TRELLIS_FF_Q", "M", "clk_pix", 0.9, 1.0)],
        "sync.d_sync": [endpoint("sync.d_sync_TRELLIS_FF_Q", "M", "clk_pix", 0.8, 0.9)],
        "mix": [endpoint("mix_TRELLIS_FF_Q", "DI", "clk_pix", 1.1, 1.3),
                endpoint("mix_TRELLIS_FF_Q", "DI", "clk_pix", 0.7, 0.9)],
        "r": [endpoint("r_TRELLIS_FF_Q", "M", "clk_pix", 4.4, 4.5)],
    }
    for name in TARGET_MHZ:
        timings[name] = [endpoint(f"{name}_load", "DI", name, 0.6, 2.0)]
    timings.update(arrivals or {})
    nets = [{"net": name, "driver": name, "port": "Q", "event": "posedge x", "endpoints": entries}
            for name, entries in timings.items()]
    return {"fmax": fmax, "utilization": {}, "critical_paths": paths, "detailed_net_timings": nets}


def write_run(folder, content, log=ROUTED_LOG, status=0):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(content if isinstance(content, str) else json.dumps(content))
    (folder / "nextpnr.log").write_text(log)
    (folder / "exit_status").write_text(f"{status}\n")
    return folder


def write_failed_run(folder, log, status):
    """A run folder as pnr-run leaves it when nextpnr writes no report."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "nextpnr.log").write_text(log)
    (folder / "exit_status").write_text(f"{status}\n")
    return folder


STOPPED_LOG = "Info: Strict legalising 51772 cells...\n"


def write_design(tmp_path, table=TABLE, fresh=False):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist()))
    if not fresh:
        os.utime(path, (0, 0))
    (tmp_path / "crossings.csv").write_text(table)
    return path


def timing_report(tmp_path, *runs, seeds=False, limit=None):
    netlist_path = tmp_path / "netlist.json"
    if not netlist_path.exists():
        write_design(tmp_path)
    options = ["--netlist", netlist_path, "--table", tmp_path / "crossings.csv"] + (["--seeds"] if seeds else [])
    if limit:
        options += ["--time-limit", limit]
    return run(FLOW / "timing_report.py", *options, *runs)


def last_line(result):
    return result.stdout.splitlines()[-1]


def row(stdout, first):
    for line in stdout.splitlines():
        if line.split()[:1] == [first]:
            return " ".join(line.split())
    return None


# Timing report

def test_timing_met(tmp_path):
    result = timing_report(tmp_path, write_run(tmp_path / "seed4", report()))
    assert result.returncode == 0, result.stderr
    assert "9.40 ns" in result.stdout
    assert row(result.stdout, "result") == "result meets"


def test_timing_miss_fails(tmp_path):
    result = timing_report(tmp_path, write_run(tmp_path / "seed4", report({"clk_eng": 85.0})))
    assert result.returncode == 1
    assert "MISSED" in result.stdout
    assert "clk_eng 90.0045 85.00*" in [" ".join(line.split()) for line in result.stdout.splitlines()]
    assert "seed4: a clock misses its target" in result.stderr


def test_timing_missing_clock_fails(tmp_path):
    content = report()
    del content["fmax"]["$glbnet$clk_reg"]
    result = timing_report(tmp_path, write_run(tmp_path / "seed4", content))
    assert result.returncode == 1
    assert "no Fmax for clk_reg" in result.stderr


def test_timing_missing_section_fails(tmp_path):
    content = report()
    del content["critical_paths"]
    assert timing_report(tmp_path, write_run(tmp_path / "seed4", content)).returncode == 1


def test_timing_truncated_report_fails(tmp_path):
    result = timing_report(tmp_path, write_run(tmp_path / "seed4", json.dumps(report())[:200]))
    assert result.returncode == 1


def test_timing_nominal_constraint_fails(tmp_path):
    content = report()
    content["fmax"]["$glbnet$src0_clk$TRELLIS_IO_IN"]["constraint"] = 148.50014
    result = timing_report(tmp_path, write_run(tmp_path / "seed4", content))
    assert result.returncode == 1
    assert "src0_clk constrained to 148.5001 MHz, target 148.515 MHz" in result.stderr


def test_timing_stale_report_fails(tmp_path):
    folder = write_run(tmp_path / "seed4", report())
    time.sleep(0.05)
    write_design(tmp_path, fresh=True)
    result = timing_report(tmp_path, folder)
    assert result.returncode == 1
    assert "older than the netlist" in result.stderr


def test_seed_rule(tmp_path):
    good = [write_run(tmp_path / f"good{i}", report()) for i in range(3)]
    bad = [write_run(tmp_path / f"bad{i}", report({"clk_eng": 85.0})) for i in range(3)]
    assert timing_report(tmp_path, good[0], bad[0], bad[1], good[1], seeds=True).returncode == 0
    assert timing_report(tmp_path, bad[0], good[0], good[1], good[2], seeds=True).returncode == 1
    result = timing_report(tmp_path, good[0], bad[0], bad[1], bad[2], seeds=True)
    assert result.returncode == 1
    assert last_line(result) == "seed rule not met: committed good0 meets, 0 of 3 others meet"


def test_seed_without_run_misses(tmp_path):
    good = [write_run(tmp_path / f"good{i}", report()) for i in range(3)]
    result = timing_report(tmp_path, good[0], good[1], good[2], tmp_path / "seed3", seeds=True)
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "result") == "result meets meets meets misses"
    assert "seed3: misses, no run" in result.stdout.splitlines()
    assert last_line(result) == "seed rule met: committed good0 meets, 2 of 3 others meet"


def test_seed_timed_out_among_good_ones(tmp_path):
    good = [write_run(tmp_path / f"seed{seed}", report()) for seed in (3, 1, 4)]
    stopped = write_failed_run(tmp_path / "seed2", STOPPED_LOG, 124)
    result = timing_report(tmp_path, good[0], good[1], stopped, good[2], seeds=True, limit="100m")
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "clk_eng") == "clk_eng 90.0045 200.00 200.00 - 200.00"
    assert row(result.stdout, "result") == "result meets meets misses meets"
    assert "seed2: misses, nextpnr stopped at the 100-minute limit" in result.stdout.splitlines()
    assert last_line(result) == "seed rule met: committed seed3 meets, 2 of 3 others meet"


def test_committed_seed_timed_out_fails(tmp_path):
    good = [write_run(tmp_path / f"seed{seed}", report()) for seed in (1, 2, 4)]
    stopped = write_failed_run(tmp_path / "seed3", STOPPED_LOG, 124)
    result = timing_report(tmp_path, stopped, *good, seeds=True)
    assert result.returncode == 1
    assert row(result.stdout, "result") == "result misses meets meets meets"
    assert "seed3: misses, nextpnr stopped at the run limit" in result.stdout.splitlines()
    assert last_line(result) == "seed rule not met: committed seed3 misses, 3 of 3 others meet"


def test_only_committed_seed_meets_fails(tmp_path):
    committed = write_run(tmp_path / "seed3", report())
    slow = write_run(tmp_path / "seed1", report({"clk_eng": 85.0}),
                     "Info: Routing complete.\n" + FMAX_FAIL + FINISHED, status=1)
    stopped = write_failed_run(tmp_path / "seed2", STOPPED_LOG, 124)
    crashed = write_failed_run(tmp_path / "seed4", "Info: Routing..\n", 139)
    result = timing_report(tmp_path, committed, slow, stopped, crashed, seeds=True, limit="100m")
    assert result.returncode == 1
    assert row(result.stdout, "clk_eng") == "clk_eng 90.0045 200.00 85.00* - -"
    assert row(result.stdout, "result") == "result meets misses misses misses"
    lines = result.stdout.splitlines()
    assert "seed2: misses, nextpnr stopped at the 100-minute limit" in lines
    assert "seed4: misses, nextpnr did not finish, exit status 139" in lines
    assert last_line(result) == "seed rule not met: committed seed3 meets, 0 of 3 others meet"


def test_seed_miss_reasons(tmp_path):
    good = [write_run(tmp_path / f"good{i}", report()) for i in range(2)]
    folders = {
        "unplaced": write_failed_run(tmp_path / "unplaced", "ERROR: Unable to place cell 'x'\n", 1),
        "noreport": write_failed_run(tmp_path / "noreport", ROUTED_LOG, 0),
        "othererror": write_run(tmp_path / "othererror", report(),
                                FMAX_FAIL + "ERROR: Unable to place cell 'x'\n" + FINISHED, status=1),
        "silent": write_run(tmp_path / "silent", report(), ROUTED_LOG, status=1),
        "nostatus": write_run(tmp_path / "nostatus", report()),
        "garbled": write_run(tmp_path / "garbled", report()),
        "nolog": write_failed_run(tmp_path / "nolog", "", 127),
    }
    (folders["nolog"] / "nextpnr.log").unlink()
    (folders["nostatus"] / "exit_status").unlink()
    (folders["garbled"] / "exit_status").write_text("Terminated\n")
    expected = {
        "unplaced": "nextpnr did not finish, exit status 1",
        "noreport": "no report.json",
        "othererror": "nextpnr failed, ERROR: Unable to place cell 'x'",
        "silent": "nextpnr exit status 1 with no error in the log",
        "nostatus": "no exit_status beside report.json",
        "garbled": "unparsed exit_status 'Terminated'",
        "nolog": "no nextpnr.log, exit status 127",
    }
    for name, folder in folders.items():
        result = timing_report(tmp_path, good[0], good[1], folder, seeds=True)
        assert result.returncode == 0, result.stderr
        assert row(result.stdout, "result") == "result meets meets misses", name
        assert f"{name}: misses, {expected[name]}" in result.stdout.splitlines(), result.stdout

        result = timing_report(tmp_path, folder, good[0], good[1], seeds=True)
        assert result.returncode == 1, name


def test_seed_table_marks_hold_and_crossings(tmp_path):
    good = write_run(tmp_path / "good", report())
    late = write_run(tmp_path / "late", report(arrivals={
        "sync.d_meta": [endpoint("sync.d_meta_TRELLIS_FF_Q", "M", "clk_pix", 13.0, 14.0)]}))
    failed_hold = write_run(tmp_path / "hold", report(), HOLD_LOG, status=1)
    result = timing_report(tmp_path, good, late, failed_hold, good, seeds=True)
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "crossings").endswith("12.17 -0.53* 12.17 12.17")
    assert row(result.stdout, "hold").split()[-2].endswith("*")
    assert "1 of 3 others meet" in result.stdout
    assert timing_report(tmp_path, late, good, good, good, seeds=True).returncode == 1
    assert timing_report(tmp_path, failed_hold, good, good, good, seeds=True).returncode == 1


def test_unlisted_crossing_fails_every_seed(tmp_path):
    write_design(tmp_path, TABLE.replace("clk_eng,clk_pix,mix*,a_*,level held stable by protocol,period\n", ""))
    good = [write_run(tmp_path / f"good{i}", report()) for i in range(4)]
    result = timing_report(tmp_path, *good, seeds=True)
    assert result.returncode == 1
    assert result.stderr.count("mix_TRELLIS_FF_Q.DI (data, from a_TRELLIS_FF_Q) has no listed method") == 1
    assert row(result.stdout, "result") == "result misses misses misses misses"


# Hold check

def hold_check(tmp_path, content, log=ROUTED_LOG, *clocks):
    folder = write_run(tmp_path / "run", content, log)
    args = [folder / "nextpnr.log", folder / "report.json"]
    if clocks:
        args += ["--clocks", ",".join(clocks)]
    return run(FLOW / "hold.py", *args)


def test_hold_met(tmp_path):
    result = hold_check(tmp_path, report())
    assert result.returncode == 0, result.stderr
    assert "earliest arrival 0.600 ns" in result.stdout
    assert "largest hold time 0.323 ns" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = hold_check(tmp_path, report(), HOLD_LOG)
    assert result.returncode == 1
    assert "nextpnr reports 1 hold violation(s)" in result.stderr


def test_hold_without_min_arrivals_fails(tmp_path):
    content = report(arrivals={"clk_reg": [endpoint("clk_reg_load", "DI", "clk_reg", 2147483.647, 2.0)]})
    result = hold_check(tmp_path, content)
    assert result.returncode == 1
    assert "so hold was not analysed" in result.stderr


def test_hold_without_detailed_report_fails(tmp_path):
    content = report()
    del content["detailed_net_timings"]
    result = hold_check(tmp_path, content)
    assert result.returncode == 1
    assert "ran without --detailed-timing-report" in result.stderr


def test_hold_unrouted_log_fails(tmp_path):
    result = hold_check(tmp_path, report(), "Info: Program finished normally.\n")
    assert result.returncode == 1
    assert "no analysis of a routed design" in result.stderr


def test_hold_clock_without_inputs_fails(tmp_path):
    content = report()
    content["detailed_net_timings"] = [net for net in content["detailed_net_timings"] if net["net"] != "clk_reg"]
    result = hold_check(tmp_path, content)
    assert result.returncode == 1
    assert "no register input of clk_reg" in result.stderr


def test_hold_short_arrival_fails(tmp_path):
    content = report(arrivals={"clk_reg": [endpoint("clk_reg_load", "DI", "clk_reg", 0.3, 2.0)]})
    result = hold_check(tmp_path, content)
    assert result.returncode == 1
    assert "earliest arrival 0.300 ns is not above the largest hold time 0.323 ns" in result.stderr


def place_and_route(tmp_path, *defines):
    """The hold test design through yosys and nextpnr, as the flow runs them."""
    source = ROOT / "tests" / "cases" / "hold"
    options = " ".join(f"-D{define}" for define in defines)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {options} {source / 'hold_pair.v'}; "
                    f"synth_ecp5 -top hold_pair -json {tmp_path / 'hold_pair.json'}"], check=True)
    status = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--json", tmp_path / "hold_pair.json", "--lpf", source / "hold_pair.lpf",
                             "--report", tmp_path / "report.json", "--detailed-timing-report",
                             "--log", tmp_path / "nextpnr.log", "--quiet"], capture_output=True).returncode
    return status, run(FLOW / "check_run.py", tmp_path / "nextpnr.log", status)


def test_hold_design_clean(tmp_path):
    status, accepted = place_and_route(tmp_path)
    assert status == 0 and accepted.returncode == 0
    result = run(FLOW / "hold.py", tmp_path / "nextpnr.log", tmp_path / "report.json", "--clocks", "clk")
    assert result.returncode == 0, result.stderr


def test_hold_design_skewed_fails(tmp_path):
    # The capture register's clock arrives through a LUT at the far corner
    status, accepted = place_and_route(tmp_path, "SKEWED")
    assert status == 1
    assert accepted.returncode == 0, accepted.stderr
    result = run(FLOW / "hold.py", tmp_path / "nextpnr.log", tmp_path / "report.json", "--clocks", "clk")
    assert result.returncode == 1
    assert "nextpnr reports 1 hold violation(s) in the routed design" in result.stderr


def test_hold_design_chained_fails(tmp_path):
    # Eight LUTs delay the capture clock. nextpnr adds their delay to the hold
    # slack of the real violation and flags the reverse path instead.
    status, _ = place_and_route(tmp_path, "CHAINED")
    log = (tmp_path / "nextpnr.log").read_text()
    assert status == 1
    assert "Hold/min time violation for path 'posedge capture_clk' -> 'posedge clk$TRELLIS_IO_IN':" in log
    assert "Hold/min time violation for path 'posedge clk$TRELLIS_IO_IN' -> 'posedge capture_clk':" not in log
    result = run(FLOW / "hold.py", tmp_path / "nextpnr.log", tmp_path / "report.json", "--clocks", "clk")
    assert result.returncode == 1
    assert "capture clock capture_clk is not on a global network" in result.stderr


# Crossing check

def crossing_check(tmp_path, content=None, table=TABLE):
    netlist_path = write_design(tmp_path, table)
    args = [netlist_path, "--table", tmp_path / "crossings.csv"]
    if content is not None:
        args += ["--report", write_run(tmp_path / "run", content) / "report.json"]
    return run(FLOW / "crossings.py", *args)


def crossing_check_design(tmp_path, design, table=TABLE):
    netlist_path = tmp_path / "netlist.json"
    netlist_path.write_text(json.dumps(design))
    (tmp_path / "crossings.csv").write_text(table)
    return run(FLOW / "crossings.py", netlist_path, "--table", tmp_path / "crossings.csv")


def listed(stdout, destination):
    for line in stdout.splitlines():
        if line.endswith(")") and destination in line:
            return " ".join(line.split())
    return None


def test_crossings_listed(tmp_path):
    result = crossing_check(tmp_path)
    assert result.returncode == 0, result.stderr
    assert listed(result.stdout, "sync.d_meta") == "2 clk_eng clk_pix 1 - - listed sync.d_meta (data)"
    assert listed(result.stdout, "ram.mem") == "1 clk_eng clk_pix 1 - - listed ram.mem (memory)"
    assert "3 crossings in 3 table rows, 0 problems" in result.stdout


def test_crossings_bounded(tmp_path):
    result = crossing_check(tmp_path, report())
    assert result.returncode == 0, result.stderr
    assert listed(result.stdout, "sync.d_meta") == "2 clk_eng clk_pix 1 1.00 13.47 met sync.d_meta (data)"
    assert listed(result.stdout, "mix") == "3 clk_eng clk_pix 1 1.30+ 13.47 met mix (data)"
    assert listed(result.stdout, "ram.mem") == "1 clk_eng clk_pix 1 - - not timed ram.mem (memory)"


def test_crossing_unlisted_fails(tmp_path):
    result = crossing_check(tmp_path, table=TABLE.replace("clk_eng,clk_pix,mix*,a_*,level held stable by protocol,period\n", ""))
    assert result.returncode == 1
    assert "clk_eng -> clk_pix: mix_TRELLIS_FF_Q.DI (data, from a_TRELLIS_FF_Q) has no listed method" in result.stderr


def test_crossing_source_by_net_name(tmp_path):
    # The start register is named after a net of another unit, but the net at
    # its data input carries the name the table lists, so the row matches.
    design = netlist()
    cells = design["modules"]["scl_top"]["cells"]
    cells["other_TRELLIS_FF_Q"] = cells.pop("a_TRELLIS_FF_Q")
    design["modules"]["scl_top"]["netnames"]["a_next"] = {"bits": [7]}
    result = crossing_check_design(tmp_path, design)
    assert result.returncode == 0, result.stderr
    assert "3 crossings in 3 table rows, 0 problems" in result.stdout

    # Without that net name the start register matches no row.
    del design["modules"]["scl_top"]["netnames"]["a_next"]
    result = crossing_check_design(tmp_path, design)
    assert result.returncode == 1
    assert "from other_TRELLIS_FF_Q) has no listed method" in result.stderr


def test_crossing_wrong_source_fails(tmp_path):
    result = crossing_check(tmp_path, table=TABLE.replace("sync.d_meta*,a_*", "sync.d_meta*,b_*"))
    assert result.returncode == 1
    assert "sync.d_meta_TRELLIS_FF_Q.DI (data, from a_TRELLIS_FF_Q) has no listed method" in result.stderr


def test_crossing_unused_row_fails(tmp_path):
    result = crossing_check(tmp_path, table=TABLE + "clk_reg,clk_eng,gone*,gone*,old method,period\n")
    assert result.returncode == 1
    assert "table row 4 (gone*) matches no crossing" in result.stderr


def test_crossing_over_bound_fails(tmp_path):
    content = report(arrivals={"sync.d_meta": [endpoint("sync.d_meta_TRELLIS_FF_Q", "M", "clk_pix", 13.0, 13.5)]})
    result = crossing_check(tmp_path, content)
    assert result.returncode == 1
    assert listed(result.stdout, "sync.d_meta") == "2 clk_eng clk_pix 1 13.50 13.47 EXCEEDED sync.d_meta (data)"
    assert "sync.d_meta_TRELLIS_FF_Q.DI routed delay 13.50 ns is not below its bound 13.47 ns" in result.stderr


def test_crossing_missing_arrival_fails(tmp_path):
    result = crossing_check(tmp_path, report(arrivals={"sync.d_meta": []}))
    assert result.returncode == 1
    assert "sync.d_meta_TRELLIS_FF_Q.DI: no routed arrival in the report" in result.stderr


def test_crossing_arrival_count_mismatch_fails(tmp_path):
    result = crossing_check(tmp_path, report(arrivals={"mix": [endpoint("mix_TRELLIS_FF_Q", "DI", "clk_pix", 1.1, 1.3)]}))
    assert result.returncode == 1
    assert "mix_TRELLIS_FF_Q.DI: 1 arrivals in the report, but 2 expected from the 2 clocks" in result.stderr


def test_crossing_without_detailed_report_fails(tmp_path):
    content = report()
    del content["detailed_net_timings"]
    result = crossing_check(tmp_path, content)
    assert result.returncode == 1
    assert "ran without --detailed-timing-report" in result.stderr


def test_crossing_worst_path_elsewhere_fails(tmp_path):
    result = crossing_check(tmp_path, report(crossing_end="stray_TRELLIS_FF_Q"))
    assert result.returncode == 1
    assert "worst clk_eng -> clk_pix path ends at stray_TRELLIS_FF_Q, which is not a listed crossing" in result.stderr


def test_crossing_memory_with_bound_fails(tmp_path):
    result = crossing_check(tmp_path, report(), TABLE.replace("dual-clock memory,none", "dual-clock memory,period"))
    assert result.returncode == 1
    assert "gives the bound 'period' to a crossing through memory" in result.stderr


def test_crossing_into_lut_ram(tmp_path):
    # An engine LUT RAM with a pixel write address, read by a pixel register
    design = netlist()
    cells = design["modules"]["scl_top"]["cells"]
    cells["lut.0.0"] = {"type": "TRELLIS_DPR16X4", "parameters": {}, "attributes": {},
                        "port_directions": {"WCK": "input", "WRE": "input", "DI": "input", "WAD": "input",
                                            "RAD": "input", "DO": "output"},
                        "connections": {"WCK": [4], "WRE": ["1"], "DI": [10, "0", "0", "0"],
                                        "WAD": [12, "0", "0", "0"], "RAD": ["0", "0", "0", "0"],
                                        "DO": [30, 31, 32, 33]}}
    cells["lq_TRELLIS_FF_Q"] = ff(5, 30, 34)
    table = TABLE + ("clk_pix,clk_eng,lut.*,sync.d_sync*,write address held by protocol,period\n"
                     "clk_eng,clk_pix,lq*,lut.*,LUT RAM read behind a count,none\n")
    (tmp_path / "crossings.csv").write_text(table)
    (tmp_path / "netlist.json").write_text(json.dumps(design))
    address = [endpoint(f"lut.0.0$DPRAM_COMB{index}", "WAD0", "clk_eng", 1.0, 1.2 + index) for index in range(4)]
    folder = write_run(tmp_path / "run", report(arrivals={"lut": address}))
    options = [tmp_path / "netlist.json", "--table", tmp_path / "crossings.csv", "--report", folder / "report.json"]
    result = run(FLOW / "crossings.py", *options)
    assert result.returncode == 0, result.stderr
    assert listed(result.stdout, "lut.0.0") == "4 clk_pix clk_eng 1 4.20 11.11 met lut.0.0 (memory write)"
    assert listed(result.stdout, "lq") == "5 clk_eng clk_pix 1 - - not timed lq (data)"

    write_run(tmp_path / "run", report(arrivals={"lut": address[:3]}))
    result = run(FLOW / "crossings.py", *options)
    assert result.returncode == 1
    assert "lut.0.0.WAD0: 3 arrivals in the report, but 4 expected from the 1 clocks" in result.stderr


def test_crossing_table_without_column_fails(tmp_path):
    result = crossing_check(tmp_path, table=TABLE.replace(",source", ""))
    assert result.returncode == 1
    assert "expected the columns" in result.stderr


# Shell checks on the nextpnr log

def shell_log(skip_clock=None, skip_iologic=0, source_mhz="148.51"):
    lines = []
    for net, mhz in (("src0_clk", source_mhz), ("src1_clk", source_mhz), ("osc_a", "27.00"), ("osc_b", "27.00")):
        if net != skip_clock:
            lines.append(f"Info: constraining clock net '{net}' to {mhz} MHz")
    for net, mhz in (("clk_pix", "74.3"), ("clk_reg", "27.0"), ("clk_eng", "90.0")):
        if net != skip_clock:
            lines.append(f"Info:     Derived frequency constraint of {mhz} MHz for net {net}")
    names = [f"source_in[{i}].src{s}_ff" for i in range(16) for s in (0, 1)]
    for p in range(8):
        names += [f"port_out[{p}].clock_ddr", f"port_out[{p}].lv_ff", f"port_out[{p}].fs_ff"]
        names += [f"port_out[{p}].data_out[{b}].{'preset' if b in (7, 12) else 'clear'}.data_ff"
                  for b in range(16)]
    for name in names[skip_iologic:]:
        lines.append(f"Info: IOLOGIC component {name} connected to PIO Bel X0/Y0/PIOA")
    return "\n".join(lines) + "\n"


def test_shell_log_good(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(shell_log())
    result = run(FLOW / "check_top.py", log)
    assert result.returncode == 0, result.stderr


def test_shell_unconstrained_clock_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(shell_log(skip_clock="clk_reg"))
    result = run(FLOW / "check_top.py", log)
    assert result.returncode == 1
    assert "clock clk_reg is not constrained" in result.stderr


def test_shell_nominal_source_clock_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(shell_log(source_mhz="148.50"))
    result = run(FLOW / "check_top.py", log)
    assert result.returncode == 1
    assert "clock src0_clk constrained to 148.5 MHz, expected 148.515" in result.stderr


def test_shell_register_in_fabric_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(shell_log(skip_iologic=1))
    result = run(FLOW / "check_top.py", log)
    assert result.returncode == 1
    assert "31 IOLOGIC components" in result.stderr


# nextpnr exit status

FINISHED = "Info: Program finished normally.\n"
FMAX_FAIL = "ERROR: Max frequency for clock '$glbnet$clk_eng': 85.00 MHz (FAIL at 90.00 MHz)\n"


def test_run_clean(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(FINISHED)
    assert run(FLOW / "check_run.py", log, 0).returncode == 0


def test_run_timing_miss_is_kept(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(FMAX_FAIL + FINISHED)
    assert run(FLOW / "check_run.py", log, 1).returncode == 0


def test_run_padded_timing_miss_is_kept(tmp_path):
    log = tmp_path / "nextpnr.log"
    padded = "ERROR: Max frequency for clock                '$glbnet$clk_eng': 87.81 MHz (FAIL at 90.00 MHz)\n"
    log.write_text(FMAX_FAIL + padded + FINISHED)
    assert run(FLOW / "check_run.py", log, 1).returncode == 0


def test_run_hold_violation_is_kept(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(HOLD_LOG)
    assert run(FLOW / "check_run.py", log, 1).returncode == 0


def test_run_other_error_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(FMAX_FAIL + "ERROR: Unable to place cell 'x'\n" + FINISHED)
    assert run(FLOW / "check_run.py", log, 1).returncode == 1


def test_run_crash_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Routing..\n")
    assert run(FLOW / "check_run.py", log, 139).returncode == 1
    log.write_text(FINISHED)
    assert run(FLOW / "check_run.py", log, 139).returncode == 1


def test_crossing_pattern_alternatives():
    from crossings import pattern
    match = pattern("core.a[?].x* | reset_src?.rst*")
    assert match.fullmatch("core.a[1].xyz")
    assert match.fullmatch("reset_src0.rst_sync")
    assert not match.fullmatch("core.a[1]")
    assert not match.fullmatch("reset_src0.other")


def test_run_time_limit_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Strict legalising 51772 cells...\n")
    result = run(FLOW / "check_run.py", log, 124)
    assert result.returncode == 1
    assert "time limit" in result.stderr


# LUTs a unit

UNIT_LUTS = FLOW / "unit_luts.py"
BASELINE = ROOT / "runs" / "unit_luts_26ad279.csv"


def write_stat(path, sequencer=3211, scheduler=576, drop=None):
    luts = {"scl_capture": 191, "scl_pair_fifo": 23, "scl_ring_writer": 108, "scl_stripe": 5218,
            "scl_sequencer": sequencer, "scl_scheduler": scheduler, "scl_engine": 3539,
            "scl_flywheel": 191, "scl_port": 159, "scl_channel": 1393, "scl_regs": 1338,
            "scl_spi": 164, "scl_los": 10}
    subs = {"scl_sequencer": ["        1   scl_scheduler"],
            "scl_channel": ["        1   scl_sequencer", "        4   scl_port"]}
    lines = []
    for module, count in luts.items():
        if module == drop:
            continue
        lines += [f"=== {module} ===", "", f"     {count}   LUT4", *subs.get(module, []), ""]
    path.write_text("\n".join(lines) + "\n")
    return path


def test_unit_luts_within_limit(tmp_path):
    result = run(UNIT_LUTS, write_stat(tmp_path / "stat.txt", sequencer=3500), "--baseline", BASELINE)
    assert result.returncode == 0, result.stderr
    assert "sequencer and scheduler: 3787 to 4076 LUT4, +7.6%" in result.stdout


def test_unit_luts_growth_fails(tmp_path):
    result = run(UNIT_LUTS, write_stat(tmp_path / "stat.txt", sequencer=3600), "--baseline", BASELINE)
    assert result.returncode == 1
    assert "+10.3%" in result.stdout


def test_unit_luts_missing_module_fails(tmp_path):
    result = run(UNIT_LUTS, write_stat(tmp_path / "stat.txt", drop="scl_scheduler"), "--baseline", BASELINE)
    assert result.returncode == 1
    assert "scl_scheduler" in result.stderr


def test_unit_luts_bad_baseline_fails(tmp_path):
    baseline = tmp_path / "baseline.csv"
    baseline.write_text("capture,scl_capture,191\n")
    result = run(UNIT_LUTS, write_stat(tmp_path / "stat.txt"), "--baseline", baseline)
    assert result.returncode == 1
    assert "do not match" in result.stderr


# Cause table

CAUSE_TABLE = FLOW / "cause_table.py"
SEQUENCER = r"core.channel\[0\].channel.sequencer.start_TRELLIS_FF_Q"
DECODE = r"core.channel\[0\].channel.engine.pick_LUT4_Z"
ENGINE = r"core.channel\[0\].channel.engine.rend_TRELLIS_FF_Q"
RAM = r"core.channel\[0\].channel.engine.g_lane\[0\].u_lane.u_luma0.mem.0.0"

SDF = f"""(DELAYFILE
  (SDFVERSION "3.0")
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \\$gbuf\\$clk_eng/CLKO {SEQUENCER}/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk_eng/CLKO {ENGINE}/CLK (0:0:0) (0:0:0))
        (INTERCONNECT {SEQUENCER}/Q {DECODE}/A (2800:2900:3000) (2800:2900:3000))
        (INTERCONNECT {DECODE}/F {ENGINE}/M (400:450:500) (400:450:500))
      )
    )
  )
"""
for name in (SEQUENCER, ENGINE):
    SDF += f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
"""
SDF += f"""  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE {RAM})
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {DECODE})
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
)
"""


def cause_files(tmp_path, arrival=4.075, drop=None, sdf=SDF):
    names = [name.replace("\\", "") for name in (SEQUENCER, DECODE, ENGINE, RAM)]
    event = "posedge $glbnet$clk_eng"
    report = {
        "fmax": {"$glbnet$clk_eng": {"achieved": 245.4, "constraint": 90.009}},
        "critical_paths": [{"from": event, "to": event, "path": [{"delay": 0.395}, {"delay": 3.0}, {"delay": 0.18}, {"delay": 0.5}]}],
        "detailed_net_timings": [{"driver": names[1], "port": "F", "net": "core.channel[0].channel.engine.pick", "event": event,
                                  "endpoints": [{"cell": names[2], "port": "M", "event": event, "delay": [arrival, arrival]}]}],
    }
    if drop:
        del report[drop]
    places = dict(zip(names, ("X10/Y10/0", "X10/Y40/0", "X11/Y41/0", "X12/Y46/0")))
    placement = {"modules": {"scl_top": {"cells": {name: {"attributes": {"NEXTPNR_BEL": bel}} for name, bel in places.items()}}}}
    (tmp_path / "routed.sdf").write_text(sdf)
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "placement.json").write_text(json.dumps(placement))
    return run(CAUSE_TABLE, "paths", "--label", "seed1", "--sdf", tmp_path / "routed.sdf",
               "--report", tmp_path / "report.json", "--placement", tmp_path / "placement.json")


def test_cause_table_groups_path(tmp_path):
    result = cause_files(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "4.08 ns  kind a" in result.stdout
    assert "crossing ch0 sequencer -> ch0 engine" in result.stdout
    assert "flop  fanout 1  rows 1  3.00 ns" in result.stdout
    assert "seed1: 1 paths, a 1, 0 endpoints over 11.110 ns" in result.stdout


def test_cause_table_missing_section_fails(tmp_path):
    result = cause_files(tmp_path, drop="detailed_net_timings")
    assert result.returncode == 1
    assert "no 'detailed_net_timings' section" in result.stderr


def test_cause_table_arrival_mismatch_fails(tmp_path):
    result = cause_files(tmp_path, arrival=4.5)
    assert result.returncode == 1
    assert "traced at 4.075 ns, report 4.500 ns" in result.stderr


def test_cause_table_unparsed_sdf_fails(tmp_path):
    result = cause_files(tmp_path, sdf=SDF.replace("(IOPATH A F", "(IOPATH A F garbage"))
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


WINDOW = r"core.channel\[0\].channel.port_slice\[0\].port.in_window_TRELLIS_FF_Q"
SAMPLE = r"core.channel\[0\].channel.port_slice\[0\].port.sample_LUT4_Z"
READ = r"core.channel\[0\].channel.port_slice\[0\].bandbuf.r1_en_TRELLIS_FF_Q"
BUFFER = r"core.channel\[0\].channel.port_slice\[0\].bandbuf.block\[0\].mem.0.0"


def test_cause_table_pixel_paths(tmp_path):
    sdf = SDF.replace(SEQUENCER, WINDOW).replace(DECODE, SAMPLE).replace(ENGINE, READ).replace(RAM, BUFFER)
    (tmp_path / "routed.sdf").write_text(sdf.replace("clk_eng", "clk_pix"))
    names = [name.replace("\\", "") for name in (WINDOW, SAMPLE, READ, BUFFER)]
    places = dict(zip(names, ("X2/Y40/0", "X3/Y40/0", "X20/Y70/0", "X21/Y70/0")))
    placement = {"modules": {"scl_top": {"cells": {name: {"attributes": {"NEXTPNR_BEL": bel}} for name, bel in places.items()}}}}
    (tmp_path / "placement.json").write_text(json.dumps(placement))

    def paths(clock):
        event = f"posedge $glbnet${clock}"
        report = {
            "fmax": {f"$glbnet${clock}": {"achieved": 245.4, "constraint": 74.2537}},
            "critical_paths": [{"from": event, "to": event, "path": [{"delay": 0.395}, {"delay": 3.0}, {"delay": 0.18}, {"delay": 0.5}]}],
            "detailed_net_timings": [{"driver": names[1], "port": "F", "net": "core.channel[0].channel.port_slice[0].port.sample",
                                      "event": "posedge $glbnet$clk_pix",
                                      "endpoints": [{"cell": names[2], "port": "M", "event": "posedge $glbnet$clk_pix",
                                                     "delay": [4.075, 4.075]}]}],
        }
        # A second arrival at the same pin from another clock, tagged with the
        # net's first launch clock as nextpnr does
        report["detailed_net_timings"][0]["endpoints"].append(
            {"cell": names[2], "port": "M", "event": "posedge $glbnet$clk_pix", "delay": [6.5, 9.0]})
        (tmp_path / "report.json").write_text(json.dumps(report))
        return run(CAUSE_TABLE, "paths", "--clock", "clk_pix", "--label", "seed2", "--sdf", tmp_path / "routed.sdf",
                   "--report", tmp_path / "report.json", "--placement", tmp_path / "placement.json")

    result = paths("clk_pix")
    assert result.returncode == 0, result.stderr
    assert "4.08 ns  port to read stage" in result.stdout
    assert "logic 0.58 routing 3.50" in result.stdout
    assert "group port to read stage: 1 paths, worst 4.08 ns, routing 86%, longest route 3.00 ns, widest span 48 tiles" in result.stdout
    assert "place ch0 port 0: read stage (20, 70) x 20..20 y 70..70, 1 cells, RAM rows 70 x 21..21" in result.stdout
    assert "seed2: 1 paths, port to read stage 1, 0 endpoints over 13.467 ns" in result.stdout

    # A report that has only the engine clock's critical path gives nothing to check the trace against
    result = paths("clk_eng")
    assert result.returncode == 1
    assert "0 critical paths of clk_pix, expected one" in result.stderr


ROUTER_LOG = """Info: Max frequency for clock                '$glbnet$clk_eng': 76.08 MHz (FAIL at 90.01 MHz)
Info: Running router2...
Info:     iter=1 wires=990053 overused=74300 overuse=86900 tmgfail=42 archfail=NA
Info:     iter=2 wires=1027797 overused=3422 overuse=3436 tmgfail=0 archfail=NA
Info:     iter=3 wires=1043217 overused=27567 overuse=28354 tmgfail=29 archfail=NA
"""


def test_cause_table_router_trajectory(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(ROUTER_LOG)
    result = run(CAUSE_TABLE, "router", log)
    assert result.returncode == 0, result.stderr
    assert "estimate 76.08 MHz, first failing arcs at 1 (42 arcs), fewest overused 3422 at 2, last 27567 at 3" in result.stdout


def test_cause_table_router_without_iterations_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(ROUTER_LOG.replace("iter=", "round="))
    result = run(CAUSE_TABLE, "router", log)
    assert result.returncode == 1
    assert "no router2 iteration" in result.stderr


# PLL settings in the routed configuration

def pll_group(tile, clkop_div, clkos_div, feedback):
    bits = lambda value: format(value, "07b")
    return f"""
.tile_group {tile}
word: CLKI_DIV 0000000
word: CLKFB_DIV 0000000
word: CLKOP_DIV {bits(clkop_div - 1)}
word: CLKOP_CPHASE {bits(clkop_div - 1)}
word: CLKOP_FPHASE 000
word: CLKOS_DIV {bits(clkos_div - 1)}
word: CLKOS_CPHASE {bits(clkos_div - 1)}
word: CLKOS_FPHASE 000
word: KVCO 000
word: LPF_CAPACITOR 00
word: LPF_RESISTOR 0001000
word: ICP_CURRENT 01100
word: MFG_GMCREF_SEL 10
word: MFG_ENABLE_FILTEROPAMP 1
enum: MODE EHXPLLL
enum: CLKOP_ENABLE ENABLED
enum: CLKOS_ENABLE ENABLED
enum: FEEDBK_PATH {feedback}
enum: OUTDIVIDER_MUXA DIVA
enum: OUTDIVIDER_MUXB DIVB
"""


PLL_CONFIG = (""".device LFE5U-85F

.comment Part: LFE5U-85F-8CABGA554

.tile CIB_R4C1:CIB_PLL0
arc: E3_H06E0003 JF0
arc: PLLCSOUT_PLLREFCS CLK0_PLLREFCS

.tile MIB_R4C0:PLL0_UL
arc: E1_CLKFB E1_CLKINTFB
arc: E1_REFCLK0 E1_JREFCLK0_4

.tile MIB_R4C126:PLL0_UR
arc: W1_CLKFB W1_JCLKFB3
arc: W1_REFCLK0 W1_JREFCLK0_4

.bram_init 0
000 000 000 000 000 000 000 000
"""
              + pll_group("MIB_R4C0:PLL0_UL MIB_R5C0:PLL1_UL", 6, 20, "INT_OS")
              + pll_group("MIB_R4C126:PLL0_UR MIB_R5C126:PLL1_UR", 8, 22, "CLKOS"))


def pll_design(pixel_feedback="CLKOS"):
    engine = {"CLKI": [2], "CLKOP": [3], "CLKINTFB": [4], "CLKFB": [4]}
    pixel = {"CLKI": [5], "CLKOP": [6], "CLKOS": [7]}
    pixel["CLKFB"] = pixel[pixel_feedback]
    cells = {
        "pll_engine": {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X1/Y4/EHXPLL_UL"}, "connections": engine},
        "pll_pixel": {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X125/Y4/EHXPLL_UR"}, "connections": pixel},
    }
    return {"modules": {"scl_top": {"cells": cells, "netnames": {}}}}


def check_pll(tmp_path, config=PLL_CONFIG, design=None):
    (tmp_path / "scl_top.config").write_text(config)
    (tmp_path / "routed.json").write_text(json.dumps(design or pll_design()))
    return run(FLOW / "check_pll.py", tmp_path / "scl_top.config", tmp_path / "routed.json")


def test_pll_settings_good(tmp_path):
    result = check_pll(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "CLKOS_DIV 20, feedback INT_OS (CLKFB from E1_CLKINTFB), PFD 27.00135 MHz, VCO 540.027 MHz" in result.stdout
    assert "CLKOS_DIV 22, feedback CLKOS (CLKFB from W1_JCLKFB3), PFD 27.00135 MHz, VCO 594.030 MHz" in result.stdout


def test_pll_wrong_divider_fails(tmp_path):
    result = check_pll(tmp_path, PLL_CONFIG.replace("word: CLKOS_DIV 0010101", "word: CLKOS_DIV 0010100"))
    assert result.returncode == 1
    assert "pll_pixel: CLKOS_DIV 21, expected 22" in result.stderr


def test_pll_release_dividers_fail(tmp_path):
    config = PLL_CONFIG.replace("word: CLKI_DIV 0000000\nword: CLKFB_DIV 0000000\nword: CLKOP_DIV 0000101",
                                "word: CLKI_DIV 0000010\nword: CLKFB_DIV 0001001\nword: CLKOP_DIV 0000101")
    result = check_pll(tmp_path, config)
    assert result.returncode == 1
    assert "pll_engine: CLKI_DIV 3, expected 1" in result.stderr
    assert "pll_engine: phase detector at 9.00045 MHz, outside 10.0 to 400.0 MHz" in result.stderr


def test_pll_wrong_feedback_path_fails(tmp_path):
    result = check_pll(tmp_path, PLL_CONFIG.replace("enum: FEEDBK_PATH CLKOS", "enum: FEEDBK_PATH CLKOP"))
    assert result.returncode == 1
    assert "pll_pixel: FEEDBK_PATH CLKOP, expected CLKOS" in result.stderr


def test_pll_feedback_from_other_output_fails(tmp_path):
    result = check_pll(tmp_path, design=pll_design(pixel_feedback="CLKOP"))
    assert result.returncode == 1
    assert "pll_pixel: CLKFB is not driven by its own CLKOS" in result.stderr


def test_pll_external_engine_feedback_fails(tmp_path):
    result = check_pll(tmp_path, PLL_CONFIG.replace("arc: E1_CLKFB E1_CLKINTFB", "arc: E1_CLKFB E1_JCLKFB3"))
    assert result.returncode == 1
    assert "pll_engine: CLKFB from E1_JCLKFB3, expected CLKINTFB" in result.stderr


def test_pll_missing_fails(tmp_path):
    config = PLL_CONFIG.replace(pll_group("MIB_R4C0:PLL0_UL MIB_R5C0:PLL1_UL", 6, 20, "INT_OS"), "")
    result = check_pll(tmp_path, config)
    assert result.returncode == 1
    assert "pll_engine: no PLL configuration for tile MIB_R4C0:PLL0_UL" in result.stderr


def test_pll_missing_setting_fails(tmp_path):
    result = check_pll(tmp_path, PLL_CONFIG.replace("word: ICP_CURRENT 01100\n", "", 1))
    assert result.returncode == 1
    assert "pll_engine: no word ICP_CURRENT" in result.stderr


def test_pll_unparsable_config_fails(tmp_path):
    result = check_pll(tmp_path, PLL_CONFIG.replace("enum: MODE EHXPLLL", "enum MODE EHXPLLL", 1))
    assert result.returncode == 1
    assert "unparsed line 'enum MODE EHXPLLL'" in result.stderr
    result = check_pll(tmp_path, "")
    assert result.returncode == 1
    assert "device None, expected LFE5U-85F" in result.stderr


def test_pll_unparsable_design_fails(tmp_path):
    (tmp_path / "scl_top.config").write_text(PLL_CONFIG)
    (tmp_path / "routed.json").write_text(json.dumps(pll_design())[:40])
    result = run(FLOW / "check_pll.py", tmp_path / "scl_top.config", tmp_path / "routed.json")
    assert result.returncode == 1
    assert "cannot read results" in result.stderr


# Router2 heat maps at the turn

def test_heat_table(tmp_path):
    sequencer = "core.channel[0].channel.sequencer.count"
    lane = "core.channel[0].channel.engine.g_lane[2].u_lane.acc"
    cells = {f"{sequencer}_TRELLIS_FF_Q": ("TRELLIS_FF", 2, "X1/Y1/1"),
             f"{sequencer}_LUT4_Z": ("LUT4", 3, "X1/Y1/0"),
             f"{lane}_TRELLIS_FF_Q": ("TRELLIS_FF", 3, "X2/Y1/1"),
             f"{lane}_DP16KD": ("DP16KD", 4, "X3/Y2/0")}
    netlist = {"modules": {"scl_top": {
        "cells": {name: {"type": kind, "port_directions": {"D": "input"}, "connections": {"D": [bit]}}
                  for name, (kind, bit, _) in cells.items()},
        "netnames": {sequencer: {"bits": [2, 5], "hide_name": 0}, lane: {"bits": [3], "hide_name": 0}}}}}
    (tmp_path / "scl_top.json").write_text(json.dumps(netlist))
    placement = {name: {"attributes": {"NEXTPNR_BEL": bel}} for name, (_, _, bel) in cells.items()}
    placement["$nextpnr_CCU2C_1$CCU2_COMB0"] = {"attributes": {"NEXTPNR_BEL": "X2/Y1/0"}}
    tiles = {f"R{y}C{x}:PLC2": {"type": "PLC2"} for x in range(4) for y in range(2)}
    tiles.update({f"CIB_R2C{x}:CIB_EBR": {"type": "CIB_EBR"} for x in range(4)})
    (tmp_path / "tilegrid.json").write_text(json.dumps(tiles))

    run_folder = tmp_path / "seed3"
    run_folder.mkdir()
    (run_folder / "placement.json").write_text(json.dumps({"modules": {"scl_top": {"cells": placement}}}))
    overused = {1: 500, 2: 40, 3: 12, 4: 30, 5: 200}
    overuse = {1: 520, 2: 40, 3: 12, 4: 31, 5: 210}
    failing = {1: 0, 2: 0, 3: 5, 4: 9, 5: 40}
    log = ["Info: iter=0 steplen=1.491799 a=1.000000 penalty=[0.00, 0.00, 0.00, 0.00]",
           "Info: Max frequency for clock                '$glbnet$clk_eng': 104.80 MHz (PASS at 90.01 MHz)",
           "Info: Max frequency for clock                '$glbnet$clk_pix': 55.20 MHz (FAIL at 74.26 MHz)",
           "Info: Running router2..."]
    log += [f"Info:     iter={i} wires=9000 overused={overused[i]} overuse={overuse[i]} tmgfail={failing[i]} archfail=NA"
            for i in overused]
    (run_folder / "nextpnr.log").write_text("\n".join(log) + "\n")

    # level 2 at the turn, levels 2 and 3 later
    heat = {3: ({"SLICE": [90, 5, 2], "H02": [50, 40, 10]}, {sequencer + "[0]": 16, lane: 8}, [[0, 0, 0], [0, 20, 0], [0, 4, 0], [0, 0, 0]]),
            5: ({"V06": [10, 50, 190, 10], "MULT18": [4, 2]}, {sequencer + "[1]": 400, lane: 40},
                [[0, 0, 0], [0, 400, 0], [0, 10, 0], [0, 0, 0]])}
    for iteration, (levels, nets, grid) in heat.items():
        width = max(map(len, levels.values()))
        rows = ["type," + "".join(f"bound={level}," for level in range(width))]
        rows += [f"WIRE_TYPE_{kind}," + "".join(f"{count}," for count in counts) for kind, counts in levels.items()]
        (run_folder / f"heat_congestion_by_wiretype_{iteration}.csv").write_text("\n".join(rows) + "\n")
        (run_folder / f"heat_utilisation_by_wiretype_{iteration}.csv").write_text(
            "".join(f"WIRE_TYPE_{kind},{sum(level * count for level, count in enumerate(counts))}\n"
                    for kind, counts in levels.items()))
        (run_folder / f"heat_congestion_by_net_{iteration}.csv").write_text(
            "".join(f"{name},{value}\n" for name, value in nets.items()))
        (run_folder / f"heat_congestion_by_coordinate_{iteration}.csv").write_text(
            "".join("".join(f"{value}," for value in row) + "\n" for row in grid))

    def heat_table(*extra):
        return run(FLOW / "heat_table.py", run_folder, "--netlist", tmp_path / "scl_top.json",
                   "--tilegrid", tmp_path / "tilegrid.json", "--after", "2", "--window", "2", *extra)

    result = heat_table()
    assert result.returncode == 0, result.stderr
    assert "Turn at iteration 3 (12 overused wires), last iteration 5 (200 overused, tmgfail 40)" in result.stdout
    assert "| $glbnet$clk_pix | 55.20 MHz FAIL | 74.26 MHz | 18.12 ns |" in result.stdout
    assert "| 1-5 | 12-500 | 3 | 40 | 11 |" in result.stdout
    assert "| 1-2 | 40-500 | 0 | 0 | 0 |\n| 3-3 | 12-12 | 1 | 5 | 5 |\n| 4-5 | 30-200 | 2 | 40 | 24 |" in result.stdout
    assert "## Iteration 5: 200 overused wires, overuse 210, tmgfail 40" in result.stdout
    assert "| ch0 lane 2 | 8 | 33% | 1 | 100% | ch0 lane 2 100%, ch0 sequencer 100% |" in result.stdout
    assert "| ch0 sequencer | 400 | 91% | 1 | 0% |  |" in result.stdout
    assert "| local | 2 | 2 | 17% | 9 |" in result.stdout
    assert "| longer spans | 10 | 10 | 83% | 60 |" in result.stdout
    assert "| longer spans | 200 | 210 | 100% | 460 |" in result.stdout
    assert "| DSP and EBR | 0 | 0 | 0% | 2 |" in result.stdout
    assert "Hottest 2 x 2 tiles: columns 1 to 2, rows 0 to 1, 100% of the coordinate map (410 of 410)" in result.stdout
    assert "| window (1-2, 0-1) | 4 | 1.00 | 6% | 6% | 1 | 1 | 0 | 2 | 0 | 0 |" in result.stdout
    assert "| left side (columns 0-1) | 4 | 0.50 | 3% | 3% | 1 | 0 | 0 | 1 | 0 | 0 |" in result.stdout
    assert "0 of the left side's 1 windows of 2 x 2 tiles hold more slice cells a logic tile" in result.stdout
    assert "ch0 sequencer 50% (100%, 1/1), ch0 lane 2 25% (50%, 3/2), nextpnr 25% (100%, 2/1)" in result.stdout
    assert "| ch0 lane 2 | 2-2 | left |" in result.stdout

    # a heat map that disagrees with the log, an unparsed line, a missing file, no turn
    wiretype = run_folder / "heat_congestion_by_wiretype_5.csv"
    good = wiretype.read_text()
    wiretype.write_text(good.replace("WIRE_TYPE_V06,10,50,190,10,", "WIRE_TYPE_V06,10,50,189,10,"))
    result = heat_table()
    assert result.returncode == 1
    assert "199 overused wires and overuse 209, log iteration 5 has 200 and 210" in result.stderr
    wiretype.write_text(good.replace("WIRE_TYPE_MULT18,4,2,", "WIRE_TYPE_MULT18,4,2"))
    result = heat_table()
    assert result.returncode == 1
    assert "heat_congestion_by_wiretype_5.csv:3: unparsed line 'WIRE_TYPE_MULT18,4,2'" in result.stderr
    wiretype.write_text(good)
    result = heat_table("--after", "3")
    assert result.returncode == 1
    assert "no router2 iteration 6, the log ends at 5" in result.stderr
    (run_folder / "heat_congestion_by_coordinate_3.csv").unlink()
    result = heat_table()
    assert result.returncode == 1
    assert "heat_congestion_by_coordinate_3.csv: missing" in result.stderr
    (run_folder / "nextpnr.log").write_text("\n".join(log[:-1]) + "\n")
    result = heat_table()
    assert result.returncode == 1
    assert "no turn, fewest 12 overused wires at iteration 3 and at most 30 after it" in result.stderr

#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from scan_flush import CELL_MODELS, ROOT, read_chains

MEMORY_MODELS = ["tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x64.v"]
BENCH_TESTS = ["tap", "bist"]


def fail(message):
    sys.exit(f"FAIL netlist sims: {message}")


# The copied sequential models pass each flop and latch output on by a nonblocking assignment, so it
# changes only after every clock leaf has risen. With zero-delay flops on a buffered clock tree, a flop
# on a deeper leaf would take the new value of a flop on a shallower one in the same time step. Output
# delays would do the same, but Verilator needs more than 6 GB for them on these netlists.
def cell_models(work):
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    paths = []
    for name in CELL_MODELS:
        path = os.path.join(models, name)
        if "_SEQ_" in name:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                  r"\1reg \2_settled;\n\1always @(\3) \2_settled <= \3;\n\1assign \2 = \2_settled;",
                                  open(path).read(), flags=re.MULTILINE)
            if count == 0:
                fail(f"no flop outputs found in {path}")
            path = os.path.join(work, name.replace(".v", "_settled.v"))
            with open(path, "w") as handle:
                handle.write(text)
        paths.append(path)
    return paths


def map_flavors(source, target):
    if not os.path.exists(source):
        fail(f"{source} does not exist")
    text = open(source).read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    return re.search(r"^module (\S+)", text, re.MULTILINE).group(1)


def run_logged(command, log, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
            code = None
    return code, time.time() - start


# one table word per scan port, top-level chains at their ports and chain j of lane k at 21 k + j
def chain_table(top_chains, lane_chains, ports, lanes):
    words = [0] * ports
    for chain in top_chains:
        words[chain["port"]] = chain["inverted"] << 15 | chain["flops"]
    per_lane = len(lane_chains)
    for lane in range(lanes):
        for chain in lane_chains:
            words[lane * per_lane + chain["port"]] = chain["inverted"] << 15 | chain["flops"]
    return words


def scan_shift(arguments, top, lane, work, out):
    top_chains = read_chains(arguments.chains)
    lane_chains = read_chains(arguments.lane_chains)
    text = open(top).read()
    ports = int(re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.MULTILINE).group(1)) + 1
    lanes = len(re.findall(r"^ fac_lane ", text, re.MULTILINE))
    words = chain_table(top_chains, lane_chains, ports, lanes)
    missing = [port for port, word in enumerate(words) if word == 0]
    if missing:
        fail(f"scan ports {missing} have no chain")
    table = os.path.join(work, "chains.hex")
    with open(table, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in words))

    simulation = os.path.join(work, "scan_shift.vvp")
    code, _ = run_logged(["iverilog", "-g2012", "-s", "urtica_fac_scan_tb", "-o", simulation, "rtl/fac_pkg.sv",
                          "tb/scan/urtica_fac_scan_tb.sv", top, lane] + MEMORY_MODELS + cell_models(work),
                         os.path.join(work, "scan_shift_build.log"))
    log = os.path.join(out, "scan_shift.log")
    if code != 0:
        return {"name": "scan shift", "passed": False, "seconds": 0,
                "notes": [f"the bench does not build, see {work}/scan_shift_build.log"]}
    code, seconds = run_logged(["vvp", "-n", simulation, f"+chains={table}"], log, arguments.timeout)
    lines = open(log).read().splitlines()
    broken = [line for line in lines if re.match(r"scan flush: chain \d+ .* [1-9]\d* errors$", line)]
    checked = [line for line in lines if line.startswith("scan flush: chain ")]
    passed = code == 0 and any(line.startswith("PASS scan flush") for line in lines) and not broken
    notes = [f"{len(checked)} chains of {ports}: {len(top_chains)} top chains and {lanes} lanes of "
             f"{len(lane_chains)}, {len(broken)} with errors"]
    notes += broken[:10]
    if code is None:
        notes.append(f"stopped after {arguments.timeout} s")
    return {"name": "scan shift", "passed": passed, "seconds": seconds, "notes": notes}


def verilate(top, lane, work):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "urtica_fac_tb",
               "-Mdir", objects, "-o", "bench", "-j", "2", "--output-groups", "64", "rtl/fac_pkg.sv"] + MEMORY_MODELS \
        + ["tb/fac_tb_pkg.sv", "tb/urtica_fac_tb.sv", top, lane] + cell_models(work)
    code, seconds = run_logged(command, os.path.join(work, "verilate.log"))
    if code != 0:
        return None, seconds

    # Verilator exits before the compile, and the code is compiled in 64 groups rather than one per job,
    # so that two compiler jobs on the netlists stay within a few GB.
    code, more = run_logged(["make", "-C", objects, "-f", "Vurtica_fac_tb.mk", "-j", "2",
                             "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"], os.path.join(work, "compile.log"))
    if code != 0:
        return None, seconds + more
    return os.path.join(objects, "bench"), seconds + more


def bench_test(arguments, binary, name, plusargs, out):
    log = os.path.join(out, f"{name}.log")
    if binary is None:
        with open(log, "w") as handle:
            handle.write("the netlist bench did not build\n")
        return {"name": name, "passed": False, "seconds": 0, "notes": ["the netlist bench did not build"]}
    code, seconds = run_logged([binary] + plusargs, log, arguments.timeout)
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = code == 0 and "BENCH PASS" in lines and not failures
    notes = [line for line in lines if line.startswith("note: ") and re.search(r"BIST|stuck|polls", line)]
    notes += failures[:10]
    if code is None:
        notes.append(f"stopped after {arguments.timeout} s")
    elif not passed and not failures:
        notes.append(f"ended without BENCH PASS (exit code {code})")
    return {"name": name, "passed": passed, "seconds": seconds, "notes": notes, "lines": lines}


# Macro 4k+m is macro m of lane k, macros 16 to 19 the staging macros and 20 the length table, as
# BIST_STATUS numbers them.
def macro_names(lanes, per_lane):
    names = [f"lane {lane} macro {macro} (bank {macro // 2}, words {2 * (macro % 2)} and {2 * (macro % 2) + 1})"
             for lane in range(lanes) for macro in range(per_lane)]
    names += [f"staging macro {letter}" for letter in "ABCD"]
    names.append("length table")
    return names


def macro_status(result):
    lines = result.get("lines", [])
    first_run = any(re.match(r"note: first run: BIST passed", line) for line in lines) \
        and not any(line.startswith("BENCH FAIL: first run") for line in lines)
    planted = None
    for line in lines:
        match = re.match(r"note: stuck cells: fail bits ([0-9a-fA-F]+)", line)
        if match:
            planted = int(match.group(1), 16)
    stuck_failures = [line for line in lines if line.startswith("BENCH FAIL: stuck cells")]
    rows = []
    for index, name in enumerate(macro_names(4, 4)):
        clean = "done, pass" if first_run else "not established"
        if planted is None or stuck_failures:
            faulty = "not established"
        else:
            faulty = "done, fail" if planted >> index & 1 else "done, pass"
        rows.append(f"  macro {index:2d}  {name:38s}  first run: {clean:15s}  planted faults: {faulty}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/urtica_fac/6_final.v")
    parser.add_argument("--lane-netlist", default="build/fac_lane/6_final.v")
    parser.add_argument("--chains", default="build/urtica_fac/scan_chains.txt")
    parser.add_argument("--lane-chains", default="build/fac_lane/scan_chains.txt")
    parser.add_argument("--out", default="build/handoff_sims")
    parser.add_argument("--work", help="build folder, the output folder's work/ if not given")
    parser.add_argument("--timeout", type=int, help="seconds a simulation may run before it counts as failed")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(arguments.out)
    work = os.path.abspath(arguments.work or os.path.join(out, "work"))
    os.makedirs(out, exist_ok=True)
    os.makedirs(work, exist_ok=True)
    for name in ["summary.txt", "scan_shift.log"] + [f"{test}.log" for test in BENCH_TESTS]:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    top = os.path.join(work, "urtica_fac.v")
    lane = os.path.join(work, "fac_lane.v")
    if map_flavors(arguments.netlist, top) != "urtica_fac" or map_flavors(arguments.lane_netlist, lane) != "fac_lane":
        fail("the netlists must hold urtica_fac and fac_lane")

    results = [scan_shift(arguments, top, lane, work, out)]
    print(f"netlist sims: scan shift {'PASS' if results[0]['passed'] else 'FAIL'} in {results[0]['seconds']:.0f} s")

    # testbench runs of these tests, as listed in the design description
    listed = json.load(open("design.json"))["bench"]["plusargs"]
    binary, build_seconds = verilate(top, lane, work)
    print(f"netlist sims: bench built on the netlists in {build_seconds:.0f} s" if binary
          else f"netlist sims: the bench does not build on the netlists, see {work}")
    for name in BENCH_TESTS:
        entries = [entry for entry in listed if entry.split()[0] == f"+test={name}"]
        if len(entries) != 1:
            fail(f"design.json lists {len(entries)} runs of +test={name}")
        result = bench_test(arguments, binary, name, entries[0].split(), out)
        result["plusargs"] = entries[0]
        results.append(result)
        print(f"netlist sims: {name} {'PASS' if result['passed'] else 'FAIL'} in {result['seconds']:.0f} s")

    # summary
    summary = [f"top netlist   {os.path.abspath(arguments.netlist)}",
               f"lane netlist  {os.path.abspath(arguments.lane_netlist)}",
               f"chains        {os.path.abspath(arguments.chains)}, {os.path.abspath(arguments.lane_chains)}",
               "models        kit cell models, flop and latch outputs passed on by a nonblocking assignment",
               f"bench build   Verilator, {build_seconds:.0f} s", ""]
    for result in results:
        how = f" ({result['plusargs']})" if "plusargs" in result else ""
        summary.append(f"{result['name']:12s}{'PASS' if result['passed'] else 'FAIL'}  {result['seconds']:.0f} s"
                       f"{how}")
        summary += [f"  {note}" for note in result["notes"]]
        if result["name"] == "bist":
            summary += ["  Each run is March C- on all 21 macros and the connectivity pass on all but the length table.",
                        "  Done and fail bits of each macro, read from BIST_STATUS through the TAP by the bench: the",
                        "  first run as the bench checks them (every macro done, none failing), the run with stuck",
                        "  cells planted in macros 2, 13 and 20 as the fail bits it reports."]
            summary += macro_status(result)
        summary.append("")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary))
    print("\n".join(summary))

    failed = [result["name"] for result in results if not result["passed"]]
    if failed:
        fail(", ".join(failed))
    print(f"PASS netlist sims: {len(results)} simulations")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "chain":
            record = dict(zip(fields[4::2], fields[5::2]))
            chains.append({"port": int(fields[1]), "flops": int(record["flops"]), "inverted": int(record["inverted"]),
                           "members": []})
        elif len(fields) >= 3 and fields[1] in ("flop", "lockup"):
            chains[-1]["members"].append((fields[1], fields[2].replace("\\", "")))
    if not chains:
        sys.exit(f"FAIL scan flush: no chains in {path}")
    return chains


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script],
                   stdout=open(os.path.join(work, "write_netlist.log"), "w"), stderr=subprocess.STDOUT, check=True)


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if not match:
            sys.exit(f"FAIL scan flush: instance {name} not in the netlist")
        start = match.start()
    return start, text.index(";", start)


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    return match.group(1)


# A flop without a scan twin takes its scan data through the multiplexer in front of D.
def scan_input(text, name):
    muxed = name + "_scan_mux"
    if re.search(r"[\s\\]" + re.escape(muxed) + r"\s", text):
        return instance_span(text, muxed), "A2"
    return instance_span(text, name), "SI"


# The fault skips one flop: its successor's scan input is moved to the net that feeds the skipped
# flop, so the chain is one shorter and of opposite parity.
def rewire(text, chains, chain, position):
    listed = [entry for entry in chains if entry["port"] == chain]
    if not listed:
        sys.exit(f"FAIL scan flush: chain {chain} is not in the chain file")
    flops = [name for kind, name in listed[0]["members"] if kind == "flop"]
    if not 0 < position < len(flops):
        sys.exit(f"FAIL scan flush: chain {chain} has no flop after position {position}")
    source = pin_net(text, *scan_input(text, flops[position - 1]))
    target, pin = scan_input(text, flops[position])
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({source})", text[target[0]:target[1]], count=1)
    print(f"scan flush: {flops[position]} now shifts from {source.strip()}, skipping {flops[position - 1]}")
    return text[:target[0]] + body + text[target[1]:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/fac_lane/3_place.odb")
    parser.add_argument("--chains", default="build/fac_lane/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_flush/lane")
    parser.add_argument("--skip", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="simulate a copy with one scan input rewired around a flop")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.work, exist_ok=True)

    if not os.path.exists(arguments.database):
        sys.exit(f"FAIL scan flush: {arguments.database} does not exist")
    chains = read_chains(arguments.chains)

    # netlist with LVT and SLVT cells mapped to the RVT models
    placed = os.path.join(arguments.work, "placed.v")
    write_netlist(os.path.abspath(arguments.database), placed, arguments.work)
    text = open(placed).read()
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    if arguments.skip:
        text = rewire(text, chains, *arguments.skip)
    design = re.search(r"^module (\S+)", text, re.MULTILINE).group(1)
    netlist = os.path.join(arguments.work, f"{design}.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    # one table word per scan port, zero for a port whose chain is checked elsewhere
    ports = int(re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.MULTILINE).group(1)) + 1
    words = [0] * ports
    for chain in chains:
        if chain["port"] >= ports:
            sys.exit(f"FAIL scan flush: chain {chain['port']} has no scan port in {design}")
        words[chain["port"]] = chain["inverted"] << 15 | chain["flops"]
    table = os.path.join(arguments.work, "chains.hex")
    with open(table, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in words))

    # testbench models for the memories, empty stubs for hardened blocks
    defined = set(re.findall(r"^module (\S+)", text, re.MULTILINE))
    masters = set(re.findall(r"^ ([A-Za-z]\w*) +\S+ +\(", text, re.MULTILINE)) - defined
    sources = []
    for master in sorted(name for name in masters if not name.endswith("_ASAP7_75t_R")):
        for candidate in (f"tb/models/{master}.v", f"tb/scan/{master}_stub.sv"):
            if os.path.exists(candidate):
                sources.append(candidate)
                break
        else:
            sys.exit(f"FAIL scan flush: no model for {master}")

    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    simulation = os.path.join(arguments.work, "scan_flush.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", f"{design}_scan_tb", "-o", simulation, "rtl/fac_pkg.sv",
                            f"tb/scan/{design}_scan_tb.sv", netlist] + sources
                           + [os.path.join(models, name) for name in CELL_MODELS],
                           capture_output=True, text=True)
    with open(os.path.join(arguments.work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        sys.exit("FAIL scan flush: the bench does not build")

    run = subprocess.run(["vvp", "-n", simulation, f"+chains={table}"], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if "errors" not in line or not line.endswith(" 0 errors"):
            print(line)
    passed = run.returncode == 0 and any(line.startswith("PASS") for line in run.stdout.splitlines())
    if not passed:
        sys.exit(f"FAIL scan flush (see {arguments.work}/run.log)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

from scan_flush import CELL_MODELS, ROOT, read_chains

CLOCKS = ["clk", "cfg_clk", "jtag_tck"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FIRST_STAGE = "*meta_q*"

# test-mode ports in capture, as the test protocol drives them
CAPTURE_PORTS = {"scan_mode": 1, "scan_en": 0, "rst_n": 1, "cfg_rst_n": 1, "jtag_trst_n": 1}


def fail(message):
    sys.exit(f"FAIL capture: {message}")


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script],
                   stdout=open(os.path.join(work, "write_netlist.log"), "w"), stderr=subprocess.STDOUT, check=True)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def cell_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Netlist:

    def __init__(self, text):
        self.instances = {}
        self.drivers = {}
        self.values = {}
        self.functions = read_functions()
        self.ports = set()
        header = text.index(");")
        for kind, width, names in re.findall(r"^ (input|output) (?:\[(\d+):0\] )?([^;]+);", text, re.MULTILINE):
            for name in names.split(","):
                if kind == "input":
                    if width:
                        self.ports.update(f"{name.strip()}[{bit}]" for bit in range(int(width) + 1))
                    else:
                        self.ports.add(name.strip())
        body = text[header + 2:]
        for master, name, connections in re.findall(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", body,
                                                    re.MULTILINE | re.DOTALL):
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                connection = connection.strip()
                if connection.startswith("{"):
                    pins[pin] = [net_name(part) for part in connection[1:-1].split(",")]
                else:
                    pins[pin] = net_name(connection)
            self.instances[net_name(name)] = (master, pins)
        for target, source in re.findall(r"^ assign (.+?) = (.+?);", body, re.MULTILINE):
            self.drivers[net_name(target)] = ("assign", net_name(source))

        # standard cells first, then the macros' pins on nets that no cell drives
        for name, (master, pins) in self.instances.items():
            if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and isinstance(net, str):
                        self.drivers[net] = ("cell", name, pin)
        for name, (master, pins) in self.instances.items():
            if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                continue
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if net not in self.drivers and net not in self.ports:
                        self.drivers[net] = ("macro", name, pin)

    def cell(self, name):
        return cell_type(self.instances[name][0])

    # the clock port at the root of a clock pin, with the inversions on the way
    def clock_root(self, name):
        net = self.instances[name][1]["CLK"]
        inversions = 0
        for _ in range(64):
            if net in self.ports:
                return net, inversions % 2
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"{net} has no driver"
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "macro":
                return None, f"{net} comes from {driver[1]}"
            kind = self.cell(driver[1])
            pins = self.instances[driver[1]][1]
            if kind.startswith(("BUF", "HB")):
                net = pins["A"]
            elif kind.startswith(("INV", "CKINV")):
                net = pins["A"]
                inversions += 1
            elif kind.startswith("ICG"):
                net = pins["CLK"]
            else:
                return None, f"{net} comes from {kind} {driver[1]}"
        return None, f"{net} is deeper than 64 cells"

    # Value of a net in capture with only the test-mode ports known, None where it depends on a
    # flop, a macro or a free input.
    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        result = None
        if net in self.ports:
            result = CAPTURE_PORTS.get(net)
        elif depth < 48 and net in self.drivers:
            driver = self.drivers[net]
            if driver[0] == "assign":
                result = self.value(driver[1], depth + 1)
            elif driver[0] == "cell" and (self.cell(driver[1]), driver[2]) in self.functions:
                function, inputs = self.functions[(self.cell(driver[1]), driver[2])]
                pins = self.instances[driver[1]][1]
                known = {pin: self.value(pins[pin], depth + 1) for pin in inputs}
                outputs = set(evaluate(function, known, inputs))
                result = outputs.pop() if len(outputs) == 1 else None
        self.values[net] = result
        return result

    # The functional data of a flop, back through every gate that passes exactly one of its inputs
    # in capture (buffers, inverters, the scan multiplexers the stitching adds, synchronous resets)
    # to the flop that launches it, or to a constant.
    def data_source(self, name):
        net = self.instances[name][1]["D"]
        inversions = 0
        for _ in range(64):
            held = self.value(net)
            if held is not None:
                return "constant", None, held ^ inversions % 2
            if net in self.ports:
                return None, f"port {net}", None
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"{net} has no driver", None
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "macro":
                return "macro", driver[1], driver[2]
            kind = self.cell(driver[1])
            if kind.startswith(("SDF", "DFF")) and driver[2] == "QN":
                return "flop", driver[1], (inversions + 1) % 2
            if (kind, driver[2]) not in self.functions:
                return None, f"{kind} {driver[1]}", None
            function, inputs = self.functions[(kind, driver[2])]
            pins = self.instances[driver[1]][1]
            known = {pin: self.value(pins[pin]) for pin in inputs}
            passed = [pin for pin in inputs if known[pin] is None and sensitive(function, known, inputs, pin)]
            if len(passed) != 1:
                return None, f"{kind} {driver[1]}, which passes {len(passed)} inputs", None
            known[passed[0]] = 1
            inversions += 1 - set(evaluate(function, known, inputs)).pop()
            net = pins[passed[0]]
        return None, f"{net} is deeper than 64 cells", None


def read_functions():
    functions = {}
    libraries = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for path in glob.glob(os.path.join(libraries, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib.gz")):
            cell = pin = None
            for line in gzip.open(path, "rt"):
                match = re.match(r"\s*(cell|pin) ?\(\s*\"?(\w+?)\"?\s*\)", line)
                if match and match.group(1) == "cell":
                    cell = cell_type(match.group(2))
                elif match:
                    pin = match.group(2)
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell:
                    expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
                    inputs = sorted(set(re.findall(r"\b[A-Z]\w*\b", expression)))
                    functions[(cell, pin)] = (compile(expression, cell, "eval"), inputs)
    if not functions:
        fail(f"no cell functions in {libraries}")
    return functions


# outputs over every value of the unknown inputs
def evaluate(function, known, inputs):
    unknown = [pin for pin in inputs if known[pin] is None]
    for bits in range(1 << len(unknown)):
        values = dict(known)
        values.update({pin: bits >> index & 1 for index, pin in enumerate(unknown)})
        yield int(bool(eval(function, {}, values)))


def sensitive(function, known, inputs, pin):
    low = [value for value in evaluate(function, {**known, pin: 0}, inputs)]
    high = [value for value in evaluate(function, {**known, pin: 1}, inputs)]
    return low != high


def hex_words(path, words, width):
    with open(path, "w") as handle:
        handle.write("".join(f"{word:0{(width + 3) // 4}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/urtica_fac/3_place.odb")
    parser.add_argument("--chains", default="build/urtica_fac/scan_chains.txt")
    parser.add_argument("--work", default="build/capture/top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault-pulse", nargs=2, choices=CLOCKS, metavar=("CAPTURED", "EXTRA"),
                        help="also pulse EXTRA in the capture of CAPTURED, which must then fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.work, exist_ok=True)

    if not os.path.exists(arguments.database):
        fail(f"{arguments.database} does not exist")
    chains = read_chains(arguments.chains)

    # netlist with LVT and SLVT cells mapped to the RVT models
    start = time.time()
    written = os.path.join(arguments.work, "written.v")
    write_netlist(os.path.abspath(arguments.database), written, arguments.work)
    text = open(written).read()
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    design = re.search(r"^module (\S+)", text, re.MULTILINE).group(1)
    netlist_file = os.path.join(arguments.work, f"{design}.v")
    with open(netlist_file, "w") as handle:
        handle.write(text)
    netlist = Netlist(text)
    ports = int(re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.MULTILINE).group(1)) + 1

    # shift positions
    # Flop i of a chain holds the bit applied L - i cycles into the load, inverted when an odd
    # number of flops lie before it.
    longest = max(chain["flops"] for chain in chains)
    position = {}
    for chain in chains:
        flops = [name for kind, name in chain["members"] if kind == "flop"]
        if len(flops) != chain["flops"] or chain["inverted"] != len(flops) % 2:
            fail(f"chain {chain['port']} lists {len(flops)} flops against its header")
        if chain["port"] >= ports:
            fail(f"chain {chain['port']} has no scan port in {design}")
        for index, name in enumerate(flops, 1):
            if name not in netlist.instances:
                fail(f"{name} of chain {chain['port']} is not in the netlist")
            position[name] = (chain["port"], index, len(flops))

    chain_ports = {chain["port"] for chain in chains}

    # clock domains of the chain flops
    domain = {}
    for name in position:
        root, edge = netlist.clock_root(name)
        if root is None:
            fail(f"the clock of {name} is not traced to a port: {edge}")
        if root not in CLOCKS:
            fail(f"{name} is clocked from {root}")
        domain[name] = root
        if edge:
            print(f"capture: {name} takes the falling edge of {root}")
    for clock in CLOCKS:
        print(f"capture: {sum(1 for root in domain.values() if root == clock)} chain flops clocked from {clock}")

    # first stages and the flops they sample
    first_stages = {}
    for name in sorted(netlist.instances):
        if not fnmatch.fnmatchcase(name, FIRST_STAGE) or not netlist.cell(name).startswith(("SDF", "DFF")):
            continue
        if name not in position:
            fail(f"first stage {name} is on no chain")
        kind, source, relation = netlist.data_source(name)
        if kind == "flop" and source not in position:
            fail(f"first stage {name} samples {source}, which is on no chain")
        if kind == "flop":
            print(f"capture: first stage {name} ({domain[name]}) samples {source} ({domain[source]})"
                  + (" inverted" if relation else ""))
        elif kind == "constant":
            print(f"capture: first stage {name} ({domain[name]}) samples {relation}, set by the test-mode ports")
        elif kind == "macro" and netlist.instances[source][0] == "fac_lane":
            print(f"capture: first stage {name} ({domain[name]}) not checked, it samples {relation} of the lane stub"
                  f" {source}")
            continue
        else:
            fail(f"first stage {name} is not traced to a flop: it samples {source}"
                 + (f" pin {relation}" if kind == "macro" else ""))
        first_stages[name] = (kind, source, relation)

    # testbench models for the memories, empty stubs for hardened blocks
    defined = set(re.findall(r"^module (\S+)", text, re.MULTILINE))
    masters = {master for master, _ in netlist.instances.values()} - defined
    sources = []
    for master in sorted(name for name in masters if not name.endswith("_ASAP7_75t_R")):
        for candidate in (f"tb/models/{master}.v", f"tb/scan/{master}_stub.sv"):
            if os.path.exists(candidate):
                sources.append(candidate)
                break
        else:
            fail(f"no model for {master}")

    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    simulation = os.path.join(arguments.work, "capture.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", f"{design}_capture_tb", "-o", simulation, "rtl/fac_pkg.sv",
                            f"tb/scan/{design}_capture_tb.sv", netlist_file] + sources
                           + [os.path.join(models, name) for name in CELL_MODELS],
                           capture_output=True, text=True)
    with open(os.path.join(arguments.work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        fail("the bench does not build")
    print(f"capture: netlist written and bench built in {time.time() - start:.0f} s")

    failed = []
    for index, clock in enumerate(CLOCKS):
        start = time.time()
        generator = random.Random(arguments.seed * len(CLOCKS) + index)
        applied = [[generator.getrandbits(1) if port in chain_ports else 0 for port in range(ports)]
                   for _ in range(longest)]

        def loaded(name):
            port, flop, _ = position[name]
            return applied[longest - flop][port] ^ (flop - 1) % 2

        def load(name, value):
            port, flop, _ = position[name]
            applied[longest - flop][port] = value ^ (flop - 1) % 2

        # Each checked first stage is loaded with the opposite of what it must take, so that a flop
        # which misses the capture edge is caught rather than passing on a lucky pattern.
        checked = {name: entry for name, entry in first_stages.items() if domain[name] == clock}

        def sampled(name):
            kind, source, relation = checked[name]
            return relation if kind == "constant" else loaded(source) ^ relation

        for name, (kind, source, relation) in checked.items():
            if source not in checked:
                load(name, 1 - sampled(name))
        expected = {name: loaded(name) for name in position if domain[name] != clock}
        opposite = 0
        for name in checked:
            expected[name] = sampled(name)
            opposite += expected[name] != loaded(name)

        # unload
        # Cycle k shows flop n - k of each chain, inverted by each flop after it and by its own output.
        outputs = [[0] * ports for _ in range(longest)]
        care = [[0] * ports for _ in range(longest)]
        observed = {}
        for name, value in expected.items():
            port, flop, length = position[name]
            cycle = length - flop
            outputs[cycle][port] = value ^ cycle % 2 ^ 1
            care[cycle][port] = 1
            observed[(port, cycle)] = name

        def words(rows):
            return [sum(bit << port for port, bit in enumerate(row)) for row in rows]

        prefix = os.path.join(arguments.work, clock)
        hex_words(prefix + "_load.hex", words(applied), ports)
        hex_words(prefix + "_expect.hex", words(outputs), ports)
        hex_words(prefix + "_care.hex", words(care), ports)
        pulse = 1 << index
        if arguments.fault_pulse and arguments.fault_pulse[0] == clock:
            pulse |= 1 << CLOCKS.index(arguments.fault_pulse[1])
            print(f"capture {clock}: {arguments.fault_pulse[1]} is pulsed as well")

        run = subprocess.run(["vvp", "-n", simulation, f"+load={prefix}_load.hex", f"+expect={prefix}_expect.hex",
                              f"+care={prefix}_care.hex", f"+cycles={longest}", f"+pulse={pulse}"],
                             capture_output=True, text=True)
        with open(prefix + "_run.log", "w") as handle:
            handle.write(run.stdout + run.stderr)

        # mismatches back to flops, by group
        groups = {f"held {other}": [] for other in CLOCKS if other != clock}
        groups["first stages"] = []
        for name in expected:
            groups["first stages" if name in checked else f"held {domain[name]}"].append(name)
        errors = {group: [] for group in groups}
        checks = None
        for line in run.stdout.splitlines():
            match = re.match(r"capture: chain (\d+) cycle (\d+) out (\S+), expected (\d)", line)
            if match:
                name = observed.get((int(match.group(1)), int(match.group(2))))
                group = "first stages" if name in checked else f"held {domain.get(name)}"
                errors.setdefault(group, []).append(f"{name} out {match.group(3)}, expected {match.group(4)}")
            match = re.match(r"capture: (\d+) checks, (\d+) errors", line)
            if match:
                checks = int(match.group(1)), int(match.group(2))
        for group, names in groups.items():
            extra = f", {opposite} loaded opposite" if group == "first stages" else ""
            print(f"capture {clock}: {group} {len(names)} flops{extra}, {len(errors[group])} errors")
            for message in errors[group][:5]:
                print(f"capture {clock}:   {message}")
        unpredicted = sum(1 for name in position if domain[name] == clock and name not in checked)
        print(f"capture {clock}: {unpredicted} flops of {clock} not predicted, {time.time() - start:.0f} s")

        total_errors = sum(len(messages) for messages in errors.values())
        if run.returncode != 0 or checks is None:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            failed.append(f"{clock} (the run did not complete, see {prefix}_run.log)")
        elif checks != (len(expected), total_errors):
            failed.append(f"{clock} (the bench made {checks[0]} checks with {checks[1]} errors)")
        elif total_errors:
            failed.append(f"{clock} ({total_errors} errors)")

    if failed:
        fail("capture of " + ", ".join(failed))
    print(f"PASS capture: {len(CLOCKS)} clocks")


if __name__ == "__main__":
    main()

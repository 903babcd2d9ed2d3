#!/usr/bin/env python3

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"FAIL chain definitions: {message}")


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "end":
            continue
        if fields[0] == "chain":
            header = dict(zip(fields[4::2], fields[5::2]))
            chains.append({"chain": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "flops": int(header["flops"]), "lockups": int(header["lockups"]),
                           "inverted": header["inverted"] == "1", "members": []})
        elif len(fields) >= 3 and fields[1] in ("flop", "lockup"):
            record = dict(zip(fields[3::2], fields[4::2]))
            chains[-1]["members"].append({"position": int(fields[0]), "kind": fields[1],
                                          "instance": fields[2].replace("\\", ""),
                                          "inverted": record["inverted"] == "1"})
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"no chains in {path}")
    return chains


# registers with their clock and edge, and the scan ports that reach a partition
def read_clocks(path):
    registers = {}
    partitions = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            name, cell, kind, sources = fields[1:5]
            registers[name] = {"cell": cell, "kind": kind, "sources": [] if sources == "-" else sources.split(",")}
        elif fields[0] == "partition":
            port, design, instance, pin, polarity = fields[1:6]
            partitions[port] = {"design": design, "instance": instance, "pin": pin, "inverted": polarity == "1"}
    return registers, partitions


def element(member, registers):
    name = member["instance"]
    if name not in registers:
        fail(f"{name} is on a chain but is no register of the database")
    register = registers[name]
    expected = "flop" if member["kind"] == "flop" else "latch"
    if register["kind"] != expected:
        fail(f"{name} is a {member['kind']} on its chain but a {register['kind']} in the database")
    if len(register["sources"]) != 1:
        fail(f"{name} is clocked by {register['sources'] or 'no clock'}, not by one clock edge")
    clock, edge = register["sources"][0].split(":")
    return {"position": member["position"], "kind": member["kind"], "instance": name, "cell": register["cell"],
            "clock": clock, "edge": edge, "inverted": member["inverted"]}


def checked(chain):
    flops = sum(member["kind"] == "flop" for member in chain["members"])
    lockups = len(chain["members"]) - flops
    if (flops, lockups) != (chain["flops"], chain["lockups"]):
        fail(f"chain {chain['chain']} lists {flops} flops and {lockups} lockups, its header "
             f"{chain['flops']} and {chain['lockups']}")
    if chain["members"][-1]["inverted"] != chain["inverted"]:
        fail(f"chain {chain['chain']} ends with a polarity other than its header's")
    return chain


# one chain's fields to a line and one element to a line
def write(path, design, chains):
    with open(path, "w") as handle:
        handle.write(f'{{"design": {json.dumps(design)}, "chains": [\n')
        for number, chain in enumerate(chains):
            text = json.dumps({key: value for key, value in chain.items() if key != "elements"})
            if "elements" in chain:
                rows = ",\n".join("  " + json.dumps(element) for element in chain["elements"])
                text = text[:-1] + ', "elements": [\n' + rows + "\n ]}"
            handle.write(" " + text + (",\n" if number < len(chains) - 1 else "\n"))
        handle.write("]}\n")


def port_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="scan chain definitions of one level as JSON")
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--clocks", required=True, help="register and partition table from handoff_clocks.tcl")
    parser.add_argument("--partition", action="append", default=[], metavar="DESIGN=CHAINS",
                        help="scan_chains.txt of a partition design whose chains the level passes through")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers, partitions = read_clocks(args.clocks)
    partition_chains = {}
    for entry in args.partition:
        design, path = entry.split("=", 1)
        partition_chains[design] = {chain["chain"]: checked(chain) for chain in read_chains(path)}

    chains = []
    for chain in read_chains(args.chains):
        checked(chain)
        chains.append({"chain": chain["chain"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "length": chain["flops"], "lockups": chain["lockups"], "inverted": chain["inverted"],
                       "elements": [element(member, registers) for member in chain["members"]]})

    # a partition's chain between two ports of the level, through buffers or inverters
    for port, entry in partitions.items():
        if not port.startswith("scan_in["):
            continue
        index = port_index(port)
        output = partitions.get(f"scan_out[{index}]")
        inner = port_index(entry["pin"])
        if output is None or (output["instance"], port_index(output["pin"])) != (entry["instance"], inner):
            fail(f"{port} reaches {entry['instance']}/{entry['pin']}, but scan_out[{index}] does not come from its "
                 f"scan_out[{inner}]")
        if entry["design"] not in partition_chains:
            fail(f"{port} reaches a {entry['design']}, whose chains were not given")
        if inner not in partition_chains[entry["design"]]:
            fail(f"{entry['design']} has no chain {inner}")
        inside = partition_chains[entry["design"]][inner]
        chains.append({"chain": index, "scan_in": port, "scan_out": f"scan_out[{index}]",
                       "length": inside["flops"], "lockups": inside["lockups"],
                       "inverted": inside["inverted"] ^ entry["inverted"] ^ output["inverted"],
                       "partition": {"instance": entry["instance"], "design": entry["design"], "chain": inner}})

    chains.sort(key=lambda chain: chain["chain"])
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(len(chains))):
        fail(f"chains {numbers[0]} to {numbers[-1]} are not numbered 0 to {len(chains) - 1} without a gap")
    write(args.out, args.design, chains)
    own = sum("elements" in chain for chain in chains)
    print(f"chain definitions: {args.out}, {len(chains)} chains, {own} of them own, "
          f"{sum(len(chain.get('elements', [])) for chain in chains)} elements")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Netlist


def report_words(line):
    words = re.findall(r"\{[^{}]*\}|\S+", line)
    return [re.sub(r"\\(.)", r"\1", word[1:-1] if word.startswith("{") else word) for word in words]


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            words = report_words(line)
            if len(words) < 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                sys.exit(f"{path}:{number}: line not understood")
            chain, clock, length, flops = int(words[1]), words[2], int(words[3]), words[4:]
            if length != len(flops) or chain in chains:
                sys.exit(f"{path}:{number}: chain {chain} lists {len(flops)} flops for a length of {length}")
            chains[chain] = (clock, flops)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("package")
    arguments = parser.parse_args()

    chains = read_report(arguments.report)
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"{arguments.netlist}: {error}")
    ports = sorted(int(port[8:-1]) for port in netlist.inputs if port.startswith("scan_in["))
    if sorted(chains) != ports:
        sys.exit(f"chains {sorted(chains)} in the report, scan_in bits {ports} in the netlist")

    lengths, inverts, clocks = [], [], []
    differing = 0
    print(f"{'chain':>5}  {'clock':<7} {'flops':>5}  {'QN links':>8}  {'inverters':>9}  {'output':<8}  links as in the report")
    for chain in sorted(chains):
        clock, flops = chains[chain]
        inverters = 0
        inverting_flops = 0
        matched = 0
        expected = [("port", f"scan_in[{chain}]")] + [("flop", flop) for flop in flops]
        sinks = [(flop, netlist.pins.get(flop, {}).get("SI")) for flop in flops]
        sinks.append((f"scan_out[{chain}]", f"scan_out[{chain}]"))
        # polarity: every QN and every inverter from scan_in to scan_out, traced in the netlist
        for (sink, net), source in zip(sinks, expected):
            if sink not in netlist.cells and not sink.startswith("scan_out["):
                sys.exit(f"chain {chain}: {sink} is not in {arguments.netlist}")
            if not net:
                sys.exit(f"chain {chain}: {sink} has no scan input connected")
            kind, name, pin, count = netlist.trace_back(net)
            if kind not in ("flop", "port"):
                sys.exit(f"chain {chain}: the scan input of {sink} is driven by {kind} {name}, not a flop or port")
            inverters += count
            inverting_flops += pin == "QN"
            matched += (kind, name) == source
        links = len(sinks)
        differing += matched != links
        lengths.append(len(flops))
        inverted = (inverters + inverting_flops) % 2
        inverts.append(inverted)
        clocks.append(clock)
        output = "inverted" if inverted else "true"
        print(f"{chain:>5}  {clock:<7} {len(flops):>5}  {inverting_flops:>8}  {inverters:>9}  {output:<8}  {matched} of {links}")

    quoted = ", ".join(f'"{clock}"' for clock in clocks)
    with open(arguments.package, "w") as package:
        package.write(f"// written by tb/netlist/scan_chains.py from {arguments.report} and {arguments.netlist}\n")
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAIN_COUNT = {len(lengths)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")
        package.write(f"  localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{{{quoted}}};\n")
        package.write("endpackage\n")

    if differing:
        print(f"chains that differ from the report in the netlist: {differing}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

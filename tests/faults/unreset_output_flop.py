#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb" / "netlist"))
from gate_netlist import Netlist, reconnect


# the flop behind the output loses its reset: its D is taken from its own QN, so it toggles from
# an unknown start and never becomes known
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    kind, flop, pin, _ = netlist.trace_back(arguments.output)
    if kind != "flop" or pin != "QN":
        sys.exit(f"{arguments.output} is driven by {kind} {flop}, not a flop's QN")
    own = netlist.pins[flop]["QN"]

    text = pathlib.Path(arguments.netlist).read_text()
    pathlib.Path(arguments.copy).write_text(reconnect(text, flop, "D", own))
    print(f"{arguments.output}: D of {flop} moved to its own QN {own}")


if __name__ == "__main__":
    main()

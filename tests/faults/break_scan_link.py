#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb" / "netlist"))
from gate_netlist import Netlist, reconnect
from scan_chains import read_report


# the flop in the middle of the chain is bypassed: the flop after it takes its scan input from the
# net that feeds the bypassed one, so the chain is one flop shorter and its polarity flips
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("copy")
    arguments = parser.parse_args()

    _, flops = read_report(arguments.report)[arguments.chain]
    netlist = Netlist(arguments.netlist)
    bypassed = flops[len(flops) // 2]
    follower = flops[len(flops) // 2 + 1]
    feed = netlist.pins[bypassed]["SI"]

    text = pathlib.Path(arguments.netlist).read_text()
    pathlib.Path(arguments.copy).write_text(reconnect(text, follower, "SI", feed))
    print(f"chain {arguments.chain}: SI of {follower} moved to {feed}, which feeds {bypassed}")


if __name__ == "__main__":
    main()

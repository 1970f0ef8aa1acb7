#!/usr/bin/env python3
"""Scan chains of a flat gate netlist, traced from each scan_out back to scan_in."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def net_name(text):
    return text.strip()


def net_text(name):
    # An escaped name ends at white space
    return name + " " if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    driver = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    for target, source in ASSIGN.findall(text):
        driver[net_name(target)] = ("assign", net_name(source))
    return text, instances, driver


def trace(instances, driver, chain):
    """Flops of one chain from scan_in to scan_out, and what ends the walk."""
    flops = []
    inversions = 0
    net = "scan_out[%d]" % chain
    seen = set()
    while True:
        if net == "scan_in[%d]" % chain:
            end = "scan_in[%d]" % chain
            break
        if net in seen:
            end = "loop at %s" % net
            break
        seen.add(net)
        if net not in driver:
            end = "undriven net %s" % net
            break
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        cell, pins, _, _ = instances[name]
        if FLOP.match(cell) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            end = "%s %s drives %s" % (cell, name, net)
            break
    flops.reverse()
    return flops, inversions, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--list", type=int, metavar="CHAIN",
                        help="list the chain's flops from scan_in to scan_out")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION",
                        help="write a copy in which the flop at POSITION (1 is next to scan_in) "
                             "shifts its own output")
    parser.add_argument("--output", help="the copy written by --break")
    args = parser.parse_args()

    text, instances, driver = read_netlist(args.netlist)

    if args.list is not None:
        flops, _, end = trace(instances, driver, args.list)
        print("from %s" % end)
        for position, name in enumerate(flops, 1):
            print("%5d %s" % (position, name))
        return 0

    if args.broken:
        chain, position = (int(word) for word in args.broken.split(":"))
        flops, _, end = trace(instances, driver, chain)
        if end != "scan_in[%d]" % chain:
            print("chain %d: traced back to %s, not to scan_in[%d]" % (chain, end, chain))
            return 1
        if not 1 <= position <= len(flops):
            print("chain %d: no position %d in %d flops" % (chain, position, len(flops)))
            return 1
        name = flops[position - 1]
        _, pins, start, end = instances[name]
        body = text[start:end]
        scan_data = re.search(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)
        body = body[:scan_data.start()] + ".SCD(%s)" % net_text(pins["Q"]) + body[scan_data.end():]
        with open(args.output, "w") as out:
            out.write(text[:start] + body + text[end:])
        print("chain %d: %s at position %d now shifts its own output" % (chain, name, position))
        return 0

    print("chain  flops  inversions  start  last flop")
    status = 0
    for chain in range(args.chains):
        flops, inversions, end = trace(instances, driver, chain)
        if end != "scan_in[%d]" % chain:
            status = 1
        print("%5d  %5d  %10d  %s  %s" % (chain, len(flops), inversions, end, flops[-1] if flops else "-"))
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Damaged copy of a routed netlist, rewritten in place."""

import argparse
import re
import sys


def escaped(name):
    """Verilog form of an instance name from the router's reports."""
    name = name.replace("\\", "")
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def tie_pin(text, instance, pin, value):
    """Connect one pin of one instance to a constant."""
    head = re.compile(r"^\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\(", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit(f"damage_netlist: FAIL {len(found)} instances named {instance}")
    start = found[0].start()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)")
    old = connection.findall(statement)
    if len(old) != 1:
        sys.exit(f"damage_netlist: FAIL {instance} has no single pin {pin}")
    print(f"damage_netlist: {instance} {old[0]} now .{pin}({value})")
    return text[:start] + connection.sub(f".{pin}({value})", statement) + text[end:]


def chain_flop(chains, chain, link):
    """Name of one flop in the order of a chain."""
    order = None
    with open(chains) as report:
        for line in report:
            fields = line.split()
            if fields[:1] == ["order"]:
                order = int(fields[1])
            elif order == chain and len(fields) == 4 and fields[0] == str(link):
                return fields[1]
    sys.exit(f"damage_netlist: FAIL no link {link} in chain {chain} of {chains}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["chain", "clamp"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--link", type=int, default=1)
    parser.add_argument("--instance")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # Break a chain: the flop's scan input reads 0 instead of the one before it
    if args.fault == "chain":
        flop = chain_flop(args.chains, args.chain, args.link)
        text = tie_pin(text, flop, "SI", "1'b0")

    # Cut a clamp enable: the clamp passes its switched input
    else:
        text = tie_pin(text, args.instance, "B", "1'b1")

    with open(args.netlist, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()

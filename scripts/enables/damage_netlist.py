#!/usr/bin/env python3
"""A copy of a mapped netlist with an input port wired into the D cone of one root enable flop."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gating"))

import check_gating  # noqa: E402


def written(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    base, _, index = net.partition("[")
    return "\\" + base + " " + ("[" + index if index else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("--flop", default="u_derot.root_enable")
    parser.add_argument("--port", default="fft_smp_ready")
    parser.add_argument("--top", default="isdbt_sync")
    args = parser.parse_args()

    netlist = check_gating.Netlist(args.netlist, args.top)
    if netlist.ports.get(args.port) != "input":
        sys.exit(f"no input port {args.port}")
    flops = [(name, connections) for cell, name, connections in netlist.instances
             if name.split("$")[0] == args.flop and "D" in connections]
    if len(flops) != 1:
        sys.exit(f"flop {args.flop} not found once")
    data = flops[0][1]["D"][0]
    drivers = [(cell, name, connections) for cell, name, connections in netlist.instances
               if any(data in bits for pin, bits in connections.items() if pin in ("X", "Y", "Q"))]
    if len(drivers) != 1:
        sys.exit(f"no single driver of {data}")
    cell, name, connections = drivers[0]
    pin = sorted(pin for pin in connections if pin not in ("X", "Y", "Q"))[0]

    with open(args.netlist) as handle:
        text = handle.read()
    instance = written(name).rstrip()
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(instance) + r"\s*\(", text, flags=re.M)
    if not match:
        sys.exit(f"instance {name} not found in the text")
    end = text.index(");", match.end())
    body, count = re.subn(r"\." + pin + r"\((\\\S+ (\[\d+\])?|[^()\s]+)\)", f".{pin}({args.port})",
                          text[match.end():end])
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found in the text")
    with open(args.damaged, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])
    print(f"damage: pin {pin} of {name} ({cell}), in the D cone of {args.flop}, tied to {args.port}")


if __name__ == "__main__":
    main()

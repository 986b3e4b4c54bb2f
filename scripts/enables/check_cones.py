#!/usr/bin/env python3
"""Enables of the clock gates on the clk root, traced in a mapped netlist.

Exit status: 0 pass, 1 a rule missed, 2 the check could not run.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gating"))

import check_gating  # noqa: E402

CannotRun = check_gating.CannotRun

# Root gates whose enable stays combinational, with the reason. The others
# must be driven by a flip-flop on clk whose D has no path from an input port.
COMBINATIONAL = {
    "u_fft.u_root_gate": "registered a cycle ahead it would take the north inputs, so every term must be a register",
    "u_interp.u_root_gate": "the queue's valid bit after a pop depends on eq_ready",
    "u_fft.u_capture_gate": "opened by fft_bin_valid at the bin pins",
    "u_fft.u_data_gate": "opened by fft_bin_valid at the bin pins",
}
# gates that are allowed an input port in their enable
PORT_FED = {"u_fft.u_capture_gate", "u_fft.u_data_gate"}


def is_port(netlist, net, direction="input"):
    base = net.split("[")[0]
    return netlist.ports.get(net) == direction or netlist.ports.get(base) == direction


class Design:
    def __init__(self, netlist, cells, clock):
        self.netlist = netlist
        self.clock = clock
        self.drivers = {}
        self.gates = []
        for cell, name, connections in netlist.instances:
            if cell not in cells:
                raise CannotRun(f"cell {cell} of {name} is not in the Liberty files")
            kind, input_pin = check_gating.classify(cells[cell])
            pins = cells[cell]["pins"]
            inputs = [bit for pin, bits in connections.items()
                      if pins.get(pin, {}).get("direction") == "input" for bit in bits]
            for pin, bits in connections.items():
                if pin not in pins:
                    raise CannotRun(f"pin {pin} of {cell} is not in the Liberty files")
                if pins[pin]["direction"] == "output":
                    for bit in bits:
                        self.drivers[bit] = (kind, name, connections, input_pin, inputs, cell)
            if kind == "gate":
                self.gates.append((name, connections, input_pin))
        for left, right in netlist.aliases:
            self.drivers[left] = ("alias", None, None, None, [right], None)

    def through_buffers(self, net):
        """The net behind buffers and aliases, and the driver found there."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] not in ("buffer", "alias"):
                return net, driver
            net = driver[4][0]
        raise CannotRun(f"a loop of buffers at {net}")

    def on_root(self, net):
        net, _ = self.through_buffers(net)
        return net == self.clock

    def cone(self, net):
        """Input ports and flip-flops reached backwards from a net through logic."""
        ports = set()
        flops = set()
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit == "const":
                continue
            seen.add(bit)
            if is_port(self.netlist, bit):
                ports.add(bit)
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            kind, name, _, _, inputs, _ = driver
            if kind in ("flop", "gate"):
                flops.add(name)
                continue
            if name is not None:
                cells.add(name)
            pending += inputs
        return ports, flops, cells


def short(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/isdbt_sync.v")
    parser.add_argument("--top", default="isdbt_sync")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--out", default="build/checks/cones")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not args.liberty and not pdk:
        print("cone check: cannot run: PDK_ROOT is not set")
        sys.exit(2)
    liberty = args.liberty or [
        os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ]

    try:
        cells = check_gating.read_liberty(liberty)
        netlist = check_gating.Netlist(args.netlist, args.top)
        if netlist.ports.get(args.clock) != "input":
            raise CannotRun(f"no input port {args.clock}")
        design = Design(netlist, cells, args.clock)
    except CannotRun as problem:
        print(f"cone check: cannot run: {problem}")
        sys.exit(2)

    roots = []
    for name, connections, clock_pin in design.gates:
        clock = connections.get(clock_pin, [])
        if len(clock) == 1 and design.on_root(clock[0]):
            roots.append((name, connections))
    if not roots:
        print(f"cone check: cannot run: no clock gate on {args.clock} in {args.netlist}")
        sys.exit(2)

    lines = []
    misses = 0
    registered = 0
    for name, connections in sorted(roots):
        gate = name.rsplit(".u_cell", 1)[0]
        enable = connections.get("GATE", [])
        if len(enable) != 1:
            print(f"cone check: cannot run: gate {name} has no single GATE connection")
            sys.exit(2)
        net, driver = design.through_buffers(enable[0])
        if driver is not None and driver[0] == "flop":
            _, flop, flop_connections, flop_clock, _, cell = driver
            clock = flop_connections.get(flop_clock, [])
            direct = net == enable[0]
            on_root = len(clock) == 1 and design.on_root(clock[0])
            ports, flops, logic = design.cone(flop_connections.get("D", ["const"])[0])
            registered += 1
            status = "PASS"
            notes = []
            if not direct:
                notes.append("buffered between flop and gate")
            if not on_root:
                notes.append(f"flop clocked by {clock} rather than {args.clock}")
                status = "FAIL"
            if ports:
                notes.append("input ports in its D cone: " + " ".join(sorted(ports)))
                status = "FAIL"
            if gate in COMBINATIONAL:
                notes.append("expected combinational")
            lines.append(f"{status} {gate}: flop {short(flop)} ({cell}), D cone of {len(logic)} cells from "
                         f"{len(flops)} registers, {len(ports)} input ports"
                         + ("; " + "; ".join(notes) if notes else ""))
        else:
            ports, flops, logic = design.cone(enable[0])
            status = "PASS"
            notes = []
            if gate not in COMBINATIONAL:
                notes.append("not registered")
                status = "FAIL"
            else:
                notes.append(COMBINATIONAL[gate])
            if ports and gate not in PORT_FED:
                notes.append("input ports in its cone: " + " ".join(sorted(ports)))
                status = "FAIL"
            elif ports:
                notes.append("input ports: " + " ".join(sorted(ports)))
            lines.append(f"{status} {gate}: combinational, {len(logic)} cells from {len(flops)} registers, "
                         f"{len(ports)} input ports; " + "; ".join(notes))
            if gate == "u_fft.u_root_gate" or gate == "u_interp.u_root_gate":
                lines.append("    terms: " + " ".join(sorted(short(flop) for flop in flops)))
        if status != "PASS":
            misses += 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cones.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    missing = sorted(set(COMBINATIONAL) - {name.rsplit(".u_cell", 1)[0] for name, _ in roots})
    for gate in missing:
        print(f"FAIL {gate}: not found on {args.clock}")
        misses += 1
    print(f"FIGURE root_gates {len(roots)}")
    print(f"FIGURE registered_root_enables {registered}")
    print(f"FIGURE cone_misses {misses}")
    if misses:
        print("CONE CHECK FAIL")
        sys.exit(1)
    print("CONE CHECK PASS")


if __name__ == "__main__":
    main()

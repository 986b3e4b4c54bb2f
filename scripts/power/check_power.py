#!/usr/bin/env python3
"""Standard-cell, clock-tree and macro power for the full-seg, one-segment and idle runs, and their ratios.

Exit status: 0 pass, 1 a limit missed or a testbench run failed, 2 the check could not run.
"""

import argparse
import collections
import concurrent.futures
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "gating"))
sys.path.insert(0, os.path.join(HERE, "..", "macro_enable"))

import check_gating as gating  # noqa: E402
import check_macro_enable as macro_enable  # noqa: E402
import activity  # noqa: E402
import cell_models  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
IDLE_LIMIT_PCT = 15.0
ONESEG_LIMIT_PCT = 65.0
MIN_MAPPED_FLOPS_PCT = 95.0
SIM_SCOPE = "power_top/bench/dut"
MIN_ANNOTATED_PINS_PCT = 95.0
ROLES = ("full", "oneseg", "idle")
ROLE_NAMES = {"full": "full-seg", "oneseg": "one-segment", "idle": "idle"}


class CannotRun(Exception):
    pass


def liberty_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    files = [
        os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(pdk, f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"),
    ]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"Liberty file {path} is missing")
    return files


# netlist structure

def structure(netlist, cells):
    """Drivers of every net, and the clock path of every flip-flop."""
    drivers = {}
    kinds = {}
    for cell, name, connections in netlist.instances:
        if cell not in cells:
            raise CannotRun(f"cell {cell} of {name} is not in the Liberty files")
        kind, input_pin = gating.classify(cells[cell])
        if cell == SRAM:
            kind = "macro"
        kinds[name] = (kind, cell, connections)
        for pin, bits in connections.items():
            if pin not in cells[cell]["pins"]:
                raise CannotRun(f"pin {pin} of {cell} is not in the Liberty files")
            if cells[cell]["pins"][pin]["direction"] == "output" and len(bits) == 1:
                drivers[bits[0]] = (kind, name, pin, input_pin)
    aliases = dict(netlist.aliases)

    clock_paths = {}
    for name, (kind, cell, connections) in kinds.items():
        if kind != "flop":
            continue
        _, clock_pin = gating.classify(cells[cell])
        net = connections[clock_pin][0]
        chain = []
        source = None
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net.split("[")[0] in netlist.ports:
                source = ("port", net)
                break
            if net not in drivers:
                break
            driver_kind, driver, output_pin, input_pin = drivers[net]
            if driver_kind == "gate":
                source = ("gate", driver)
                break
            if driver_kind not in ("buffer", "inverter"):
                break
            chain.append((driver, input_pin, output_pin, driver_kind == "inverter"))
            net = kinds[driver][2][input_pin][0]
        clock_paths[name] = (clock_pin, chain, source)

    # Cells named by synthesis (_1234_) join the unit of the nearest named cell
    # that they drive, else of the nearest one that drives them.
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (kind, cell, connections) in kinds.items():
        for pin, bits in connections.items():
            if cells[cell]["pins"][pin]["direction"] == "input":
                for bit in bits:
                    loads[bit].append(name)
                    inputs[name].append(bit)
    for left, right in netlist.aliases:
        loads[right] += loads.get(left, [])
    units = {name: gating.unit_of(name) for name in kinds if gating.unit_of(name) != "(top)"}
    frontier = list(units)
    while frontier:
        following = []
        for name in frontier:
            for net in inputs[name]:
                net = aliases.get(net, net)
                driver = drivers.get(net)
                if driver and driver[1] not in units:
                    units[driver[1]] = units[name]
                    following.append(driver[1])
        frontier = following
    frontier = list(units)
    while frontier:
        following = []
        for name in frontier:
            for pin, bits in kinds[name][2].items():
                if cells[kinds[name][1]]["pins"][pin]["direction"] != "output":
                    continue
                for bit in bits:
                    for load in loads.get(bit, []):
                        if load not in units:
                            units[load] = units[name]
                            following.append(load)
        frontier = following
    return kinds, clock_paths, units


# activity mapped from the RTL onto the netlist

def flipped(value):
    t0, t1, tc = value
    return (t1, t0, tc)


def map_activity(netlist, cells, kinds, clock_paths, rtl_nets):
    pins = collections.defaultdict(dict)
    ports = {}
    missing = collections.Counter()

    for port in netlist.ports:
        bounds = netlist.widths.get(port)
        names = [port] if bounds is None else \
            [f"{port}[{index}]" for index in range(min(bounds), max(bounds) + 1)]
        for name in names:
            if name in rtl_nets:
                ports[name] = rtl_nets[name]

    flops = 0
    mapped_flops = 0
    for name, (kind, cell, connections) in kinds.items():
        if kind == "flop":
            flops += 1
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
            value = rtl_nets.get(register)
            if value is None:
                missing["flop"] += 1
                continue
            mapped_flops += 1
            for pin in connections:
                function = cells[cell]["pins"][pin]["function"]
                if function == "IQ":
                    pins[name][pin] = value
                elif function == "IQN":
                    pins[name][pin] = flipped(value)
        elif kind in ("gate", "macro"):
            found = False
            for pin, bits in connections.items():
                for index, _ in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    value = rtl_nets.get(f"{name}.{pin_name}")
                    if value is not None:
                        pins[name][pin_name] = value
                        found = True
            if not found:
                missing[kind] += 1

    # clock pins and the buffers before them take the activity of their gate or port
    unclocked = 0
    for name, (clock_pin, chain, source) in clock_paths.items():
        value = None
        if source and source[0] == "gate":
            value = pins.get(source[1], {}).get("GCLK")
        elif source:
            value = ports.get(source[1])
        if value is None:
            unclocked += 1
            continue
        for driver, input_pin, output_pin, inverting in reversed(chain):
            pins[driver][input_pin] = value
            if inverting:
                value = flipped(value)
            pins[driver][output_pin] = value
        pins[name][clock_pin] = value

    return pins, ports, {
        "flops": flops,
        "mapped_flops": mapped_flops,
        "missing": missing,
        "unclocked": unclocked,
    }


def write_saif(path, duration, timescale, pins, ports):
    scale = timescale / 1e-12

    def entry(name, value):
        t0, t1, tc = value
        return f"({name} (T0 {round(t0 * scale)}) (T1 {round(t1 * scale)}) (TX 0) (TC {tc}))"

    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DIVIDER / )",
             "(TIMESCALE 1ps)", f"(DURATION {round(duration * scale)})", " (INSTANCE dut", "  (NET"]
    lines += ["   " + entry(name, value) for name, value in sorted(ports.items())]
    lines.append("  )")
    for instance in sorted(pins):
        lines.append(f"  (INSTANCE {instance}")
        lines.append("   (NET")
        lines += ["    " + entry(pin, value) for pin, value in sorted(pins[instance].items())]
        lines.append("   )")
        lines.append("  )")
    lines += [" )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# opensta

def run_sta(netlist_path, spef, saif, out_dir, sdc, timeout):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(liberty_files()),
        "POWER_NETLIST": netlist_path,
        "POWER_SDC": sdc,
        "POWER_SPEF": spef or "",
        "POWER_SAIF": saif,
        "POWER_OUT": out_dir,
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "power.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        return f"OpenSTA timed out on {saif}"
    output = result.stdout + result.stderr
    with open(os.path.join(out_dir, "sta.log"), "w") as log:
        log.write(output)
    if result.returncode != 0 or "power report written" not in output:
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        return f"OpenSTA failed on {saif}: " + " | ".join(errors[:3])
    return None


def read_reports(out_dir, cell_units, macro_names):
    try:
        # OpenSTA writes escaped brackets of instance names as they are, which JSON does not allow
        with open(os.path.join(out_dir, "instances.json")) as handle:
            instances = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', r'\\\\', handle.read()))
        with open(os.path.join(out_dir, "power.json")) as handle:
            groups = json.load(handle)
    except (OSError, ValueError) as problem:
        raise CannotRun(f"power report in {out_dir} unreadable: {problem}")
    if not instances or "Total" not in groups or "Macro" not in groups:
        raise CannotRun(f"power report in {out_dir} lacks instances or groups")
    units = collections.Counter()
    macros = 0.0
    for entry in instances:
        name = entry["name"].replace("\\", "")
        power = float(entry["total"])
        if name in macro_names:
            macros += power
        else:
            units[cell_units.get(name, "(top)")] += power
    total = sum(units.values()) + macros
    if abs(total - float(groups["Total"]["total"])) > 0.01 * float(groups["Total"]["total"]) + 1e-9:
        raise CannotRun(f"instance power {total} differs from the total in {out_dir}")
    with open(os.path.join(out_dir, "annotation.txt")) as handle:
        annotation = handle.read()
    counts = dict((key, int(value)) for key, value in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "unannotated" not in counts:
        raise CannotRun(f"no annotation summary in {out_dir}")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    group_power = {name: float(group["total"]) for name, group in groups.items()}
    return units, macros, 100.0 * annotated / max(annotated + counts["unannotated"], 1), group_power


# macros from their characterized access energy

def sram_energy(path):
    """Energy in J of a rising A_CLK edge for each state (A_MEN, A_WEN, A_REN), and leakage in W."""
    with open(path) as handle:
        text = handle.read()
    if "1e-12 * J/toggle" not in text or not re.search(r'leakage_power_unit\s*:\s*"1nW"', text):
        raise CannotRun(f"{path} does not give internal energy in pJ and leakage in nW")
    clock = next((body for name, body in cell_models.groups(text, "pin") if name == "A_CLK"), None)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
    if clock is None or leakage is None:
        raise CannotRun(f"{path} has no A_CLK pin or no cell leakage")
    energies = {}
    for _, body in cell_models.groups(clock, "internal_power"):
        when = cell_models.attribute(body, "when")
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", body)
        if when is None or rise is None:
            raise CannotRun(f"unread A_CLK internal power in {path}")
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in itertools.product((0, 1), repeat=3):
            values = dict(zip(("A_MEN", "A_WEN", "A_REN"), state))
            if eval(re.sub(r"\bA_\w+\b", lambda name: str(values[name.group(0)]), expression), {"__builtins__": {}}):
                energies[state] = float(rise.group(1)) * 1e-12
    if len(energies) != 8:
        raise CannotRun(f"A_CLK internal power in {path} covers {len(energies)} of 8 states")
    return energies, float(leakage.group(1)) * 1e-9


def macro_power(saif, energies, leakage):
    """Power in W of each macro from its reads and writes in one run."""
    duration, timescale, nets = activity.read_saif(saif, SIM_SCOPE)
    seconds = duration * timescale
    if "clk" not in nets or nets["clk"][2] == 0:
        raise CannotRun(f"no clk activity in {saif}")
    period = 2.0 * seconds / nets["clk"][2]
    high = collections.defaultdict(dict)
    for path, (_, high_time, _) in nets.items():
        match = re.match(r"^(.*\.u_macro)\.A_(MEN|WEN|REN)$", path)
        if match:
            high[match.group(1)][match.group(2)] = round(high_time * timescale / period)
    macros = {}
    for name, cycles in high.items():
        if len(cycles) != 3:
            raise CannotRun(f"{saif} lacks the enables of {name}")
        # A_MEN is the OR of the two strobes, so cycles with both show as the excess over it
        both = max(0, cycles["WEN"] + cycles["REN"] - cycles["MEN"])
        reads = cycles["REN"] - both
        writes = cycles["WEN"] - both
        energy = reads * energies[(1, 0, 1)] + writes * energies[(1, 1, 0)] + both * energies[(1, 1, 1)]
        macros[name] = (reads, writes, both, energy / seconds + leakage)
    return macros, period


def write_summary(args, roles, standard, clock, macros, enabled, failures, annotated, period):
    tests = [roles[role] for role in ROLES]
    full = standard[roles["full"]]
    limits = {"full": "", "oneseg": f"at most {ONESEG_LIMIT_PCT:.0f}%", "idle": f"at most {IDLE_LIMIT_PCT:.0f}%"}

    def cells(values, scale=1e3, digits=3):
        return [f"{scale * values[test]:.{digits}f}" for test in tests]

    rows = [
        ["standard cells, logic"] + cells({test: standard[test] - clock[test] for test in tests}),
        ["standard cells, clock tree"] + cells(clock),
        ["standard cells, in all"] + cells(standard),
        ["macros"] + cells(macros),
        ["block"] + cells({test: standard[test] + macros[test] for test in tests}),
        ["standard cells against full-seg"] + [f"{100.0 * standard[test] / full:.1f}%" for test in tests],
        ["limit"] + [limits[role] or "none" for role in ROLES],
        ["testbench run"] + [f"``{test}``" for test in tests],
        ["pins annotated"] + [f"{annotated[test]:.1f}%" for test in tests],
    ]
    header = ["mW (estimate)"] + [ROLE_NAMES[role] for role in ROLES]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    source = f"``{os.path.basename(args.netlist)}``"
    if args.spef:
        source += f" with its extracted parasitics (``{os.path.basename(args.spef)}``)"
    else:
        source += " without parasitics"
    run = f"{args.run_name}'s " if args.run_name else ""
    if args.activity == "gate":
        origin = "The activity of each workload comes from a zero-delay simulation of the netlist"
    else:
        origin = "The activity of each workload is the RTL's register activity mapped onto the netlist"
    text = [
        ".. Generated by make power_summary (scripts/power/check_power.py).",
        ".. Edit the script and run the target again, never this file.",
        "",
        f"Power of {run}routed netlist {source} at the typical corner (1.20 V, 25 C), with"
        f" ``clk`` at {1e9 * period:.3f} ns. {origin}, so glitches are left out, and every figure is"
        " an estimate. The clock tree is every cell whose outputs are all in a clock network"
        " (tree buffers, balancing delay cells and clock gates), and register clock pins count"
        " as logic. Macro power is each macro's characterized A_CLK energy for a read or a"
        " write, times its reads and writes in the run, plus its leakage.",
        "",
        rule, line(header), rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    for kind, limit in (("data", macro_enable.DATA_LIMIT), ("pilot", macro_enable.PILOT_LIMIT)):
        names = ", ".join(f"``u_interp.u_{kind}_mem_{index}``" for index in sorted(enabled[kind])) or "none"
        text.append(f"{kind.capitalize()} macros enabled in the one-segment run: {len(enabled[kind])}"
                    f" (at most {limit}), {names}.")
        text.append("")
    if failures:
        text += ["The check failed on the following:", ""] + [f"* {failure}" for failure in failures] + [""]
    else:
        text += ["Every limit above is met.", ""]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/synth/isdbt_sync.v")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default="constraints/isdbt_sync.sdc")
    parser.add_argument("--runs", default="full=workload,oneseg=oneseg,idle=idle",
                        help="bench test for each of full, oneseg and idle")
    parser.add_argument("--activity", choices=("gate", "rtl"), default="gate",
                        help="simulate the netlist, or map the RTL's register activity onto it")
    parser.add_argument("--activity-dir", help="default: activity below --out")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the SAIF files already in the activity folder")
    parser.add_argument("--out", default="build/checks/power/synth")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--summary", help="reStructuredText table of the power per workload")
    parser.add_argument("--run-name", default="", help="the run that built the netlist, for the summary")
    args = parser.parse_args()
    activity_dir = args.activity_dir or os.path.join(args.out, "activity")

    failures = []
    try:
        roles = dict(item.split("=", 1) for item in args.runs.split(","))
        if sorted(roles) != sorted(ROLES):
            raise CannotRun(f"--runs must name {', '.join(ROLES)}")
        for path in [args.netlist, args.sdc] + ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        if shutil.which("sta") is None:
            raise CannotRun("sta (OpenSTA) is not installed")
        tests = sorted(set(roles.values()))

        # activity of each run
        if args.reuse_activity:
            saifs = {test: os.path.join(activity_dir, f"{test}.saif") for test in tests}
        else:
            if args.activity == "gate":
                binary = activity.build_netlist(os.path.join(activity_dir, "sim"), args.netlist)
            else:
                binary = activity.build_rtl(os.path.join(activity_dir, "sim"))
            saifs, problems = activity.run(binary, tests, activity_dir, args.timeout)
            failures += problems
        for test, saif in saifs.items():
            if not saif or not os.path.isfile(saif):
                raise CannotRun(f"no activity for run {test}")

        # activity of every cell pin
        cells = gating.read_liberty(liberty_files())
        netlist = gating.Netlist(args.netlist, "isdbt_sync")
        kinds, clock_paths, units = structure(netlist, cells)
        os.makedirs(args.out, exist_ok=True)
        mapped = {}
        for test in tests:
            run_dir = os.path.join(args.out, test)
            os.makedirs(run_dir, exist_ok=True)
            saif = os.path.join(run_dir, "netlist.saif")
            if args.activity == "gate":
                count, skipped = activity.netlist_saif(saifs[test], saif, SIM_SCOPE, netlist.ports)
                print(f"{test}: gate-level activity of {count} cells, {skipped} nets with names OpenSTA cannot read")
            else:
                duration, timescale, rtl_nets = activity.read_saif(saifs[test], SIM_SCOPE)
                pins, ports, stats = map_activity(netlist, cells, kinds, clock_paths, rtl_nets)
                mapped_pct = 100.0 * stats["mapped_flops"] / max(stats["flops"], 1)
                print(f"{test}: activity of {stats['mapped_flops']} of {stats['flops']} flip-flops "
                      f"({mapped_pct:.1f}%) taken from RTL registers of the same name, "
                      f"{stats['unclocked']} clock pins without a source")
                if mapped_pct < MIN_MAPPED_FLOPS_PCT:
                    raise CannotRun(f"only {mapped_pct:.1f}% of flip-flops found in the RTL activity "
                                    f"(at least {MIN_MAPPED_FLOPS_PCT:.0f}% needed)")
                if stats["missing"]["gate"] or stats["missing"]["macro"]:
                    raise CannotRun(f"{stats['missing']['gate']} clock gates and "
                                    f"{stats['missing']['macro']} macros have no RTL activity")
                write_saif(saif, duration, timescale, pins, ports)
            mapped[test] = (run_dir, saif)

        # power of each run
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {test: pool.submit(run_sta, args.netlist, args.spef, saif, run_dir, args.sdc, args.timeout)
                    for test, (run_dir, saif) in mapped.items()}
            for test, job in jobs.items():
                problem = job.result()
                if problem:
                    raise CannotRun(problem)
        results = {}
        for test, (run_dir, _) in mapped.items():
            macro_names = {name for name, (kind, _, _) in kinds.items() if kind == "macro"}
            results[test] = read_reports(run_dir, units, macro_names)
        for test, (_, _, annotated_pct, _) in results.items():
            if args.activity == "gate" and annotated_pct < MIN_ANNOTATED_PINS_PCT:
                raise CannotRun(f"only {annotated_pct:.1f}% of pins annotated in run {test} "
                                f"(at least {MIN_ANNOTATED_PINS_PCT:.0f}% needed)")

        # OpenSTA weighs each A_CLK energy by the product of the enable pins'
        # static probabilities, which undercounts accesses because A_MEN is high
        # exactly when a strobe is. The macros are costed from their counted
        # reads and writes instead.
        energies, leakage = sram_energy(liberty_files()[1])
        macro_runs = {}
        for test in tests:
            macro_runs[test] = macro_power(saifs[test], energies, leakage)
        _, _, oneseg_nets = activity.read_saif(saifs[roles["oneseg"]], SIM_SCOPE)
        enabled, found = macro_enable.count_enabled(oneseg_nets)
        if found["data"] != macro_enable.DATA_MACROS or found["pilot"] != macro_enable.PILOT_MACROS:
            raise CannotRun(f"A_MEN of {found['data']} data and {found['pilot']} pilot macros in the "
                            f"one-segment run, expected {macro_enable.DATA_MACROS} and {macro_enable.PILOT_MACROS}")
    except (CannotRun, gating.CannotRun, activity.CannotRun) as problem:
        for failure in failures:
            print(f"power check: {failure}")
        print(f"power check: cannot run: {problem}")
        sys.exit(2)

    # per unit
    source = f"netlist {args.netlist}" + (f" with parasitics {args.spef}" if args.spef else ", no parasitics")
    if args.activity == "gate":
        estimate = "estimate: typical corner (1.20 V, 25 C), zero-delay simulation of the " + source
    else:
        estimate = "estimate: typical corner (1.20 V, 25 C), RTL register activity mapped onto the " + source
    columns = [roles[role] for role in ROLES]
    units = sorted(set().union(*(results[test][0] for test in columns)))
    header = f"{'unit':<12}" + "".join(f"{role + ' (' + roles[role] + ')':>22}" for role in ROLES)
    lines = ["standard-cell power per unit in mW, " + estimate, "", header]
    for unit in units:
        lines.append(f"{unit:<12}" + "".join(f"{1e3 * results[test][0][unit]:>22.4f}" for test in columns))
    standard = {test: sum(results[test][0].values()) for test in columns}
    clock = {test: results[test][3]["Clock"] for test in columns}
    macros = {test: sum(power for *_, power in macro_runs[test][0].values()) for test in columns}
    lines.append(f"{'cells':<12}" + "".join(f"{1e3 * standard[test]:>22.4f}" for test in columns))
    lines.append(f"{'clock tree':<12}" + "".join(f"{1e3 * clock[test]:>22.4f}" for test in columns))
    lines.append(f"{'macros':<12}" + "".join(f"{1e3 * macros[test]:>22.4f}" for test in columns))
    lines.append(f"{'macros, sta':<12}" + "".join(f"{1e3 * results[test][1]:>22.4f}" for test in columns))
    lines.append(f"{'annotated':<12}" + "".join(f"{results[test][2]:>21.1f}%" for test in columns))
    lines += ["", "macro accesses (reads, writes, both) and power in mW, from the Liberty access energy", ""]
    for name in sorted(macro_runs[columns[0]][0]):
        row = ""
        for test in columns:
            reads, writes, both, power = macro_runs[test][0].get(name, (0, 0, 0, 0.0))
            row += f"{f'{reads} {writes} {both} {1e3 * power:.4f}':>30}"
        lines.append(f"{name:<36}" + row)
    lines.append("")
    for kind in ("data", "pilot"):
        names = ", ".join(f"u_interp.u_{kind}_mem_{index}" for index in sorted(enabled[kind])) or "none"
        lines.append(f"{kind} macros with A_MEN asserted in the one-segment run: {names}")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "power_units.txt"), "w") as handle:
        handle.write(report)
    print(report)

    full = standard[roles["full"]]
    if full <= 0.0:
        print("power check: cannot run: full-seg standard-cell power is zero")
        sys.exit(2)
    idle_pct = 100.0 * standard[roles["idle"]] / full
    oneseg_pct = 100.0 * standard[roles["oneseg"]] / full
    print(f"FIGURE full_stdcell_power_mw {1e3 * full:.4f} ({estimate})")
    print(f"FIGURE oneseg_stdcell_power_mw {1e3 * standard[roles['oneseg']]:.4f} (estimate)")
    print(f"FIGURE idle_stdcell_power_mw {1e3 * standard[roles['idle']]:.4f} (estimate)")
    print(f"FIGURE idle_power_ratio_pct {idle_pct:.1f} (estimate, limit at most {IDLE_LIMIT_PCT:.0f})")
    print(f"FIGURE oneseg_power_ratio_pct {oneseg_pct:.1f} (estimate, limit at most {ONESEG_LIMIT_PCT:.0f})")
    print(f"FIGURE full_clock_power_mw {1e3 * clock[roles['full']]:.4f} (estimate)")
    print(f"FIGURE full_macro_power_mw {1e3 * macros[roles['full']]:.4f} (estimate)")
    print(f"FIGURE oneseg_data_macros_enabled {len(enabled['data'])} (limit at most {macro_enable.DATA_LIMIT})")
    print(f"FIGURE oneseg_pilot_macros_enabled {len(enabled['pilot'])} (limit at most {macro_enable.PILOT_LIMIT})")
    if idle_pct > IDLE_LIMIT_PCT:
        failures.append(f"idle standard-cell power is {idle_pct:.1f}% of full-seg, above {IDLE_LIMIT_PCT:.0f}%")
    if oneseg_pct > ONESEG_LIMIT_PCT:
        failures.append(f"one-segment standard-cell power is {oneseg_pct:.1f}% of full-seg, "
                        f"above {ONESEG_LIMIT_PCT:.0f}%")
    if len(enabled["data"]) > macro_enable.DATA_LIMIT:
        failures.append(f"{len(enabled['data'])} data macros enabled in the one-segment run, "
                        f"above {macro_enable.DATA_LIMIT}")
    if len(enabled["pilot"]) > macro_enable.PILOT_LIMIT:
        failures.append(f"{len(enabled['pilot'])} pilot macros enabled in the one-segment run, "
                        f"above {macro_enable.PILOT_LIMIT}")
    if args.summary:
        write_summary(args, roles, standard, clock, macros, enabled, failures,
                      {test: results[test][2] for test in columns}, macro_runs[roles["full"]][1])
        print(f"summary written to {args.summary}")
    for failure in failures:
        print(f"power check: {failure}")
    print("POWER CHECK FAIL" if failures else "POWER CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

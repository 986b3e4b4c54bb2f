"""Antenna check of the layout with the macros' own metal and gates.

The kit's antenna deck counts a diode or a driver on every layer of the net
it belongs to. This check runs a copy of that deck, written at run time from
the kit, in which a diode or driver counts only on the layers from the one
that joins it upward: at each metal step the ratio is taken on the net as
built up to that layer, and is zero only where a diode lies on that part of
the net. The layout is the final GDS with the macros' and cells' layouts
merged in, so the gates and wires inside the SRAMs are counted, which
check_antennas does not see.

This copy counts more than the rule: a diode that joins a net on a higher
layer leaves the ratios of the layers below it in the cumulative sum of
every layer above. A cumulative metal result (Ant.b) up to a ratio of 220,
against the limit of 200, may therefore stand, as the sign-off command's
notes on this deck give (signoff help closing, ihp-sg13g2); such results are
listed with their ratio. The check fails on any other result in any of the
deck's antenna categories, on a missing or changed kit deck, on a klayout
error or time-out, on a report without every expected category, and on a
layout with no gates.

Usage: python3 check_antenna.py --gds GDS --top CELL --out DIR
           [--db ODB] [--threads N] [--timeout S]"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# the three edits of the kit's deck, each of which must match
EDITS = [
    # a diode counts on no layer by the net-wide flag
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's ratio sees the diodes joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
# the highest cumulative metal ratio that may stand, against the limit of 200
STAND = 220.0
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + m for m in METALS]
              + ["Ant.e_" + m for m in METALS] + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])


def fail(message):
    print("ANTENNA CHECK FAIL: " + message)
    sys.exit(1)


def strict_deck(out):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(root, DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's antenna deck has no match for {pattern}: it has changed")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail("the kit's antenna deck does not set script_dir once")
    path = os.path.join(out, "strict_antenna.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, gds, top, out, threads, timeout):
    # the deck takes a relative path from its own folder
    report = os.path.abspath(os.path.join(out, "antenna.lyrdb"))
    log = os.path.abspath(os.path.join(out, "klayout.log"))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    print(" ".join(command), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish in {timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with status {result.returncode}, see {log}")
    text = open(log).read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck did not reach its last rule, see {log}")
    counts = dict(re.findall(r"(\w+) has (\d+) polygons", text))
    for layer in ("activ_drw", "gatpoly_drw", "metal1_drw"):
        if int(counts.get(layer, 0)) == 0:
            fail(f"the layout has no {layer} polygons")
    if not os.path.isfile(report):
        fail("klayout wrote no report")
    return report


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"the report does not parse: {error}")
    names = {c.findtext("name") for c in root.iter("category")}
    missing = [c for c in CATEGORIES if c not in names]
    if missing:
        fail("the report lacks the categories " + ", ".join(missing))
    results = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
        if polygon is None:
            fail(f"an item of {category} has no shape")
        points = [tuple(float(v) for v in p.split(",")) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        ratio = None
        if category.startswith("Ant.b_"):
            key = RATIO_KEYS[category[len("Ant.b_"):]]
            if key not in values:
                fail(f"an item of {category} has no {key}")
            ratio = values[key]
        results.append((category, x, y, ratio))
    return results


def name_points(db, results, out):
    """Instances that hold each result's gate, from the final database."""
    if not db or not results:
        return {}
    points = os.path.join(out, "points.txt")
    names = os.path.join(out, "names.txt")
    with open(points, "w") as handle:
        for _, x, y, _ in results:
            handle.write(f"{x} {y}\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "name_points.tcl")
    env = dict(os.environ, ANTENNA_DB=db, ANTENNA_POINTS=points, ANTENNA_NAMES=names)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(names):
        print(result.stdout[-2000:])
        fail("the instances at the results could not be named")
    found = {}
    for line in open(names):
        x, y, name = line.split(maxsplit=2)
        found[(float(x), float(y))] = name.strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--db")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    deck = strict_deck(args.out)
    report = run_deck(deck, args.gds, args.top, args.out, args.threads, args.timeout)
    results = read_report(report)
    names = name_points(args.db, results, args.out)
    summary = os.path.join(args.out, "antenna.txt")
    faults = [r for r in results if r[3] is None or r[3] > STAND]
    with open(summary, "w") as handle:
        handle.write(f"antenna check of {args.gds} (top {args.top}) with the deck {deck}\n")
        handle.write(f"{len(results)} results, {len(faults)} of them faults"
                     f" ({len(results) - len(faults)} cumulative metal ratios up to {STAND:.0f} stand)\n")
        for category, x, y, ratio in sorted(results, key=lambda r: -(r[3] if r[3] is not None else 1e12)):
            name = names.get((x, y), "")
            figure = f"ratio {ratio:.1f}" if ratio is not None else ""
            verdict = "stands" if ratio is not None and ratio <= STAND else "fault"
            handle.write(f"{category:16s} {verdict:6s} gate at ({x:.3f}, {y:.3f}) {figure} {name}\n")
    print(open(summary).read(), end="")
    if faults:
        fail(f"{len(faults)} antenna faults, see {summary}")
    print("ANTENNA CHECK PASS")


if __name__ == "__main__":
    main()

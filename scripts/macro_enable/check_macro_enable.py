#!/usr/bin/env python3
"""Interpolator macros whose A_MEN is ever asserted in the one-segment run.

Exit status: 0 pass, 1 a limit missed or the testbench run failed, 2 the check could not run.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "power"))

import activity  # noqa: E402

DATA_LIMIT = 2
PILOT_LIMIT = 1
DATA_MACROS = 11
PILOT_MACROS = 4
SCOPE = "power_top/bench/dut"
ENABLE = re.compile(r"^u_interp\.u_(data|pilot)_mem_(\d+)\.u_macro\.A_MEN$")


def count_enabled(nets):
    """Indices of the data and pilot macros whose A_MEN is ever high, and how many of each were found."""
    enabled = {"data": [], "pilot": []}
    found = {"data": 0, "pilot": 0}
    for path, (_, high_time, toggles) in sorted(nets.items()):
        match = ENABLE.match(path)
        if not match:
            continue
        kind, index = match.group(1), int(match.group(2))
        found[kind] += 1
        if high_time > 0 or toggles > 1:
            enabled[kind].append(index)
    return enabled, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", default="oneseg")
    parser.add_argument("--saif", help="activity of an earlier run, instead of a new one")
    parser.add_argument("--out", default="build/checks/macro_enable")
    args = parser.parse_args()

    failures = []
    try:
        saif = args.saif
        if saif is None:
            binary = activity.build_rtl(os.path.join(args.out, "sim"))
            results, failures = activity.run(binary, [args.test], args.out)
            saif = results[args.test]
            if saif is None:
                raise activity.CannotRun(failures[0])
        duration, timescale, nets = activity.read_saif(saif, SCOPE)
    except activity.CannotRun as problem:
        print(f"macro enable check: cannot run: {problem}")
        sys.exit(2)

    enabled, found = count_enabled(nets)
    if found["data"] != DATA_MACROS or found["pilot"] != PILOT_MACROS:
        print(f"macro enable check: cannot run: A_MEN of {found['data']} data and {found['pilot']} "
              f"pilot macros in {saif}, expected {DATA_MACROS} and {PILOT_MACROS}")
        sys.exit(2)

    # the correlator's u_corr_mem runs in every mode and is not counted
    print(f"activity {saif}, {duration * timescale * 1e6:.1f} us")
    for kind in ("data", "pilot"):
        names = ", ".join(f"u_interp.u_{kind}_mem_{index}" for index in sorted(enabled[kind])) or "none"
        print(f"{kind} macros with A_MEN asserted: {names}")
    print(f"FIGURE oneseg_data_macros_enabled {len(enabled['data'])} (limit at most {DATA_LIMIT})")
    print(f"FIGURE oneseg_pilot_macros_enabled {len(enabled['pilot'])} (limit at most {PILOT_LIMIT})")
    if len(enabled["data"]) > DATA_LIMIT:
        failures.append(f"{len(enabled['data'])} data macros enabled, above {DATA_LIMIT}")
    if len(enabled["pilot"]) > PILOT_LIMIT:
        failures.append(f"{len(enabled['pilot'])} pilot macros enabled, above {PILOT_LIMIT}")
    for failure in failures:
        print(f"macro enable check: {failure}")
    print("MACRO ENABLE CHECK FAIL" if failures else "MACRO ENABLE CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

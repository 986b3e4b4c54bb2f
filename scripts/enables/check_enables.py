#!/usr/bin/env python3
"""Proof that each registered root enable equals its combinational form.

Exit status: 0 pass, 1 a proof failed or was not decided, 2 the check could not run.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# instance, module, parameters, reset port
UNITS = [
    ("u_cfg", "config_decoder", {}, "rst_n"),
    ("u_corr", "gi_correlator", {}, "rst_n"),
    ("u_derot", "derotator", {}, "rst_n"),
    ("u_farrow", "farrow_resampler", {"TAPS": 3}, "rst_n"),
    ("u_farrow_4", "farrow_resampler", {"TAPS": 4}, "rst_n"),
    ("u_farrow_5", "farrow_resampler", {"TAPS": 5}, "rst_n"),
    ("u_farrow_6", "farrow_resampler", {"TAPS": 6}, "rst_n"),
    ("u_fft", "fft_if", {}, "rst_n"),
    ("u_interp", "sp_interpolator", {}, "rst_n"),
    ("u_loops", "sync_loops", {}, "rst_n"),
    ("u_pilot", "pilot_extractor", {}, "rst_n"),
    ("u_seq", "carrier_sequencer", {}, "rst_n"),
    ("u_tmcc", "tmcc_decoder", {}, "rst_n"),
    ("u_tuner", "tuner_if", {}, "core_rst_n"),
]

# inputs held in functional mode
TIED_LOW = ("scan_en", "test_mode")

PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


class CannotRun(Exception):
    pass


def module_ports(files, module):
    for path in files:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+" + module + r"\b(?:\s*#\(.*?\n\))?\s*\(\s*\n(.*?)\n\);", text, re.S | re.M)
        if not match:
            continue
        ports = []
        for line in match.group(1).splitlines():
            if not line.strip():
                continue
            port = PORT.match(line)
            if not port:
                raise CannotRun(f"unparsed port of {module} in {path}: {line.strip()}")
            ports.append((port.group(1), port.group(2) or "", port.group(3)))
        return ports
    raise CannotRun(f"module {module} not found")


def wrapper(module, parameters, reset, ports):
    names = [name for _, _, name in ports]
    for needed in ("clk", reset):
        if needed not in names:
            raise CannotRun(f"{module} has no port {needed}")
    lines = ["module formal_top;", "",
             "    reg clk;", "    reg reset_n;", "    (* anyseq *) wire reset_request;", "",
             "    initial clk = 1'b0;", "    initial reset_n = 1'b0;", "",
             "    always @($global_clock) begin", "        clk <= !clk;", "    end", "",
             "    // the reset rises and falls just after a clock edge, as the reset synchronizer's output does",
             "    always @(posedge clk) begin", "        reset_n <= reset_request;", "    end", ""]
    connections = []
    for direction, width, name in ports:
        if name == "clk":
            connections.append((name, "clk"))
        elif name == reset:
            connections.append((name, "reset_n"))
        elif name in TIED_LOW:
            connections.append((name, "1'b0"))
        else:
            if direction == "input":
                lines.append(f"    (* anyseq *) wire {width + ' ' if width else ''}{name};")
            else:
                lines.append(f"    wire {width + ' ' if width else ''}{name};")
            connections.append((name, name))
    setting = ""
    if parameters:
        setting = " #(" + ", ".join(f".{key}({value})" for key, value in parameters.items()) + ")"
    lines += ["", f"    {module}{setting} dut ("]
    lines += [f"        .{name}({net})," for name, net in connections]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    );", "", "endmodule", ""]
    return "\n".join(lines)


def sby_file(rtl_files, depth, cover_depth, timeout):
    reads = "\n".join(f"read -formal -D SYNTHESIS {os.path.basename(path)}" for path in rtl_files)
    files = "\n".join(rtl_files + [os.path.join(HERE, "formal_cells.v")])
    return f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {depth}
cover: mode cover
cover: depth {cover_depth}
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
read -formal formal_cells.v
{reads}
read -formal formal_top.sv
prep -top formal_top
select -assert-min 1 */c:$assert$*
select -assert-min 1 */c:$cover$*

[files]
formal_top.sv
{files}
"""


def run_task(folder, task, timeout):
    command = ["sby", "-f", os.path.join(folder, "unit.sby"), task]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{task}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    if not done:
        return "ERROR", output
    return done[-1][0], output


def check_unit(unit, rtl_files, out, depth, cover_depth, timeout):
    instance, module, parameters, reset = unit
    folder = os.path.join(out, instance)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    ports = module_ports(rtl_files, module)
    with open(os.path.join(folder, "formal_top.sv"), "w") as handle:
        handle.write(wrapper(module, parameters, reset, ports))
    with open(os.path.join(folder, "unit.sby"), "w") as handle:
        handle.write(sby_file(rtl_files, depth, cover_depth, timeout))
    verdicts = {}
    for task in ("prove", "cover"):
        verdicts[task], output = run_task(folder, task, timeout)
        failed = [line.strip() for line in output.splitlines() if "failed assertion" in line or "unreached cover" in line]
        verdicts[task + "_detail"] = failed[:4]
    return instance, module, parameters, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--out", default="build/checks/enables")
    parser.add_argument("--units", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--cover-depth", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    try:
        if shutil.which("sby") is None:
            raise CannotRun("sby is not installed")
        with open(args.design) as handle:
            design = json.load(handle)
        rtl_files = []
        for name in design["files"]:
            path = os.path.abspath(os.path.join(args.rtl_dir, os.path.relpath(name, "rtl")))
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is named in {args.design} but missing")
            rtl_files.append(path)
        units = [unit for unit in UNITS if not args.units or unit[0] in args.units]
        if not units:
            raise CannotRun("no unit selected")
        os.makedirs(args.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(check_unit, unit, rtl_files, os.path.abspath(args.out), args.depth,
                                   args.cover_depth, args.timeout) for unit in units]
            results = [future.result() for future in futures]
    except CannotRun as problem:
        print(f"enables check: cannot run: {problem}")
        sys.exit(2)

    failures = 0
    for instance, module, parameters, verdicts in results:
        setting = "".join(f" {key}={value}" for key, value in parameters.items())
        status = "PASS" if verdicts["prove"] == "PASS" and verdicts["cover"] == "PASS" else "FAIL"
        if status != "PASS":
            failures += 1
        print(f"{status} {instance} ({module}{setting}): proof {verdicts['prove']}, cover {verdicts['cover']}")
        for line in verdicts["prove_detail"] + verdicts["cover_detail"]:
            print(f"    {line}")
    print(f"FIGURE enable_proofs_failed {failures} of {len(results)}")
    if failures:
        print("ENABLES CHECK FAIL")
        sys.exit(1)
    print("ENABLES CHECK PASS")


if __name__ == "__main__":
    main()

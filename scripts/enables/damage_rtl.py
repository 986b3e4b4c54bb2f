#!/usr/bin/env python3
"""Damaged copies of the RTL, on which the enable proofs must fail."""

import argparse
import os
import shutil
import sys

# name: file, text, replacement, unit whose proof must fail
DAMAGES = {
    "term": ("derotator.v",
             "root_enable <= in_valid_next | second_next | summing_next | out_valid_next;",
             "root_enable <= in_valid_next | second_next | out_valid_next;",
             "u_derot"),
    "export": ("fft_if.v",
               "assign bin_valid_next = bin_open ? bin_valid_load : bin_valid;",
               "assign bin_valid_next = bin_open ? carrier_take : bin_valid;",
               "u_fft"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name, text, replacement, unit = DAMAGES[args.damage]
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.rtl_dir, args.out)
    path = os.path.join(args.out, name)
    with open(path) as handle:
        source = handle.read()
    if source.count(text) != 1:
        sys.exit(f"damage {args.damage}: the text is not in {name} once")
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))
    print(f"damage {args.damage}: {name}: {text} -> {replacement}")
    print(unit)


if __name__ == "__main__":
    main()

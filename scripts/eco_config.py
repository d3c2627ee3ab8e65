#!/usr/bin/env python3
# Sign-off configuration of the top's functional ECO

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the top's configuration")
    parser.add_argument("--eco", required=True, help="the ECO's own keys and tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    base = open(args.base).read().splitlines()
    eco = open(args.eco).read().splitlines()

    # Split the ECO's part into its top-level keys and its tables
    split = next((i for i, line in enumerate(eco) if line.startswith("[")), len(eco))
    eco_keys = [line for line in eco[:split] if line.strip() and not line.startswith("#")]
    eco_tables = eco[split:]
    replaced = {line.split("=")[0].strip() for line in eco_keys}
    replaced_tables = {line.strip() for line in eco_tables if line.startswith("[") and not line.startswith("[[")}

    # Take the top's configuration without the keys and tables that the ECO gives
    kept = []
    skipping = False
    for line in base:
        if line.startswith("["):
            skipping = line.strip() in replaced_tables
        if skipping:
            continue
        if not line.startswith((" ", "#", "[")) and "=" in line and line.split("=")[0].strip() in replaced:
            continue
        kept.append(line)
    first_table = next(i for i, line in enumerate(kept) if line.startswith("["))
    lines = ["# Sign-off of the top after its functional ECO. This file is written by",
             f"# scripts/eco_config.py from {args.base} and {args.eco}: edit those.", ""]
    lines += [line for line in kept[:first_table] if line.strip()] + eco_keys + [""]
    lines += eco_tables + [""] + kept[first_table:]
    text = "\n".join(lines).rstrip("\n") + "\n"

    if args.check:
        if open(args.out).read() != text:
            print(f"eco_config: FAIL {args.out} is not what {args.base} and {args.eco} give; run make eco-config")
            sys.exit(1)
        print(f"eco_config: {args.out} matches {args.base} and {args.eco}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_config: wrote {args.out}")


if __name__ == "__main__":
    main()

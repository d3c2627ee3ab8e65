#!/usr/bin/env python3
# Hand-off checks and manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"handoff: FAIL: {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")


def check_run(args):
    report_path = os.path.join(args.run, "report.json")
    need(report_path)
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{report_path} lists no inputs")

    # Compare each layout file with the one that the sign-off run read
    for path in args.file:
        need(path)
        name = os.path.relpath(path)
        if name not in inputs:
            fail(f"{args.run} did not read {name}")
        if sha256(path) != inputs[name]:
            fail(f"{name} has changed since the sign-off run {args.run}")
        print(f"handoff: {name} is the file that {args.run} read", flush=True)

    # Refuse a database written after the DEF that the run read
    if args.database:
        need(args.database)
        need(args.definition)
        if os.path.getmtime(args.database) > os.path.getmtime(args.definition):
            fail(f"{args.database} is newer than {args.definition}")

    # Refuse a view written before the database that it stands for
    for path in args.view:
        need(path)
        if os.path.getmtime(path) < os.path.getmtime(args.database):
            fail(f"{path} is older than {args.database}")

    print(f"handoff: {args.run} verdict {report.get('verdict', 'not recorded')}", flush=True)


def shape_count(layout, cell):
    return {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
            if cell.shapes(index).size()}


def check_gds(args):
    import klayout.db as db

    for path in (args.merged, args.part, args.netlist):
        need(path)

    # Count the partitions in the top's netlist
    pattern = re.compile(rf"^\s*{re.escape(args.cell)}\s+\S+\s*\(", re.MULTILINE)
    with open(args.netlist) as stream:
        expected = len(pattern.findall(stream.read()))
    if expected == 0:
        fail(f"{args.netlist} has no instance of {args.cell}")

    part = db.Layout()
    part.read(args.part)
    merged = db.Layout()
    merged.read(args.merged)
    print(f"handoff: read {args.part} and {args.merged}", flush=True)

    alone = part.cell(args.cell)
    inside = merged.cell(args.cell)
    if alone is None:
        fail(f"{args.part} has no cell {args.cell}")
    if inside is None:
        fail(f"{args.merged} has no cell {args.cell}")

    # Count the placed copies
    placed = 0
    for top in merged.top_cells():
        placed += sum(1 for instance in top.each_inst() if instance.cell.name == args.cell)
    if placed != expected:
        fail(f"{args.merged} places {placed} copies of {args.cell}, the netlist {expected}")

    # Compare the partition's own shapes and cells with its own GDS
    if inside.bbox() != alone.bbox():
        fail(f"{args.cell} spans {inside.bbox()} in {args.merged}, {alone.bbox()} alone")
    if shape_count(merged, inside) != shape_count(part, alone):
        fail(f"{args.cell} has other shapes in {args.merged} than in {args.part}")
    inside_cells = sorted(merged.cell(index).name for index in inside.each_child_cell())
    alone_cells = sorted(part.cell(index).name for index in alone.each_child_cell())
    if inside_cells != alone_cells:
        fail(f"{args.cell} has other child cells in {args.merged} than in {args.part}")
    inside_count = sum(1 for _ in inside.each_inst())
    alone_count = sum(1 for _ in alone.each_inst())
    if inside_count != alone_count:
        fail(f"{args.cell} has {inside_count} instances in {args.merged}, {alone_count} alone")
    empty = [name for name in inside_cells
             if merged.cell(name).is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, name))]
    if empty:
        fail(f"{args.merged} has empty cells under {args.cell}: {', '.join(empty[:5])}")

    print(f"handoff: {args.merged} holds {placed} copies of {args.cell} with its "
          f"{inside_count} instances of {len(inside_cells)} cells", flush=True)


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def write_manifest(args):
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    dirty = "dirty" if changes else "clean"

    # Hash every entry and refuse a file of the folder that no entry names
    entries = {}
    for name, level, source, database, run in args.entry:
        if name in entries:
            fail(f"{name} is listed twice")
        path = os.path.join(args.dir, name)
        need(path)
        entries[name] = (level, source, database, run, os.path.getsize(path), sha256(path))
    manifest = os.path.relpath(args.out, args.dir)
    for root, _, files in os.walk(args.dir):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), args.dir)
            if name != manifest and name not in entries:
                fail(f"{os.path.join(args.dir, name)} is not a hand-off file; remove it")

    # Name the databases and sign-off runs by content and verdict
    header = [f"# commit\t{commit}\t{dirty}\t{len(changes)} changed paths"]
    for database in sorted({entry[2] for entry in entries.values()} - {"-"}):
        need(database)
        header.append(f"# database\t{database}\tsha256\t{sha256(database)}")
    for run in sorted({entry[3] for entry in entries.values()} - {"-"}):
        report_path = os.path.join(run, "report.json")
        need(report_path)
        with open(report_path) as stream:
            verdict = json.load(stream).get("verdict", "not recorded")
        header.append(f"# signoff\t{run}\tverdict\t{verdict}")

    columns = ["file", "bytes", "sha256", "level", "source", "database", "signoff_run", "commit", "tree"]
    lines = header + ["\t".join(columns)]
    for name in sorted(entries):
        level, source, database, run, size, digest = entries[name]
        lines.append("\t".join([name, str(size), digest, level, source, database, run, commit, dirty]))
    temporary = args.out + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print(f"handoff: wrote {args.out}, {len(entries)} files from {commit[:12]} ({dirty})", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check-run", help="hold layout files to a sign-off run's inputs")
    run.add_argument("--run", required=True)
    run.add_argument("--file", nargs="+", required=True)
    run.add_argument("--database")
    run.add_argument("--def", dest="definition")
    run.add_argument("--view", nargs="*", default=[])

    gds = commands.add_parser("check-gds", help="check the partition inside the merged GDS")
    gds.add_argument("--merged", required=True)
    gds.add_argument("--part", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--netlist", required=True)
    gds.add_argument("--allow-empty", help="pattern of cells that may be empty, such as the macros' views")

    manifest = commands.add_parser("write", help="write the manifest of the hand-off folder")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--entry", nargs=5, action="append", required=True,
                          metavar=("FILE", "LEVEL", "SOURCE", "DATABASE", "RUN"))

    args = parser.parse_args()
    if args.command == "check-run":
        if args.database and not args.definition:
            parser.error("--database needs --def")
        if args.view and not args.database:
            parser.error("--view needs --database")
        check_run(args)
    elif args.command == "check-gds":
        check_gds(args)
    else:
        write_manifest(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Planted faults

`draw` picks lines of the design and the constraints at random and a
fault for each from the fixed operator list below, and appends them to
the fault table. `run` plants each fault in a copy of the repository,
runs the checks named for it, and fails unless every fault is caught.

`add` appends one given fault: a line of a file, the text to change in
it and the text to put in its place, with the operator that names it.

A row stays in the table for good. It leaves only when its line no longer
builds or its logic is deleted; a line that was moved or rewritten is
found again by its closest match and the same fault follows it.
"""

import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/cases/mutants.csv"
FIELDS = ["id", "path", "line", "operator", "original", "mutated", "checks", "status"]

# Fault operators, as (name, pattern, replacement, file kind)
OPERATORS = [
    ("equal_to_not_equal", r" == ", " != ", "rtl"),
    ("not_equal_to_equal", r" != ", " == ", "rtl"),
    ("and_to_or", r" && ", " || ", "rtl"),
    ("or_to_and", r" \|\| ", " && ", "rtl"),
    ("plus_to_minus", r" \+ ", " - ", "rtl"),
    ("true_to_false", r"1'b1", "1'b0", "rtl"),
    ("false_to_true", r"1'b0", "1'b1", "rtl"),
    ("invert_condition", r"if \((?!!)", "if (!", "rtl"),
    ("drop_termination", r" DIFFRESISTOR=100", "", "lpf"),
    ("lvds_to_single_ended", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    ("wrong_standard", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", "lpf"),
]

# Checks that can catch a fault in each file
UNIT_OF = {
    "rtl/shell/sram_ctrl.sv": "sram", "rtl/shell/counter_shell.sv": "sram",
    "rtl/core/asm_label.sv": "asm", "rtl/core/asm_overlay.sv": "asm",
    "rtl/core/secded.sv": "chain", "rtl/core/chain_table.sv": "chain",
    "rtl/core/prefetch.sv": "chain", "rtl/core/chain_core.sv": "chain",
    "rtl/core/header_asm.sv": "asm", "rtl/core/dispatcher.sv": "lane",
    "rtl/core/insert_shift.sv": "lane", "rtl/shell/merger.sv": "lane",
    "rtl/shell/link_rx.sv": "link", "rtl/shell/link_tx.sv": "link",
    "rtl/shell/crc32.sv": "link", "rtl/shell/qspi_slave.sv": "host",
    "rtl/shell/reg_file.sv": "host", "rtl/shell/host_bridge.sv": "host",
    "rtl/shell/clock_monitor.sv": "host",
}


def checks_for(path):
    if path.endswith(".lpf"):
        return "pins"
    unit = UNIT_OF.get(path)
    if unit is None and path.startswith("rtl/lib/"):
        unit = "lib"
    names = [f"unit:{unit}"] if unit else []
    return " ".join(names + ["tb:label", "tb:overlay"])


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def operator_named(name):
    return next((o for o in OPERATORS if o[0] == name), None)


def new_row(rows, path, line, name, original, mutated):
    return {
        "id": f"M{len(rows) + 1:03d}", "path": path, "line": line,
        "operator": name, "original": original, "mutated": mutated,
        "checks": checks_for(path), "status": "",
    }


def code_part(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    kinds = {"rtl": [p for p in args.rtl], "lpf": [args.lpf]}
    taken = {(r["path"], r["line"], r["operator"]) for r in rows}
    added = 0
    for kind, count in (("rtl", args.rtl_count), ("lpf", args.lpf_count)):
        candidates = []
        for path in kinds[kind]:
            with open(path) as handle:
                for text in handle:
                    stripped = text.strip()
                    for name, pattern, replacement, operator_kind in OPERATORS:
                        if operator_kind == kind and re.search(pattern, code_part(stripped)):
                            candidates.append((path, stripped, name))
        rng.shuffle(candidates)
        for path, line, name in candidates[:count * 4]:
            if added >= count or (path, line, name) in taken:
                continue
            operator = operator_named(name)
            match = re.search(operator[1], code_part(line))
            rows.append(new_row(rows, path, line, name, match.group(0), operator[2]))
            taken.add((path, line, name))
            added += 1
        added = 0
    write_table(rows)
    print(f"mutants: table now has {len(rows)} rows")


def add(args):
    rows = read_table()
    operator = operator_named(args.operator)
    if operator is None:
        print(f"mutants: no operator {args.operator}", file=sys.stderr)
        return 1
    with open(args.path) as handle:
        lines = handle.readlines()
    if not 1 <= args.line <= len(lines):
        print(f"mutants: {args.path} has no line {args.line}", file=sys.stderr)
        return 1
    line = lines[args.line - 1].strip()
    code = code_part(line)
    if code.count(args.original) != 1:
        print(f"mutants: {args.path}:{args.line} holds {args.original!r} {code.count(args.original)} times, not once",
              file=sys.stderr)
        return 1
    if re.sub(operator[1], operator[2], args.original, count=1) != args.mutated:
        print(f"mutants: operator {args.operator} does not turn {args.original!r} into {args.mutated!r}",
              file=sys.stderr)
        return 1
    if any(r["path"] == args.path and r["line"] == line and r["original"] == args.original for r in rows):
        print("mutants: the table already holds this fault", file=sys.stderr)
        return 1
    rows.append(new_row(rows, args.path, line, args.operator, args.original, args.mutated))
    write_table(rows)
    print(f"mutants: added {rows[-1]['id']}, table now has {len(rows)} rows")
    return 0


def locate(lines, anchor, pattern):
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor)
    # Follow a rewritten line only to lines that the operator applies to
    fitting = [line for line in stripped if re.search(pattern, code_part(line))]
    close = difflib.get_close_matches(anchor, fitting, n=1, cutoff=0.75)
    return stripped.index(close[0]) if close else None


def plant(row, root):
    path = os.path.join(root, row["path"])
    with open(path) as handle:
        lines = handle.readlines()
    operator = operator_named(row["operator"])
    index = locate(lines, row["line"], operator[1])
    if index is None:
        raise RuntimeError(f"{row['id']}: line not found in {row['path']}: {row['line']}")
    code = code_part(lines[index])

    # Plant a drawn fault at the operator's first match, a given one at its own text
    if re.fullmatch(operator[1], row["original"]):
        mutated_code, count = re.subn(operator[1], operator[2], code, count=1)
    else:
        count = code.count(row["original"])
        mutated_code = code.replace(row["original"], row["mutated"], 1)
    if count != 1:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply to line {index + 1}")
    lines[index] = lines[index].replace(code, mutated_code, 1)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return index + 1


def run_check(check, root, build):
    kind, _, name = check.partition(":")
    if kind == "unit":
        command = ["bash", f"tb/unit/{name}/run.sh", os.path.join(build, name)]
    elif kind == "tb":
        command = ["make", "--no-print-directory", f"tb-{name}", f"BUILD={build}"]
    elif kind == "pins":
        netlist = os.path.abspath("build/synth/label-6/encap.json")
        command = [sys.executable, "flow/check_pins.py", "--lpf", "constraints/encap.lpf",
                   "--netlist", netlist]
    else:
        raise RuntimeError(f"unknown check {check}")
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, f"{kind}-{name or 'pins'}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    summary = next((line for line in reversed(lines) if "passed" in line or "ERROR" in line), lines[-1] if lines else "no output")
    return result.returncode, summary


def equivalent(row):
    return row.get("status", "").startswith("equivalent")


def run(args):
    rows = read_table()
    if not rows:
        print("mutants: the fault table is empty", file=sys.stderr)
        return 1
    live = [r for r in rows if not equivalent(r)]
    if sum(1 for r in live if r["path"].endswith(".lpf")) < 1 or len(live) < 3:
        print("mutants: the table needs at least three faults, one of them in the constraints", file=sys.stderr)
        return 1
    survivors = 0
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    for row in rows:
        if equivalent(row):
            print(f"mutants: {row['id']} listed as {row['status'][:70]}, not run")
            continue
        root = os.path.abspath(os.path.join(args.build, row["id"], "tree"))
        shutil.rmtree(root, ignore_errors=True)
        shutil.copytree(".", root, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        build = os.path.abspath(os.path.join(args.build, row["id"], "work"))
        line = plant(row, root)
        print(f"mutants: {row['id']} {row['operator']} at {row['path']}:{line}")
        caught = None
        for check in row["checks"].split():
            status, summary = run_check(check, root, build)
            print(f"mutants:   {check} exit {status}: {summary[:120]}")
            if status != 0:
                caught = check
                break
        if caught:
            print(f"mutants: {row['id']} caught by {caught}")
        else:
            print(f"mutants: {row['id']} SURVIVED")
            survivors += 1
    live = [r for r in rows if not equivalent(r)]
    print(f"mutants: {len(live) - survivors} of {len(live)} caught, {survivors} survived, "
          f"{len(rows) - len(live)} listed as equivalent")
    return 1 if survivors else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", nargs="+", required=True)
    drawing.add_argument("--lpf", default="constraints/encap.lpf")
    drawing.add_argument("--rtl-count", type=int, default=2)
    drawing.add_argument("--lpf-count", type=int, default=1)
    adding = sub.add_parser("add")
    adding.add_argument("--path", required=True)
    adding.add_argument("--line", type=int, required=True)
    adding.add_argument("--operator", required=True)
    adding.add_argument("--original", required=True)
    adding.add_argument("--mutated", required=True)
    running = sub.add_parser("run")
    running.add_argument("--build", default="build/mutants")
    running.add_argument("--only", nargs="*", help="run only these fault ids")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "add":
        return add(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

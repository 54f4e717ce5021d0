#!/usr/bin/env python3
# Planted-fault table

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

TABLE = "tests/faults/table.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "status"]

# File groups and the check that must catch a fault in them
CHECKS = {
    "rtl/engine/otf_prep.sv": "unit-prep",
    "rtl/engine/otf_triplet.sv": "unit-triplet",
    "rtl/engine/otf_sorter.sv": "unit-sorter",
    "constraints/otf_top.lpf": "check-pins",
    "rtl/engine/otf_network.sv": "unit-network",
    "rtl/shell/otf_monitor.sv": "top-clockloss",
    "rtl/readout/otf_event_builder.sv": "top-clockloss",
}

# The top-level testbench only ever adds to its error count, so its first
# error line already decides that the check fails
CAUGHT_LINE = re.compile(r"^top: ERROR ")
VERDICT = "verdict.txt"


def is_assignment(code, match):
    # A <= at bracket depth 0 with no = before it is a non-blocking
    # assignment, not a comparison, and flipping it does not build
    prefix = code[:match.start()]
    return (match.group(0) == "<=" and prefix.count("(") == prefix.count(")")
            and not re.search(r"(?<![<>=!])=(?!=)", prefix))

# Fixed operator list: name, pattern, replacement function, file kinds
RTL_OPERATORS = [
    ("relational-flip", re.compile(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])"),
     {"<": ">=", ">": "<=", "<=": ">", ">=": "<"}),
    ("equality-flip", re.compile(r"(==|!=)"), {"==": "!=", "!=": "=="}),
    ("logic-swap", re.compile(r"(&&|\|\|)"), {"&&": "||", "||": "&&"}),
    ("constant-off-by-one", re.compile(r"(?<![\w'])(\d+)(?![\w'])"), None),
    ("bit-flip", re.compile(r"(1'b0|1'b1)"), {"1'b0": "1'b1", "1'b1": "1'b0"}),
    ("add-sub-swap", re.compile(r"(?<=\s)([+-])(?=\s)"), {"+": "-", "-": "+"}),
]

LPF_OPERATORS = [
    ("io-type-change", re.compile(r"IO_TYPE=(LVDS|LVCMOS33)"),
     {"IO_TYPE=LVDS": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25"}),
    ("frequency-change", re.compile(r"FREQUENCY PORT \"\w+\" (\d+(?:\.\d+)?) MHz", re.IGNORECASE), None),
    ("site-swap", re.compile(r"LOCATE COMP \"[^\"]+\" SITE \"(\w+)\""), None),
]


def log(message):
    print(f"faults: {message}", flush=True)


def is_code_line(text, kind):
    stripped = text.strip()
    if not stripped:
        return False
    if kind == "lpf":
        return not stripped.startswith("#")
    return not stripped.startswith("//") and not stripped.startswith("*")


def candidates(path):
    kind = "lpf" if path.endswith(".lpf") else "rtl"
    operators = LPF_OPERATORS if kind == "lpf" else RTL_OPERATORS
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = []
    for number, text in enumerate(lines):
        if not is_code_line(text, kind):
            continue
        code = text.split("//")[0] if kind == "rtl" else text
        for name, pattern, mapping in operators:
            for match in pattern.finditer(code):
                if name == "relational-flip" and is_assignment(code, match):
                    continue
                found.append((number, text, name, match, mapping))
    return lines, found


def missing_operators(path, found):
    operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
    drawn = {name for _, _, name, _, _ in found}
    return [name for name, _, _ in operators if name not in drawn]


def mutate_token(name, match, mapping, pins):
    token = match.group(0)
    if mapping is not None:
        key = match.group(1) if match.group(1) in mapping else token
        return token, token.replace(key, mapping[key], 1)
    if name == "constant-off-by-one":
        return token, str(int(token) + 1)
    if name == "frequency-change":
        value = match.group(1)
        return token, token.replace(value, str(float(value) / 2).rstrip("0").rstrip("."), 1)
    if name == "site-swap":
        site = match.group(1)
        others = sorted(p for p in pins if p != site)
        return token, token.replace(site, others[0], 1)
    raise ValueError(name)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/plant_faults.py draw; rows are only added, and leave only if they do not build\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for path in args.files or sorted(CHECKS):
        lines, found = candidates(path)
        missing = missing_operators(path, found)
        if missing:
            sys.exit(f"faults: no candidate in {path} for {', '.join(missing)}")
        pins = set(re.findall(r"SITE \"(\w+)\"", "\n".join(lines)))
        number, text, name, match, mapping = rng.choice(found)
        original, replacement = mutate_token(name, match, mapping, pins)
        occurrence = sum(1 for t in lines[:number] if t == text)
        rows.append({
            "id": str(next_id), "file": path, "anchor": text.strip(), "occurrence": str(occurrence),
            "operator": name, "original": original, "replacement": replacement,
            "check": CHECKS[path], "status": "live",
        })
        log(f"drew {next_id}: {path}:{number + 1} {name} '{original}' -> '{replacement}'")
        next_id += 1
    write_table(rows)


def apply_fault(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    # Compare with runs of blanks folded, so that a realigned line still
    # matches its anchor
    anchor = " ".join(row["anchor"].split())
    seen = 0
    for index, text in enumerate(lines):
        if " ".join(text.split()) == anchor:
            if seen == int(row["occurrence"]):
                if row["original"] not in text:
                    return False
                lines[index] = text.replace(row["original"], row["replacement"], 1)
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return True
            seen += 1
    return False


def copy_tree(root):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split()
    for name in files:
        if not os.path.isfile(name):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found, queue = [], [pid]
    while queue:
        for child in children.get(queue.pop(), []):
            found.append(child)
            queue.append(child)
    return found


def stop(process):
    # timeout puts the simulator in a process group of its own, so every
    # descendant is signalled by its id as well as the group of the make
    for pid in descendants(process.pid):
        try:
            os.kill(pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
    try:
        os.killpg(process.pid, signal.SIGTERM)
    except ProcessLookupError:
        pass
    process.wait()


def check_command(args, root, row):
    # Run the check in the copy without output sync, so that its lines arrive
    # as they are written, and without remaking the files shared from this build
    command = ["make", "--no-print-directory", "--output-sync=none", "-C", root, row["check"], f"BUILD={root}/build"]
    command += [f"--assume-old={path}" for path in args.assume_old]
    command += args.make_var
    return command


def run_one(args, row):
    root = os.path.abspath(os.path.join(args.build, f"fault{row['id']}"))
    shutil.rmtree(root, ignore_errors=True)
    copy_tree(root)
    if not apply_fault(root, row):
        return row, None, f"anchor '{row['anchor']}' not found in {row['file']}"
    log(f"fault {row['id']}: {row['file']} {row['operator']} '{row['original']}' -> '{row['replacement']}', running {row['check']}")
    start = time.time()
    process = subprocess.Popen(check_command(args, root, row), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    timer = threading.Timer(args.timeout, stop, [process])
    timer.start()
    first_error = None
    with open(os.path.join(root, "check.log"), "w") as output:
        for line in process.stdout:
            output.write(line)
            if CAUGHT_LINE.match(line):
                first_error = line.strip()
                output.write("faults: stopped at the first error of the testbench\n")
                break
    if first_error is not None:
        stop(process)
    process.wait()
    timer.cancel()
    elapsed = time.time() - start
    if first_error is not None:
        return row, True, f"{elapsed:.0f} s, stopped at '{first_error}'"
    if elapsed >= args.timeout:
        return row, None, f"{row['check']} timed out after {args.timeout} s"
    return row, process.returncode != 0, f"{elapsed:.0f} s"


def write_verdict(args, row, caught, note):
    root = os.path.join(args.build, f"fault{row['id']}")
    os.makedirs(root, exist_ok=True)
    word = "broken" if caught is None else "caught" if caught else "survived"
    with open(os.path.join(root, VERDICT), "w") as handle:
        handle.write(f"{word} {note}\n")


def report(args, row, caught, note):
    output = os.path.join(args.build, f"fault{row['id']}", "check.log")
    if caught is None:
        log(f"fault {row['id']}: FAIL, {note}, see {output}")
    elif caught:
        log(f"fault {row['id']}: caught by {row['check']} ({note})")
    else:
        log(f"fault {row['id']}: NOT caught by {row['check']} ({note}), see {output}")


def live_rows(quiet=False):
    table = read_table()
    rows = [r for r in table if r["status"] == "live"]
    if len(rows) < 3:
        sys.exit(f"faults: table has {len(rows)} live rows, at least 3 are required")
    # Rows that no check can reach stay listed with their status and are
    # reported here, never run as if caught
    for row in table:
        if row["status"] != "live" and not quiet:
            log(f"fault {row['id']}: listed as {row['status']}, not run ({row['file']})")
    return rows


def run(args):
    rows = live_rows(quiet=bool(args.only))
    if args.only:
        rows = [r for r in rows if r["id"] == args.only]
        if not rows:
            sys.exit(f"faults: no live row {args.only}")

    # Each fault runs in its own copy, so the copies run side by side
    survivors, broken = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, caught, note in pool.map(lambda r: run_one(args, r), rows):
            write_verdict(args, row, caught, note)
            report(args, row, caught, note)
            if caught is None:
                broken.append(row["id"])
            elif not caught:
                survivors.append(row["id"])
    if broken:
        sys.exit(f"faults: could not run {', '.join(broken)}")
    if survivors:
        sys.exit(f"faults: survived {', '.join(survivors)}")
    if not args.only:
        log(f"all {len(rows)} live planted faults caught")


# Collect the verdicts of runs made one row at a time; a row without a
# verdict counts as not run
def summary(args):
    rows = live_rows()
    failed = []
    for row in rows:
        path = os.path.join(args.build, f"fault{row['id']}", VERDICT)
        if not os.path.exists(path):
            log(f"fault {row['id']}: FAIL, no verdict in {path}")
            failed.append(row["id"])
            continue
        with open(path) as handle:
            word, _, note = handle.read().strip().partition(" ")
        caught = None if word == "broken" else word == "caught"
        report(args, row, caught, note)
        if not caught:
            failed.append(row["id"])
    if failed:
        sys.exit(f"faults: not caught or not run: {', '.join(failed)}")
    log(f"all {len(rows)} live planted faults caught")


def check_operators(args):
    failed = []
    for path in args.files or sorted(CHECKS):
        _, found = candidates(path)
        counts = {}
        for _, _, name, _, _ in found:
            counts[name] = counts.get(name, 0) + 1
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        log(f"{path}: " + ", ".join(f"{name} {counts.get(name, 0)}" for name, _, _ in operators))
        missing = missing_operators(path, found)
        if missing:
            failed.append(f"{path} ({', '.join(missing)})")
    if failed:
        sys.exit(f"faults: operators without a candidate: {'; '.join(failed)}")
    log("every operator has a candidate in every file")


def ids(args):
    rows = [r for r in read_table() if r["status"] == "live"]
    print(" ".join(r["id"] for r in rows if args.check is None or r["check"] == args.check))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="*")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build/faults")
    run_parser.add_argument("--timeout", type=int, default=1500)
    run_parser.add_argument("--jobs", type=int, default=6)
    run_parser.add_argument("--only", help="run this row alone")
    run_parser.add_argument("--assume-old", action="append", default=[], metavar="PATH",
                            help="file of this build that the copy uses as it is")
    run_parser.add_argument("--make-var", action="append", default=[], metavar="NAME=VALUE",
                            help="variable for the make in the copy")
    summary_parser = sub.add_parser("summary")
    summary_parser.add_argument("--build", default="build/faults")
    ids_parser = sub.add_parser("ids")
    ids_parser.add_argument("--check")
    operators_parser = sub.add_parser("operators")
    operators_parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    {"draw": draw, "run": run, "summary": summary, "ids": ids, "operators": check_operators}[args.command](args)


if __name__ == "__main__":
    main()

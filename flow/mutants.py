"""Planted faults: draw them into the committed table, and run the checks that must catch each."""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TABLE = Path("tests/cases/mutants.csv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status"]

# OPERATORS
# Each operator rewrites the first match of its pattern on the line.
RTL_OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "lt_to_le": (r"(?<![<=!])<(?![<=])", "<="),
    "gt_to_ge": (r"(?<![>=-])>(?![>=])", ">="),
    "add_to_sub": (r"(?<=\w|\)|\]) \+ (?=[\w(])", " - "),
    "sub_to_add": (r"(?<=\w|\)|\]) - (?=[\w(])", " + "),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "drop_not": (r"[!~](?=[A-Za-z_(])", ""),
    "flip_bit": (r"1'b([01])", None),
    "literal_plus_one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
}
LPF_OPERATORS = {
    "halve_frequency": (r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([\d.]+) MHz", None),
    "lvds_to_lvcmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lvcmos33_to_lvcmos25": (r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
}


def rewrite(operator, line):
    table = RTL_OPERATORS if operator in RTL_OPERATORS else LPF_OPERATORS
    pattern, replacement = table[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "flip_bit":
        new = "1'b" + ("0" if match.group(1) == "1" else "1")
    elif operator == "literal_plus_one":
        new = str(int(match.group(1)) + 1)
    elif operator == "halve_frequency":
        new = f'FREQUENCY {match.group(1)} "{match.group(2)}" {float(match.group(3)) / 2:g} MHz'
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def code_lines(path):
    lines = path.read_text().splitlines()
    result = []
    for number, line in enumerate(lines):
        text = line.split("//")[0].split("#")[0] if path.suffix == ".lpf" else line.split("//")[0]
        stripped = text.strip()
        if not stripped or stripped.startswith(("import", "`", "module", "endmodule", "parameter", "localparam", "input", "output", "typedef")):
            continue
        result.append((number, line))
    return result


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def locate(row, root):
    """Line index of the row's anchor in the file as it is now, following moves."""
    lines = (root / row["file"]).read_text().splitlines()
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if len(hits) <= occurrence:
        return None, lines
    return hits[occurrence], lines


# DRAW
def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    files = [Path(f) for f in args.files]
    added = 0
    while added < args.count:
        path = rng.choice(files)
        lpf = path.suffix == ".lpf"
        operators = LPF_OPERATORS if lpf else RTL_OPERATORS
        candidates = [(n, line, op) for n, line in code_lines(path) for op in operators if rewrite(op, line.split("//")[0])]
        if not candidates:
            continue
        number, line, operator = rng.choice(candidates)
        anchor = line.strip()
        same = [i for i, l in enumerate(path.read_text().splitlines()) if l.strip() == anchor]
        row = {
            "id": f"M{len(rows) + 1:03d}",
            "file": str(path),
            "anchor": anchor,
            "occurrence": str(same.index(number)),
            "operator": operator,
            "check": args.check_lpf if lpf else check_for(path, args),
            "status": "active",
        }
        if any(r["file"] == row["file"] and r["anchor"] == anchor and r["operator"] == operator for r in rows):
            continue
        rows.append(row)
        added += 1
        print(",".join(row[f] for f in FIELDS))
    save(rows)


def check_for(path, args):
    for mapping in args.map:
        prefix, command = mapping.split("=", 1)
        if path.name.startswith(prefix):
            return command
    return args.check_rtl


# RUN
def run_one(row, work):
    tree = work / row["id"]
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        if name.startswith("build"):
            continue
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    index, lines = locate(row, tree)
    if index is None:
        return row["id"], "anchor not found", ""
    code, _, comment = lines[index].partition("//")
    mutated = rewrite(row["operator"], code)
    if mutated is None:
        return row["id"], "operator no longer applies", ""
    lines[index] = mutated + ("//" + comment if comment else "")
    (tree / row["file"]).write_text("\n".join(lines) + "\n")
    result = subprocess.run(row["check"], shell=True, cwd=tree, capture_output=True, text=True, timeout=3600)
    verdict = "caught" if result.returncode != 0 else "SURVIVED"
    return row["id"], verdict, (result.stdout + result.stderr)[-2000:]


def run(args):
    rows = [r for r in load() if r["status"] == "active"]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("no active rows in the fault table")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run_one(r, work), rows))
    bad = 0
    for (ident, verdict, tail), row in zip(results, rows):
        print(f"{ident} {row['operator']:18s} {row['file']}: {verdict}")
        if verdict != "caught":
            bad += 1
            print(tail)
    if bad:
        sys.exit(f"{bad} planted faults were not caught")
    print(f"{len(rows)} planted faults caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--check-rtl", default="make test-top")
    drawing.add_argument("--check-lpf", default="python3 -m pytest -q tests/model/test_pins.py")
    drawing.add_argument("--map", action="append", default=[], help="file-name prefix=check command")
    drawing.add_argument("files", nargs="+")
    running = sub.add_parser("run")
    running.add_argument("--work", required=True)
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()

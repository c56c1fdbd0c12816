import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Timing and IR reports of the hand-off, from a sign-off run")
parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off run")
parser.add_argument("--out", type=Path, required=True, help="hand-off folder")
parser.add_argument("--checks", required=True, help="checks that the run made, with commas")
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
args = parser.parse_args()

problems = []
report = json.loads((args.signoff / "report.json").read_text())
checks = report["checks"]
for name in args.checks.split(","):
    status = checks.get(name, {}).get("status")
    if status != "pass":
        problems.append(f"check {name} is {status or 'missing'} in the run")


def items(check):
    return {item["name"]: item for item in checks.get(check, {}).get("items", [])}


# TIMING
timing = args.out / "timing"
shutil.rmtree(timing, ignore_errors=True)
timing.mkdir(parents=True)
figures = checks.get("slack", {}).get("figures", {})
slack_items = items("slack")
rows = [["mode", "corner", "setup_ns", "hold_ns", "worst_setup_path", "worst_hold_path"]]
for mode in args.modes.split():
    for corner in args.corners.split():
        slacks = []
        for kind in ("setup", "hold"):
            figure = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
            if figure is None:
                problems.append(f"no {kind} slack of {mode} at {corner} in the run")
                slacks.append("-")
            else:
                slacks.append(f"{figure['value']:.3f}")
        paths = []
        for kind in ("setup", "hold"):
            item = slack_items.get(f"{kind}/{mode}/{corner}")
            if item is None:
                problems.append(f"no item {kind}/{mode}/{corner} in the run")
                paths.append("-")
            else:
                paths.append(item["text"].split(", ", 1)[-1])
        rows.append([mode, corner, *slacks, *paths])

        folder = args.signoff / "timing" / mode / corner
        target = timing / mode / corner
        target.mkdir(parents=True)
        for name in ("setup.rpt", "hold.rpt"):
            source = folder / name
            if not source.is_file() or source.stat().st_size == 0:
                problems.append(f"{source} is missing or empty")
                continue
            shutil.copy2(source, target / name)
(timing / "summary.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))

all_rows = [["check", "mode", "corner", "status", "result"]]
for name, item in slack_items.items():
    parts = name.split("/")
    if len(parts) != 3:
        problems.append(f"slack item {name} does not read")
        continue
    all_rows.append([*parts, item["status"], item["text"]])
(timing / "checks.tsv").write_text("".join("\t".join(row) + "\n" for row in all_rows))

# IR DROP
ir = args.out / "ir"
shutil.rmtree(ir, ignore_errors=True)
ir.mkdir(parents=True)
drops = {name.split("/", 1)[1]: item for name, item in items("ir").items() if name.startswith("drop/")}
if not drops:
    problems.append("the run gives no drop of any supply net")
rows = [["net", "status", "drop"]]
for net, item in sorted(drops.items()):
    rows.append([net, item["status"], item["text"]])
    for name in (f"{net}.log", f"{net}.voltage.csv"):
        source = args.signoff / "ir" / name
        if not source.is_file() or source.stat().st_size == 0:
            problems.append(f"{source} is missing or empty")
            continue
        shutil.copy2(source, ir / name)
(ir / "summary.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))

for row in open(timing / "summary.tsv").read().splitlines()[1:]:
    mode, corner, setup, hold = row.split("\t")[:4]
    print(f"timing {mode} {corner}: setup {setup} ns, hold {hold} ns")
for net, item in sorted(drops.items()):
    print(f"ir {net}: {item['text']}")
for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)

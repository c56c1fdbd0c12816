import argparse
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
parser.add_argument("--root", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("made_by", nargs="+", help="PATH=STEP, a file or folder under the root and the step that made it")
args = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

rows = []
problems = []
for entry in args.made_by:
    name, separator, step = entry.partition("=")
    if not separator or not step:
        problems.append(f"'{entry}' is not PATH=STEP")
        continue
    path = args.root / name
    files = sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]
    files = [item for item in files if item.is_file()]
    if not files:
        problems.append(f"{path} holds no file")
    for item in files:
        rows.append([str(item.relative_to(args.root)), str(item.stat().st_size), checksum(item), step])

with open(args.out, "w") as out:
    out.write(f"# commit\t{commit}\n")
    out.write(f"# tree\t{'changed: ' + ', '.join(line[3:] for line in changes) if changes else 'clean'}\n")
    out.write(f"# written\t{datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}\n")
    out.write("path\tbytes\tsha256\tmade_by\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

print(f"manifest: {len(rows)} files, commit {commit[:12]}, tree {'changed' if changes else 'clean'}")
for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)

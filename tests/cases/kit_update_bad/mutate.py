#!/usr/bin/env python3
"""Write two faulty copies of a generated kit update."""
import shutil
import sys
from pathlib import Path

WRONG_LAYER = "5"  # rcx level of M5, whose factor is 1.08
WRONG_FACTOR = 1.12 / 1.08
DROPPED_CELL = "ICGx1_ASAP7_75t_SL"

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if not (source / "rcx_patterns.rules").is_file() or not (source / "banned_cells.txt").is_file():
    sys.exit(f"mutate: {source} holds no generated kit update")

# M5 OVER 0 AT 12%
rules = out / "rules"
shutil.rmtree(rules, ignore_errors=True)
shutil.copytree(source, rules)
lines = (rules / "rcx_patterns.rules").read_text().splitlines()
start = lines.index(f"Metal {WRONG_LAYER} OVER 0")
end = lines.index("END DIST", start)
for number in range(start + 2, end):
    spacing, coupling, fringe, resistance = lines[number].split()
    lines[number] = " ".join([spacing, f"{float(coupling) * WRONG_FACTOR:.6g}",
                              f"{float(fringe) * WRONG_FACTOR:.6g}", resistance])
(rules / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")
print(f"{rules}: Metal {WRONG_LAYER} OVER 0 scaled by {WRONG_FACTOR:.4f} more, lines {start + 3} to {end}")

# ONE CELL LEFT OFF THE LIST
banned = out / "banned"
shutil.rmtree(banned, ignore_errors=True)
shutil.copytree(source, banned)
listing = (banned / "banned_cells.txt").read_text().splitlines()
kept = [line for line in listing if line.split()[0] != DROPPED_CELL]
if len(kept) != len(listing) - 1:
    sys.exit(f"mutate: {DROPPED_CELL} is not listed once in {source}")
(banned / "banned_cells.txt").write_text("\n".join(kept) + "\n")
print(f"{banned}: {DROPPED_CELL} left off banned_cells.txt")

#!/usr/bin/env python3
"""Write four faulty copies of a generated kit update."""
import fnmatch
import gzip
import re
import shutil
import sys
from pathlib import Path

KIT_LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
WRONG_LAYER = "5"  # rcx level of M5, whose factor is 1.08
WRONG_FACTOR = 1.12 / 1.08
DROPPED_CELL = "ICGx1_ASAP7_75t_SL"
NARROW_PREFIX = "AOI211"
KEPT_CELL = "AOI211x1_ASAP7_75t_R"
KEPT_LIBERTY = "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if not (source / "rcx_patterns.rules").is_file() or not (source / "banned_cells.txt").is_file():
    sys.exit(f"mutate: {source} holds no generated kit update")


def fresh_copy(name):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    return folder


# M5 OVER 0 AT 12%
rules = fresh_copy("rules")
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
banned = fresh_copy("banned")
listing = (banned / "banned_cells.txt").read_text().splitlines()
kept = [line for line in listing if line.split()[0] != DROPPED_CELL]
if len(kept) != len(listing) - 1:
    sys.exit(f"mutate: {DROPPED_CELL} is not listed once in {source}")
(banned / "banned_cells.txt").write_text("\n".join(kept) + "\n")
print(f"{banned}: {DROPPED_CELL} left off banned_cells.txt")

# AOI211 ALLOWED, AS UNDER THE INPUT-GROUP READING
narrow = fresh_copy("narrow")
listing = (narrow / "banned_cells.txt").read_text().splitlines()
dropped = [line.split()[0] for line in listing[1:] if line.startswith(NARROW_PREFIX)]
kept = [line for line in listing if line.split()[0] not in dropped]
patterns = (narrow / "dont_use.txt").read_text().splitlines()
reaching = [line for line in patterns[1:] if any(fnmatch.fnmatch(name, line.strip()) for name in dropped)]
if not dropped or not reaching:
    sys.exit(f"mutate: {source} lists no {NARROW_PREFIX} master or DONT_USE pattern for one")
(narrow / "banned_cells.txt").write_text("\n".join(kept) + "\n")
(narrow / "dont_use.txt").write_text("\n".join(line for line in patterns if line not in reaching) + "\n")
print(f"{narrow}: {len(dropped)} {NARROW_PREFIX} masters and the patterns {', '.join(reaching)} left out")

# ONE BANNED CELL BACK IN ONE LIBERTY COPY
liberty = fresh_copy("liberty")
copy = liberty / "lib" / KEPT_LIBERTY
with gzip.open(KIT_LIBERTY / KEPT_LIBERTY, "rt") as original:
    text = original.read()
head = re.search(rf"^[ \t]*cell\s*\(\s*\"?{KEPT_CELL}\"?\s*\)\s*\{{", text, re.M)
if not head:
    sys.exit(f"mutate: no {KEPT_CELL} in {KEPT_LIBERTY}")
depth = 0
for token in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}]', text[head.end() - 1:]):
    depth += {"{": 1, "}": -1}.get(token.group(0), 0)
    if depth == 0:
        group = text[head.start():head.end() - 1 + token.end()]
        break
else:
    sys.exit(f"mutate: the {KEPT_CELL} group of {KEPT_LIBERTY} does not close")
with gzip.open(copy, "rt") as generated:
    text = generated.read().rstrip()
if not text.endswith("}"):
    sys.exit(f"mutate: {copy} does not end with the library's closing brace")

# Put the group back as the last cell of the library.
text = text[:-1] + group + "\n}\n"
copy.write_bytes(gzip.compress(text.encode(), mtime=0))
print(f"{liberty}: {KEPT_CELL} put back into lib/{KEPT_LIBERTY}, {group.count(chr(10)) + 1} lines")

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

UNKNOWN_TAIL = "_ASAP7_75t_Q"

source, out = Path(sys.argv[1]) / "kfit.v", Path(sys.argv[2]) / "kfit.v"
lines = source.read_text().splitlines(keepends=True)
instance = re.compile(r"^ (\w+)_ASAP7_75t_[A-Z]+ (\S+) \(")
for number, line in enumerate(lines):
    found = instance.match(line)
    if found:
        break
else:
    sys.exit(f"mutate: no kit instance in {source}")
lines[number] = instance.sub(rf" \g<1>{UNKNOWN_TAIL} \g<2> (", line, count=1)
out.unlink(missing_ok=True)
out.write_text("".join(lines))
print(f"{out}: instance {found.group(2)} of {found.group(1)}{UNKNOWN_TAIL}, line {number + 1}")

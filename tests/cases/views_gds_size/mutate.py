#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054

source, out = Path(sys.argv[1]) / "kfit.lef", Path(sys.argv[2]) / "kfit.lef"
size = re.compile(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)", re.M)
found = size.search(source.read_text())
if not found:
    sys.exit(f"mutate: {source} has no SIZE")
width = float(found.group(2)) + SITE_WIDTH
out.unlink(missing_ok=True)
out.write_text(size.sub(rf"\g<1>{width:.3f}\g<3>", source.read_text(), count=1))
print(f"{out}: SIZE {found.group(2)} widened to {width:.3f}")

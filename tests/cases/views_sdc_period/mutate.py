#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SHORTER = 10.0

source, out = Path(sys.argv[1]) / "kfit_func.sdc", Path(sys.argv[2]) / "kfit_func.sdc"
clock = re.compile(r"^(create_clock -name clk -period )(\S+)", re.M)
found = clock.search(source.read_text())
if not found:
    sys.exit(f"mutate: {source} creates no clock clk")
period = float(found.group(2)) - SHORTER
out.unlink(missing_ok=True)
out.write_text(clock.sub(rf"\g<1>{period:.4f}", source.read_text(), count=1))
print(f"{out}: clk period {found.group(2)} cut to {period:.4f}")

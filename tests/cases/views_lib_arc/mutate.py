#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]) / "kfit_SS.lib", Path(sys.argv[2]) / "kfit_SS.lib"
text, count = re.subn(r'(related_pin\s*:\s*)"clk"', r'\1"pclk"', source.read_text())
if count == 0:
    sys.exit(f"mutate: {source} has no arc from clk")
out.unlink(missing_ok=True)
out.write_text(text)
print(f"{out}: {count} timing groups moved from clk to pclk")

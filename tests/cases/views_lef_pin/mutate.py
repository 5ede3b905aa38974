#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DROPPED_PIN = "cand_data[7]"

source, out = Path(sys.argv[1]) / "kfit.lef", Path(sys.argv[2]) / "kfit.lef"
text = source.read_text()
name = re.escape(DROPPED_PIN)
pin = re.compile(rf"^  PIN {name}\n.*?^  END {name}\n", re.M | re.S)
text, count = pin.subn("", text)
if count != 1:
    sys.exit(f"mutate: {source} holds pin {DROPPED_PIN} {count} times")
out.unlink(missing_ok=True)
out.write_text(text)
print(f"{out}: pin {DROPPED_PIN} left out")

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

WRONG_NAME = "kfit_core"

source, out = Path(sys.argv[1]) / "kfit_SS.lib", Path(sys.argv[2]) / "kfit_SS.lib"
text, count = re.subn(r'^(\s*cell\s*\(\s*"?)kfit("?\s*\))', rf"\g<1>{WRONG_NAME}\g<2>", source.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"mutate: {source} holds cell kfit {count} times")
out.unlink(missing_ok=True)
out.write_text(text)
print(f"{out}: cell kfit renamed {WRONG_NAME}")

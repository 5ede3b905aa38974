#!/usr/bin/env python3
import sys
from pathlib import Path

# STRNAME record of four characters: length 8, type 06, data type 06
OLD_NAME = b"\x00\x08\x06\x06kfit"
NEW_NAME = b"\x00\x08\x06\x06core"

source, out = Path(sys.argv[1]) / "kfit.gds", Path(sys.argv[2]) / "kfit.gds"
stream = source.read_bytes()
if stream.count(OLD_NAME) != 1:
    sys.exit(f"mutate: {source} names a structure kfit {stream.count(OLD_NAME)} times")
out.unlink(missing_ok=True)
out.write_bytes(stream.replace(OLD_NAME, NEW_NAME))
print(f"{out}: structure kfit renamed core")

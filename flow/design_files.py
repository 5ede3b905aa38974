#!/usr/bin/env python3
import json
import os
import sys

path = sys.argv[1]
key = sys.argv[2] if len(sys.argv) > 2 else "files"
root = os.path.dirname(os.path.abspath(path))
with open(path) as handle:
    design = json.load(handle)
value = design.get(key) or []
if isinstance(value, str):
    value = [value]
print(" ".join(os.path.normpath(os.path.join(root, item)) for item in value))

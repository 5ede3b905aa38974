#!/usr/bin/env python3
"""Write design.json from the RTL folder and the bench's run list."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(path.relative_to(root).as_posix() for path in (root / "rtl").glob("*.sv"))
first = ["rtl/kfit_pkg.sv"]
last = ["rtl/kfit.sv"]
files = first + [path for path in rtl if path not in first + last] + last

runs = [
    "+test=workload",
    "+test=random",
    "+test=boundaries",
    "+test=late_pairs",
    "+test=minimal",
    "+test=empty_after_full",
    "+test=ties",
    "+test=early_sof",
    "+test=resets",
    "+test=apb_rules",
    "+test=sparse",
]

design = {
    "top": "kfit",
    "files": files,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.1364, "target_ns": 1.1364},
        {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "presetn", "active": "low", "sync": True}],
    "bench": {
        "top": "kfit_tb",
        "files": sorted(path.relative_to(root).as_posix() for path in (root / "tb").glob("kfit_tb*.sv")),
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": runs,
    },
    "spec": "doc/specification.rst",
    "model": "model/kfit_model.py",
    "macros": ["fakeram7_256x32", "fakeram7_64x28"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["flow/kfit_func.sdc"]},
    "goal": {"figure": "triplets_per_window", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")

#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# case: read-back step, line that the failure must print
EXPECTED = {
    "views_netlist_cell": ("check-verilog", r"^VIEW FAULT: kfit\.v does not link on the kit's cells$"),
    "views_lef_pin": ("check-lef", r"^VIEW FAULT: kfit\.lef has no pin cand_data\[7\]$"),
    "views_lib_cell": ("check-SS", r"^VIEW FAULT: kfit_SS\.lib has no cell kfit$"),
    "views_lib_arc": ("check-SS", r"^VIEW FAULT: kfit_SS\.lib has no arc from clk to an output$"),
    "views_gds_top": ("check-gds", r"^VIEW FAULT: top cells core, where the LEF names kfit alone$"),
    "views_gds_size": ("check-gds", r"^VIEW FAULT: kfit spans \(0\.000 0\.000\) to .*, the LEF "),
    "views_sdc_period": ("check-func", r"^VIEWS FAIL: .*kfit_func\.sdc times the netlist at "),
}


def run_step(views, step, log):
    environment = dict(os.environ, KFIT_VIEWS=str(views))
    with open(log, "w") as output:
        result = subprocess.run(["scripts/views.sh", step], cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


# The copy links every view of the good folder and holds its own logs, so
# that a mutated file replaces a link and the good views stay as they are.
def fault_folder(good, folder):
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "logs").mkdir(parents=True)
    for view in good.iterdir():
        if view.is_file():
            (folder / view.name).symlink_to(view.resolve())
    for log in (good / "logs").iterdir():
        shutil.copy(log, folder / "logs" / log.name)


def main(good, work):
    good, work = Path(good).resolve(), Path(work).resolve()
    found = sorted(path.name for path in CASES.glob("views_*") if path.is_dir())
    if found != sorted(EXPECTED):
        sys.exit(f"views_fault: cases {found} do not match the table {sorted(EXPECTED)}")
    for view in ("kfit.v", "kfit.lef", "kfit.gds", "kfit_SS.lib", "kfit_func.sdc", "logs/ports.txt", "logs/func.log"):
        if not (good / view).is_file():
            sys.exit(f"views_fault: {good / view} is missing, run the views first")

    passed = failed = 0
    controls = {}
    for case, (step, expected) in EXPECTED.items():
        folder = work / case
        fault_folder(good, folder)

        # CONTROL ON THE GOOD VIEWS
        if step not in controls:
            control = work / f"control_{step}"
            fault_folder(good, control)
            status, text = run_step(control, step, work / f"control_{step}.log")
            controls[step] = status == 0
            print(f"{step} on the good views: {'passes' if status == 0 else 'FAILS'}")
        if not controls[step]:
            print(f"FAIL {case}: {step} fails on the good views ({work / f'control_{step}.log'})")
            failed += 1
            continue

        # MUTATED COPY
        subprocess.run([sys.executable, str(CASES / case / "mutate.py"), str(good), str(folder)], check=True)
        status, text = run_step(folder, step, work / f"{case}.log")
        if status == 0:
            print(f"FAIL {case}: {step} passes on the mutated views ({work / case}.log)")
            failed += 1
        elif not re.search(expected, text, re.M):
            print(f"FAIL {case}: {step} fails without '{expected}' ({work / case}.log)")
            failed += 1
        else:
            line = next(line for line in text.splitlines() if re.search(expected, line))
            print(f"PASS {case}: {line}")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: views_fault.py GOOD_VIEWS WORK")
    sys.exit(main(sys.argv[1], sys.argv[2]))

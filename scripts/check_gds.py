"""The GDS view against a sign-off run: python3 scripts/check_gds.py VIEW.gds RUN

The view must be the very GDS that the run read (the run records a SHA-256 of each input), and
the run's DRC and LVS checks must have passed on it.
"""

import hashlib
import json
import os
import sys

view, run = sys.argv[1:3]
if not os.path.isfile(f"{run}/report.json"):
    print(f"gds: FAIL, {run}/report.json is missing, so no sign-off run judged the view")
    sys.exit(1)
with open(f"{run}/report.json") as file:
    report = json.load(file)

digest = hashlib.sha256()
with open(view, "rb") as file:
    for block in iter(lambda: file.read(1 << 24), b""):
        digest.update(block)

failures = []
streams = {path: value for path, value in report["inputs"].items() if path.endswith(".gds")}
if len(streams) != 1:
    failures.append(f"the run read {len(streams)} GDS files")
elif digest.hexdigest() not in streams.values():
    failures.append(f"{view} is not the GDS that the run read ({next(iter(streams))})")
for check in ("drc", "lvs"):
    status = report["checks"].get(check, {}).get("status", "not run")
    if status != "pass":
        failures.append(f"the run's {check} check ended {status}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"gds: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
    sys.exit(1)
print(f"gds: PASS, the view is {next(iter(streams))} of run {run}, whose DRC and LVS passed")

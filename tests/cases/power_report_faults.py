"""Bad input for the power split: a sign-off run folder with one fault, the rest linked.

python3 tests/cases/power_report_faults.py RUN_FOLDER OUT_FOLDER no_rams|no_power_mw

no_rams drops the RAM rows from instances.tsv, no_power_mw drops power_mw from report.json.
"""

import json
import os
import shutil
import sys

run, out, fault = sys.argv[1:4]
run = os.path.realpath(run)
if fault not in ("no_rams", "no_power_mw"):
    sys.exit(f"power_report_faults: unknown fault {fault}")

shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "power"))
for folder in ("activity", "layout"):
    os.symlink(os.path.join(run, folder), os.path.join(out, folder))
for name in os.listdir(os.path.join(run, "power")):
    if not (fault == "no_rams" and name == "instances.tsv"):
        os.symlink(os.path.join(run, "power", name), os.path.join(out, "power", name))

if fault == "no_rams":
    dropped = 0
    with open(os.path.join(run, "power", "instances.tsv")) as source, \
            open(os.path.join(out, "power", "instances.tsv"), "w") as copy:
        for line in source:
            if line.split("\t")[1:2] in (["fakeram_256x128"], ["fakeregfile_128x64"]):
                dropped += 1
                continue
            copy.write(line)
    if dropped == 0:
        sys.exit("power_report_faults: no RAM rows to drop")
    print(f"power_report_faults: dropped {dropped} RAM rows")
    os.symlink(os.path.join(run, "report.json"), os.path.join(out, "report.json"))
else:
    with open(os.path.join(run, "report.json")) as channel:
        report = json.load(channel)
    if "power_mw" not in report.get("figures", {}):
        sys.exit("power_report_faults: the report has no power_mw to drop")
    del report["figures"]["power_mw"]
    with open(os.path.join(out, "report.json"), "w") as channel:
        json.dump(report, channel, indent=1)
    print("power_report_faults: dropped power_mw")

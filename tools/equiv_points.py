#!/usr/bin/env python3
# Points that differ in an eqcheck report, named as in the netlists

import json
import re
import sys


def fail(text):
    sys.exit(f"equiv_points: {text}")


report_path, reference_path, top = sys.argv[1:4]
with open(report_path) as handle:
    report = json.load(handle)

# Ports of the top, from the reference copy
ports = set()
with open(reference_path) as handle:
    text = handle.read()
module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
if not module:
    fail(f"no module {top} in {reference_path}")
for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?([^;]+);", module.group(1), re.M):
    ports.update(name.strip() for name in names.split(","))

# The tool's diagnosis must be there and whole
if report.get("verdict") != "NOT-EQUIVALENT":
    fail(f"verdict {report.get('verdict')}, not a difference")
diagnosis = report.get("diagnosis")
if not diagnosis:
    fail("the report has no diagnosis")
failing = diagnosis.get("failing", [])
if diagnosis.get("undecided", 0) or diagnosis.get("open") or diagnosis.get("notes"):
    fail(f"undecided {diagnosis.get('undecided')}, open {diagnosis.get('open')}, notes {diagnosis.get('notes')}")
if len(failing) != diagnosis.get("failing_found"):
    fail(f"{len(failing)} of {diagnosis.get('failing_found')} failing points listed")

# Name each point as the netlist does: PORT/name, REGISTER/D, BOX/PIN
# eqcheck writes a port by its name, a register's data input as REGISTER:data and a black box's
# input as BOX.PIN. Registers without a partner follow as "unpaired reference|netlist REGISTER".
lines = []
for point in failing:
    name = point.get("golden")
    if name != point.get("candidate"):
        fail(f"point {name} of the reference is {point.get('candidate')} in the netlist")
    if ":" in name:
        register, kind = name.rsplit(":", 1)
        if kind != "data":
            fail(f"point {name} of a kind that is not read")
        lines.append(f"differs {register}/D")
    elif re.sub(r"\[\d+\]$", "", name) in ports:
        lines.append(f"differs PORT/{name}")
    elif "." in name:
        instance, pin = name.rsplit(".", 1)
        lines.append(f"differs {instance}/{pin}")
    else:
        fail(f"point {name} can't be read")
sides = {"golden": "reference", "candidate": "netlist"}
for register in diagnosis.get("unmatched", []):
    if register.get("design") not in sides:
        fail(f"unmatched register {register} can't be read")
    lines.append(f"unpaired {sides[register['design']]} {register['register']}")

for line in sorted(lines):
    print(line)

#!/usr/bin/env python3
# Changed endpoints of the patch against the equivalence points

import argparse
import sys


# Changed endpoints and added registers of the patch report
def read_patch(path):
    lists = {"changed endpoints": [], "registers added": []}
    current = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                heading = line.rsplit(" ", 1)[0]
                current = lists.get(heading)
                continue
            if current is not None:
                current.append(line.split()[0])
    if not lists["changed endpoints"]:
        sys.exit(f"points: no changed endpoints in {path}")
    return lists["changed endpoints"], lists["registers added"]


# Points that differ and registers without a partner
def read_points(path):
    differs = []
    unpaired = {"reference": [], "netlist": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "differs":
                differs.append(words[1])
            elif len(words) == 3 and words[0] == "unpaired" and words[1] in unpaired:
                unpaired[words[1]].append(words[2])
            else:
                sys.exit(f"points: line {number} of {path} can't be read: {line.rstrip()}")
    return differs, unpaired


parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="report of the patch generator")
parser.add_argument("--points", required=True, help="points that differ between the synthesized netlists")
parser.add_argument("--report", required=True)
args = parser.parse_args()

changed, added = read_patch(args.patch)
differs, unpaired = read_points(args.points)
print(f"points: {len(changed)} changed endpoints and {len(added)} new registers in {args.patch}")
print(f"points: {len(differs)} points differ, {len(unpaired['netlist'])} new and "
      f"{len(unpaired['reference'])} gone registers without a partner in {args.points}")

# A new register has no partner, so its inputs are not compared, while the patch lists them as changed.
patch_points = {endpoint for endpoint in changed if endpoint.split("/", 1)[0] not in added}
missed = sorted(set(differs) - patch_points)
extra = sorted(patch_points - set(differs))
registers_missed = sorted(set(unpaired["netlist"]) - set(added))
registers_extra = sorted(set(added) - set(unpaired["netlist"]))
gone = sorted(unpaired["reference"])

failures = 0
with open(args.report, "w") as report:
    report.write(f"patch {args.patch}\npoints {args.points}\n")
    report.write(f"changed endpoints {len(changed)}\n")
    for endpoint in changed:
        report.write(f"  {endpoint}{'  (new register)' if endpoint.split('/', 1)[0] in added else ''}\n")
    report.write(f"registers added {len(added)}\n")
    for register in added:
        report.write(f"  {register}\n")
    report.write(f"points that differ {len(differs)}\n")
    for point in differs:
        report.write(f"  {point}\n")
    report.write(f"registers without a partner {len(unpaired['netlist']) + len(gone)}\n")
    for register in unpaired["netlist"]:
        report.write(f"  new {register}\n")
    for register in gone:
        report.write(f"  gone {register}\n")
    for title, names in (("differ but are not in the patch", missed), ("are in the patch but do not differ", extra),
                         ("new registers not in the patch", registers_missed),
                         ("patch registers that 1.0 has", registers_extra), ("registers of 1.0 gone", gone)):
        if names:
            failures += len(names)
            line = f"FAIL {len(names)} points {title}: {' '.join(names)}"
            print(f"points: {line}")
            report.write(line + "\n")
    verdict = "PASS" if failures == 0 else "FAIL"
    report.write(f"{verdict} patch points\n")
print(f"{verdict} patch points")
sys.exit(1 if failures else 0)

# Summary of the H-tree report for the run records

import os
import sys
rpt = open(sys.argv[1]).read().split('\n')
out = sys.argv[2]
def section(title):
    i = rpt.index(title)
    lines = []
    for line in rpt[i:]:
        if line == '' and lines:
            break
        lines.append(line)
    return lines
wire = section('Wire length by layer (um)')
header = wire[1].split()
layers = header[2:-1]
sums = {}
for line in wire[2:]:
    parts = line.split()
    if parts[0] == 'total':
        continue
    kind = parts[1]
    vals = [float(v) for v in parts[2:]]
    acc = sums.setdefault(kind, [0.0] * len(vals))
    for k, v in enumerate(vals):
        acc[k] += v
counts = {}
for line in wire[2:]:
    parts = line.split()
    if parts[0] != 'total':
        counts[parts[1]] = counts.get(parts[1], 0) + 1
with open(out, 'w') as f:
    f.write("H-tree of glu on the final layout: summary of the H-tree report of make handoff\n")
    database = os.path.join(os.path.dirname(os.path.dirname(sys.argv[1])), "10_final.odb")
    f.write(f"(scripts/htree_report.tcl on {database} with its extracted parasitics, functional mode)\n\n")
    for line in section('Summary'):
        f.write(line + '\n')
    f.write('\n')
    f.write('\n'.join(section('Tap arrivals of the rising edge, early and late (ps)')) + '\n\n')
    f.write('\n'.join(section('Partition clock pins, rising edge, early and late (ps)')) + '\n\n')
    f.write('\n'.join(section('Root clock gates')) + '\n\n')
    f.write('Wire length by layer and by the kind of driver (um)\n')
    f.write(f"{'driver':<8}{'nets':>5}" + ''.join(f"{l:>9}" for l in layers) + f"{'total':>10}\n")
    for kind in ('port', 'tree', 'gate', 'pad'):
        if kind in sums:
            v = sums[kind]
            f.write(f"{kind:<8}{counts[kind]:>5}" + ''.join(f"{x:>9.2f}" for x in v[:-1]) + f"{v[-1]:>10.2f}\n")
    f.write("\nDrivers: port is the clock port's net, tree the H-tree's own buffers, gate the root clock gates'\n")
    f.write("gated clocks, pad the delay pads that the local trees put behind the tap buffers.\n")

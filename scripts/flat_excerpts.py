# Excerpts of the flat timing reports by path group and by level boundary

import os
import re
import sys
flat = sys.argv[1]
out = sys.argv[2]

def region(name):
    if '/' not in name:
        return 'top'
    head = name.split('/')[0]
    if head.startswith('u_loader'):
        return head[2:]
    if head.startswith('u_smem'):
        return 'smem'
    return 'top'

def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split('Startpoint: ')[1:]:
        start = block.split()[0]
        start_kind = re.search(r'^\S+\s*\n?\s*\(([^)]*)\)', block)
        m_end = re.search(r'Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)', block)
        group = re.search(r'Path Group: (.+)', block).group(1).strip()
        slack = re.search(r'(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block)
        skind = start_kind.group(1) if start_kind else ''
        ekind = m_end.group(2)
        end = m_end.group(1)
        sreg = 'port' if 'port' in skind else region(start)
        ereg = 'port' if 'port' in ekind else region(end)
        paths.append(dict(start=start, end=end, group=group, slack=float(slack.group(1)), sreg=sreg, ereg=ereg))
    return paths

def short(name, width=0):
    return name

def boundary(p):
    def lvl(r):
        return 'loader' if r.startswith('loader') else r
    return f"{lvl(p['sreg'])} -> {lvl(p['ereg'])}"

lines_group = []
lines_bound = []
for mode in ('func', 'shift'):
    for corner in ('ss', 'ff'):
        for side, kind in (('setup', 'max'), ('hold', 'min')):
            rpt = os.path.join(flat, f'{mode}_{corner}_{side}.rpt')
            paths = parse(rpt)
            clock_paths = [p['slack'] for p in paths if p['group'] == 'core_clk']
            hdr = f"{mode} {corner} {side} ({len(paths)} paths in {os.path.basename(rpt)}, core_clk listed to {max(clock_paths):.1f} ps)"
            lines_group.append(hdr)
            lines_group.append(f"  {'group':<12} {'slack_ps':>8}  {'startpoint':<50}  endpoint")
            groups = {}
            for p in paths:
                if p['group'] not in groups or p['slack'] < groups[p['group']]['slack']:
                    groups[p['group']] = p
            for g, p in sorted(groups.items(), key=lambda kv: kv[1]['slack']):
                lines_group.append(f"  {g:<12} {p['slack']:>8.1f}  {short(p['start']):<50}  {short(p['end'])}")
            lines_group.append('')
            lines_bound.append(hdr)
            lines_bound.append(f"  {'boundary':<18} {'paths':>5} {'slack_ps':>8}  {'startpoint':<50}  endpoint")
            bounds = {}
            for p in paths:
                b = boundary(p)
                bounds.setdefault(b, []).append(p)
            for b, ps in sorted(bounds.items(), key=lambda kv: min(x['slack'] for x in kv[1])):
                p = min(ps, key=lambda x: x['slack'])
                lines_bound.append(f"  {b:<18} {len(ps):>5} {p['slack']:>8.1f}  {short(p['start']):<50}  {short(p['end'])}")
            lines_bound.append('')

with open(os.path.join(out, 'flat_worst_by_clock_group.txt'), 'w') as f:
    f.write("Flat timing of glu with both levels and extracted parasitics: worst path of each path group\n")
    f.write("From the reports of make flat-timing (20 worst endpoints of each group, 5% OCV).\n\n")
    f.write('\n'.join(lines_group))
with open(os.path.join(out, 'flat_worst_by_boundary.txt'), 'w') as f:
    f.write("Flat timing of glu: worst path by the levels that it starts and ends in\n")
    f.write("Levels: port (a port of glu), top (glu's own cells), loader (any of u_loader0 to u_loader3), smem.\n")
    f.write("Only the paths in the flat reports are classified (20 worst endpoints of each path group), so a\n")
    f.write("boundary that is missing from a table has no path among them: its worst core_clk slack is above\n")
    f.write("the figure in the table's heading.\n\n")
    f.write('\n'.join(lines_bound))

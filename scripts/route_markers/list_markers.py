# Markers of the ECO route check that touch a routed net: list_markers.py RESULTS_DIR CHECK_REPORT OUT.tsv

import re
import sys

results, report, target = sys.argv[1:4]

routed = set(line.strip() for line in open(f"{results}/6_0_fix_nets.txt") if line.strip())
released = set(line.strip() for line in open(f"{results}/6_0_fix_released.txt") if line.strip())

text = open(report).read()
entries = re.findall(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
if len(entries) != text.count("violation type:"):
    sys.exit(f"list_markers: cannot read every marker in {report}")


def status(name):
    if name in routed:
        return "routed"
    if name in released:
        return "routed (released)"
    return "held"


rows = []
for number, (rule, sources, x1, y1, x2, y2, layer) in enumerate(entries, 1):
    items = sources.split()
    nets = [item[4:] for item in items if item.startswith("net:")]
    if not any(net in routed or net in released for net in nets):
        continue
    others = [item for item in items if not item.startswith("net:")]
    described = ", ".join(f"{net} {status(net)}" for net in nets)
    if others:
        described += ", " + ", ".join(others)
    rows.append((str(number), rule.strip(), layer, x1, y1, x2, y2, described))

with open(target, "w") as out:
    out.write("index\trule\tlayer\tx1\ty1\tx2\ty2\tnets\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
print(f"list_markers: {len(entries)} markers, {len(rows)} with a routed net, wrote {target}")
for row in rows:
    print("  " + "  ".join(row))

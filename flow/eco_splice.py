"""Takes the routed nets of the ECO's routing session into the connected layout."""
import re
import sys

connected, routes, names, out = sys.argv[1:5]
wanted = set(open(names).read().split())


def net_entries(path):
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start and current is None:
            current = start.group(1)
            lines = []
        if current is not None:
            lines.append(line)
            if line.rstrip().endswith(";"):
                entries[current] = "".join(lines)
                current = None
    return entries


routed = {name: text for name, text in net_entries(routes).items() if name in wanted}
missing = wanted - set(routed)
if missing:
    sys.exit(f"ECO splice: {len(missing)} nets missing from the routing session, such as {sorted(missing)[:5]}")
# A net left with its driver alone needs no wire.
single = [name for name, text in routed.items() if len(re.findall(r"\( \S+ \S+ \)", text.split("+")[0])) < 2]
unrouted = [name for name, text in routed.items() if "ROUTED" not in text and name not in single]
for name in single:
    print(f"ECO splice: {name} keeps one pin and no wire")
if unrouted:
    sys.exit(f"ECO splice: {len(unrouted)} nets left unrouted, such as {unrouted[:5]}")

taken = 0
with open(out, "w") as result:
    inside = False
    current = None
    for line in open(connected):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        start = re.match(r"\s*- (\S+)", line) if inside else None
        if start and current is None and start.group(1) in wanted:
            current = start.group(1)
            result.write(routed[current])
            taken += 1
        if current is not None:
            if line.rstrip().endswith(";"):
                current = None
            continue
        result.write(line)
if taken != len(wanted):
    sys.exit(f"ECO splice: {taken} of {len(wanted)} nets found in the connected layout")
print(f"ECO splice: {taken} routed nets taken into {out}")

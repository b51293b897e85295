# Sorts the detailed router's violation reports of an ECO round by what they touch: a changed net, a kept
# net near the change (within NEAR um of a changed net's guides or of a cell on a changed net), or a kept
# net further away. Reads the database that the round wrote before its detailed route and its changed
# nets (ECO_SAVE_PRE_ROUTE = 1):
#   openroad -python -exit scripts/eco_violations.py PRE_ROUTE.odb PRE_ROUTE.json NEAR REPORT...
# A report line that it cannot read stops it.
import json
import re
import sys

import odb

database, changes, near_um, reports = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
if not reports:
    raise SystemExit("no violation report given")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(changes) as file:
    changed = set(json.load(file)["changed"])
plain = {name.replace("\\", "") for name in changed}
regions = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"changed net {name} is not in {database}")
    regions += [guide.getBox() for guide in net.getGuides()]
    regions += [term.getInst().getBBox() for term in net.getITerms()]
regions = [(box.xMin() / dbu - near_um, box.yMin() / dbu - near_um, box.xMax() / dbu + near_um,
            box.yMax() / dbu + near_um) for box in regions]
VIOLATION = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                       r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
for report in reports:
    with open(report) as file:
        text = file.read()
    counts = {"changed": 0, "near": 0, "far": 0}
    kinds = {}
    found = VIOLATION.findall(text)
    if len(found) != text.count("violation type:"):
        raise SystemExit(f"{report}: read {len(found)} of {text.count('violation type:')} violations")
    for kind, sources, x1, y1, x2, y2, layer in found:
        nets = {source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")}
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        if nets & plain:
            where = "changed"
        elif any(x1 <= c and x2 >= a and y1 <= d and y2 >= b for a, b, c, d in regions):
            where = "near"
        else:
            where = "far"
        counts[where] += 1
        kinds[where, kind, layer] = kinds.get((where, kind, layer), 0) + 1
    top = ", ".join(f"{where} {kind} {layer}: {count}" for (where, kind, layer), count in
                    sorted(kinds.items(), key=lambda item: -item[1])[:6])
    print(f"{report}: {len(found)} violations, changed {counts['changed']}, near {counts['near']}, "
          f"far {counts['far']}; {top}")

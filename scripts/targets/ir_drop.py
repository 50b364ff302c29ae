import json
import os
import re
import sys

from target import cannot_run, limits, report

name = "ir_drop_top_and_partition_pct"
if len(sys.argv) > 2:
    cannot_run(name, "the one argument is the folder of the sign-off runs")
runs = sys.argv[1] if len(sys.argv) == 2 else "build/signoff"
top = "corsica_pb"
partitions = ["corsica_bank", "corsica_alloc"]


# each rail's drop as a share of the supply, from the ir check's items
def drops(level):
    path = os.path.join(runs, level, "report.json")
    if not os.path.isfile(path):
        cannot_run(name, "no sign-off report %s" % path)
    with open(path) as stream:
        checks = json.load(stream).get("checks", {})
    if "ir" not in checks:
        cannot_run(name, "%s holds no ir check" % path)
    found = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            cannot_run(name, "%s: ir item %s gives no drop (%s)" % (path, item["name"], item.get("text", "")))
        found[rail] = float(match.group(1))
    if not found:
        cannot_run(name, "%s: the ir check has no drop on any rail" % path)
    return found


top_drops = drops(top)
worst = None
for partition in partitions:
    own = drops(partition)
    if set(own) != set(top_drops):
        cannot_run(name, "rails differ: %s has %s, %s has %s" % (top, sorted(top_drops), partition, sorted(own)))
    for rail in sorted(own):
        total = top_drops[rail] + own[rail]
        print("%s: %s %.3f%% + %s %.3f%% = %.3f%%" % (rail, top, top_drops[rail], partition, own[rail], total))
        worst = total if worst is None else max(worst, total)

limit = limits("ir_drop")["max_pct"]
report(name, worst, limit, worst <= limit)

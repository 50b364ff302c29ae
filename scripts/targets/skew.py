import sys

from target import cannot_run, flat_figures, limits, report

name = "flop_skew_ps"
folder = sys.argv[1] if len(sys.argv) > 1 else "build/flat_timing"
rows, path = flat_figures(name, folder)

# For each clock, corner and side (late or early), the latest flop against the
# earliest, each under the same derate.
spans = {}
for row in rows:
    if row[0] != "latency":
        continue
    try:
        time = float(row[5])
    except ValueError:
        cannot_run(name, "%s: unparsed latency %s" % (path, " ".join(row)))
    spans.setdefault(tuple(row[1:4]), {})[row[4]] = (time, row[6])
if not spans:
    cannot_run(name, "%s has no flop arrivals" % path)

worst = None
for (clock, corner, side), ends in sorted(spans.items()):
    if set(ends) != {"latest", "earliest"}:
        cannot_run(name, "%s: %s %s %s lacks its latest or earliest flop" % (path, clock, corner, side))
    skew = ends["latest"][0] - ends["earliest"][0]
    print("%s at %s, %s: %.1f ps, from %s to %s" % (clock, corner, "late" if side == "max" else "early", skew,
                                                   ends["earliest"][1], ends["latest"][1]))
    worst = skew if worst is None else max(worst, skew)

limit = limits("skew")["max_ps"]
report(name, worst, limit, worst <= limit)

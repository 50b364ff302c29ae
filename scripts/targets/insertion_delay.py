import sys

from target import cannot_run, check, finish, flat_figures, limits

name = "insertion_delay_ps"
folder = sys.argv[1] if len(sys.argv) > 1 else "build/flat_timing"
rows, path = flat_figures(name, folder)

# latest late arrival at a flop over both corners, for each clock
latest = {}
for row in rows:
    if row[0] == "latency" and row[3] == "max" and row[4] == "latest":
        try:
            time = float(row[5])
        except ValueError:
            cannot_run(name, "%s: unparsed latency %s" % (path, " ".join(row)))
        clock, corner, pin = row[1], row[2], row[6]
        print("%s at %s: latest flop %.1f ps (%s)" % (clock, corner, time, pin))
        if clock not in latest or time > latest[clock][0]:
            latest[clock] = (time, corner)

for clock, limit in limits("insertion_delay")["max_ps"].items():
    if clock not in latest:
        cannot_run("%s.%s" % (clock, name), "%s has no arrival of %s at a flop" % (path, clock))
    check("%s.%s" % (clock, name), latest[clock][0], limit, latest[clock][0] <= limit)
finish()

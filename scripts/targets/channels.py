import sys

from target import cannot_run, limits, open_block, report

name = "corsica_pb.channel_width_um"
if len(sys.argv) > 2:
    cannot_run(name, "the one argument is a stage or a database path")
stage = sys.argv[1] if len(sys.argv) == 2 else "2_floorplan"
block = open_block(name, "corsica_pb", stage)
units = float(block.getDbUnitsPerMicron())


def box_of(rect):
    return (rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


partitions = {inst.getName(): box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}
if len(partitions) < 2:
    cannot_run(name, "%d partition instances in the database" % len(partitions))
die = box_of(block.getDieArea())

# logic areas
# The strip is the band between the north and the south partitions that reach
# a die edge. Beside the partitions within it the top places its own logic, so
# a gap there is no plain channel.
middle = (die[1] + die[3]) / 2
north = [box for box in partitions.values() if box[3] >= die[3]]
south = [box for box in partitions.values() if box[1] <= die[1]]
if not north or not south:
    cannot_run(name, "no partition stands on the north or the south die edge")
strip = (die[0], max(box[3] for box in south), die[2], min(box[1] for box in north))
inside = sorted((box for box in partitions.values() if box[1] >= strip[1] and box[3] <= strip[3]), key=lambda box: box[0])
logic_areas = []
west = strip[0]
for box in inside:
    logic_areas.append((west, strip[1], box[0], strip[3]))
    west = box[2]
logic_areas.append((west, strip[1], strip[2], strip[3]))
logic_areas = [area for area in logic_areas if area[2] > area[0]]


# gaps between facing edges
# A gap is the free box between two facing edges over their common span. It
# is a channel only when no other partition stands in it.
def gap(a, b):
    if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
        return (a[2], max(a[1], b[1]), b[0], min(a[3], b[3])), b[0] - a[2]
    if a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
        return (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]), b[1] - a[3]
    return None, None


edges = {
    "west edge": (die[0] - 1, die[1], die[0], die[3]),
    "east edge": (die[2], die[1], die[2] + 1, die[3]),
    "south edge": (die[0], die[1] - 1, die[2], die[1]),
    "north edge": (die[0], die[3], die[2], die[3] + 1),
}
channels = []
abutted = 0
names = sorted(partitions)
pairs = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]]
pairs += [(partition, edge) for partition in names for edge in edges]
for first, second in pairs:
    a = partitions[first]
    b = partitions.get(second) or edges[second]
    free, width = gap(a, b)
    if free is None:
        free, width = gap(b, a)
    if free is None:
        continue
    if any(overlaps(free, other) for label, other in partitions.items() if label not in (first, second)):
        continue
    if width <= 0:
        abutted += 1
        continue
    if any(overlaps(free, area) for area in logic_areas):
        print("logic area: %s to %s, %.2f um (strip)" % (first, second, width))
        continue
    print("channel: %s to %s, %.2f um over %.2f um" % (first, second, width, max(free[2] - free[0], free[3] - free[1])))
    channels.append(width)

if not channels:
    cannot_run(name, "no plain channel between the partitions")
print("%d plain channels, %d edges abutted" % (len(channels), abutted))
limit = limits("channels")["max_um"]
widest = max(channels)
report(name, widest, limit, widest <= limit)

"""Budget views of a partition for the top's flow.

Usage: budget_views.py LEVEL VIEW LATENCY_PS CONFIG MAX_VIEW MIN_VIEW

The timing view that write_timing_model gives a partition (VIEW) times the
top against the partition's own paths. In run budget-closure the bank's
view let its write data arrive 64.7 ps after the bank's clock pin, where
the 65% budget ends 84.4 ps before it, so the top met the view and missed
the budget by up to 140.8 ps (flat timing). The top's flow therefore
times every partition pin against the budget that the partition's sign-off
configuration (CONFIG) gives it, counted from the partition's mean
register arrival, which lies LATENCY_PS behind its clock pin (the view's
own figure, 0 for the placed views with ideal clocks). Both are in ps.

For a data input with budget [earliest, latest]:
  setup arc = period - latency - latest - setup uncertainty
  hold arc  = latency + earliest - hold uncertainty
so that the top's checks, which add the top's uncertainty, end where the
budget does. For an output with output delays [min, max]:
  clock-to-output = latency + period - max - setup uncertainty (MAX_VIEW)
  clock-to-output = latency + hold uncertainty - min           (MIN_VIEW)
the output tables shifted so that their lightest load gives that figure,
keeping the slope of the partition's own output buffer. MAX_VIEW is read
for setup and MIN_VIEW for hold (read_liberty -max and -min). Scan ports
(shift mode only), combinational arcs and the clock pin keep the view's
own figures.
"""
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "targets"))
import budget_table  # noqa: E402


def fail(reason):
    sys.exit("budget views: %s" % reason)


if len(sys.argv) != 7:
    fail("arguments are LEVEL VIEW LATENCY_PS CONFIG MAX_VIEW MIN_VIEW")
level, view_path, latency, config, max_path, min_path = sys.argv[1:]
latency = float(latency)
period, setup_uncertainty, hold_uncertainty, ports, scan = budget_table.budgets(config, fail)

with open(view_path) as stream:
    view = stream.read()

pin_start = re.compile(r'\n(\s*)pin\("([^"]+)"\) \{\n')
values = re.compile(r'values\("([^"]*)"\)')


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            fail("%s: unbalanced braces" % view_path)
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def timing_groups(body):
    """(start, end, type) of each timing() group of a pin's body."""
    groups = []
    for match in re.finditer(r"timing\(\) \{", body):
        end = block_end(body, match.end())
        kind = re.search(r"timing_type : (\w+);", body[match.end():end])
        related = re.search(r'related_pin : "([^"]+)";', body[match.end():end])
        groups.append((match.start(), end, kind.group(1) if kind else None,
                       related.group(1) if related else None))
    return groups


def set_constant(group, figure):
    """A constraint group's values, every entry set to figure."""
    def replace(match):
        entries = [entry for entry in re.split(r'[,\s"]+', match.group(1)) if entry]
        return 'values("%s")' % ",".join("%.5f" % figure for _ in entries)
    return values.sub(replace, group)


def shift_delays(group, figure):
    """cell_rise and cell_fall tables shifted so that the lightest load gives
    figure; transitions stay."""
    def shift(match):
        head = match.group(1)
        entries = [float(entry) for entry in re.split(r'[,\s"]+', match.group(2)) if entry]
        offset = figure - entries[0]
        return '%svalues("%s")' % (head, ",".join("%.5f" % (entry + offset) for entry in entries))
    return re.sub(r'((?:cell_rise|cell_fall)\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?)values\("([^"]*)"\)',
                  shift, group)


def rewrite(side):
    out = []
    position = 0
    counts = {"setup": 0, "hold": 0, "output": 0, "kept": 0}
    for match in pin_start.finditer(view):
        name = match.group(2)
        start = match.end()
        end = block_end(view, start)
        body = view[start:end]
        direction = re.search(r"direction : (\w+);", body)
        if direction is None:
            fail("%s: pin %s has no direction" % (view_path, name))
        direction = direction.group(1)
        if name == "clk" or any(fnmatch.fnmatchcase(name, pattern) for pattern in scan):
            counts["kept"] += 1
            continue
        limits = budget_table.bound(ports, name, direction, period)
        if limits is None:
            fail("%s: pin %s matches no port budget in %s" % (level, name, config))
        low, high = limits
        new_body = []
        cursor = 0
        for group_start, group_end, kind, related in timing_groups(body):
            group = body[group_start:group_end]
            if related == "clk" and kind == "setup_rising":
                group = set_constant(group, period - latency - high - setup_uncertainty)
                counts["setup"] += 1
            elif related == "clk" and kind == "hold_rising":
                group = set_constant(group, latency + low - hold_uncertainty)
                counts["hold"] += 1
            elif related == "clk" and kind == "rising_edge" and direction == "output":
                if side == "max":
                    figure = latency + period - high - setup_uncertainty
                else:
                    figure = latency + hold_uncertainty - low
                group = shift_delays(group, figure)
                counts["output"] += 1
            elif related == "clk" and kind is not None and kind not in ("combinational",):
                fail("%s: pin %s has an arc %s from clk that the budget does not cover" % (level, name, kind))
            new_body.append(body[cursor:group_start])
            new_body.append(group)
            cursor = group_end
        new_body.append(body[cursor:])
        out.append(view[position:start])
        out.append("".join(new_body))
        position = end
    out.append(view[position:])
    text = "".join(out)
    if side == "min":
        text, renamed = re.subn(r"\blibrary\s*\(\s*\"?([\w]+)\"?\s*\)", r"library(\1_min)", text, count=1)
        if renamed != 1:
            fail("%s: no library name" % view_path)
    if counts["setup"] == 0 or counts["output"] == 0:
        fail("%s: no input setup arc or no output arc rewritten (%s)" % (view_path, counts))
    return text, counts


for side, path in (("max", max_path), ("min", min_path)):
    text, counts = rewrite(side)
    with open(path + ".part", "w") as stream:
        stream.write(text)
    os.replace(path + ".part", path)
    print("budget view %s (%s, latency %.1f ps): %d setup and %d hold arcs on the budgets, %d output arcs, %d pins kept"
          % (path, side, latency, counts["setup"], counts["hold"], counts["output"], counts["kept"]))

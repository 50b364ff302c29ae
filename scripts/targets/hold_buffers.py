import re

from target import area, cannot_run, level_and_stage, limits, logic_cells, open_block, report

level, stage = level_and_stage("hold_buffers", "6_final")
name = "%s.hold_buffer_area_pct" % level
block = open_block(name, level, stage)
cells = logic_cells(block)
if not cells:
    cannot_run(name, "no standard cells in the %s database of %s" % (stage, level))

# repair_timing -hold names every buffer it inserts holdN, at the clock tree,
# global route and ECO stages alike.
hold = [inst for inst in cells if re.fullmatch(r"hold\d+", inst.getName())]
hold_area = sum(area(inst) for inst in hold)
cell_area = sum(area(inst) for inst in cells)
share = 100.0 * hold_area / cell_area
print("%s %s: %d hold buffers, %.1f um2 of %.1f um2 cell area" % (level, stage, len(hold), hold_area, cell_area))
limit = limits("hold_buffers")["below_pct"]
report(name, share, limit, share < limit)

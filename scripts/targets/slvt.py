from target import cannot_run, level_and_stage, limits, logic_cells, open_block, report

level, stage = level_and_stage("slvt", "6_final")
name = "%s.slvt_pct" % level
block = open_block(name, level, stage)
cells = logic_cells(block)
if not cells:
    cannot_run(name, "no standard cells in the %s database of %s" % (stage, level))

slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
share = 100.0 * len(slvt) / len(cells)
print("%s %s: %d of %d cells are SLVT" % (level, stage, len(slvt), len(cells)))
limit = limits("slvt")["max_pct"]
report(name, share, limit, share <= limit)

from target import area, cannot_run, level_and_stage, limits, open_block, report

level, stage = level_and_stage("utilization", "2_floorplan")
name = "%s.utilization_pct" % level
settings = limits("utilization")
if level not in settings["target_pct"]:
    cannot_run(name, "%s has no utilization target" % level)
block = open_block(name, level, stage)

# cells, taps and macros over the core, as at the floorplan; fill is left out
# so that a routed database can be read too
used = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
        continue
    used += area(inst)
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / float(units * units)
if core_area <= 0 or used <= 0:
    cannot_run(name, "build/%s/%s.odb has no core or no cells" % (level, stage))

utilization = 100.0 * used / core_area
target = settings["target_pct"][level]
band = target * settings["band_pct"] / 100
low, high = target - band, target + band
print("%s %s: %.1f um2 of cells and macros in a %.1f um2 core, target %.0f%%" % (level, stage, used, core_area, target))
report(name, utilization, "%.2f..%.2f" % (low, high), low <= utilization <= high)

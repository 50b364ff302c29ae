import os
import sys
import tomllib

TARGETS = "scripts/targets/targets.toml"


def limits(section):
    with open(TARGETS, "rb") as stream:
        return tomllib.load(stream)[section]


def report(name, value, limit, passed):
    shown = limit if isinstance(limit, str) else "%.2f" % limit
    print("TARGET %s %.2f %s %s" % (name, value, shown, "PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


def cannot_run(name, reason):
    print("cannot run: %s" % reason)
    print("TARGET %s none none FAIL" % name)
    sys.exit(1)


def open_block(name, level, stage):
    import odb
    path = stage if stage.endswith(".odb") else "build/%s/%s.odb" % (level, stage)
    if not os.path.isfile(path):
        cannot_run(name, "no database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        cannot_run(name, "%s holds no design" % path)
    return db.getChip().getBlock()


def level_and_stage(name, default_stage):
    if len(sys.argv) not in (2, 3):
        cannot_run(name, "arguments are LEVEL [STAGE]")
    level = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) == 3 else default_stage
    return level, stage


def area(inst):
    master = inst.getMaster()
    units = inst.getBlock().getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / float(units * units)


def logic_cells(block):
    # Cell area as sign-off counts it: no macro, partition, fill, tap or decap.
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if master.getName().startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        cells.append(inst)
    return cells

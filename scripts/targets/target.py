import os
import sys
import tomllib

TARGETS = "scripts/targets/targets.toml"


def limits(section):
    with open(TARGETS, "rb") as stream:
        return tomllib.load(stream)[section]


failures = []


def check(name, value, limit, passed):
    shown = limit if isinstance(limit, str) else "%.2f" % limit
    print("TARGET %s %.2f %s %s" % (name, value, shown, "PASS" if passed else "FAIL"))
    if not passed:
        failures.append(name)


def finish():
    sys.exit(1 if failures else 0)


def report(name, value, limit, passed):
    check(name, value, limit, passed)
    finish()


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


def flat_figures(name, folder):
    # The figures of one flat timing run, refused where a level went without
    # parasitics.
    path = os.path.join(folder, "figures.tsv")
    if not os.path.isfile(path):
        cannot_run(name, "no flat timing figures %s" % path)
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    fields = {"views": 2, "copy": 3, "parasitics": 4, "unannotated_drivers": 3, "boundary_hold": 5,
              "latency": 7, "register_mean": 6, "clock_pin": 5}
    for row in rows:
        if fields.get(row[0]) != len(row):
            cannot_run(name, "%s: unparsed line %s" % (path, " ".join(row)))
    views = [row[1] for row in rows if row[0] == "views"]
    missing = [" ".join(row[1:3]) for row in rows if row[0] == "parasitics" and row[3] == "none"]
    if not views:
        cannot_run(name, "%s names no views" % path)
    if missing:
        cannot_run(name, "flat timing ran without parasitics for %s" % ", ".join(missing))
    print("flat timing on %s views" % ("sign-off" if views[0] == "signoff" else views[0]))
    for row in rows:
        if row[0] == "unannotated_drivers":
            print("unannotated drivers at %s: %s" % (row[1], row[2]))
    return rows, path

import fnmatch
import os
import re
import subprocess
import sys
import tomllib

import odb

SETTINGS = [
    "design", "die_area", "core_margin", "target_utilization", "max_utilization",
    "macro_halo", "macro_channel", "pin_layers", "pin_sides", "max_routing_layer",
    "min_routing_layer", "supply_pin_layer", "scan_chains", "scan_master",
]
ZONE_SETTINGS = ["pin_span", "clock_pin_x", "loop_pins", "loop_pin_window", "macro_row"]
PASS_THROUGH = ("BUF", "INV", "HB")


def read_settings(level):
    script = "source flow/common/settings.tcl\nsource flow/%s/settings.tcl\n" % level
    for name in SETTINGS:
        script += 'puts "%s\\t[list {*}$%s]"\n' % (name, name)
    for name in ZONE_SETTINGS:
        script += 'if {[info exists %s]} {puts "%s\\t[list {*}$%s]"}\n' % (name, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    missing = set(SETTINGS) - set(settings)
    if missing:
        raise SystemExit("settings lack %s" % ", ".join(sorted(missing)))
    return settings


def tcl_list(value):
    return subprocess.run(["tclsh"], input="foreach item {%s} {puts $item}" % value,
                          capture_output=True, text=True, check=True).stdout.splitlines()


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_utilization(checker, block, settings, microns):
    core = block.getCoreArea()
    core_area = microns(core.dx()) * microns(core.dy())
    used = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
               for inst in block.getInsts())
    utilization = used / core_area
    limit = float(settings["max_utilization"])
    checker.check("utilization", utilization <= limit,
                  "%.1f%% (floorplan target %.0f%%, limit %.0f%%)"
                  % (100 * utilization, 100 * float(settings["target_utilization"]), 100 * limit))
    die = [float(value) for value in tcl_list(settings["die_area"])]
    box = block.getDieArea()
    actual = [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]
    checker.check("outline", all(abs(a - b) < 0.001 for a, b in zip(actual, die)),
                  "die %s um, settings %s um" % (actual, die))


def check_macros(checker, block, settings, microns):
    macros = macros_of(block)
    core = block.getCoreArea()
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    checker.check("macros present", len(macros) > 0, "%d macros" % len(macros))

    for macro in macros:
        box = macro.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        fixed = macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        checker.check("macro placed %s" % macro.getName(), inside and fixed,
                      "status %s, inside core %s" % (macro.getPlacementStatus(), inside))

    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append("%s/%s" % (first.getName(), second.getName()))
    checker.check("macro overlap", not overlaps, ", ".join(overlaps) or "none")

    # orientations from west to east, by default turned pairs (R180, channel,
    # MX, then back to back); a channel lies wherever two pin edges face
    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    orientations = tcl_list(settings["macro_row"]) if "macro_row" in settings else \
        ["R180" if index % 2 == 0 else "MX" for index in range(len(row))]
    problems = []
    if len(orientations) != len(row):
        problems.append("%d macros against %d orientations" % (len(row), len(orientations)))
    for index, (macro, expected) in enumerate(zip(row, orientations)):
        if macro.getOrient() != expected:
            problems.append("%s is %s, not %s" % (macro.getName(), macro.getOrient(), expected))
        if index > 0 and orientations[index - 1] in ("MY", "R180") and expected in ("R0", "MX"):
            gap = microns(macro.getBBox().xMin() - row[index - 1].getBBox().xMax())
            if abs(gap - channel) > 0.1:
                problems.append("channel before %s is %.2f um" % (macro.getName(), gap))
        top_gap = microns(core.yMax() - macro.getBBox().yMax())
        if top_gap > 0.27:
            problems.append("%s stands %.2f um below the core's north edge" % (macro.getName(), top_gap))
    checker.check("macro pairs", not problems, "; ".join(problems) or
                  "%s facing across %.1f um channels against the north edge" % (" ".join(orientations), channel))

    # keep-out: no row and no standard cell within the halo
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        margin = round(halo * block.getDbUnitsPerMicron()) - 1
        x0, y0, x1, y1 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
        for row_item in block.getRows():
            rbox = row_item.getBBox()
            if rbox.xMin() < x1 and x0 < rbox.xMax() and rbox.yMin() < y1 and y0 < rbox.yMax():
                intruders.append("row %s at %s" % (row_item.getName(), macro.getName()))
                break
    checker.check("macro keep-out", not intruders, "; ".join(intruders[:5]) or
                  "no row within %.1f um of a macro" % halo)


def side_of(box, die, tolerance):
    if box.yMin() <= die.yMin() + tolerance:
        return "south"
    if box.yMax() >= die.yMax() - tolerance:
        return "north"
    if box.xMin() <= die.xMin() + tolerance:
        return "west"
    if box.xMax() >= die.xMax() - tolerance:
        return "east"
    return "inside"


def check_pins(checker, block, settings, tech):
    die = block.getDieArea()
    sides = tcl_list(settings["pin_sides"])
    rules = list(zip(sides[0::2], sides[1::2]))
    layers = set(tcl_list(settings["pin_layers"]))
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next(side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern))
        pins = bterm.getBPins()
        if not pins:
            wrong.append("%s unplaced" % name)
            continue
        for box in pins[0].getBoxes():
            side = side_of(box, die, 2)
            layer = box.getTechLayer().getName()
            if side != expected or layer not in layers:
                wrong.append("%s on %s %s" % (name, side, layer))
    checker.check("pin sides", not wrong, "; ".join(wrong[:5]) or
                  "every signal pin on its edge, on %s" % " ".join(sorted(layers)))


def along_edge(box, side, microns):
    if side in ("south", "north"):
        return microns(box.xMin() + box.xMax()) / 2
    return microns(box.yMin() + box.yMax()) / 2


def check_pin_zones(checker, block, settings, microns):
    die = block.getDieArea()
    signal = [bterm for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins()]
    if "pin_span" in settings:
        start, end = [float(value) for value in tcl_list(settings["pin_span"])]
        outside = []
        for bterm in signal:
            if bterm.getName() == "clk":
                continue
            box = bterm.getBPins()[0].getBoxes()[0]
            position = along_edge(box, side_of(box, die, 2), microns)
            if not start <= position <= end:
                outside.append("%s at %.2f um" % (bterm.getName(), position))
        checker.check("pin zone", not outside, "; ".join(outside[:5]) or
                      "%d signal pins within %.1f to %.1f um" % (len(signal) - 1, start, end))
        clock = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
        position = along_edge(clock, side_of(clock, die, 2), microns)
        target = float(settings["clock_pin_x"])
        checker.check("clock pin", abs(position - target) < 0.1,
                      "clk at %.2f um, settings %.2f um" % (position, target))
    if "loop_pins" in settings:
        patterns = tcl_list(settings["loop_pins"])
        window = float(settings["loop_pin_window"])
        middle = microns(die.yMin() + die.yMax()) / 2
        loop = [bterm for bterm in signal
                if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
        wrong = []
        for bterm in loop:
            box = bterm.getBPins()[0].getBoxes()[0]
            side = side_of(box, die, 2)
            position = along_edge(box, side, microns)
            if side != "west" or abs(position - middle) > window / 2:
                wrong.append("%s on %s at %.2f um" % (bterm.getName(), side, position))
        checker.check("loop pins", loop and not wrong, "; ".join(wrong[:5]) or
                      "%d loop pins on the west edge within %.1f um of its middle" % (len(loop), window / 2))


def next_on_chain(net, end_net, scan_family):
    # Repair can buffer a flop's output for its functional loads and its scan
    # load apart, so every buffer and inverter behind the net is searched.
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if end_net is not None and net.getId() == end_net.getId():
            return None, True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(scan_family) and iterm.getMTerm().getName() == "SI":
                return inst, False
            if master.startswith(PASS_THROUGH) and iterm.isInputSignal():
                queue.extend(term.getNet() for term in inst.getITerms()
                             if term.isOutputSignal() and term.getNet() is not None)
    return None, False


def trace_chain(block, chain, scan_family):
    net = block.findBTerm("scan_in[%d]" % chain).getNet()
    end_net = block.findBTerm("scan_out[%d]" % chain).getNet()
    flops = []
    seen = set()
    while net is not None:
        flop, ended = next_on_chain(net, end_net, scan_family)
        if ended:
            return flops, None
        if flop is None:
            break
        if flop.getName() in seen:
            return flops, "loop at %s" % flop.getName()
        seen.add(flop.getName())
        flops.append(flop.getName())
        net = flop.findITerm("QN").getNet()
    return flops, "ends after %d flops" % len(flops)


def check_scan(checker, block, settings):
    scan_family = re.match(r"[A-Z]+", settings["scan_master"]).group(0)
    chains = int(settings["scan_chains"])
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(scan_family)}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    checker.check("scan flops", not plain and flops,
                  "%d scan flops, %d without scan%s" % (len(flops), len(plain),
                                                        " (%s)" % plain[0] if plain else ""))
    lengths = []
    stitched = set()
    for chain in range(chains):
        members, problem = trace_chain(block, chain, scan_family)
        checker.check("scan chain %d" % chain, problem is None,
                      problem or "scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, len(members)))
        lengths.append(len(members))
        stitched.update(members)
    checker.check("scan balance", max(lengths) - min(lengths) <= 1 and stitched == flops,
                  "lengths %d to %d, %d of %d flops on a chain"
                  % (min(lengths), max(lengths), len(stitched & flops), len(flops)))


def check_layers(checker, block, settings, tech, level):
    limits = tomllib.load(open("signoff/%s.limits.toml" % level, "rb"))
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    highest = settings["max_routing_layer"]
    checker.check("routing layers", layer_index(tech, highest) <= layer_index(tech, top),
                  "flow routes %s to %s, the specification's top layer is %s"
                  % (settings["min_routing_layer"], highest, top))
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()}
    too_high = [name for name in supply_layers | supply_pins
                if layer_index(tech, name) > layer_index(tech, top_supply)]
    checker.check("supply layers", not too_high and supply_pins == {settings["supply_pin_layer"]},
                  "grid on %s, supply pins on %s" % (" ".join(sorted(supply_layers)) or "nothing",
                                                     " ".join(sorted(supply_pins)) or "nothing"))


def main():
    level = os.environ["LEVEL"]
    path = sys.argv[1]
    settings = read_settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()

    def microns(value):
        return value / unit

    checker = Checker()
    check_utilization(checker, block, settings, microns)
    check_macros(checker, block, settings, microns)
    check_pins(checker, block, settings, tech)
    check_pin_zones(checker, block, settings, microns)
    check_scan(checker, block, settings)
    check_layers(checker, block, settings, tech, level)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    sys.exit(1 if checker.failed else 0)


main()

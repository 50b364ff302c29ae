import fnmatch
import os
import sys

import budget_table
from target import cannot_run, check, finish, flat_figures, limits

name = "port_budget_margin_ps"
folder = sys.argv[1] if len(sys.argv) > 1 else "build/flat_timing"
rows, figures_path = flat_figures(name, folder)


def budgets(partition, path):
    # Scan ports carry data only in shift mode, while the flat run times
    # func mode alone: their paths through the scan flops' SI pins are set
    # aside and named, not judged.
    return budget_table.budgets(path, lambda reason: cannot_run(name, reason))


bound = budget_table.bound


configs = limits("port_budgets")["config"]
setups = {partition: budgets(partition, path) for partition, path in configs.items()}

means = {}
for row in rows:
    if row[0] == "register_mean" and row[2] == "clk":
        means[(row[1], row[3])] = float(row[4])

ports_path = os.path.join(folder, "ports.tsv")
if not os.path.isfile(ports_path):
    cannot_run(name, "no partition pin figures %s" % ports_path)

# copies and their masters, from the parasitics rows
copies = {}
for row in rows:
    if row[0] == "parasitics" and row[1] != "corsica_pb":
        copies[row[1]] = None
masters = {}
for line in open(ports_path):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 8:
        cannot_run(name, "%s: unparsed line %s" % (ports_path, line.strip()))
    masters.setdefault(fields[0], []).append(fields)

partition_of = {}
for row in rows:
    if row[0] == "copy":
        partition_of[row[1]] = row[2]

for instance in sorted(copies):
    partition = partition_of.get(instance)
    if partition not in setups:
        cannot_run(name, "%s has no partition with a budget" % instance)
    if instance not in masters:
        cannot_run(name, "%s has no pin figures in %s" % (instance, ports_path))
    period, setup_uncertainty, hold_uncertainty, ports, scan = setups[partition]
    worst = {}
    untimed = set()
    set_aside = set()
    for copy, pin, direction, corner, late, early, setup, hold in masters[instance]:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in scan):
            set_aside.add(pin)
            continue
        if (instance, corner) not in means:
            cannot_run(name, "%s: no register mean of %s at %s" % (figures_path, instance, corner))
        mean = means[(instance, corner)]
        limits_of_pin = bound(ports, pin, direction, period)
        if limits_of_pin is None:
            cannot_run(name, "%s/%s matches no port budget of %s" % (instance, pin, partition))
        low, high = limits_of_pin
        margins = []
        if direction == "input":
            if late != "-":
                margins.append(("input late", high - (float(late) - mean), float(late) - mean))
            if early != "-":
                margins.append(("input early", (float(early) - mean) - low, float(early) - mean))
        else:
            if setup != "-":
                margins.append(("output setup", (float(setup) - mean) - (period - high - setup_uncertainty),
                                float(setup) - mean))
            if hold != "-":
                margins.append(("output hold", (hold_uncertainty - low) - (float(hold) - mean), float(hold) - mean))
        if not margins:
            untimed.add(pin)
        for kind, margin, relative in margins:
            key = (kind, corner)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, relative, pin)

    if not worst:
        cannot_run("%s.%s" % (instance, name), "no pin of %s is timed" % instance)
    for (kind, corner), (margin, relative, pin) in sorted(worst.items()):
        print("%s %s at %s: %.1f ps from the register mean, margin %.1f ps (%s)"
              % (instance, kind, corner, relative, margin, pin))
    if set_aside:
        print("%s: %d scan pins set aside, timed in shift mode by sign-off only (%s)"
              % (instance, len(set_aside), ", ".join(sorted(set_aside)[:4])))
    if untimed:
        print("%s: %d pins without a timed path in func mode (%s)" % (instance, len(untimed), ", ".join(sorted(untimed)[:4])))
    smallest = min(margin for margin, _, _ in worst.values())
    check("%s.%s" % (instance, name), smallest, 0.0, smallest >= 0)
finish()

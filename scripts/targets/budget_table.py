"""Port budgets of a partition, read from its sign-off configuration.

Shared by the port budget target (port_budgets.py) and the top's flow
views (flow/corsica_pb/budget_views.py), so that both read the budgets
alike: the first [[timing.port]] entry that matches a pin and gives the
key binds, as in sign-off's reading of the table.
"""
import fnmatch
import os
import tomllib


def load(path, fail):
    if not os.path.isfile(path):
        fail("no configuration %s" % path)
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def budgets(path, fail):
    """Period, setup and hold uncertainty (ps), the func port entries and the
    ports inserted for scan, of the configuration at path."""
    config = load(path, fail)
    entries = {"clock": [], "port": []}
    for part in ([load(config["include"], fail)] if "include" in config else []) + [config]:
        for table in entries:
            entries[table] += part.get("timing", {}).get(table, [])
    func = [entry for entry in entries["clock"]
            if "func" in entry.get("modes", ["func"]) and fnmatch.fnmatchcase("clk", entry["name"])]
    if not func or "period_ns" not in func[0] or "uncertainty_ns" not in func[0]:
        fail("%s gives no period and uncertainty for clk in func" % path)
    period = 1000 * func[0]["period_ns"]
    hold_uncertainty, setup_uncertainty = [1000 * value for value in func[0]["uncertainty_ns"]]
    ports = [entry for entry in entries["port"] if "func" in entry.get("modes", ["func"])]
    # Ports that the configuration lists as inserted for scan carry data
    # only in shift mode, at its 10 ns period.
    scan = []
    for entry in config.get("inserted", []):
        if "scan_en" in entry.get("hold", {}):
            scan += entry.get("ports", [])
    return period, setup_uncertainty, hold_uncertainty, ports, scan


def bound(ports, pin, direction, period):
    """[earliest, latest] in ps for an input, [min, max] output delay for an
    output, or None where no entry gives one."""
    for entry in ports:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in names):
            continue
        if direction + "_ns" in entry:
            return [1000 * value for value in entry[direction + "_ns"]]
        if direction + "_pct" in entry:
            return [period * value / 100 for value in entry[direction + "_pct"]]
    return None

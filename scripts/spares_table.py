#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

SPARE_PREFIX = "spare_"
TIE_MASTERS = re.compile(r"^TIE(LO|HI)")
SUPPLY_USES = ("POWER", "GROUND")
FUNCTIONS = {
    "NAND2": "2-input NAND",
    "NOR2": "2-input NOR",
    "INV": "inverter",
    "BUF": "buffer",
    "AO22": "AND-OR (2:1 mux with an inverted select)",
    "SDFH": "scan flop, QN only",
}


class SpareError(Exception):
    pass


# LEF SIZES AND INPUT PINS
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"inputs": [], "size": (0.0, 0.0)}
                elif words[0] == "SIZE" and macro and not pin:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    direction = use = None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if direction == "INPUT" and use not in SUPPLY_USES:
                        macros[macro]["inputs"].append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


# SETTINGS
def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (SPARE_\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    for key in ("SPARE_MIX", "SPARE_CLUSTERS"):
        if key not in settings:
            raise SpareError(f"{path} sets no {key}")
    mix = settings["SPARE_MIX"]
    per_cluster = {mix[at]: int(mix[at + 1]) for at in range(0, len(mix), 2)}
    clusters = int(settings["SPARE_CLUSTERS"][0])
    return {master: count * clusters for master, count in per_cluster.items()}, clusters


# DEF READING
def read_def(path):
    dbu = None
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                component = {"master": words[2], "location": None}
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        component["location"] = (int(words[at + 2]), int(words[at + 3]))
                components[words[1]] = component
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    collecting = True
                    words = words[2:]
                if collecting:
                    at = 0
                    while at < len(words):
                        if words[at] in ("+", ";"):
                            collecting = False
                            break
                        if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                            nets[net].append((words[at + 1], words[at + 2]))
                            at += 4
                        else:
                            at += 1
    if dbu is None:
        raise SpareError(f"{path} has no UNITS line")
    if not components:
        raise SpareError(f"{path} has no components")
    return dbu, components, nets


def read_netlist_instances(path):
    text = open(path).read()
    return set(re.findall(r"^\s*\S+\s+(" + SPARE_PREFIX + r"\w+)\s*\(", text, re.M))


# CHECKS
def check_level(name, def_path, netlist_path, settings_path, macros):
    expected, clusters = read_settings(settings_path)
    dbu, components, nets = read_def(def_path)
    problems = []

    spares = {n: c for n, c in components.items() if n.startswith(SPARE_PREFIX) and not TIE_MASTERS.match(c["master"])}
    ties = {n: c for n, c in components.items() if n.startswith(SPARE_PREFIX) and TIE_MASTERS.match(c["master"])}
    if not spares:
        raise SpareError(f"{name}: no spare cell in {def_path}")

    found = Counter(c["master"] for c in spares.values())
    for master in sorted(set(expected) | set(found)):
        if found[master] != expected.get(master, 0):
            problems.append(f"{name}: {found[master]} {master} spares in the DEF, the settings ask for "
                            f"{expected.get(master, 0)}")

    in_netlist = read_netlist_instances(netlist_path)
    missing = sorted(set(spares) - in_netlist)
    if missing:
        problems.append(f"{name}: {len(missing)} spares missing from {netlist_path}, such as {missing[0]}")

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    floating = []
    for instance, component in sorted(spares.items()):
        master = component["master"]
        if master not in macros:
            problems.append(f"{name}: {master} of {instance} is in no LEF read")
            continue
        if component["location"] is None:
            problems.append(f"{name}: {instance} is not placed")
        for pin in macros[master]["inputs"]:
            net = net_of.get((instance, pin))
            drivers = [] if net is None else [owner for owner, _ in nets[net]
                                              if owner in components and TIE_MASTERS.match(components[owner]["master"])]
            if not drivers:
                floating.append(f"{instance}/{pin}" + (" (no net)" if net is None else f" (net {net}, no tie cell)"))
    if floating:
        problems.append(f"{name}: {len(floating)} spare inputs not tied, such as {floating[0]}")
    if problems:
        raise SpareError("\n".join(problems))

    # Clusters by name, spare_CLUSTER_TYPE_NUMBER
    groups = defaultdict(list)
    for instance, component in list(spares.items()) + list(ties.items()):
        groups[int(instance.split("_")[1])].append(component)
    if len(groups) != clusters:
        raise SpareError(f"{name}: {len(groups)} clusters in the DEF, the settings ask for {clusters}")
    return {"dbu": dbu, "spares": spares, "ties": ties, "groups": groups, "found": found, "macros": macros}


# DOCUMENT
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines + [""]


def type_of(master):
    match = re.match(r"^([A-Z0-9]+?)x", master)
    return match.group(1) if match else master


def type_order(master):
    kinds = list(FUNCTIONS)
    return (kinds.index(type_of(master)) if type_of(master) in kinds else len(kinds), master)


def write_document(path, levels, sources):
    lines = ["This part is generated by scripts/spares_table.py (``make spares-table``) from the final DEFs and "
             "netlists (" + ", ".join(f"{p} sha256 {digest}" for p, digest in sources) + "). Edit the script, "
             "not this file.", ""]
    for name, level in levels:
        dbu = level["dbu"]
        title = f"Spare cells of {name}"
        lines += [title, "~" * len(title), ""]
        rows = [[f"``{master}``", FUNCTIONS.get(type_of(master), ""), level["found"][master]]
                for master in sorted(level["found"], key=type_order)]
        rows.append(["Total", "", sum(level["found"].values())])
        lines += table(["Cell", "Function", "Count"], rows)
        lines += [f"The {len(level['groups'])} clusters hold {len(level['ties'])} TIELO cells besides, which tie "
                  f"every spare input low. Each cluster's box below is the extent of its cells as routed.", ""]
        rows = []
        for cluster in sorted(level["groups"]):
            members = level["groups"][cluster]
            boxes = []
            for component in members:
                width, height = level["macros"][component["master"]]["size"]
                x, y = (value / dbu for value in component["location"])
                boxes.append((x, y, x + width, y + height))
            rows.append([cluster, "%.3f to %.3f" % (min(b[0] for b in boxes), max(b[2] for b in boxes)),
                         "%.3f to %.3f" % (min(b[1] for b in boxes), max(b[3] for b in boxes)), len(members)])
        lines += table(["Cluster", "x (um)", "y (um)", "Cells, ties included"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells in the final layouts.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "SETTINGS"))
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the input pins")
    parser.add_argument("--out", help="reStructuredText file to write; nothing is written if a level fails")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    levels = []
    failed = False
    for name, def_path, netlist_path, settings_path in args.level:
        try:
            level = check_level(name, def_path, netlist_path, settings_path, macros)
        except (SpareError, OSError) as error:
            for line in str(error).splitlines():
                print(f"FAIL {line}")
            failed = True
            continue
        print(f"PASS {name}: {len(level['spares'])} spares and {len(level['ties'])} ties in "
              f"{len(level['groups'])} clusters, every spare in the netlist and every input tied")
        levels.append((name, level))
    if failed:
        return 1
    if args.out:
        sources = [(path, digest(path)) for _, def_path, netlist_path, _ in args.level
                   for path in (def_path, netlist_path)]
        write_document(args.out, levels, sources)
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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


# LEF SIZES AND SIGNAL PINS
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
                    macros[macro] = {"inputs": [], "outputs": [], "size": (0.0, 0.0)}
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
                    elif direction == "OUTPUT" and use not in SUPPLY_USES:
                        macros[macro]["outputs"].append(pin)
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
    pins = {}
    nets = {}
    section = None
    pin = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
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
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = None
                if "DIRECTION" in words and pin is not None:
                    pins[pin] = words[words.index("DIRECTION") + 1]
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
    return dbu, components, pins, nets


def read_netlist_instances(path):
    text = open(path).read()
    return set(re.findall(r"^\s*\S+\s+(" + SPARE_PREFIX + r"\w+)\s*\(", text, re.M))


def plain(name):
    return name.replace("\\", "")


# CONNECTIONS
class Connections:
    def __init__(self, components, pins, nets, macros):
        self.components = components
        self.pins = pins
        self.nets = nets
        self.macros = macros
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def is_tie(self, owner):
        return owner in self.components and TIE_MASTERS.match(self.components[owner]["master"])

    def is_output(self, owner, pin):
        if owner == "PIN":
            return self.pins.get(pin) == "INPUT"
        master = self.components.get(owner, {}).get("master")
        if master not in self.macros:
            return None
        return pin in self.macros[master]["outputs"]

    def tied(self, net):
        return any(self.is_tie(owner) for owner, _ in self.nets[net])

    def driven(self, net):
        return any(self.is_output(owner, pin) is not False for owner, pin in self.nets[net])

    def loads(self, net, source):
        return [(owner, pin) for owner, pin in self.nets[net]
                if (owner, pin) != source and self.is_output(owner, pin) is not True]


# A spare is taken when every input is off the tie nets, on a driven net, and an output drives a load. It is left
# when every input is tied and no output is loaded. Anything between fails, so a cut left half done is caught.
def classify(instance, master, connections):
    inputs = {}
    for pin in connections.macros[master]["inputs"]:
        net = connections.net_of.get((instance, pin))
        if net is None:
            inputs[pin] = ("open", None)
        elif connections.tied(net):
            inputs[pin] = ("tied", net)
        elif connections.driven(net):
            inputs[pin] = ("driven", net)
        else:
            inputs[pin] = ("undriven", net)
    outputs = []
    for pin in connections.macros[master]["outputs"]:
        net = connections.net_of.get((instance, pin))
        if net is not None:
            loads = connections.loads(net, (instance, pin))
            if loads:
                outputs.append((pin, net, loads))
    states = {state for state, _ in inputs.values()}
    if states == {"tied"} and not outputs:
        return "left", inputs, outputs
    if states == {"driven"} and outputs:
        return "taken", inputs, outputs
    if "tied" in states and states != {"tied"}:
        return "partly tied", inputs, outputs
    if states == {"tied"}:
        return "loaded while tied", inputs, outputs
    return "not tied", inputs, outputs


def describe_input(instance, pin, state, net):
    if state == "open":
        return f"{instance}/{pin} (no net)"
    if state == "undriven":
        return f"{instance}/{pin} (net {plain(net)}, no driver)"
    return f"{instance}/{pin} (net {plain(net)}, no tie cell)"


def describe_loads(loads, limit=3):
    names = [f"port {plain(pin)}" if owner == "PIN" else f"{plain(owner)}/{pin}" for owner, pin in loads]
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# CHECKS
def check_level(name, def_path, netlist_path, settings_path, macros):
    expected, clusters = read_settings(settings_path)
    dbu, components, pins, nets = read_def(def_path)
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

    connections = Connections(components, pins, nets, macros)
    floating = []
    partly = []
    loaded = []
    taken = {}
    for instance, component in sorted(spares.items()):
        master = component["master"]
        if master not in macros:
            problems.append(f"{name}: {master} of {instance} is in no LEF read")
            continue
        if component["location"] is None:
            problems.append(f"{name}: {instance} is not placed")
        state, inputs, outputs = classify(instance, master, connections)
        if state == "taken":
            taken[instance] = {"master": master, "inputs": inputs, "outputs": outputs}
            continue
        floating += [describe_input(instance, pin, *inputs[pin]) for pin in inputs if inputs[pin][0] != "tied"]
        if state == "partly tied":
            tied = [pin for pin in inputs if inputs[pin][0] == "tied"]
            free = [pin for pin in inputs if inputs[pin][0] != "tied"]
            partly.append(f"{instance} ({', '.join(tied)} tied, {', '.join(free)} not)")
        elif state == "loaded while tied":
            loaded.append(f"{instance} (drives {describe_loads(outputs[0][2])})")
        elif state == "not tied" and outputs:
            partly.append(f"{instance} (output loaded, an input without a driver)")
    if floating:
        problems.append(f"{name}: {len(floating)} spare inputs not tied, such as {floating[0]}")
    if partly:
        problems.append(f"{name}: {len(partly)} spares partly tied, such as {partly[0]}")
    if loaded:
        problems.append(f"{name}: {len(loaded)} spares drive a load with every input tied, such as {loaded[0]}")
    if problems:
        raise SpareError("\n".join(problems))

    # Clusters by name, spare_CLUSTER_TYPE_NUMBER
    groups = defaultdict(list)
    for instance, component in list(spares.items()) + list(ties.items()):
        groups[int(instance.split("_")[1])].append((instance, component))
    if len(groups) != clusters:
        raise SpareError(f"{name}: {len(groups)} clusters in the DEF, the settings ask for {clusters}")
    return {"dbu": dbu, "spares": spares, "ties": ties, "groups": groups, "found": found, "macros": macros,
            "taken": taken}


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


def cluster_of(instance):
    return int(instance.split("_")[1])


def write_document(path, levels, sources):
    lines = ["This part is generated by scripts/spares_table.py (``make spares-table``) from the DEFs and "
             "netlists named below. Edit the script, not this file.", ""]
    lines += table(["Level", "DEF", "Netlist"],
                   [[name, f"``{def_path}`` (sha256 {def_digest})", f"``{netlist_path}`` (sha256 {netlist_digest})"]
                    for name, (def_path, def_digest), (netlist_path, netlist_digest) in sources])
    for name, level in levels:
        dbu = level["dbu"]
        taken = level["taken"]
        title = f"Spare cells of {name}"
        lines += [title, "~" * len(title), ""]
        masters = sorted(level["found"], key=type_order)
        used = Counter(spare["master"] for spare in taken.values())
        rows = [[f"``{master}``", FUNCTIONS.get(type_of(master), ""), level["found"][master], used[master],
                 level["found"][master] - used[master]] for master in masters]
        rows.append(["Total", "", sum(level["found"].values()), sum(used.values()),
                     sum(level["found"].values()) - sum(used.values())])
        lines += table(["Cell", "Function", "Placed", "Taken", "Left"], rows)

        if taken:
            lines += ["A spare counts as taken when none of its inputs is on a tie net and its output drives a "
                      "load. The taken spares are listed below by cluster.", ""]
            rows = []
            for instance in sorted(taken, key=lambda n: (cluster_of(n), type_order(taken[n]["master"]), n)):
                spare = taken[instance]
                inputs = ", ".join(f"{pin} ``{plain(net)}``" for pin, (_, net) in spare["inputs"].items())
                drives = "; ".join(f"{pin} ``{plain(net)}`` to {describe_loads(loads)}"
                                   for pin, net, loads in spare["outputs"])
                rows.append([cluster_of(instance), f"``{instance}``", f"``{spare['master']}``",
                             FUNCTIONS.get(type_of(spare["master"]), ""), inputs, drives])
            lines += table(["Cluster", "Instance", "Cell", "Function", "Inputs", "Drives"], rows)
        else:
            lines += ["No spare is taken.", ""]

        lines += [f"The {len(level['groups'])} clusters hold {len(level['ties'])} TIELO cells besides, which tie "
                  f"every input of a spare left low. Each cluster's box below is the extent of its cells as routed, "
                  f"and the counts are the spares left in it.", ""]
        kinds = [type_of(master) for master in masters]
        rows = []
        for cluster in sorted(level["groups"]):
            members = level["groups"][cluster]
            boxes = []
            for _, component in members:
                width, height = level["macros"][component["master"]]["size"]
                x, y = (value / dbu for value in component["location"])
                boxes.append((x, y, x + width, y + height))
            left = Counter(type_of(component["master"]) for instance, component in members
                           if instance in level["spares"] and instance not in taken)
            rows.append([cluster, "%.3f to %.3f" % (min(b[0] for b in boxes), max(b[2] for b in boxes)),
                         "%.3f to %.3f" % (min(b[1] for b in boxes), max(b[3] for b in boxes))]
                        + [left[kind] for kind in kinds])
        lines += table(["Cluster", "x (um)", "y (um)"] + kinds, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells in the final layouts.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "SETTINGS"))
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the signal pins")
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
        taken = level["taken"]
        print(f"PASS {name}: {len(level['spares'])} spares and {len(level['ties'])} ties in "
              f"{len(level['groups'])} clusters, {len(taken)} taken and {len(level['spares']) - len(taken)} left, "
              f"every spare in the netlist and every input of those left tied")
        for instance in sorted(taken, key=lambda n: (cluster_of(n), type_order(taken[n]["master"]), n)):
            spare = taken[instance]
            drives = "; ".join(f"{plain(net)} ({len(loads)} load{'s' if len(loads) > 1 else ''})"
                               for _, net, loads in spare["outputs"])
            print(f"taken {name}: {instance} {spare['master']} cluster {cluster_of(instance)} drives {drives}")
        levels.append((name, level))
    if failed:
        return 1
    if args.out:
        sources = [(name, (def_path, digest(def_path)), (netlist_path, digest(netlist_path)))
                   for name, def_path, netlist_path, _ in args.level]
        write_document(args.out, levels, sources)
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

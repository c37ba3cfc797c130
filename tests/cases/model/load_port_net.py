#!/usr/bin/env python3
import argparse
import re
import sys

UNITS_FF = {"PF": 1000.0, "FF": 1.0}


# LOAD
# The added capacitance goes on the port's own node and into the net's total, as a longer wire at the pin would
# put it. Every other net is copied unchanged.
def load(lines, port, cap_ff):
    scale = None
    index = None
    found = False
    output = []
    net = False
    for line in lines:
        fields = line.split()
        if line.startswith("*C_UNIT"):
            scale = float(fields[1]) * UNITS_FF[fields[2].upper()]
        elif len(fields) == 2 and re.match(r"^\*\d+$", fields[0]) and fields[1] == port:
            index = fields[0]
        elif line.startswith("*D_NET"):
            net = fields[1] in (port, index)
            if net:
                if scale is None:
                    raise ValueError("no *C_UNIT line ahead of the nets")
                added = cap_ff / scale - float(fields[2])
                if added <= 0:
                    raise ValueError("net %s already holds %.2f fF" % (port, float(fields[2]) * scale))
                line = "*D_NET %s %g\n" % (fields[1], cap_ff / scale)
                found = True
        elif net and len(fields) == 3 and fields[1] == port and re.match(r"^\d+$", fields[0]):
            line = "%s %s %g\n" % (fields[0], port, float(fields[2]) + added)
            net = False
        elif line.startswith("*END"):
            net = False
        output.append(line)
    if not found:
        raise ValueError("no net %s" % port)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="port whose net is loaded")
    parser.add_argument("--cap-ff", type=float, required=True, help="the net's new total capacitance")
    args = parser.parse_args()
    with open(args.spef) as handle:
        lines = handle.readlines()
    try:
        lines = load(lines, args.net, args.cap_ff)
    except ValueError as error:
        print("load_port_net: %s" % error)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())

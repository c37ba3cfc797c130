#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    start = text.find("\\%s " % name)
    if start < 0:
        match = re.search(r"\s%s\s*\(" % re.escape(name), text)
        if match is None:
            sys.exit("no instance %s" % name)
        start = match.start()
    return start, text.index(";", start)


def driver(text, net):
    match = re.search(r"\.(Y|GCLK)\(\s*%s\s*\)" % re.escape(net), text)
    if match is None:
        return None
    start = text.rfind(";", 0, match.start()) + 1
    return start, text.index(";", match.start()), match.group(1)


def clock_gate(text, net):
    for _ in range(32):
        found = driver(text, net)
        if found is None:
            return None
        start, end, pin = found
        statement = text[start:end]
        if pin == "GCLK":
            return start, end
        if not re.match(r"\s*(BUF|CKBUF|HB)", statement):
            return None
        net = re.search(r"\.A\(([^)]*)\)", statement).group(1).strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="chains.txt of a passing run")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=700)
    parser.add_argument("--fault", required=True,
                        choices=("scan_enable_low", "skip_flop", "gate_test_low", "spare_off_chain", "spare_on_chain"))
    parser.add_argument("--spare", default="spare_3_sdfh_0")
    args = parser.parse_args()

    members = {}
    with open(args.chains) as handle:
        for line in handle:
            chain, position, name = line.split()
            if int(chain) == args.chain:
                members[int(position)] = name.split("/")[-1]
    flop = members[args.position]
    with open(args.netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, flop)
    statement = text[start:end]

    # The flop keeps its clock but captures its functional input during shift.
    if args.fault == "scan_enable_low":
        changed = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", statement)

    # The next flop takes this flop's scan input, so this flop drops out of the chain.
    elif args.fault == "skip_flop":
        scan_input = re.search(r"\.SI\(([^)]*)\)", statement).group(1)
        following = members[args.position + 1]
        next_start, next_end = instance_span(text, following)
        next_statement = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % scan_input, text[next_start:next_end])
        text = text[:next_start] + next_statement + text[next_end:]
        start, end = instance_span(text, flop)
        changed = text[start:end]

    # A spare flop is taken beside the flop: it gets the flop's clock, scan enable and data input. Off the chain
    # its scan input stays tied, and on the chain it takes the next flop's scan input and drives that flop's.
    elif args.fault in ("spare_off_chain", "spare_on_chain"):
        taps = {pin: re.search(r"\.%s\(([^)]*)\)" % pin, statement).group(1) for pin in ("CLK", "SE", "D")}
        spare_start, spare_end = instance_span(text, args.spare)
        spare = text[spare_start:spare_end]
        for pin, net in taps.items():
            spare = re.sub(r"\.%s\([^)]*\)" % pin, ".%s(%s)" % (pin, net), spare)
        if args.fault == "spare_on_chain":
            following = members[args.position + 1]
            next_start, next_end = instance_span(text, following)
            stitch = "%s_scan" % args.spare
            scan_input = re.search(r"\.SI\(([^)]*)\)", text[next_start:next_end]).group(1)
            spare = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % scan_input, spare)
            spare = re.sub(r"\)\s*\)$", "),\n    .QN(%s))" % stitch, spare)
            next_statement = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % stitch, text[next_start:next_end])
            text = text[:next_start] + next_statement + text[next_end:]
            declaration = text.index("\n wire ")
            text = text[:declaration] + "\n wire %s;" % stitch + text[declaration:]
            spare_start, spare_end = instance_span(text, args.spare)
        text = text[:spare_start] + spare + text[spare_end:]
        start, end = instance_span(text, flop)
        changed = text[start:end]

    # The clock gate in front of a flop no longer opens on its test enable, so its flops stop in shift. The first
    # flop from the position on that sits behind a gate is taken, through the clock tree's buffers.
    else:
        gate = None
        for position in sorted(p for p in members if p >= args.position):
            start, end = instance_span(text, members[position])
            gate = clock_gate(text, re.search(r"\.CLK\(([^)]*)\)", text[start:end]).group(1).strip())
            if gate is not None:
                flop = members[position]
                break
        if gate is None:
            sys.exit("no flop of chain %d from position %d is behind a clock gate" % (args.chain, args.position))
        gate_start, gate_end = gate
        gated = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[gate_start:gate_end])
        text = text[:gate_start] + gated + text[gate_end:]
        start, end = instance_span(text, flop)
        changed = text[start:end]

    if changed == text[start:end] and args.fault == "scan_enable_low":
        sys.exit("flop %s has no scan enable pin" % flop)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("%s: %s at chain %d position %d (%s)" % (args.output, args.fault, args.chain, args.position, flop))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "L", "H")

# Nets of the release register and of one coalescing entry's gate, as the ECO names them
REGISTER_NET = "eco_dup_release_low"
ENTRY_NET = "eco_dup_release_reached_20"
OTHER_ENTRY_NET = "eco_dup_release_reached_0"
GATED_REGISTER = "\\u_config.ack_count[0]"


def instances(text):
    for match in STATEMENT.finditer(text):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            yield match


def pins(match):
    return {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}


def driver(text, net):
    found = [match for match in instances(text)
             if any(name in OUTPUT_PINS and value == net for name, value in pins(match).items())]
    if len(found) != 1:
        sys.exit("net %s has %d drivers" % (net, len(found)))
    return found[0]


def named(text, prefix):
    found = [match for match in instances(text) if match.group(2).startswith(prefix)]
    if not found:
        sys.exit("no instance %s" % prefix)
    return found[0]


def rewire(text, match, changes):
    body = match.group(3)
    for pin, net in changes.items():
        body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), body)
        if count != 1:
            sys.exit("%s has no pin %s" % (match.group(2), pin))
        print("%s.%s: %s -> %s" % (match.group(2), pin, pins(match)[pin], net))
    return text[:match.start(3)] + body + text[match.end(3):]


# The release register's D comes from a NOR2 of the reset copy and the hold logic. Its reset input is tied low.
def reset_cut(text):
    register = driver(text, REGISTER_NET)
    gate = driver(text, pins(register)["D"])
    reset_pins = [pin for pin, net in pins(gate).items() if pin not in OUTPUT_PINS and not net.startswith("eco_")]
    if len(reset_pins) != 1:
        sys.exit("%s has %d inputs that are not ECO nets" % (gate.group(2), len(reset_pins)))
    return rewire(text, gate, {reset_pins[0]: "1'b0"})


# The release register moves to the gated leaf of the ACK_COUNT register, which opens only for its own write and in
# reset.
def gated_clock(text):
    register = driver(text, REGISTER_NET)
    leaf = pins(named(text, GATED_REGISTER))["CLK"]
    return rewire(text, register, {"CLK": leaf})


# One entry's gate takes its count flag from another entry.
def entry_miswired(text):
    gate = driver(text, ENTRY_NET)
    other = pins(driver(text, OTHER_ENTRY_NET))["B1"]
    if other == pins(gate)["B1"]:
        sys.exit("both entries' gates share %s" % other)
    return rewire(text, gate, {"B1": other, "B2": other})


FAULTS = {"reset_cut": reset_cut, "gated_clock": gated_clock, "entry_miswired": entry_miswired}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    args = parser.parse_args()
    text = FAULTS[args.fault](open(args.source).read())
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()

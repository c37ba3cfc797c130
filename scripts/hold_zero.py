#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = ("module", "input", "output", "wire", "assign", "endmodule")

# Output pins of the kit's cells, the only pins that can drive a net
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN")


class Failure(Exception):
    pass


def instances(text):
    for match in STATEMENT.finditer(text):
        if match.group(1) not in KEYWORDS:
            yield match


def pins(match):
    return [(pin.group(1), pin.group(2).strip()) for pin in PIN.finditer(match.group(3))]


def drop_output(text, top, port):
    head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not head:
        raise Failure("no module %s" % top)
    ports = [name for name in re.split(r"\s*,\s*", head.group(1).strip()) if name != port]
    text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port),
                          lambda m: "wire %s%s;" % (m.group(1) or "", port), text, count=1)
    if count != 1:
        raise Failure("no output %s" % port)
    return text


def loads(text, net, skip):
    count = 0
    for match in instances(text):
        if match.group(2) == skip:
            continue
        count += sum(1 for name, value in pins(match) if value == net and name not in OUTPUT_PINS)
    return count


# HOLD A NET
# The register that drives the net is removed and the net is held at the value, so every load sees it.
def hold(text, net, value):
    drivers = [match for match in instances(text)
               if any(name in OUTPUT_PINS and pin_net == net for name, pin_net in pins(match))]
    if len(drivers) != 1:
        raise Failure("net %s has %d drivers" % (net, len(drivers)))
    driver = drivers[0]
    outputs = [pin_net for name, pin_net in pins(driver) if name in OUTPUT_PINS and pin_net]
    if outputs != [net]:
        raise Failure("%s drives %s, not %s alone" % (driver.group(2), " ".join(outputs), net))
    text = text[:driver.start()] + text[driver.end():]
    declaration = re.search(r"^\s*wire\s+%s\s*;\n" % re.escape(net), text, re.M)
    if not declaration:
        raise Failure("no wire %s" % net)
    text = text[:declaration.end()] + " assign %s = 1'b%s;\n" % (net, value) + text[declaration.end():]
    return text, driver.group(2), driver.group(1)


# The same instance in the reference must be a spare whose outputs load nothing.
def drop_spare(text, name):
    found = [match for match in instances(text) if match.group(2) == name]
    if len(found) != 1:
        raise Failure("%d instances named %s in the reference" % (len(found), name))
    match = found[0]
    for pin, net in pins(match):
        if pin in OUTPUT_PINS and net and loads(text, net, name):
            raise Failure("%s in the reference drives %s, which has loads" % (name, net))
    return text[:match.start()] + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--hold", help="NET=0 or NET=1 in the candidate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        reference = open(args.reference).read()
        candidate = open(args.candidate).read()
        for port in args.drop_output:
            reference = drop_output(reference, args.top, port)
            candidate = drop_output(candidate, args.top, port)
        if args.hold:
            net, value = args.hold.split("=")
            if value not in ("0", "1"):
                raise Failure("%s: a net is held at 0 or 1" % args.hold)
            candidate, driver, cell = hold(candidate, net, value)
            reference = drop_spare(reference, driver)
            print("candidate: %s %s removed, %s held at %s; reference: spare %s removed" % (cell, driver, net, value,
                                                                                            driver))
    except (OSError, ValueError, Failure) as error:
        print("FAIL %s" % error)
        return 1
    open(args.out + "/reference.v", "w").write(reference)
    open(args.out + "/candidate.v", "w").write(candidate)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_modules, read_ports

PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
TIE_CELLS = re.compile(r"^TIE(LO|HI)")
SPARE_PREFIX = "spare_"
SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 200
BENCH_TOP = "scan_shift_tb"


class ChainError(Exception):
    pass


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent != name:
            parent = self.find(parent)
            self.parent[name] = parent
        return parent

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


# NETLIST VIEW
class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.nets = Union()
        for left, right in module.aliases:
            self.nets.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pins = []
        for index, (master, name, connections) in enumerate(module.instances):
            directions, bits = self.master_pins(master, name, connections)
            pins = {}
            for pin, net in bits:
                net = self.nets.find(net)
                pins[pin] = net
                if directions.get(pin) == "output":
                    self.drivers[(index, pin)] = net
                else:
                    self.loads[net].append((index, pin))
            self.pins.append(pins)
        self.outputs = {self.nets.find(bit): bit for bit in module.port_bits("output")}
        self.inputs = {self.nets.find(bit) for bit in module.port_bits("input")}
        self.driver_of = {net: index for (index, _), net in self.drivers.items()}

    def master_pins(self, master, name, connections):
        if master in self.modules:
            child = self.modules[master]
            directions = {}
            bits = []
            for port, connected in connections.items():
                port_bits = child.bits(port)
                if connected and len(connected) != len(port_bits):
                    raise ChainError("%s.%s has %d bits connected to a port of %d" % (
                        name, port, len(connected), len(port_bits)))
                for bit, net in zip(port_bits, connected):
                    directions[bit] = child.directions.get(port, "input")
                    bits.append((bit, net))
            return directions, bits
        if master not in self.cells:
            if connections:
                raise ChainError("no model of %s, whose instance %s is connected" % (master, name))
            return {}, []
        directions = dict(self.cells[master])
        bits = []
        for pin, connected in connections.items():
            if len(connected) == 1:
                bits.append((pin, connected[0]))
                continue
            for position, net in enumerate(connected):
                directions["%s[%d]" % (pin, position)] = directions.get(pin, "input")
                bits.append(("%s[%d]" % (pin, position), net))
        return directions, bits

    def is_flop(self, master):
        return master in self.cells and {"SI", "SE"} <= set(self.cells[master])

    def clocked(self, index):
        """Whether the flop's clock pin is on a net that a port or a cell other than a tie drives."""
        net = self.pins[index].get("CLK")
        if net is None:
            return False
        if net in self.inputs:
            return True
        if net not in self.driver_of:
            return False
        return not TIE_CELLS.match(self.module.instances[self.driver_of[net]][0])

    def scan_successors(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and self.outputs[current].startswith("scan_out"):
                found.append(("port", self.outputs[current], parity))
            for index, pin in self.loads[current]:
                master = self.module.instances[index][0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("child", (index, pin), parity))
                elif self.is_flop(master):
                    if pin == "SI":
                        found.append(("flop", index, parity))
                elif PASS_CELLS.match(master) or INVERTING_CELLS.match(master):
                    outputs = [p for p, d in self.cells[master].items() if d == "output"]
                    if len(outputs) == 1 and (index, outputs[0]) in self.drivers:
                        step = 1 if INVERTING_CELLS.match(master) else 0
                        queue.append((self.drivers[(index, outputs[0])], parity ^ step))
        return found


class Chains:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}
        self.traced = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def flop_names(self, name):
        """Scan flops of module NAME and below, and the spares among them."""
        level = self.level(name)
        flops = []
        spares = []
        # A spare flop counts once a change has taken it, that is once its clock is no longer tied. Spares left
        # stay off the chains with their clocks tied low.
        for index, (master, instance, _) in enumerate(level.module.instances):
            if master in self.modules:
                inner, inner_spares = self.flop_names(master)
                flops.extend("%s/%s" % (instance, flop) for flop in inner)
                spares.extend("%s/%s" % (instance, flop) for flop in inner_spares)
            elif level.is_flop(master):
                if not instance.startswith(SPARE_PREFIX):
                    flops.append(instance)
                elif level.clocked(index):
                    flops.append(instance)
                    spares.append(instance)
        return flops, spares

    def trace(self, name, start):
        """Flops, inversion and end port of the chain that enters module NAME at input bit START."""
        key = (name, start)
        if key in self.traced:
            return self.traced[key]
        level = self.level(name)
        net = level.nets.find(start)
        flops = []
        parity = 0
        visited = set()
        while True:
            following = level.scan_successors(net)
            if len(following) != 1:
                raise ChainError("in %s, the chain from %s reaches net %s, which has %d scan successors" % (
                    name, start, net, len(following)))
            kind, target, step = following[0]
            parity ^= step
            if kind == "port":
                end = target
                break
            if kind == "flop":
                instance = level.module.instances[target]
                if target in visited:
                    raise ChainError("in %s, the chain from %s loops at %s" % (name, start, instance[1]))
                visited.add(target)
                flops.append(instance[1])
                outputs = [(pin, level.drivers[(target, pin)]) for pin in ("QN", "Q") if (target, pin) in level.drivers]
                if not outputs:
                    raise ChainError("in %s, flop %s on the chain from %s has no output" % (name, instance[1], start))
                pin, net = outputs[0]
                parity ^= pin == "QN"
                continue
            index, pin = target
            master, instance_name, _ = level.module.instances[index]
            inner, inverted, end = self.trace(master, pin)
            flops.extend("%s/%s" % (instance_name, flop) for flop in inner)
            parity ^= inverted
            if end not in level.pins[index]:
                raise ChainError("in %s, %s/%s is not connected" % (name, instance_name, end))
            net = level.pins[index][end]
        result = (flops, parity, end)
        self.traced[key] = result
        return result


# BENCH
def write_bench(path, top, lengths, inverted, cycles):
    chains = len(lengths)
    lines = ["`timescale 1ns / 1ps", "", "module %s;" % BENCH_TOP, ""]
    lines.append("  localparam int CHAINS = %d;" % chains)
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(n) for n in lengths))
    lines.append("  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join("1'b%d" % p for p in inverted))
    lines.append("")
    lines.append("  // DESIGN")
    lines.append("  logic clk = 1'b0;")
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        width = ""
        if port in top.ranges:
            width = "[%d:%d] " % top.ranges[port]
        if port == "clk":
            pass
        elif port == "scan_en":
            lines.append("  logic scan_en = 1'b1;")
        elif direction == "input":
            lines.append("  logic %s%s = '0;" % (width, port))
        else:
            lines.append("  wire %s%s;" % (width, port))
        connections.append("    .%s(%s)" % (port, port))
    lines.append("")
    lines.append("  %s dut (" % top.name)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += """
  always #HALF_PERIOD clk = ~clk;

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so a chain that is shorter, longer or joined to another
  // shows mismatches.
  bit pattern [CHAINS][CYCLES + 1];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
    end
  end

  // SHIFT AND COMPARE
  // The chains start unknown, so scan_out must stay X until the first bit of the pattern arrives after exactly
  // LENGTH clocks, and must follow the pattern from then on.
  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d %s length %0d inverted %0d known_before_arrival %0d mismatches %0d first_mismatch %0d",
               chain, (early[chain] == 0 && wrong[chain] == 0) ? "PASS" : "FAIL", LENGTH[chain], INVERTED[chain],
               early[chain], wrong[chain], first_wrong[chain]);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule""".replace("HALF_PERIOD", "%g" % (SHIFT_PERIOD_NS / 2)).splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stubs(modules, cells, path):
    """Empty modules for cells without a function (taps, fillers), which are never connected."""
    missing = {}
    for module in modules.values():
        for master, name, connections in module.instances:
            if master in modules or master in cells:
                continue
            if connections:
                raise ChainError("no model of %s, whose instance %s is connected" % (master, name))
            missing[master] = True
    with open(path, "w") as handle:
        for master in sorted(missing):
            handle.write("module %s;\nendmodule\n" % master)
    return sorted(missing)


# PREPARE
def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise ChainError("no module %s in %s" % (args.top, " ".join(args.netlist)))
    cells = read_ports(args.models)
    cells = {name: ports for name, ports in cells.items() if name not in modules}
    top = modules[args.top]
    chains = len(top.bits("scan_in")) if "scan_in" in top.directions else 0
    if chains == 0 or len(top.bits("scan_out")) != chains:
        raise ChainError("%s has %d scan inputs and %d scan outputs" % (
            args.top, chains, len(top.bits("scan_out")) if "scan_out" in top.directions else 0))
    if args.chains is not None and chains != args.chains:
        raise ChainError("%s has %d chains, the plan %d" % (args.top, chains, args.chains))

    tracer = Chains(modules, cells)
    lengths = []
    inverted = []
    members = []
    for index in range(chains):
        flops, parity, end = tracer.trace(args.top, "scan_in[%d]" % index)
        if end != "scan_out[%d]" % index:
            raise ChainError("chain %d ends at %s" % (index, end))
        if not flops:
            raise ChainError("chain %d holds no flop" % index)
        lengths.append(len(flops))
        inverted.append(parity)
        members.append(flops)
    counted, spares = tracer.flop_names(args.top)
    total = len(counted)
    on_chains = sum(lengths)

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, flops in enumerate(members):
            for position, flop in enumerate(flops):
                handle.write("%d %d %s\n" % (index, position, flop))
    write_bench(os.path.join(args.out, "bench.sv"), top, lengths, inverted, max(lengths) + MARGIN_CYCLES)
    stub_path = os.path.join(args.out, "stubs.v")
    stubbed = stubs(modules, cells, stub_path)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in args.models + [stub_path] + args.netlist + [os.path.join(args.out, "bench.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("chains %d\nflops %d\non_chains %d\nspares_taken %d\n" % (chains, total, on_chains, len(spares)))
        for index in range(chains):
            handle.write("chain %d length %d inverted %d\n" % (index, lengths[index], inverted[index]))
    print("%s: %d chains of %s flops, %d of %d scan flops on a chain (%d taken spares), %d cells without a function "
          "(%s)" % (args.top, chains, "/".join(str(n) for n in lengths), on_chains, total, len(spares), len(stubbed),
                    ", ".join(stubbed) or "none"))
    for spare in spares:
        print("taken spare %s" % spare)
    for index, flops in enumerate(members):
        owners = defaultdict(int)
        for flop in flops:
            owners[flop.split("/")[0] if "/" in flop else args.top] += 1
        print("chain %d: %s" % (index, ", ".join("%d in %s" % (count, owner) for owner, count in sorted(owners.items()))))
    traced = {flop for flops_of_chain in members for flop in flops_of_chain}
    off = [flop for flop in counted if flop not in traced]
    if off:
        raise ChainError("%d scan flops are on no chain, such as %s" % (len(off), off[0]))
    if on_chains != total:
        raise ChainError("%d flops on the chains against %d scan flops counted" % (on_chains, total))
    return 0


# STUBS
def write_stubs(args):
    os.makedirs(args.out, exist_ok=True)
    modules = read_modules(args.netlist)
    cells = {name: ports for name, ports in read_ports(args.models).items() if name not in modules}
    stubbed = stubs(modules, cells, os.path.join(args.out, "stubs.v"))
    print("%d cells without a function (%s)" % (len(stubbed), ", ".join(stubbed) or "none"))
    return 0


# JUDGE
def judge(args):
    expected = {}
    with open(os.path.join(args.out, "expected.txt")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "chain":
                expected[int(words[1])] = (int(words[3]), int(words[5]))
    with open(args.status) as handle:
        status = int(handle.read().strip() or "-1")
    results = {}
    ended = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"^CHAIN (\d+) (PASS|FAIL) length (\d+) inverted (\d+) known_before_arrival (\d+) "
                             r"mismatches (\d+) first_mismatch (-?\d+)\s*$", line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            elif line.strip() == "SHIFT END":
                ended = True
    failed = 0
    for index in sorted(expected):
        if index not in results:
            print("FAIL chain %d: no result in %s" % (index, args.log))
            failed += 1
            continue
        verdict, length, inverted, early, wrong, first = results[index]
        ok = verdict == "PASS" and (int(length), int(inverted)) == expected[index]
        print("%s chain %d: %s flops, %s, %s known outputs before arrival, %s mismatches%s" % (
            "PASS" if ok else "FAIL", index, length, "inverting" if inverted == "1" else "not inverting", early, wrong,
            " from cycle %s" % first if first != "-1" else ""))
        failed += not ok
    if not ended or status != 0:
        print("FAIL simulation: exit %d, %s" % (status, "ended" if ended else "no end line in %s" % args.log))
        failed += 1
    passed = len(expected) - sum(1 for i in expected if i not in results or results[i][0] != "PASS")
    print("%d passed, %d failed" % (max(passed, 0), failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "stubs", "judge"))
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--status")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            return prepare(args)
        if args.step == "stubs":
            return write_stubs(args)
        return judge(args)
    except (ChainError, NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s: %s" % (args.step, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)

# Cells that pass a scan bit on unchanged or inverted
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
SKIPPED = {"reg", "tri", "supply0", "supply1", "parameter", "localparam", "defparam", "timeunit", "timeprecision"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("/*", "//"))]
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(name_of(tokens[position]))
                    position += 1
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            shape = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                shape = (abs(high - low) + 1, min(high, low))
                words = words[5:]
            for word in words:
                if word != ",":
                    if token != "wire":
                        module.directions[name_of(word)] = token
                    if shape or name_of(word) not in module.widths:
                        module.widths[name_of(word)] = shape
            position = end + 1
        elif token in SKIPPED:
            position = tokens.index(";", position) + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            module.assigns.append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        elif module is not None and re.match(r"[A-Za-z_\\]", token):
            cell = name_of(token)
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = name_of(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = name_of(tokens[position + 1])
                    depth = 0
                    start = position + 3
                    scan = start
                    while True:
                        if tokens[scan] in "({":
                            depth += 1
                        elif tokens[scan] in ")}":
                            if depth == 0:
                                break
                            depth -= 1
                        scan += 1
                    pins[pin] = tokens[start:scan]
                    position = scan + 1
                else:
                    position += 1
            module.instances.append((cell, instance, pins))
            position = tokens.index(";", position) + 1
        else:
            position += 1


def bits(module, words):
    """Bit names of an expression, most significant first."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            size, value = word.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
            result += ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]
            index += 1
        else:
            name = name_of(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == "]":
                    result.append(f"{name}[{words[index + 2]}]")
                    index += 4
                else:
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
            else:
                shape = module.widths.get(name)
                if shape:
                    width, low = shape
                    result += [f"{name}[{bit}]" for bit in range(low + width - 1, low - 1, -1)]
                else:
                    result.append(name)
                index += 1
    return result


class Netlist:
    """One module with its nets joined through assigns."""

    cache = {}

    @classmethod
    def of(cls, name, modules):
        if name not in cls.cache:
            cls.cache[name] = cls(modules[name], modules)
        return cls.cache[name]

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, instance, pins in module.instances:
            block = modules.get(cell)
            for pin, words in pins.items():
                nets = [self.find(bit) for bit in bits(module, words)]
                if block:
                    shape = block.widths.get(pin)
                    names = [f"{pin}[{bit}]" for bit in range(shape[1] + shape[0] - 1, shape[1] - 1, -1)] if shape else [pin]
                    outward = block.directions.get(pin) == "output"
                else:
                    names = [pin]
                    outward = pin in ("Q", "Q_N", "X", "Y", "GCLK")
                for pin_bit, net in zip(names, nets):
                    if outward:
                        self.drivers[net] = (cell, instance, pin_bit)
                    else:
                        self.loads[net].append((cell, instance, pin_bit))
        self.outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in bits(module, [port]):
                    self.outputs.setdefault(self.find(bit), []).append(bit)
        self.pins = {instance: (cell, pins) for cell, instance, pins in module.instances}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_net(self, instance, pin):
        cell, pins = self.pins[instance]
        return self.find(bits(self.module, pins[pin])[0])

    def sinks(self, net):
        """Scan inputs, block scan pins and scan outputs reached through buffers."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, parity))
            for cell, instance, pin in self.loads[net]:
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, cell, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
                else:
                    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                        if pattern.match(cell) and pin == input_pin:
                            queue.append((self.pin_net(instance, output_pin), parity ^ inverts))
        return found


def trace(netlist, start, path, problems, flops):
    """Follows one chain from a scan input net to a scan output port."""
    length = 0
    parity = 0
    net = netlist.find(start)
    while True:
        sinks = netlist.sinks(net)
        if len(sinks) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
            problems.append(f"{path}: net {net} reaches {where}")
            return length, parity, None
        kind, name, detail, step = sinks[0]
        parity ^= step
        if kind == "port":
            return length, parity, name
        if kind == "flop":
            key = f"{path}/{name}" if path else name
            if key in flops:
                problems.append(f"{path}: chain loops at {name}")
                return length, parity, None
            flops[key] = True
            length += 1
            net = netlist.pin_net(name, "Q")
        else:
            cell = netlist.pins[name][0]
            inner = Netlist.of(cell, netlist.modules)
            inner_length, inner_parity, end = trace(inner, detail, f"{path}/{name}" if path else name, problems, flops)
            length += inner_length
            parity ^= inner_parity
            if end is None:
                return length, parity, None
            index = end[len("scan_out["):-1]
            block_cell, pins = netlist.pins[name]
            block = netlist.modules[block_cell]
            names = bits(block, ["scan_out"])
            net = netlist.find(bits(netlist.module, pins["scan_out"])[names.index(end)])


def all_flops(netlist, path, scan, plain):
    for cell, instance, _ in netlist.module.instances:
        key = f"{path}/{instance}" if path else instance
        if SCAN_FLOP.match(cell):
            scan.add(key)
        elif PLAIN_FLOP.match(cell):
            plain.add(key)
        elif cell in netlist.modules:
            all_flops(Netlist.of(cell, netlist.modules), key, scan, plain)


def pattern_of(chain):
    """Alternating pairs, the chain's number in five bits, then a lone one."""
    return "0011" * 4 + format(chain, "05b") + "0000" + "1" + "0000"


def write_bench(path, top, module, chains, lengths, parities, settings):
    width = len(chains)
    longest = max(lengths)
    pattern_length = len(pattern_of(0))
    cycles = longest + pattern_length + 8
    lines = [
        "// Scan flush bench written by scripts/scan_flush.py.",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {pattern_length};",
        f"  int lengths [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"  logic parities [CHAINS] = '{{{', '.join(str(value) for value in parities)}}};",
        "  logic [PATTERN-1:0] patterns [CHAINS] = '{"
        + ", ".join(f"{pattern_length}'b{pattern_of(chain)[::-1]}" for chain in chains) + "};",
        "",
        "  logic shift_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  logic [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] seen [CYCLES];",
        "",
        f"  always #{settings.period / 2} shift_clk = ~shift_clk;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f"    .scan_in (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out (scan_out)")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port in settings.clock:
            connections.append(f"    .{port} (shift_clk)")
        elif port in settings.high:
            connections.append(f"    .{port} ('1)")
        else:
            connections.append(f"    .{port} ('0)")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // SHIFT",
        "  // Inputs change after the falling edge and outputs are read just",
        "  // before the rising edge that shifts them on.",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = cycle < PATTERN ? patterns[chain][cycle] : 1'b0;",
        "      end",
        f"      #{settings.period / 2 - 1};",
        "      seen[cycle] = scan_out;",
        "    end",
        "    check();",
        "  end",
        "",
        "  // CHECK",
        "  task automatic check();",
        "    int failures;",
        "    int found;",
        "    logic match;",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      found = -1;",
        "      for (int start = 0; start + PATTERN <= CYCLES && found < 0; start++) begin",
        "        match = 1'b1;",
        "        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin",
        "          if (seen[start + bit_index][chain] !== (patterns[chain][bit_index] ^ parities[chain])) begin",
        "            match = 1'b0;",
        "          end",
        "        end",
        "        if (match) begin",
        "          found = start;",
        "        end",
        "      end",
        "      if (found == lengths[chain]) begin",
        "        $display(\"SCANFLUSH chain %0d length %0d, pattern intact\", chain, found);",
        "      end else if (found < 0) begin",
        "        $display(\"SCANFLUSH chain %0d pattern never seen, expected after %0d flops\", chain, lengths[chain]);",
        "        failures++;",
        "      end else begin",
        "        $display(\"SCANFLUSH chain %0d length %0d, netlist has %0d flops\", chain, found, lengths[chain]);",
        "        failures++;",
        "      end",
        "    end",
        "    if (failures) begin",
        "      $display(\"SCANFLUSH FAIL\");",
        "      $fatal(1, \"%0d chains failed\", failures);",
        "    end",
        "    $display(\"SCANFLUSH PASS\");",
        "    $finish;",
        "  endtask",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    settings = parser.parse_args()

    modules = {}
    for path in settings.netlists:
        parse_netlist(path, modules)
    top = Netlist.of(settings.top, modules)

    # STRUCTURE
    problems = []
    flops = {}
    chains = list(range(settings.chains))
    lengths = []
    parities = []
    for chain in chains:
        length, parity, end = trace(top, f"scan_in[{chain}]", "", problems, flops)
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        lengths.append(length)
        parities.append(parity)
        print(f"CHAIN {chain} {length} flops, {'inverted' if parity else 'not inverted'}, ends at {end}")

    scan = set()
    plain = set()
    all_flops(top, "", scan, plain)
    missing = sorted(scan - set(flops))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:5])}")
    print(f"FLOPS {len(scan)} scan, {len(flops)} on chains, {len(plain)} without scan")
    for problem in problems:
        print(f"PROBLEM {problem}")

    with open(settings.report, "w") as handle:
        json.dump({"lengths": lengths, "parities": parities, "scan_flops": len(scan),
                   "chained": len(flops), "plain_flops": len(plain), "problems": problems}, handle, indent=1)
    write_bench(settings.bench, settings.top, top.module, chains, [max(length, 0) for length in lengths],
                parities, settings)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

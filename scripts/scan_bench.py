#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Scan chain tracer and shift testbench writer
# ============================================================================

import argparse
import glob
import os
import re
import sys

NAME = "check_scan_shift"

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PORT = re.compile(r"clk")
RESET_PORT = re.compile(r"(rst_n|presetn)")
PERIOD_NS = 10
EXTRA_STEPS = 64


def cannot_run(message):
    print(f"{NAME}: FAIL (cannot run) {message}")
    sys.exit(2)


def broken(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            cannot_run(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//[^\n]*", " ", text)
        text = re.sub(r"(?m)^\s*`[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            statement = []
            while position < len(tokens) and tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
                if statement == ["endmodule"]:
                    break
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            if not statement:
                continue
            if statement[0] == "endmodule":
                modules[module.name] = module
                module = None
                continue
            if statement[0] == "module":
                module = Module(unescape(statement[1]), path)
                continue
            if module is None:
                cannot_run(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            parse_statement(module, statement, path)
    return modules


def parse_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        high, low = int(statement[index + 1]), int(statement[index + 3])
        return (high, low), index + 5
    return None, index


def parse_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        bits, index = parse_range(statement, 1)
        names = [unescape(token) for token in statement[index:] if token != ","]
        for name in names:
            if bits:
                module.width[name] = bits
            if keyword != "wire":
                module.direction[name] = keyword
                module.ports.append(name)
        return
    if keyword == "assign":
        equal = statement.index("=")
        left = expression_bits(module, statement[1:equal])
        right = expression_bits(module, statement[equal + 1:])
        if len(left) != len(right):
            cannot_run(f"{path}: assign of unequal widths in {module.name}")
        module.assigns.extend(zip(left, right))
        return
    if keyword in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
        return
    cell, instance = unescape(statement[0]), unescape(statement[1])
    if statement[2] != "(":
        cannot_run(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:6])}")
    connections = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = unescape(statement[index + 1])
            depth, start = 0, index + 3
            end = start
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connections[pin] = statement[start:end]
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, instance, connections))


def expression_bits(module, tokens):
    """Bits of an expression, most significant first, as net names or constants."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, item = [], []
        for token in tokens[1:-1]:
            if token == ",":
                bits.extend(expression_bits(module, item))
                item = []
            else:
                item.append(token)
        bits.extend(expression_bits(module, item))
        return bits
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        digits = value[1:]
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(digits.replace("_", ""), base) if not re.search(r"[xXzZ]", digits) else 0
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = unescape(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------

class Flat:
    def __init__(self):
        self.parent = {}
        self.pins = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add_pin(self, net, entry):
        self.pins.setdefault(net, []).append(entry)


def flatten(modules, top):
    flat = Flat()
    pending = []

    def walk(module, prefix, binding):
        def net_of(name):
            if name.startswith("1'b"):
                return name
            return binding.get(name, prefix + name)

        for left, right in module.assigns:
            pending.append((net_of(left), net_of(right)))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                inner = {}
                for port, tokens in connections.items():
                    outer_bits = expression_bits(module, tokens)
                    if port in child.width:
                        high, low = child.width[port]
                        step = -1 if high >= low else 1
                        port_bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        port_bits = [port]
                    if len(outer_bits) != len(port_bits):
                        cannot_run(f"{path}.{port}: {len(outer_bits)} bits onto {len(port_bits)}")
                    for port_bit, outer in zip(port_bits, outer_bits):
                        inner[port_bit] = net_of(outer)
                walk(child, path + "/", inner)
                continue
            for pin, tokens in connections.items():
                bits = expression_bits(module, tokens)
                if len(bits) == 1:
                    flat.add_pin(net_of(bits[0]), (path, cell, pin))

    walk(modules[top], "", {})
    for left, right in pending:
        flat.join(left, right)
    merged = {}
    for net, entries in flat.pins.items():
        merged.setdefault(flat.find(net), []).extend(entries)
    flat.pins = merged
    flat.outputs = {}
    for net, entries in merged.items():
        for path, cell, pin in entries:
            flat.outputs[(path, pin)] = net
    return flat


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, scan_in, scan_out, flops, flop_inversions, inverters):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = flops
        self.length = len(flops)
        self.flop_inversions = flop_inversions
        self.inverters = inverters


def trace_chains(flat, module):
    scan_outputs = port_bits(module, "scan_out")
    flat.scan_nets = {flat.find(name): name for name in scan_outputs}
    chains = []
    for scan_in in reversed(port_bits(module, "scan_in")):
        flops, flop_inversions, inverters, scan_out = trace(flat, scan_outputs, scan_in)
        if not flops:
            broken(f"{module.name} {scan_in} reaches {scan_out} through no scan flop")
        chains.append(Chain(scan_in, scan_out, flops, flop_inversions, inverters))
    used = [chain.scan_out for chain in chains]
    if len(set(used)) != len(used):
        broken(f"{module.name}: two scan inputs reach one scan output")
    return chains


def trace(flat, scan_outputs, start):
    """Scan flops, inverting flops and inverters from one scan input to the scan output it reaches."""
    net = flat.find(start)
    flops, flop_inversions, inverters, seen = [], 0, 0, set()
    while True:
        if net in seen:
            broken(f"chain from {start} loops at net {net}")
        seen.add(net)
        if net in flat.scan_nets:
            return flops, flop_inversions, inverters, flat.scan_nets[net]
        successors = []
        for path, cell, pin in flat.pins.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                successors.append((path, cell, "QN" if cell.startswith("SDFH") else "Q"))
            elif PASS_THROUGH.match(cell) and pin == "A":
                successors.append((path, cell, "Y"))
        flop_steps = [entry for entry in successors if SCAN_FLOP.match(entry[1])]
        if len(flop_steps) > 1:
            broken(f"chain from {start} splits at net {net} into {len(flop_steps)} scan inputs")
        if flop_steps:
            step = flop_steps[0]
        else:
            step = next((entry for entry in successors if leads_on(flat, scan_outputs, entry, 0)), None)
        if step is None:
            broken(f"chain from {start} ends at net {net} after {len(flops)} flops")
        path, cell, output = step
        if SCAN_FLOP.match(cell):
            flops.append(path)
            if output == "QN":
                flop_inversions += 1
        elif INVERTER.match(cell):
            inverters += 1
        net = output_net(flat, path, output)
        if net is None:
            broken(f"{path} has no {output} net")


def output_net(flat, path, pin):
    return flat.outputs.get((path, pin))


def leads_on(flat, scan_outputs, entry, depth):
    if depth > 64:
        return False
    net = output_net(flat, entry[0], entry[2])
    if net is None:
        return False
    if net in flat.scan_nets:
        return True
    for path, cell, pin in flat.pins.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SI":
            return True
        if PASS_THROUGH.match(cell) and pin == "A" and leads_on(flat, scan_outputs, (path, cell, "Y"), depth + 1):
            return True
    return False


# ----------------------------------------------------------------------------
# Chain clocks
# ----------------------------------------------------------------------------

def clock_source(flat, clock_ports, flop):
    """Input port and inverter count behind a flop's clock pin."""
    net = output_net(flat, flop, "CLK")
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, 0
        if net in clock_ports:
            return clock_ports[net], inversions
        drivers = [entry for entry in flat.pins.get(net, []) if entry[2] in OUTPUT_PINS]
        if len(drivers) != 1:
            return None, 0
        path, cell, _ = drivers[0]
        if CLOCK_GATE.match(cell):
            net = output_net(flat, path, "CLK")
        elif PASS_THROUGH.match(cell) or CLOCK_INVERTER.match(cell):
            net = output_net(flat, path, "A")
            if CLOCK_INVERTER.match(cell):
                inversions += 1
        else:
            return None, 0
    return None, 0


def chain_clock(flat, module, chain):
    clock_ports = {}
    for port in module.ports:
        if module.direction[port] == "input":
            for bit in port_bits(module, port):
                clock_ports[flat.find(bit)] = bit
    sources = set()
    for flop in chain.flops:
        port, inversions = clock_source(flat, clock_ports, flop)
        if port is None:
            broken(f"{module.name} {chain.scan_in}: clock of {flop} reaches no input port")
        sources.add((port, inversions % 2))
    if len(sources) != 1:
        clocks = ", ".join(sorted(f"{port}{' inverted' if inverted else ''}" for port, inverted in sources))
        broken(f"{module.name} {chain.scan_in} runs on more than one clock: {clocks}")
    return sources.pop()


# ----------------------------------------------------------------------------
# Partition model
# ----------------------------------------------------------------------------

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def verilog_bit(bit):
    if "[" not in bit:
        return verilog_name(bit)
    name, index = bit[:-1].split("[")
    return f"{verilog_name(name)}[{index}]"


# The block's chains become plain shift registers of the traced length and
# polarity on the traced clock pin. They shift only while scan_en and
# test_mode are both 1 at the block's pins, and turn unknown otherwise, so
# the parent's scan wiring is still checked in full. The block's own cells
# are simulated by its own check on its own netlist.
def write_abstract(module, flat, chains, path):
    if "scan_en" not in module.direction:
        cannot_run(f"{module.name} has no scan_en port")
    condition = "scan_en === 1'b1"
    if "test_mode" in module.direction:
        condition += " && test_mode === 1'b1"

    lines = ["`timescale 1ns/10ps", "", f"module {verilog_name(module.name)} ("]
    lines.append(",\n".join(f"    {verilog_name(port)}" for port in module.ports) + ");")
    for port in module.ports:
        declared = f"[{module.width[port][0]}:{module.width[port][1]}] " if port in module.width else ""
        lines.append(f"  {module.direction[port]} {declared}{verilog_name(port)};")
    lines.append("")
    lines.append(f"  wire shifting = {condition};")

    driven = set()
    summary = []
    for index, chain in enumerate(chains):
        clock, inverted = chain_clock(flat, module, chain)
        register = f"chain{index}"
        length = chain.length
        scan_in = verilog_bit(chain.scan_in)
        shifted = scan_in if length == 1 else f"{{{register}[{length - 2}:0], {scan_in}}}"
        invert = "~" if (chain.flop_inversions + chain.inverters) % 2 else ""
        lines.append("")
        lines.append(f"  reg [{length - 1}:0] {register};")
        lines.append(f"  always @({'negedge' if inverted else 'posedge'} {verilog_bit(clock)})")
        lines.append(f"    {register} <= shifting ? {shifted} : {{{length}{{1'bx}}}};")
        lines.append(f"  assign #0.05 {verilog_bit(chain.scan_out)} = {invert}{register}[{length - 1}];")
        driven.add(chain.scan_out)
        summary.append((chain, clock, inverted))

    lines.append("")
    for port in module.ports:
        if module.direction[port] != "output":
            continue
        for bit in port_bits(module, port):
            if bit not in driven:
                lines.append(f"  assign {verilog_bit(bit)} = 1'bx;")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models carry RVT names only, so the other flavours are copied
# under their names. Flop outputs get 50 ps, because a zero-delay model
# races the buffered clock of the next flop and loses or doubles bits.
def write_models(model_dir, out_dir):
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        cannot_run(f"no cell models in {model_dir}")
    written = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            with open(source, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
            text = re.sub(r"(buf\s*)\((Q|QN),", r"\1#0.05 (\2,", text)
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
                text = re.sub(r"^\s*primitive.*?endprimitive", "", text, flags=re.S | re.M)
            target = os.path.join(out_dir, f"{flavour}_{os.path.basename(source)}")
            with open(target, "w", encoding="utf-8") as handle:
                handle.write(text)
            written.append(target)
    return written


# Tap, fill and decap cells have no model and no signal pin
def write_physical_stubs(modules, out_dir):
    names = set()
    for module in modules.values():
        for cell, _, connections in module.instances:
            if PHYSICAL.match(cell) and cell not in modules:
                if connections:
                    cannot_run(f"physical cell {cell} has signal pins")
                names.add(cell)
    target = os.path.join(out_dir, "physical_cells.v")
    with open(target, "w", encoding="utf-8") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n")
    return target


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def write_bench(module, chains, path):
    steps = max(chain.length for chain in chains) + EXTRA_STEPS
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  always #{PERIOD_NS / 2} clock = ~clock;")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        bits = port_bits(module, port)
        declared = f"[{module.width[port][0]}:{module.width[port][1]}] " if port in module.width else ""
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif CLOCK_PORT.search(port):
            lines.append(f"  wire {declared}{port} = {{{len(bits)}{{clock}}}};")
        elif RESET_PORT.search(port) or port in ("scan_en", "test_mode"):
            lines.append(f"  wire {declared}{port} = {{{len(bits)}{{1'b1}}}};")
        elif port == "scan_in":
            lines.append(f"  reg {declared}{port} = '0;")
        else:
            lines.append(f"  wire {declared}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  reg history [0:{len(chains) - 1}][0:{steps - 1}];")
    lines.append(f"  integer errors [0:{len(chains) - 1}];")
    lines.append("  integer step;")
    lines.append("  integer chain;")
    lines.append("  integer failed;")
    lines.append("  reg [31:0] state;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    failed = 0;")
    lines.append("    state = 32'h1;")
    lines.append(f"    for (chain = 0; chain < {len(chains)}; chain = chain + 1)")
    lines.append("      errors[chain] = 0;")
    lines.append("    @(negedge clock);")
    lines.append(f"    for (step = 0; step < {steps}; step = step + 1) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};")
        lines.append(f"      history[{index}][step] = state[0];")
        lines.append(f"      {chain.scan_in} = state[0];")
    lines.append("      @(negedge clock);")
    # Only the flops set the polarity. Inverters that buffering adds must
    # come in pairs, or a pattern built from the stitched chain arrives inverted.
    for index, chain in enumerate(chains):
        expected = f"history[{index}][step + 1 - {chain.length}]" + (" ^ 1'b1" if chain.flop_inversions % 2 else "")
        lines.append(f"      if (step + 1 >= {chain.length} && {chain.scan_out} !== ({expected})) begin")
        lines.append(f"        if (errors[{index}] == 0)")
        lines.append(f"          $display(\"chain {index} {chain.scan_in} to {chain.scan_out}: step %0d got %b\", step, {chain.scan_out});")
        lines.append(f"        errors[{index}] = errors[{index}] + 1;")
        lines.append("      end")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"chain {index} {chain.scan_in} length {chain.length} inverters {chain.inverters}: %0d mismatches\", errors[{index}]);")
        lines.append(f"    if (errors[{index}] != 0) failed = failed + 1;")
    lines.append(f"    if (failed == 0) $display(\"SCAN PASS {len(chains)} chains, {steps} shifts\");")
    lines.append(f"    else $display(\"SCAN FAIL %0d of {len(chains)} chains\", failed);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--abstract", action="append", default=[])
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    for name in [options.top] + options.abstract:
        if name not in modules:
            cannot_run(f"no module {name} in {' '.join(options.netlists)}")
        if "scan_in" not in modules[name].direction or "scan_out" not in modules[name].direction:
            cannot_run(f"{name} has no scan_in or scan_out port")
    top = modules[options.top]

    flat = flatten(modules, options.top)
    chains = trace_chains(flat, top)
    os.makedirs(options.out, exist_ok=True)

    # Blocks simulated as models
    sources = []
    for name in options.abstract:
        block = modules[name]
        block_flat = flatten(modules, name)
        model = os.path.join(options.out, f"abstract_{name}.v")
        summary = write_abstract(block, block_flat, trace_chains(block_flat, block), model)
        sources.append(model)
        with open(os.path.join(options.out, f"abstract_{name}.txt"), "w", encoding="utf-8") as handle:
            for chain, clock, inverted in summary:
                edge = "fall" if inverted else "rise"
                handle.write(f"{chain.scan_in:<16} {chain.scan_out:<16} {chain.length:>6} {chain.inverters:>4}  {clock} {edge}\n")
        print(f"{name}: {len(summary)} chains, {sum(chain.length for chain, _, _ in summary)} scan flops "
              f"simulated as shift registers")

    # Netlists compiled as they are
    for path in options.netlists:
        defined = [module for module in modules.values() if module.path == path]
        kept = [module.name for module in defined if module.name not in options.abstract]
        if kept and len(kept) < len(defined):
            cannot_run(f"{path} holds both a modelled block and {kept[0]}")
        if kept:
            sources.append(path)

    models = write_models(options.models, options.out)
    models.append(write_physical_stubs(modules, options.out))
    write_bench(top, chains, os.path.join(options.out, "scan_shift_tb.v"))
    with open(os.path.join(options.out, "chains.txt"), "w", encoding="utf-8") as handle:
        for chain in chains:
            handle.write(f"{chain.scan_in:<16} {chain.scan_out:<16} {chain.length:>6} {chain.inverters:>4}\n")
    with open(os.path.join(options.out, "models.f"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(models) + "\n")
    with open(os.path.join(options.out, "sources.f"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(sources) + "\n")
    print(f"traced {len(chains)} chains, {sum(chain.length for chain in chains)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

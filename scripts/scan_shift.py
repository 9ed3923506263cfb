import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CLOCK_PERIOD = 10.0
CLOCK_TO_OUTPUT = 1.0

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")


class NetlistError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path) as handle:
        text = "\n".join(line for line in handle.read().splitlines() if not line.lstrip().startswith("//"))
    tokens = TOKEN.findall(text)
    position = 0
    module = None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' but read '{token}' near token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def net_name(token):
        return "\\" + token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{path}: bad concatenation near '{separator}'")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") for d in digits)
            else:
                binary = format(int(digits, 8 if base == "o" else 10), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            return [f"1'b{bit}" for bit in binary]
        name = net_name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take())
            take("(")
            while peek() != ")":
                item = take()
                if item != ",":
                    module.ports.append(net_name(item))
            take(")")
            take(";")
        elif token == "endmodule":
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                bounds = (msb, lsb)
            while True:
                name = net_name(take())
                if bounds:
                    module.ranges[name] = bounds
                if token != "wire":
                    module.directions[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
            module.assigns += list(zip(left, right))
        elif module is not None:
            master = token
            if peek() == "#":
                raise NetlistError(f"{path}: parameterized instance of {master} is not expected")
            name = net_name(take())
            take("(")
            pins = {}
            while peek() != ")":
                if take() == ",":
                    continue
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression()
                take(")")
            take(")")
            take(";")
            module.instances.append((master, name.lstrip("\\"), pins))
        else:
            raise NetlistError(f"{path}: unexpected '{token}' outside a module")
    return modules


# FLAT CONNECTIVITY
class Design:
    def __init__(self):
        self.parent = {}
        self.cells = {}

    def root(self, net):
        parent = self.parent
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(self, first, second):
        a, b = self.root(first), self.root(second)
        if a != b:
            self.parent[a] = b

    def flatten(self, modules, module, prefix, port_nets):
        def local(net):
            return net if net.startswith("1'b") else prefix + net
        for port, outer in port_nets.items():
            self.join(local(port), outer)
        for left, right in module.assigns:
            self.join(local(left), local(right))
        for master, name, pins in module.instances:
            if master in modules:
                inner = modules[master]
                nets = {}
                for pin, bits in pins.items():
                    inner_bits = inner.bits(pin)
                    if bits and len(bits) != len(inner_bits):
                        raise NetlistError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, {master} has {len(inner_bits)}")
                    for inner_bit, bit in zip(inner_bits, bits):
                        nets[inner_bit] = local(bit)
                self.flatten(modules, inner, f"{prefix}{name}/", nets)
            else:
                self.cells[prefix + name] = (master, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()})

    def index_loads(self):
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if SCAN_FLOP.match(master) and pins.get("SI"):
                self.loads.setdefault(self.root(pins["SI"][0]), []).append((name, "SI"))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A"):
                self.loads.setdefault(self.root(pins["A"][0]), []).append((name, "A"))

    def output_net(self, name, pin):
        bits = self.cells[name][1].get(pin) or []
        return self.root(bits[0]) if bits else None


# CHAIN TRACE
def scan_targets(design, net, outputs):
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            targets.append(("out", outputs[current], inversions))
        for name, pin in design.loads.get(current, []):
            master = design.cells[name][0]
            if pin == "SI":
                targets.append(("flop", name, inversions))
            else:
                following = design.output_net(name, "Y")
                if following:
                    pending.append((following, inversions + (1 if INVERTER.match(master) else 0)))
    return targets


def trace_chain(design, chain, scan_in, outputs, limit):
    net = design.root(scan_in)
    flops = []
    inversions = 0
    visited = set()
    where = f"scan_in[{chain}]"
    while True:
        targets = scan_targets(design, net, outputs)
        if not targets:
            return flops, inversions, f"the chain stops after {where}, which reaches no scan input and no scan_out"
        if len(targets) > 1:
            names = ", ".join(t[1] if t[0] == "flop" else f"scan_out[{t[1]}]" for t in targets[:4])
            return flops, inversions, f"the chain forks after {where} to {names}"
        kind, target, extra = targets[0]
        inversions += extra
        if kind == "out":
            if target != chain:
                return flops, inversions, f"scan_in[{chain}] arrives at scan_out[{target}]"
            return flops, inversions, None
        if target in visited or len(flops) > limit:
            return flops, inversions, f"the chain loops back to {target}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = design.output_net(target, "QN")
        where = target
        if net is None:
            return flops, inversions, f"{target} has no QN net"


def read_order(path):
    if not os.path.isfile(path):
        raise NetlistError(f"order file {path} not found")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: unreadable line '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), re.sub(r"\\(.)", r"\1", fields[2])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise NetlistError(f"{path}:{number}: chain {chain} position {position} is out of sequence")
            flops.append(name)
    return chains


# SIMULATION MODEL
def cell_ports():
    ports = {}
    files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no ASAP7 cell models in {CELL_MODELS}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                outputs.update(name.strip() for name in declaration.split(","))
            ports[match.group(1)] = [(p.strip(), p.strip() in outputs) for p in match.group(2).split(",") if p.strip()]
    empty = os.path.join(CELL_MODELS, "empty.v")
    with open(empty) as handle:
        for match in re.finditer(r"^module\s+(\w+)\s*;", handle.read(), re.M):
            ports[match.group(1)] = []
    return files + [empty], ports


def write_cell_wrappers(path, masters, models):
    # Only RVT models are installed, so an LVT or SLVT cell is a wrapper around its RVT twin.
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master in sorted(masters):
            if master in models:
                continue
            twin = re.sub(r"_75t_(L|SL)$", "_75t_R", master)
            if twin not in models:
                raise NetlistError(f"no simulation model for cell {master}")
            ports = models[twin]
            if not ports:
                out.write(f"module {master};\nendmodule\n")
                continue
            connections = ", ".join(f".{p}({p})" for p, _ in ports)
            out.write(f"module {master} ({', '.join(p for p, _ in ports)});\n")
            for port, output in ports:
                out.write(f"  {'output' if output else 'input'} {port};\n")
            out.write(f"  {twin} rvt ({connections});\nendmodule\n")


def write_simulation_netlist(source, target, delayed):
    header = re.compile(r"^(\s*)(SDF[HL]x\d+_ASAP7_75t_\w+)(\s+)", re.M)
    count = 0

    def retype(match):
        nonlocal count
        count += 1
        delayed.add(match.group(2))
        return f"{match.group(1)}{match.group(2)}_delayed{match.group(3)}"

    with open(source) as handle:
        text = header.sub(retype, handle.read())
    with open(target, "w") as out:
        out.write(text)
    return count


def write_delayed_flops(path, masters, models):
    # A zero-delay netlist races wherever a flop's clock passes more buffers than its scan
    # source's clock. Every scan flop's QN is therefore delayed by a tenth of the shift period.
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master in sorted(masters):
            twin = re.sub(r"_75t_(L|SL)$", "_75t_R", master)
            if twin not in models:
                raise NetlistError(f"no simulation model for cell {master}")
            ports = models[twin]
            inputs = [p for p, output in ports if not output]
            connections = ", ".join(f".{p}({'model_QN' if p == 'QN' else p})" for p, _ in ports)
            out.write(f"module {master}_delayed ({', '.join(p for p, _ in ports)});\n"
                      f"  output QN;\n  input {', '.join(inputs)};\n  wire model_QN;\n"
                      f"  {twin} rvt ({connections});\n"
                      f"  assign #{CLOCK_TO_OUTPUT} QN = model_QN;\nendmodule\n")


def write_bench(path, top, clocks, cycles, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        declared = f"[{width - 1}:0] " if port in top.ranges else ""
        if direction == "input":
            value = "1'b1" if port == "scan_en" else f"{width}'d0"
            if port in clocks or port == "scan_in":
                lines.append(f"  reg {declared}{port} = {value};")
            else:
                lines.append(f"  wire {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle, listing;")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    for clock in clocks:
        lines.append(f"  always #{CLOCK_PERIOD / 2} {clock} = ~{clock};")
    lines += [
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    listing = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        '      $fwrite(listing, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        f"      #{CLOCK_PERIOD};",
        "    end",
        "    $fclose(listing);",
        '    $display("SCAN SHIFT DONE %0d cycles", cycle);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# SHIFT CHECK
def follow(sequence, pattern):
    first = next((t for t, bit in enumerate(sequence) if bit in "01"), None)
    if first is None:
        return None, None, "stays unknown"
    polarity = int(sequence[first]) ^ pattern[0]
    for t in range(first, len(sequence)):
        if sequence[t] not in "01" or int(sequence[t]) != pattern[t - first] ^ polarity:
            return first, polarity, f"leaves the pattern at cycle {t} (value {sequence[t]})"
    return first, polarity, None


def source_of(sequence, patterns):
    lag = 1 + max((t for t, bit in enumerate(sequence) if bit not in "01"), default=-1)
    if lag == 0 or len(sequence) - lag < 32:
        return None
    values = [int(bit) for bit in sequence[lag:]]
    for chain, pattern in enumerate(patterns):
        for polarity in (0, 1):
            if all(value == bit ^ polarity for value, bit in zip(values, pattern)):
                return chain, lag, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-order")
    parser.add_argument("--macros", default="model/macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.work, exist_ok=True)
    failures = []

    # READ AND FLATTEN
    modules = {}
    if options.level == "top":
        if not options.part_netlist or not options.part_order:
            raise NetlistError("the top needs --part-netlist and --part-order")
        read_netlist(options.part_netlist, modules)
    read_netlist(options.netlist, modules)
    top_name = "dqs_part" if options.level == "part" else "dqs_top"
    if top_name not in modules:
        raise NetlistError(f"{options.netlist} has no module {top_name}")
    top = modules[top_name]
    design = Design()
    design.flatten(modules, top, "", {})
    design.index_loads()
    scan_inputs = top.bits("scan_in")
    outputs = {design.root(bit): int(bit.split("[")[1][:-1]) for bit in top.bits("scan_out")}
    print(f"{top_name}: {len(design.cells)} cells, {len(scan_inputs)} chains at the pins")

    # EXPECTED CHAINS
    # The top passes scan_in[4 + 8p + i] to chain i of partition u_part<p> and back out on the
    # same scan_out bit, as in dqs_top's RTL, so those chains are checked against the partition's order.
    expected = read_order(options.order)
    if options.level == "top":
        part_order = read_order(options.part_order)
        instances = [name for master, name, _ in top.instances if master == "dqs_part"]
        if sorted(instances) != [f"u_part{p}" for p in range(4)]:
            failures.append(f"the top has partition instances {instances}, not u_part0 to u_part3")
        for p in range(4):
            for i, flops in part_order.items():
                expected[4 + 8 * p + i] = [f"u_part{p}/{name}" for name in flops]
    for chain in sorted(expected):
        if chain >= len(scan_inputs):
            failures.append(f"chain {chain}: in the order file but the netlist has no scan_in[{chain}]")
    for chain in range(len(scan_inputs)):
        if chain not in expected:
            failures.append(f"chain {chain}: scan_in[{chain}] has no chain in the order file")

    # TRACE
    traced = {}
    limit = max(len(flops) for flops in expected.values()) * 2
    for chain in range(len(scan_inputs)):
        flops, inversions, problem = trace_chain(design, chain, f"scan_in[{chain}]", outputs, limit)
        traced[chain] = (flops, inversions, problem)
        order = expected.get(chain, [])
        if problem:
            failures.append(f"chain {chain}: {problem} (trace)")
        elif len(flops) != len(order):
            failures.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(order)} in the order file")
        elif flops != order:
            at = next(i for i, (a, b) in enumerate(zip(flops, order)) if a != b)
            failures.append(f"chain {chain}: order differs from the order file at position {at} ({flops[at]} against {order[at]})")
    scan_flops = [name for name, (master, _) in design.cells.items() if SCAN_FLOP.match(master)]
    chained = sum(len(t[0]) for t in traced.values())
    if chained != len(scan_flops):
        failures.append(f"{len(scan_flops)} scan flops in the netlist, {chained} on the traced chains")

    # SIMULATION FILES
    files, models = cell_ports()
    masters = {master for master, _ in design.cells.values()}
    macros = sorted(glob.glob(os.path.join(options.macros, "*.v")))
    macro_names = {os.path.basename(p)[:-2] for p in macros}
    plain_cells = {m for m in masters - macro_names - set(modules) if not SCAN_FLOP.match(m)}
    write_cell_wrappers(os.path.join(options.work, "cell_wrappers.v"), plain_cells, models)
    delayed = set()
    sources = []
    if options.level == "top":
        sources.append(os.path.join(options.work, "dqs_part_sim.v"))
        write_simulation_netlist(options.part_netlist, sources[-1], delayed)
    sources.append(os.path.join(options.work, f"{top_name}_sim.v"))
    retyped = write_simulation_netlist(options.netlist, sources[-1], delayed)
    if options.level == "top":
        retyped += 4 * sum(1 for master, _, _ in modules["dqs_part"].instances if SCAN_FLOP.match(master))
    if retyped != len(scan_flops):
        failures.append(f"{retyped} scan flops given a clock-to-output delay, {len(scan_flops)} in the netlist")
    write_delayed_flops(os.path.join(options.work, "delayed_flops.v"), delayed, models)

    longest = max((len(expected.get(c, [])) for c in range(len(scan_inputs))), default=0)
    cycles = longest + options.margin
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in scan_inputs]
    with open(os.path.join(options.work, "pattern.txt"), "w") as out:
        for t in range(cycles):
            out.write("".join(str(patterns[c][t]) for c in reversed(range(len(scan_inputs)))) + "\n")
    clocks = [clock for clock in ("clk", "aclk") if clock in top.directions]
    write_bench(os.path.join(options.work, "scan_shift_bench.v"), top, clocks, cycles, len(scan_inputs))

    # SIMULATION
    listing = os.path.join(options.work, "scan_out.txt")
    if os.path.exists(listing):
        os.remove(listing)
    compile_command = ["iverilog", "-o", "bench.vvp", "-s", "scan_shift_bench", "scan_shift_bench.v",
                       "cell_wrappers.v", "delayed_flops.v"] + [os.path.abspath(p) for p in files + macros + sources]
    simulation_ok = True
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "bench.vvp"], "simulate.log")):
        try:
            result = subprocess.run(command, cwd=options.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            failures.append(f"{command[0]} timed out after {options.timeout} s")
            simulation_ok = False
            break
        except OSError as error:
            failures.append(f"{command[0]} could not be started: {error}")
            simulation_ok = False
            break
        with open(os.path.join(options.work, log), "w") as out:
            out.write(result.stdout)
        # The flop and clock gate models have specify paths that Icarus declines, and it ignores
        # specify blocks anyway, so that notice alone is let through.
        errors = [line for line in result.stdout.splitlines()
                  if re.search(r"error|warning|unknown module|sorry", line, re.I)
                  and not (line.startswith(CELL_MODELS) and "ifnone with an edge-sensitive path" in line)]
        if result.returncode != 0 or errors:
            failures.append(f"{command[0]} failed (exit {result.returncode}): {' | '.join(errors[:3])}")
            simulation_ok = False
            break
    if simulation_ok:
        with open(listing) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != cycles or any(len(s) != len(scan_inputs) for s in samples):
            failures.append(f"scan_out.txt has {len(samples)} samples, {cycles} were shifted")
            simulation_ok = False

    # RESULTS
    print(f"{'chain':>5} {'order':>6} {'netlist':>8} {'inverted':>8} {'shifted':>8}  result")
    for chain in range(len(scan_inputs)):
        flops, inversions, problem = traced[chain]
        length = len(expected.get(chain, []))
        verdict = "pass"
        shifted = "-"
        if simulation_ok:
            sequence = "".join(sample[len(scan_inputs) - 1 - chain] for sample in samples)
            lag, polarity, problem_sim = follow(sequence, patterns[chain])
            shifted = "-" if lag is None else str(lag)
            if problem_sim:
                found = source_of(sequence, patterns)
                hint = f", it follows scan_in[{found[0]}] after {found[1]} cycles" if found else ""
                failures.append(f"chain {chain}: scan_out[{chain}] {problem_sim}{hint} (simulation)")
            elif lag != length:
                failures.append(f"chain {chain}: scan_out[{chain}] shows the pattern after {lag} cycles, "
                                f"the order file has {length} flops (simulation)")
            elif problem is None and polarity != inversions % 2:
                failures.append(f"chain {chain}: scan_out[{chain}] polarity {polarity}, "
                                f"the netlist has {inversions} inversions (simulation)")
        if any(f.startswith(f"chain {chain}:") for f in failures) or not simulation_ok:
            verdict = "FAIL"
        traced_length = "-" if problem else len(flops)
        inverts = "-" if problem else ("yes" if inversions % 2 else "no")
        print(f"{chain:>5} {length:>6} {traced_length:>8} {inverts:>8} {shifted:>8}  {verdict}")
    for failure in failures:
        print(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        print(f"SCAN SHIFT FAIL {top_name}: {len(failures)} problems, {elapsed:.0f} s")
        return 1
    print(f"SCAN SHIFT PASS {top_name}: {len(scan_inputs)} chains, {cycles} cycles, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"SCAN SHIFT FAIL {error}")
        sys.exit(1)

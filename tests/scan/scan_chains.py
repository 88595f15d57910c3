#!/usr/bin/env python3
# Scan chain checks on a gate-level netlist

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
HEADER = re.compile(r"^chain (\d+) clock (\S+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) length (\d+) inversions (\d+)$")
TOKEN = re.compile(r"""\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|//[^\n]*|/\*.*?\*/|[(){};,.=:#]|\S""", re.S)

# Yosys makes no model of a cell that the Liberty files describe by a state table, so the clock gates
# get this one. The enable latch is open while CLK is low.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

"""


class ParseError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_clock_gates(args):
    names = []
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol\b", body):
                names.append(match.group(1))
    if not names:
        say(f"no clock gate cell found in {' '.join(args.liberty)}")
        return 2
    with open(args.out, "w") as handle:
        handle.write("// Clock gate cell models written by tests/scan/scan_chains.py\n\n")
        for name in sorted(set(names)):
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    say(f"{len(set(names))} clock gate cell models written to {args.out}")
    return 0


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S):
            declared = re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(0))
            outputs[match.group(1)] = set(declared)
    return outputs


def expand_range(text):
    high, _, low = text[1:-1].partition(":")
    high = int(high)
    low = int(low) if low else high
    step = 1 if low >= high else -1
    return list(range(high, low + step, step))


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.physical = set()
        self.pins = {}
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.ranges = {}
        self.top = None
        self.outputs = outputs
        self.tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ParseError(f"expected '{token}' near token {self.position}, found '{found}'")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ParseError(f"expected ',' or '}}' in a concatenation, found '{token}'")
        if token[0].isdigit():
            width, _, _ = token.partition("'")
            return [token] * (int(width) if "'" in token else 1)
        if token in "(),;=":
            raise ParseError(f"expected a net, found '{token}'")
        base = self.name(token)
        if self.peek().startswith("["):
            return [f"{base}[{index}]" for index in expand_range(self.next())]
        if base in self.ranges:
            return [f"{base}[{index}]" for index in self.ranges[base]]
        return [base]

    def parse(self):
        while self.peek() != "module":
            if not self.peek():
                raise ParseError("no module in the netlist")
            self.next()
        self.next()
        self.top = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise ParseError(f"assign of {len(source)} bits to {len(target)} bits")
                for left, right in zip(target, source):
                    self.drivers[left].append(("assign", right))
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.peek().startswith("["):
            bits = expand_range(self.next())
        while True:
            base = self.name(self.next())
            if bits is not None:
                self.ranges[base] = bits
            if kind == "input":
                self.inputs.update([f"{base}[{index}]" for index in bits] if bits is not None else [base])
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ParseError(f"expected ',' or ';' in a declaration, found '{token}'")

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                token = self.next()
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
        inst = self.name(self.next())
        pins = {}
        self.expect("(")
        if cell not in self.outputs:
            if self.peek() != ")":
                raise ParseError(f"instance {inst} is of cell {cell}, which has no model")
            self.physical.add(cell)
        self.cells[inst] = cell
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            if pin in self.outputs.get(cell, ()):
                for bit in bits:
                    self.drivers[bit].append((inst, pin))
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.pins[inst] = pins

    def pin(self, inst, pin):
        bits = self.pins[inst].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def trace(self, net, clock=False):
        """Follow a net back through buffers and inverters, and clock gates on a clock, to its source."""
        inversions = 0
        visited = set()
        while True:
            if net is None:
                return ("open", None, inversions)
            if net[0].isdigit():
                return ("constant", net, inversions)
            if net in self.inputs:
                return ("port", net, inversions)
            if net in visited:
                return ("loop", net, inversions)
            visited.add(net)
            sources = self.drivers.get(net, [])
            if not sources:
                return ("undriven", net, inversions)
            if len(sources) > 1:
                return ("multiple", net, inversions)
            inst, pin = sources[0]
            if inst == "assign":
                net = pin
                continue
            cell = self.cells[inst]
            if BUFFER.match(cell):
                net = self.pin(inst, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin(inst, "A")
            elif clock and CLOCK_GATE.match(cell):
                net = self.pin(inst, "CLK")
            else:
                return ("pin", (inst, pin), inversions)


def describe(source):
    kind, where, _ = source
    if kind == "pin":
        return f"{where[0]}/{where[1]}"
    if kind == "port":
        return f"port {where}"
    return f"{kind} net {where}"


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                chain = int(header.group(1))
                if int(header.group(4)) != chain or int(header.group(6)) != chain:
                    raise ParseError(f"{path}:{number}: ports of chain {chain} are numbered otherwise")
                if chain in chains:
                    raise ParseError(f"{path}:{number}: chain {chain} is listed twice")
                current = {"clock": header.group(2), "scan_in": header.group(3), "scan_out": header.group(5),
                           "length": int(header.group(7)), "inversions": int(header.group(8)), "flops": []}
                chains[chain] = current
            elif current is not None and re.match(r"^\s+\S+$", line):
                current["flops"].append(line.strip())
            else:
                raise ParseError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise ParseError(f"{path} lists no chain")
    return chains


def check_chain(netlist, chain, entry, owner):
    errors = []
    flops = entry["flops"]
    if not flops:
        return ["no flops listed"]
    if entry["length"] != len(flops):
        errors.append(f"length {entry['length']} in the header, {len(flops)} flops listed")
    if entry["clock"] not in netlist.inputs:
        errors.append(f"clock {entry['clock']} is not an input port")

    # Check every flop and its clock and scan enable
    for flop in flops:
        if flop in owner:
            errors.append(f"{flop} is listed in chain {owner[flop]} too")
            continue
        owner[flop] = chain
        cell = netlist.cells.get(flop)
        if cell is None:
            errors.append(f"{flop} is not in the netlist")
            continue
        if not SCAN_FLOP.match(cell):
            errors.append(f"{flop} is a {cell}, not a rising-edge scan flop")
            continue
        clock = netlist.trace(netlist.pin(flop, "CLK"), clock=True)
        if clock[:2] != ("port", entry["clock"]) or clock[2] % 2:
            errors.append(f"{flop} is clocked from {describe(clock)} with {clock[2]} inversions, not from {entry['clock']}")
        enable = netlist.trace(netlist.pin(flop, "SE"))
        if enable[:2] != ("port", "scan_en") or enable[2] % 2:
            errors.append(f"{flop} has its scan enable from {describe(enable)} with {enable[2]} inversions")

    # Follow the links from scan_in to scan_out
    inversions = 0
    previous = ("port", entry["scan_in"])
    for position, flop in enumerate(flops):
        if flop not in netlist.cells:
            break
        source = netlist.trace(netlist.pin(flop, "SI"))
        if source[:2] != previous:
            expected = describe(previous + (0,)) if previous[0] == "port" else f"{previous[1][0]}/QN"
            errors.append(f"flop {position + 1} ({flop}) takes SI from {describe(source)}, not from {expected}")
        inversions += source[2] + 1
        previous = ("pin", (flop, "QN"))
    else:
        sink = netlist.trace(entry["scan_out"])
        if sink[:2] != previous:
            errors.append(f"{entry['scan_out']} is driven from {describe(sink)}, not from {flops[-1]}/QN")
        inversions += sink[2]
        if inversions != entry["inversions"]:
            errors.append(f"{inversions} inversions from {entry['scan_in']} to {entry['scan_out']}, "
                          f"{entry['inversions']} in the list")
    return errors


def check(args):
    try:
        chains = read_chains(args.chains)
    except (OSError, ParseError) as error:
        say(f"chain list: {error}")
        return 2
    say(f"{len(chains)} chains and {sum(len(entry['flops']) for entry in chains.values())} flops listed")

    # Parse the netlist
    say(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, output_pins(args.models))
    except (OSError, ParseError) as error:
        say(f"netlist: {error}")
        return 2
    say(f"netlist {netlist.top}: {len(netlist.cells)} instances, "
        f"{sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))} scan flops")
    ports = netlist.ranges.get("scan_out")
    if not ports:
        say("netlist has no scan_out port")
        return 2

    # Give the cells without pins, such as tap cells, empty models
    with open(args.stubs, "w") as handle:
        handle.write("// Physical cell stubs written by tests/scan/scan_chains.py\n\n")
        for cell in sorted(netlist.physical):
            handle.write(f"module {cell};\nendmodule\n\n")
    if netlist.physical:
        say(f"{len(netlist.physical)} cells without pins get empty models: {' '.join(sorted(netlist.physical))}")

    # Check each chain
    problems = []
    owner = {}
    report = {"ports": len(ports), "chains": {}, "problems": problems}
    for chain in sorted(chains):
        entry = chains[chain]
        errors = check_chain(netlist, chain, entry, owner)
        if chain >= len(ports):
            errors.append(f"the netlist has no scan_in[{chain}]")
        if entry["clock"] not in ("clk", "pclk"):
            errors.append(f"the testbench runs clk and pclk only, not {entry['clock']}")
        report["chains"][chain] = {key: entry[key] for key in ("clock", "length", "inversions")}
        report["chains"][chain]["errors"] = errors
        if errors:
            plural = "s" if len(errors) > 1 else ""
            say(f"chain {chain} on {entry['clock']}, {len(entry['flops'])} flops: {len(errors)} structural error{plural}")
            for error in errors[:args.show]:
                say(f"  {error}")
        else:
            say(f"chain {chain} on {entry['clock']}, {len(entry['flops'])} flops: connected in the listed order")
    for chain in range(len(ports)):
        if chain not in chains:
            problems.append(f"scan_out[{chain}] has no chain in the list")
    loose = sorted(inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and inst not in owner)
    if loose:
        problems.append(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
    for problem in problems:
        say(problem)

    # Write the report and the cycle counts, enough to fill and flush the longest chain of each clock
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    longest = defaultdict(int)
    mask = 0
    for chain, entry in chains.items():
        longest[entry["clock"]] = max(longest[entry["clock"]], entry["length"])
        if entry["clock"] == "pclk" and chain < len(ports):
            mask |= 1 << chain
    with open(args.plusargs, "w") as handle:
        handle.write(f"+clk_cycles={2 * longest['clk'] + args.margin} +pclk_cycles={2 * longest['pclk'] + args.margin} "
                     f"+pclk_chains={mask:x}\n")
    return 0


def read_trace(path):
    streams = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[1].isdigit() or int(fields[1]) != len(streams[fields[0]]):
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
            streams[fields[0]].append((fields[2], fields[3]))
    return streams


def find_lag(outputs, inputs, limit):
    for lag in range(limit):
        for polarity in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - lag] ^ polarity) for cycle in range(lag, len(outputs))):
                return lag, polarity
    return None


def compare(args):
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        streams = read_trace(args.trace)
    except (OSError, ValueError, ParseError) as error:
        say(f"trace: {error}")
        return 2

    passed = 0
    for chain, entry in sorted(report["chains"].items(), key=lambda item: int(item[0])):
        chain = int(chain)
        length = entry["length"]
        polarity = entry["inversions"] % 2
        sense = "inverted" if polarity else "true"
        rows = streams.get(entry["clock"], [])
        if chain >= report["ports"]:
            say(f"chain {chain}: FAIL, the netlist has no scan_out[{chain}]")
            continue
        if len(rows) < 2 * length + args.margin or not rows or len(rows[0][0]) != report["ports"]:
            say(f"chain {chain}: FAIL, trace holds {len(rows)} {entry['clock']} cycles, {2 * length + args.margin} needed")
            continue
        bit = report["ports"] - 1 - chain
        outputs = [row[0][bit] for row in rows]
        inputs = [int(row[1][bit]) for row in rows]

        # Compare every bit that has had time to pass the whole chain
        wrong = sum(outputs[cycle] != str(inputs[cycle - length] ^ polarity) for cycle in range(length, len(rows)))
        checked = len(rows) - length
        structure = entry["errors"]
        if wrong == 0 and not structure:
            passed += 1
            say(f"chain {chain} on {entry['clock']}: pass, {checked} bits out {sense} after {length} cycles")
            continue
        if wrong == 0:
            say(f"chain {chain} on {entry['clock']}: FAIL, shifts {checked} bits {sense} after {length} cycles "
                f"but has {len(structure)} structural error{'s' if len(structure) > 1 else ''}")
            continue
        found = find_lag(outputs, inputs, len(rows) - args.margin)
        if found:
            seen = f"the pattern comes out {'inverted' if found[1] else 'true'} after {found[0]} cycles"
        elif len(set(outputs[length:])) == 1:
            seen = f"scan_out[{chain}] stays at {outputs[-1]}"
        else:
            seen = "no delay of the pattern matches"
        say(f"chain {chain} on {entry['clock']}: FAIL, {wrong} of {checked} bits wrong, expected {sense} after "
            f"{length} cycles, {seen}")

    total = report["ports"]
    if passed == total and passed == len(report["chains"]) and not report["problems"]:
        say(f"{passed} of {total} chains pass")
        return 0
    count = len(report["problems"])
    extra = f", {count} other problem{'s' if count > 1 else ''}" if count else ""
    say(f"FAIL, {passed} of {total} chains pass{extra}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Scan chain checks on a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("clock-gates", help="write models of the clock gate cells of Liberty files")
    gates.add_argument("--out", required=True)
    gates.add_argument("liberty", nargs="+")
    structure = commands.add_parser("check", help="check the chains in the netlist and write the run settings")
    structure.add_argument("--netlist", required=True)
    structure.add_argument("--chains", required=True)
    structure.add_argument("--report", required=True)
    structure.add_argument("--plusargs", required=True)
    structure.add_argument("--stubs", required=True)
    structure.add_argument("--show", type=int, default=5)
    structure.add_argument("--margin", type=int, default=16)
    structure.add_argument("models", nargs="+")
    shift = commands.add_parser("compare", help="compare the shift trace with the chain list")
    shift.add_argument("--report", required=True)
    shift.add_argument("--trace", required=True)
    shift.add_argument("--margin", type=int, default=16)
    args = parser.parse_args()
    command = {"clock-gates": write_clock_gates, "check": check, "compare": compare}[args.command]
    return command(args)


if __name__ == "__main__":
    sys.exit(main())

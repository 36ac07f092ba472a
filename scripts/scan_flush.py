#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OWN_MODELS = [os.path.join(REPOSITORY, "tests", "gate", "flops.v"),
              os.path.join(REPOSITORY, "tests", "models", "ICGx1_ASAP7_75t_R.v"),
              os.path.join(REPOSITORY, "tests", "models", "fakeram_256x64.v"),
              os.path.join(REPOSITORY, "tests", "models", "fakeram_256x128.v")]
KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PERIOD_NS = 10


class NetlistError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens_of(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.wires = set()
        with open(path) as handle:
            text = handle.read()
        statement = []
        for token in tokens_of(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                if statement:
                    raise NetlistError(f"unparsed text before endmodule: {' '.join(statement[:8])}")
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"unparsed text at the end: {' '.join(statement[:8])}")
        if self.module is None or not self.instances:
            raise NetlistError("no module with instances")

        # an instance and a net of one name share a scope, which Verilog forbids and Verilator refuses
        clashes = sorted(name for name in self.instances if name in self.wires or name in self.ports)
        if clashes:
            raise NetlistError(f"{len(clashes)} instances have the name of a net, first {clashes[0]}")

    def statement(self, words):
        keyword = words[0]
        if keyword == "module":
            if self.module is not None:
                raise NetlistError(f"second module {words[1]}: only flat netlists are read")
            self.module = words[1]
        elif keyword in ("input", "output", "inout"):
            width, names = 1, words[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (keyword, width)
        elif keyword in ("wire", "supply0", "supply1"):
            self.wires.update(word for word in words[1:] if word not in (",", "[", "]", ":") and not word.isdigit())
        elif keyword == "assign":
            target, position = self.expression(words, 1)
            if words[position] != "=":
                raise NetlistError(f"unparsed assign: {' '.join(words)}")
            source, position = self.expression(words, position + 1)
            if position != len(words) or len(target) != len(source):
                raise NetlistError(f"unparsed assign: {' '.join(words)}")
            for left, right in zip(target, source):
                self.aliases[left] = right
        else:
            self.instance(words)

    def instance(self, words):
        if len(words) < 3 or words[2] != "(":
            raise NetlistError(f"unparsed statement: {' '.join(words[:8])}")
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError(f"unparsed connection in {name}")
            pin = words[position + 1]
            if words[position + 3] == ")":
                pins[pin] = []
                position += 4
                continue
            nets, position = self.expression(words, position + 3)
            if words[position] != ")":
                raise NetlistError(f"unparsed connection {pin} of {name}")
            pins[pin] = nets
            position += 1
        if position != len(words) - 1:
            raise NetlistError(f"unparsed text after instance {name}")
        self.instances[name] = (master, pins)

    def expression(self, words, position):
        if words[position] == "{":
            nets = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(words, position)
                nets.extend(part)
            return nets, position + 1
        word = words[position]
        if words[position + 1:position + 2] == ["["] and words[position + 3:position + 4] == ["]"]:
            return [f"{word}[{words[position + 2]}]"], position + 4
        if word in self.ports and self.ports[word][1] > 1:
            raise NetlistError(f"whole bus {word} in a connection is not supported")
        return [word], position + 1

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})


# cell models: the kit's combinational models read from $FLOW_HOME at run time,
# with timing blocks and UDPs dropped, and the project's own flops, clock gate and memories

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


def model_sources():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be read")
    sources = {}
    for name in KIT_MODEL_FILES:
        path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", name)
        if not os.path.isfile(path):
            raise NetlistError(f"kit cell models missing: {path}")
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                sources[match.group(1)] = SPECIFY.sub("", match.group(0))
    for path in OWN_MODELS:
        if not os.path.isfile(path):
            raise NetlistError(f"model missing: {path}")
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                sources[match.group(1)] = match.group(0)
    return sources


def write_cell_models(netlist, path, script):
    sources = model_sources()
    text = [f"// generated by {script} for {os.path.basename(netlist.path)}; do not edit\n"]
    outputs = {}
    missing = []
    for master in netlist.masters():
        match = CELL_NAME.match(master)
        if match and EMPTY_CELL.match(master):
            source = f"module {master};\nendmodule\n"
        elif master in sources:
            source = sources[master]
        elif match and f"{match.group(1)}_ASAP7_75t_R" in sources:
            # the kit ships behavioural models for RVT only, and the threshold flavours share the function
            source = re.sub(r"\bmodule\s+\w+", f"module {master}", sources[f"{match.group(1)}_ASAP7_75t_R"], count=1)
        elif match and CLOCK_GATE.match(master) and "ICGx1_ASAP7_75t_R" in sources:
            # every size of the clock gate has the same function
            source = re.sub(r"\bmodule\s+\w+", f"module {master}", sources["ICGx1_ASAP7_75t_R"], count=1)
        else:
            missing.append(master)
            continue
        text.append(source + "\n")
        outputs[master] = set()
        for direction, names in DIRECTION.findall(source):
            if direction == "output":
                outputs[master].update(name.strip() for name in names.split(","))
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return outputs


# chain tracing

def trace_chains(netlist, outputs):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()) and len(nets) == 1:
                drivers[netlist.resolve(nets[0])] = (name, master, pin)

    # walk back from a scan input through buffers and inverters to its source
    def source_of(net):
        inversions = 0
        net = netlist.resolve(net)
        for _ in range(64):
            if netlist.ports.get(net.split("[")[0], ("",))[0] == "input":
                return ("port", net), inversions
            if net not in drivers:
                return ("undriven", net), inversions
            name, master, pin = drivers[net]
            if SCAN_FLOP.match(master):
                return ("flop", name), inversions
            if BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
                inversions += 1 if INVERTER_CELL.match(master) else 0
                net = netlist.resolve(netlist.instances[name][1]["A"][0])
                continue
            return ("cell", f"{name} ({master})"), inversions
        return ("loop", net), inversions

    # clock root of a flop, through buffers, inverters and clock gates
    roots = {}

    def clock_root(net):
        net = netlist.resolve(net)
        path = []
        while net not in roots:
            path.append(net)
            driver = drivers.get(net)
            if netlist.ports.get(net, ("",))[0] == "input":
                roots[net] = net
            elif driver is None or len(path) > 64:
                roots[net] = "none"
            elif BUFFER_CELL.match(driver[1]) or INVERTER_CELL.match(driver[1]):
                net = netlist.resolve(netlist.instances[driver[0]][1]["A"][0])
            elif CLOCK_GATE.match(driver[1]):
                net = netlist.resolve(netlist.instances[driver[0]][1]["CLK"][0])
            else:
                roots[net] = f"{driver[0]} ({driver[1]})"
        for step in path:
            roots[step] = roots[net]
        return roots[net]

    successors = {}
    problems = []
    flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    for name in flops:
        pins = netlist.instances[name][1]
        if not pins.get("SI"):
            problems.append(f"{name}: SI unconnected")
            continue
        source, inversions = source_of(pins["SI"][0])
        if source[0] not in ("port", "flop"):
            problems.append(f"{name}: SI from {source[0]} {source[1]}")
            continue
        if source in successors:
            problems.append(f"{source[1]} feeds the scan input of {successors[source][0]} and {name}")
            continue
        successors[source] = (name, inversions)

    ends = {}
    for port in sorted(netlist.ports):
        if port == "scan_out":
            for index in range(netlist.ports[port][1]):
                ends[index] = source_of(f"scan_out[{index}]")

    chains = []
    chained = set()
    for index in sorted(ends):
        chain = {"index": index, "clock": "none", "flops": [], "inversions": 0, "problem": None}
        node = ("port", f"scan_in[{index}]")
        while node in successors:
            name, inversions = successors[node]
            if name in chained:
                chain["problem"] = f"loops back at {name}"
                break
            chained.add(name)
            chain["flops"].append(name)
            chain["inversions"] += inversions + 1
            node = ("flop", name)
        clocks = {clock_root(netlist.instances[name][1]["CLK"][0]) for name in chain["flops"]}
        if len(clocks) == 1:
            chain["clock"] = clocks.pop()
        elif clocks:
            chain["clock"] = "mixed"
            chain["problem"] = chain["problem"] or f"flops on clocks {', '.join(sorted(clocks))}"
        end, inversions = ends[index]
        if chain["problem"] is None:
            if not chain["flops"]:
                chain["problem"] = "no flop behind scan_in"
            elif end != ("flop", chain["flops"][-1]):
                chain["problem"] = f"scan_out[{index}] is driven from {end[0]} {end[1]}, not the chain's last flop"
        chain["inversions"] += inversions
        chains.append(chain)
    unchained = [name for name in flops if name not in chained]
    return chains, problems, unchained


# shift pattern: 0011 over the longest chain, so every flop is flushed, then a marker word
# that differs per chain, so a shortened, lengthened, inverted or crossed chain is seen

def chain_pattern(index, longest, cycles):
    marker = (0xa5c3 ^ (index * 0x0f01)) & 0xffff
    bits = [(position >> 1) & 1 for position in range(longest)]
    bits += [(marker >> (15 - position)) & 1 for position in range(16)]
    bits += [1 - bit for bit in bits[-16:]]
    while len(bits) < cycles:
        bits.append((len(bits) >> 1) & 1)
    return bits[:cycles]


TESTBENCH = """`timescale 1ns/1ps
// generated by {script}; do not edit
module scan_flush_tb;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  reg [15:0] pattern [0:{last}];
  wire [15:0] scan_out;
  integer cycle;
  integer trace;

  ldm_demapper dut (
{connections}
  );

  always #{half} core_clk = ~core_clk;
  always #{half} ring_clk = ~ring_clk;

  initial begin
    $readmemb("{pattern_file}", pattern);
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_in = pattern[cycle];
      @(posedge core_clk);
      #{sample};
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def port_connections(netlist, values):
    lines = []
    for port in sorted(netlist.ports):
        direction, width = netlist.ports[port]
        if direction == "output":
            lines.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in values:
            lines.append(f"    .{port}({values[port]})")
        else:
            lines.append(f"    .{port}({width}'d0)")
    return ",\n".join(lines)


def run(command, log, timeout, what):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{what} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise NetlistError(f"{what} failed with exit code {result.returncode} (log {log}):\n" + "\n".join(tail))
    return time.monotonic() - start


def simulate(simulator, work, sources, top, threads, timeout):
    if simulator == "icarus":
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise NetlistError(f"{tool} not found")
        binary = os.path.join(work, f"{top}.vvp")
        build = run(["iverilog", "-g2012", "-o", binary, "-s", top] + sources,
                    os.path.join(work, "build.log"), timeout, "iverilog")
        simulation = run(["vvp", "-n", binary], os.path.join(work, "run.log"), timeout, "vvp")
    else:
        if shutil.which("verilator") is None:
            raise NetlistError("verilator not found")
        objects = os.path.join(work, "obj")
        build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--timescale", "1ns/1ps", "--top-module", top, "-j", str(threads),
                     "--build-jobs", str(threads), "-Mdir", objects, "-o", top] + sources,
                    os.path.join(work, "build.log"), timeout, "verilator")
        simulation = run([os.path.join(objects, top)], os.path.join(work, "run.log"), timeout, "simulation")
    return build, simulation


# fault injection on a copy of the netlist, to see the check fail

def inject(netlist_path, kind, chains, work):
    with open(netlist_path) as handle:
        text = handle.read()
    chain = chains[3]
    if kind == "scan-enable":
        victim = chain["flops"][len(chain["flops"]) // 2]
        what = f"SE of {victim} (chain 3) tied low"
    else:
        victim = chain["flops"][len(chain["flops"]) // 3]
        what = f"SI of {victim} (chain 3) cut"
    header = re.compile(r"(\b\w+\s+" + re.escape(victim) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if match is None:
        raise NetlistError(f"cannot find {victim} for the fault")
    body = match.group(2)
    if kind == "scan-enable":
        body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    else:
        body = re.sub(r"\.SI\([^)]*\)", ".SI()", body)
    copy = os.path.join(work, "faulty_" + os.path.basename(netlist_path))
    with open(copy, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    return copy, what


def expected_stream(pattern, length, inverting, cycles):
    return [None if cycle < length - 1 else pattern[cycle - length + 1] ^ inverting for cycle in range(cycles)]


def explain(observed, pattern, cycles):
    known = [value for value in observed if value in "01"]
    if not known:
        return "only X or Z"
    if len(set(known)) == 1:
        return f"stuck at {known[0]}"
    for length in range(1, cycles):
        for inverting in (0, 1):
            if all(value not in "01" or int(value) == pattern[cycle - length + 1] ^ inverting
                   for cycle, value in enumerate(observed) if cycle >= length - 1):
                return f"shifts like a chain of {length} {'inverting' if inverting else 'non-inverting'}"
    return "matches no chain length"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--work", default="build/gate_sim/scan_flush")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--inject", choices=("scan-enable", "cut-link"),
                        help="run on a copy of the netlist with this fault, which must fail")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        os.makedirs(arguments.work, exist_ok=True)
        netlist_path = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist_path):
            raise NetlistError(f"netlist {netlist_path} not found")
        netlist = Netlist(netlist_path)
        models = os.path.join(arguments.work, "cells.v")
        outputs = write_cell_models(netlist, models, "scripts/scan_flush.py")
        chains, problems, unchained = trace_chains(netlist, outputs)

        if arguments.inject:
            netlist_path, what = inject(netlist_path, arguments.inject, chains, arguments.work)
            print(f"fault: {what}")
            netlist = Netlist(netlist_path)
            chains, problems, unchained = trace_chains(netlist, outputs)
        if len(chains) != 16:
            raise NetlistError(f"{len(chains)} scan outputs in the netlist, 16 expected")
        for chain in chains:
            expected = "core_clk" if chain["index"] < 15 else "ring_clk"
            if chain["clock"] != expected and chain["problem"] is None:
                chain["problem"] = f"on {chain['clock']}, {expected} expected"
        parse_time = time.monotonic() - start

        longest = max(len(chain["flops"]) for chain in chains)
        cycles = 2 * longest + 40
        patterns = [chain_pattern(chain["index"], longest, cycles) for chain in chains]
        pattern_file = os.path.join(arguments.work, "pattern.txt")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(16))) + "\n")
        trace_file = os.path.join(arguments.work, "scan_out.txt")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        connections = port_connections(netlist, {"core_clk": "core_clk", "ring_clk": "ring_clk",
                                                 "scan_en": "1'b1", "scan_in": "scan_in",
                                                 "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
                                                 "m_llr_core_tready": "1'b1", "m_llr_enh_tready": "1'b1"})
        testbench = os.path.join(arguments.work, "scan_flush_tb.v")
        with open(testbench, "w") as handle:
            handle.write(TESTBENCH.format(script="scripts/scan_flush.py", last=cycles - 1,
                                          connections=connections, half=PERIOD_NS // 2,
                                          sample=PERIOD_NS // 2 - 1,
                                          pattern_file=os.path.abspath(pattern_file),
                                          trace_file=os.path.abspath(trace_file)))
        build_time, run_time = simulate(arguments.simulator, arguments.work,
                                        [testbench, models, netlist_path], "scan_flush_tb",
                                        arguments.threads, arguments.timeout)
        if not os.path.isfile(trace_file):
            raise NetlistError("the simulation wrote no scan output trace")
        with open(trace_file) as handle:
            trace = [line.strip() for line in handle if line.strip()]
        if len(trace) != cycles or any(len(line) != 16 for line in trace):
            raise NetlistError(f"scan output trace has {len(trace)} lines, {cycles} expected")
    except NetlistError as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL")
        return 1

    failed = bool(problems or unchained)
    for problem in problems[:20]:
        print(f"link: {problem}")
    if unchained:
        print(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'inverting':<9}  result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        inverting = chain["inversions"] % 2
        observed = [line[15 - index] for line in trace]
        note = chain["problem"]
        if note is None:
            expected = expected_stream(patterns[index], length, inverting, cycles)
            misses = [cycle for cycle in range(cycles) if expected[cycle] is not None
                      and observed[cycle] != str(expected[cycle])]
            if misses:
                note = (f"{len(misses)} of {cycles - length + 1} bits differ from cycle {misses[0]}, "
                        + explain(observed, patterns[index], cycles))
        failed |= note is not None
        print(f"{index:>5}  {chain['clock']:<8}  {length:>6}  {'yes' if inverting else 'no':<9}  "
              f"{'FAIL ' + note if note else 'PASS'}")
    print(f"{cycles} shift cycles at {PERIOD_NS} ns with {arguments.simulator}: parse and trace "
          f"{parse_time:.0f} s, build {build_time:.0f} s, run {run_time:.0f} s")
    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

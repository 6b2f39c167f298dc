#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Chains 0 to 3 shift on rx_clk0 to rx_clk3, chain 4 on ring_clk and chains 5 to 15 on core_clk.
CHAIN_CLOCKS = [f"rx_clk{lane}" for lane in range(4)] + ["ring_clk"] + ["core_clk"] * 11
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PERIOD_NS = 10

# NETLIST READING
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
CONSTANT = re.compile(r"\d*'[bh][0-9a-fxz]+", re.I)


def net_name(text):
    text = text.strip()
    return text[1:].split()[0] if text.startswith("\\") else text


# Escaped names end at white space and may hold any other character, so the text is walked by hand.
def split_outside_names(text, separators):
    parts = []
    current = ""
    escaped = False
    depth = 0
    for character in text:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character in separators and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += character
    parts.append(current)
    return parts


def pin_connections(text):
    pins = {}
    for part in split_outside_names(text, ","):
        match = PIN.search(part)
        if not match:
            continue
        expression = part[match.end():part.rindex(")")].strip()
        if expression.startswith("{"):
            items = split_outside_names(expression[1:-1], ",")
        elif expression:
            items = [expression]
        else:
            items = []
        pins[match.group(1)] = [net_name(item) for item in items]
    return pins


class Netlist:
    def __init__(self, verilog, lefs):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.directions = {}
        for lef in lefs:
            self.read_lef(lef)
        self.read_verilog(verilog)
        self.drivers = {}
        for port in self.inputs:
            self.drivers.setdefault(self.root(port), []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                if self.directions.get((master, pin)) == "OUTPUT":
                    for net in nets:
                        self.drivers.setdefault(self.root(net), []).append(("cell", name))

    def read_lef(self, path):
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                self.directions[(macro, pin)] = words[1]

    def read_verilog(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        start = text.index(";", text.index("module ")) + 1
        for statement in split_outside_names(text[start:text.rindex("endmodule")], ";"):
            statement = statement.strip()
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind not in ("input", "output"):
                    continue
                bits = []
                for name in (net_name(name) for name in names.split(",")):
                    if high is None:
                        bits.append(name)
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        bits += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            assignment = ASSIGN.match(statement)
            if assignment:
                target, source = (net_name(part) for part in assignment.groups())
                self.alias[target] = source
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, pins = instance.groups()
                self.instances[net_name(name)] = (master, pin_connections(pins))

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Returns (kind, name): a port, a cell, a constant, or no single driver.
    def driver(self, net):
        net = self.root(net)
        if CONSTANT.fullmatch(net):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "multiply driven", net)
        return found[0]

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None


class TraceError(Exception):
    pass


# CLOCK SOURCE
# Returns the clock port behind a pin and the number of inversions on the way.
def clock_source(netlist, net, cache):
    path = []
    inversions = 0
    while True:
        if net in cache:
            port, tail = cache[net]
            inversions += tail
            break
        path.append((net, inversions))
        kind, name = netlist.driver(net)
        if kind == "port":
            port = name
            break
        if kind != "cell":
            raise TraceError(f"clock net {net} is {kind}")
        master = netlist.master(name)
        if BUFFER.match(master):
            net = netlist.net(name, "A")
        elif INVERTER.match(master):
            net = netlist.net(name, "A")
            inversions += 1
        elif CLOCK_GATE.match(master):
            net = netlist.net(name, "CLK")
        else:
            raise TraceError(f"clock net {net} is driven by {master} {name}")
    for step, before in path:
        cache[step] = (port, inversions - before)
    return port, inversions


# CHAINS
# Each chain is followed back from its scan_out through buffers, inverters and flops to a scan_in.
def trace_chain(netlist, chain, clock_cache):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    buffers = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"loop at net {net}")
        seen.add(net)
        kind, name = netlist.driver(net)
        if kind == "port":
            if name != f"scan_in[{chain}]":
                raise TraceError(f"reaches {name}, not scan_in[{chain}]")
            break
        if kind != "cell":
            raise TraceError(f"link {net} is {kind}")
        master = netlist.master(name)
        if SCAN_FLOP.match(master):
            flops.append(name)
            inversions += 1
            net = netlist.net(name, "SI")
        elif BUFFER.match(master):
            buffers += 1
            net = netlist.net(name, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = netlist.net(name, "A")
        else:
            raise TraceError(f"link passes through {master} {name}")
        if net is None:
            raise TraceError(f"{name} has an open input")
    flops.reverse()
    if not flops:
        raise TraceError("holds no flop")

    clocks = set()
    rising = []
    for flop in flops:
        port, clock_inversions = clock_source(netlist, netlist.net(flop, "CLK"), clock_cache)
        clocks.add(port)
        rising.append(netlist.master(flop).startswith("SDFH") != (clock_inversions % 2 == 1))
    if clocks != {CHAIN_CLOCKS[chain]}:
        raise TraceError(f"clocked by {', '.join(sorted(clocks))}, not {CHAIN_CLOCKS[chain]}")

    # A falling-edge flop behind a rising-edge one takes its bit in the same cycle.
    same_cycle = sum(1 for first, second in zip(rising, rising[1:]) if first and not second)
    return {
        "flops": flops,
        "falling": rising.count(False),
        "buffers": buffers,
        "inverting": inversions % 2 == 1,
        "shift": len(flops) - same_cycle,
    }


# BENCH
def write_bench(path, netlist, chains, source):
    longest = max(chain["shift"] for chain in chains)
    single = longest + 16
    random = longest + 16
    cycles = single + random + longest + 1
    clocks = sorted(set(CHAIN_CLOCKS))

    connections = []
    for port in sorted({re.sub(r"\[\d+\]$", "", bit) for bit in netlist.inputs + netlist.outputs}):
        if port in clocks:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n") or re.search(r"rst_n\d$", port):
            value = "1'b1"
        elif any(bit == port or bit.startswith(port + "[") for bit in netlist.inputs):
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    ports = ",\n".join(connections)

    text = f"""// Written by scripts/scan_shift.py from {source}.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int SINGLE = {single};
  localparam int RANDOM = {random};
  localparam int FLOPS [CHAINS] = {table(chain["length"] for chain in chains)};
  localparam int SHIFT [CHAINS] = {table(chain["shift"] for chain in chains)};
  localparam bit INVERT [CHAINS] = {table(int(chain["inverting"]) for chain in chains)};
  localparam string CLOCK [CHAINS] = {table(f'"{chain["clock"]:<8}"' for chain in chains)};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  int arrival [CHAINS];
  int failed = 0;

  saury_ttd dut (
{ports}
  );

  // Every clock pin runs at the shift period, rising at 5 ns and falling at 10 ns.
  always #{PERIOD_NS / 2} clock = ~clock;

  // PATTERN
  // A single one followed by zeros measures each chain, then a pseudo-random run of its own in
  // each chain, then zeros to shift the run out.
  initial begin
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < SINGLE) begin
          sent[cycle][chain] = cycle == 0;
        end else if (cycle < SINGLE + RANDOM) begin
          state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
          sent[cycle][chain] = state[chain][0];
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // Each cycle samples scan_out and then drives scan_in while every clock is low.
  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
    end
    #{PERIOD_NS / 4};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && (scan_out[chain] ^ INVERT[chain]) === 1'b1) begin
          arrival[chain] = cycle;
        end
        if (cycle >= SHIFT[chain]) begin
          expected = sent[cycle - SHIFT[chain]][chain] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = sent[cycle];
      #{PERIOD_NS};
    end

    // REPORT
    $display("chain  clock     flops  shift  polarity       arrived  compared  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || arrival[chain] != SHIFT[chain]) begin
        failed++;
      end
      $display("%5d  %s  %5d  %5d  %s  %7d  %8d  %6d  %s", chain, CLOCK[chain], FLOPS[chain], SHIFT[chain],
               INVERT[chain] ? "inverting    " : "non-inverting", arrival[chain], compared[chain], errors[chain],
               errors[chain] == 0 && arrival[chain] == SHIFT[chain] ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their shift bench.")
    parser.add_argument("netlist")
    parser.add_argument("output", help="folder for the chain list, the report and the bench")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist, arguments.lef)

    chains = []
    problems = []
    clock_cache = {}
    for chain in range(len(CHAIN_CLOCKS)):
        try:
            found = trace_chain(netlist, chain, clock_cache)
        except TraceError as error:
            problems.append(f"chain {chain}: {error}, so its length is unknown")
            continue
        found.update(chain=chain, clock=CHAIN_CLOCKS[chain], length=len(found["flops"]))
        chains.append(found)

    # Every scan flop must sit on exactly one chain.
    members = {}
    for chain in chains:
        for flop in chain["flops"]:
            members.setdefault(flop, []).append(chain["chain"])
    # Spare flops (prefix spare_) stand beside the chains: none may be on one, and they are left out of
    # the count of flops that must be.
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    spares = [name for name in scan_flops if name.lstrip("\\").startswith(SPARE_PREFIX)]
    scan_flops = [name for name in scan_flops if name not in spares]
    outside = [name for name in scan_flops if name not in members]
    repeated = [name for name, owners in members.items() if len(owners) > 1]
    for name in spares:
        if name in members:
            problems.append(f"chain {members[name][0]} reaches the spare flop {name}")
    if outside and not problems:
        problems.append(f"{len(outside)} scan flops are on no chain, such as {outside[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops are on several chains, such as {repeated[0]}")

    lines = [f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'falling':>7}  {'buffers':>7}  {'shift':>5}  polarity"]
    for chain in chains:
        lines.append(f"{chain['chain']:>5}  {chain['clock']:<8}  {chain['length']:>5}  {chain['falling']:>7}  "
                     f"{chain['buffers']:>7}  {chain['shift']:>5}  "
                     f"{'inverting' if chain['inverting'] else 'non-inverting'}")
    lines.append(f"{len(scan_flops)} scan flops in {arguments.netlist}, and {len(spares)} spare flops, which belong on no chain")
    lines += problems
    lines.append(f"scan chain trace: {'FAIL' if problems else 'PASS'}")
    (output / "scan_chains.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The chain list and the bench are written only for a netlist whose chains all trace.
    listing = output / "chains.txt"
    bench = output / "scan_shift_tb.sv"
    if problems:
        listing.unlink(missing_ok=True)
        bench.unlink(missing_ok=True)
        sys.exit(1)
    write_bench(bench, netlist, chains, arguments.netlist)
    listing.write_text("".join(f"{chain['chain']} {position} {flop}\n"
                               for chain in chains for position, flop in enumerate(chain["flops"])))


if __name__ == "__main__":
    main()

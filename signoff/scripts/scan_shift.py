#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

NAME = "scan_shift"
CHAIN_LIMIT = 320
PERIOD_NS = 10
PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_MODELS = f"{PLATFORM}/verilog/stdcell"
FLAVOURS = ["L", "SL", "R"]

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--odb", help="placed or final database")
source.add_argument("--netlist", help="a netlist instead of a database")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--design", default="design.json")
parser.add_argument("--macro-model", default="tb/models/fakeram_256x128.sv")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
problems = []


def fail(reason):
    for problem in problems:
        print(f"problem: {problem}")
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, log, timeout=arguments.timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log})")
    return open(log).read()


# NETLIST
if arguments.odb:
    if not os.path.exists(arguments.odb):
        fail(f"no database {arguments.odb}")
    netlist_path = os.path.join(arguments.out, "netlist.v")
    script = os.path.join(arguments.out, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {arguments.odb}\nwrite_verilog {netlist_path}\n")
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    run(["openroad", "-no_splash", "-exit", "-threads", "2", script], os.path.join(arguments.out, "write_netlist.log"))
    print(f"note: netlist written from {arguments.odb}")
else:
    netlist_path = arguments.netlist
if not os.path.exists(netlist_path):
    fail(f"no netlist {netlist_path}")
netlist = open(netlist_path).read()

# CELL MODELS
# The PDK models only the RVT cells, so each is copied under the LVT and SLVT
# names too. The UDPs are guarded by ifdefs, so the copies share them.
# The models have no delays, so a flop on a deep clock branch could see the
# new value of its neighbour at the same edge. The scan flops therefore get
# 100 ps from clock to QN in the copies.
library = os.path.join(arguments.out, "cells")
os.makedirs(library, exist_ok=True)
model_files = []
delayed = 0
for name in sorted(os.listdir(CELL_MODELS)) if os.path.isdir(CELL_MODELS) else []:
    if not (name.startswith("asap7sc7p5t_") or name == "empty.v"):
        continue
    text = open(os.path.join(CELL_MODELS, name)).read()
    text, count = re.subn(r"(module SDFH\w+ .*?)buf \(QN, int_fwire_IQN\);", r"\1buf #0.1 (QN, int_fwire_IQN);",
                          text, flags=re.S)
    delayed += count
    for flavour in FLAVOURS:
        path = os.path.join(library, f"{flavour}_{name}")
        with open(path, "w") as copy:
            copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        model_files.append(path)
if not model_files:
    fail(f"no cell models in {CELL_MODELS}")
if not delayed:
    fail(f"no SDFH model in {CELL_MODELS} has the QN buffer that takes the clock-to-QN delay")
if not os.path.exists(arguments.macro_model):
    fail(f"no macro model {arguments.macro_model}")
model_files.append(arguments.macro_model)

outputs = defaultdict(set)
for path in model_files:
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", open(path).read(), re.S | re.M):
        for names in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
            outputs[module].update(name.strip() for name in names.split(","))
        outputs[module].update(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body))

# PARSING
header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*)^endmodule", netlist, re.S | re.M)
if not header:
    fail(f"no module in {netlist_path}")
top, body = header.group(1), header.group(3)
port_direction = {}
port_bits = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in (part.strip() for part in names.split(",")):
        port_direction[name] = direction
        if width:
            high, low = map(int, width[1:-1].split(":"))
            port_bits[name] = (high, low)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


instances = {}
statement = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
for cell, name, pins in statement.findall(body):
    if cell in ("input", "output", "wire", "assign"):
        continue
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
        if net.strip():
            connections[pin] = net_name(net)
    instances[net_name(name)] = (cell, connections)
aliases = {}
for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
    aliases[net_name(left)] = net_name(right)
if not instances:
    fail(f"no instances in {netlist_path}")
unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs})
if unknown:
    fail(f"no cell model for {', '.join(unknown[:5])}")


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


drivers = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        if pin in outputs[cell]:
            drivers[resolve(net)] = (name, pin)
for port, direction in port_direction.items():
    if direction == "input":
        bits = port_bits.get(port)
        for bit in ([f"{port}[{index}]" for index in range(bits[1], bits[0] + 1)] if bits else [port]):
            drivers[resolve(bit)] = ("port", bit)

if "scan_in" not in port_bits or "scan_out" not in port_bits:
    fail("the netlist has no scan_in and scan_out buses")
chain_count = port_bits["scan_in"][0] + 1


# TRACING
# Buffers pass a signal on and inverters flip it; any other driver ends the trace.
def trace(net, through_gates=False):
    inversions = 0
    for _ in range(256):
        net = resolve(net)
        if net not in drivers:
            return ("undriven", net), inversions
        name, pin = drivers[net]
        if name == "port":
            return ("port", pin), inversions
        cell, connections = instances[name]
        if re.match(r"(BUF|HB)", cell) and "A" in connections:
            net = connections["A"]
        elif re.match(r"(CK)?INV", cell) and "A" in connections:
            net = connections["A"]
            inversions += 1
        elif through_gates and cell.startswith("ICG") and "CLK" in connections:
            net = connections["CLK"]
        else:
            return ("cell", name, pin), inversions
    return ("loop", net), inversions


def describe(origin):
    if origin[0] == "cell":
        return f"{instances[origin[1]][0]} {origin[1]}/{origin[2]}"
    return f"{origin[0]} {origin[1]}"


flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDFH"))
if not flops:
    fail("no scan flops in the netlist")
plain = sorted(name for name, (cell, _) in instances.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", cell))
if plain:
    problems.append(f"{len(plain)} registers are not scan flops ({plain[0]})")
clock_of = {}
feeds = defaultdict(list)
for flop in flops:
    connections = instances[flop][1]
    clock, _ = trace(connections.get("CLK", ""), through_gates=True)
    clock_of[flop] = clock[1] if clock[0] == "port" else describe(clock)
    enable, inverted = trace(connections.get("SE", ""))
    if enable != ("port", "scan_en") or inverted % 2:
        problems.append(f"{flop}: SE comes from {describe(enable)}, not scan_en")
    origin, inverted = trace(connections.get("SI", ""))
    if origin[0] == "cell" and origin[2] == "QN" and instances[origin[1]][0].startswith("SDFH"):
        feeds[("flop", origin[1])].append((flop, inverted))
    elif origin[0] == "port" and origin[1].startswith("scan_in["):
        feeds[("port", origin[1])].append((flop, inverted))
    else:
        problems.append(f"{flop}: SI comes from {describe(origin)}, so the chain is broken")

# SYNCHRONIZERS
# The RTL is read with scrb_sync as a black box, so that its instances keep
# their paths. The first stage of scrb_sync is its capture register.
try:
    design = json.load(open(arguments.design))
    rtl = " ".join(design["files"])
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the RTL list from {arguments.design} ({error})")
sync_script = os.path.join(arguments.out, "synchronizers.ys")
sync_list = os.path.join(arguments.out, "synchronizers.txt")
with open(sync_script, "w") as script:
    script.write(f"read_liberty -lib {PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib\n")
    script.write(f"read_liberty -lib {PLATFORM}/lib/NLDM/fakeram_256x128.lib\n")
    script.write(f"read_slang --top scrb --blackboxed-module scrb_sync {rtl}\n")
    script.write(f"tee -q -o {sync_list} select -list t:scrb_sync\n")
if os.path.exists(sync_list):
    os.remove(sync_list)
run(["yosys", "-q", "-s", sync_script], os.path.join(arguments.out, "synchronizers.log"))
synchronizers = [line.split("/", 1)[1].strip() for line in open(sync_list) if "/" in line]
if not synchronizers:
    fail("the RTL has no scrb_sync instance")
first_stages = set()
for path in synchronizers:
    stages = [flop for flop in flops if flop.startswith(path + ".capture")]
    if len(stages) != 1:
        problems.append(f"synchronizer {path} has {len(stages)} capture flops in the netlist, not 1")
    first_stages.update(stages)

# CHAINS
ring_chains = None
for line in open(arguments.config):
    found = re.match(r"\s*export\s+SCAN_RING_CHAINS\s*[:?]?=\s*(\d+)", line)
    if found:
        ring_chains = int(found.group(1))
if ring_chains is None:
    fail(f"SCAN_RING_CHAINS is not set in {arguments.config}")

chains = []
placed = set()
for index in range(chain_count):
    domain = "ring_clk" if index >= chain_count - ring_chains else "core_clk"
    chain = []
    inversions = 0
    node = ("port", f"scan_in[{index}]")
    while True:
        following = feeds.get(node, [])
        if len(following) > 1:
            problems.append(f"chain {index}: {node[1]} feeds {len(following)} scan inputs")
        if not following or following[0][0] in placed:
            break
        flop, inverted = following[0]
        chain.append(flop)
        placed.add(flop)
        inversions += inverted + 1
        node = ("flop", flop)
    end, inverted = trace(f"scan_out[{index}]")
    inversions += inverted
    last = ("cell", chain[-1], "QN") if chain else ("port", f"scan_in[{index}]")
    if not chain:
        problems.append(f"chain {index}: scan_in[{index}] reaches no scan flop")
    elif end != last:
        problems.append(f"chain {index}: scan_out[{index}] comes from {describe(end)}, "
                        f"not from the last flop {chain[-1]}")
    if len(chain) > CHAIN_LIMIT:
        problems.append(f"chain {index}: {len(chain)} flops, more than {CHAIN_LIMIT}")
    strangers = [flop for flop in chain if clock_of[flop] != domain]
    if strangers:
        problems.append(f"chain {index} is a {domain} chain and holds {len(strangers)} flops on "
                        f"{clock_of[strangers[0]]} ({strangers[0]})")
    if chain and chain[-1] in first_stages:
        problems.append(f"chain {index}: ends on the synchronizer first stage {chain[-1]}")
    chains.append({"flops": chain, "inversions": inversions % 2})
lost = [flop for flop in flops if flop not in placed]
if lost:
    problems.append(f"{len(lost)} scan flops are on no chain ({lost[0]})")

# SIMULATION
longest = max(len(chain["flops"]) for chain in chains)
cycles = longest + 40
ties = []
for port, direction in sorted(port_direction.items()):
    if direction != "input":
        continue
    if port in ("core_clk", "ring_clk"):
        ties.append(f"    .{port}(clock)")
    elif port == "scan_en" or port.endswith("_rst_n"):
        ties.append(f"    .{port}(1'b1)")
    elif port == "scan_in":
        ties.append(f"    .{port}(scan_in)")
    else:
        ties.append(f"    .{port}('0)")
ties.append("    .scan_out(scan_out)")
port_list = ",\n".join(ties)
bench = os.path.join(arguments.out, "shift_tb.sv")
with open(bench, "w") as text:
    text.write(f"""`timescale 1ns/1ps
module shift_tb;
  logic clock = 1'b0;
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;

  {top} dut (
{port_list}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {chain_count}; chain++) begin
        scan_in[chain] = $urandom_range(0, 1);
      end
      #{PERIOD_NS / 2 - 1} $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #{PERIOD_NS / 2 + 1};
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")

compiled = os.path.join(arguments.out, "shift.vvp")
run(["iverilog", "-g2012", "-o", compiled, "-s", "shift_tb", bench, netlist_path] + model_files,
    os.path.join(arguments.out, "compile.log"))
log = run(["vvp", "-n", compiled], os.path.join(arguments.out, "shift.log"))
samples = re.findall(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)$", log, re.M)
if len(samples) != cycles or "SHIFT DONE" not in log:
    fail(f"the simulation printed {len(samples)} of {cycles} cycles")

for index, chain in enumerate(chains):
    bit = chain_count - 1 - index
    given = [sample[1][bit] for sample in samples]
    seen = [sample[2][bit] for sample in samples]
    if set(given) - set("01"):
        fail(f"the bench drove an unknown value on scan_in[{index}]")
    measured = None
    for delay in range(0, cycles - 32):
        for flip in "01":
            expected = [value if flip == "0" else "1" if value == "0" else "0" for value in given[:cycles - delay]]
            if seen[delay:] == expected:
                measured = (delay, int(flip))
        if measured:
            break
    traced = (len(chain["flops"]), chain["inversions"])
    if measured is None:
        problems.append(f"chain {index}: scan_out[{index}] never repeats the pattern on scan_in[{index}]")
    elif measured != traced:
        problems.append(f"chain {index}: the pattern comes out after {measured[0]} cycles "
                        f"{'inverted' if measured[1] else 'as sent'}, the netlist gives {traced[0]} flops "
                        f"{'inverted' if traced[1] else 'as sent'}")

# VERDICT
lengths = [len(chain["flops"]) for chain in chains]
print(f"FIGURE scan_chains {chain_count}")
print(f"FIGURE scan_flops {len(flops)}")
print(f"FIGURE scan_chain_longest {max(lengths)}")
print(f"FIGURE scan_chain_shortest {min(lengths)}")
print(f"FIGURE scan_shift_cycles {cycles}")
if problems:
    fail(f"{len(problems)} problems in the scan chains, the first: {problems[0]}")
print(f"PASS {NAME}")

# ==========================================================================
# scan_shift.py : scan shift simulation through every chain
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--label", default="")
parser.add_argument("--work", required=True)
parser.add_argument("--margin", type=int, default=16)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--states", type=int, choices=(2, 4), default=2)
parser.add_argument("--cells", nargs="+", default=[])
parser.add_argument("--block")
arguments = parser.parse_args()

script_dir = os.path.dirname(os.path.abspath(__file__))
label = arguments.top + (" (%s)" % arguments.label if arguments.label else "")
check = "own-scan4" if arguments.states == 4 else "own-scan"
four_state = arguments.states == 4

FLOP      = re.compile(r"SDF")
BUFFER    = re.compile(r"(BUF|HB)")
INVERTER  = re.compile(r"INV")
LATCH     = re.compile(r"(DLL|DHL)")
CLOCK_IN  = {"A", "CLK"}


def fail(reason):
    print("FAIL %s %s: %s" % (check, label, reason))
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s ran past %d s, see %s" % (command[0], timeout, log))
    if result.returncode:
        fail("%s stopped (exit %d), see %s" % (command[0], result.returncode, log))


for path in arguments.netlist + arguments.liberty + arguments.model + arguments.cells:
    if not os.path.isfile(path):
        fail("missing input %s" % path)
if four_state and not arguments.cells:
    fail("no Verilog cell models for four states")
os.makedirs(arguments.work, exist_ok=True)

# --------------------------------------------------------------------------
# Cell models from the Liberty
# --------------------------------------------------------------------------

cell_models = os.path.join(arguments.work, "cell_models.v")
clock_gates = os.path.join(arguments.work, "clock_gates.v")
script = os.path.join(arguments.work, "cell_models.ys")
with open(script, "w") as handle:
    for path in arguments.liberty:
        handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path)
    handle.write("write_verilog -noattr %s\n" % cell_models)
run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "cell_models.log"), 600)
run([sys.executable, os.path.join(script_dir, "liberty_icg.py"), clock_gates] + arguments.liberty,
    os.path.join(arguments.work, "clock_gates.log"), 600)

# --------------------------------------------------------------------------
# Flat netlist
# --------------------------------------------------------------------------

flat = os.path.join(arguments.work, "flat.json")
script = os.path.join(arguments.work, "flatten.ys")
with open(script, "w") as handle:
    handle.write("read_verilog -lib %s %s\n" % (cell_models, clock_gates))
    for path in arguments.model:
        handle.write("read_verilog -sv -lib %s\n" % path)
    for path in arguments.netlist:
        handle.write("read_verilog %s\n" % path)
    handle.write("hierarchy -check -top %s\n" % arguments.top)
    handle.write("flatten\n")
    handle.write("write_json %s\n" % flat)
run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "flatten.log"), 1800)

with open(flat) as handle:
    module = json.load(handle)["modules"][arguments.top]

loads = defaultdict(list)
drivers = {}
for name, cell in module["cells"].items():
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"].get(port)
        for bit in bits:
            if direction == "output":
                drivers[bit] = (name, port)
            else:
                loads[bit].append((name, port))

port_of_bit = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_of_bit[bit] = (name, index)


def output_bit(name, port):
    bits = module["cells"][name]["connections"].get(port, [])
    return bits[0] if len(bits) == 1 else None


def cell_type(name):
    return module["cells"][name]["type"]


# --------------------------------------------------------------------------
# Chains traced from each scan input
# --------------------------------------------------------------------------

# The next element of a chain is the one scan input or scan output port
# that a net reaches through buffers, inverters and lockup latches.
def successors(bit):
    found = []
    pending = [(bit, 0, 0)]
    seen = set()
    while pending:
        bit, inversions, latches = pending.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if bit in port_of_bit and port_of_bit[bit][0] == "scan_out":
            found.append(("port", port_of_bit[bit][1], inversions, latches))
        for name, port in loads[bit]:
            kind = cell_type(name)
            if FLOP.match(kind) and port == "SI":
                found.append(("flop", name, inversions, latches))
            elif BUFFER.match(kind) and port == "A":
                pending.append((output_bit(name, "Y"), inversions, latches))
            elif INVERTER.match(kind) and port == "A":
                pending.append((output_bit(name, "Y"), inversions + 1, latches))
            elif LATCH.match(kind) and port == "D":
                pending.append((output_bit(name, "Q"), inversions, latches + 1))
    return found


if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
    fail("the netlist has no scan_in or scan_out port")
scan_inputs = module["ports"]["scan_in"]["bits"]
if len(scan_inputs) != arguments.chains:
    fail("%d scan inputs, %d chains expected" % (len(scan_inputs), arguments.chains))

chains = []
for index, bit in enumerate(scan_inputs):
    length = 0
    inversions = 0
    latches = 0
    visited = set()
    where = "scan_in[%d]" % index
    while True:
        found = successors(bit)
        if len(found) != 1:
            fail("chain %d %s after %s" % (index, "is open" if not found else "branches", where))
        kind, element, step_inversions, step_latches = found[0]
        inversions += step_inversions
        latches += step_latches
        if kind == "port":
            if element != index:
                fail("chain %d ends on scan_out[%d]" % (index, element))
            break
        if element in visited:
            fail("chain %d loops at %s" % (index, element))
        visited.add(element)
        length += 1
        inversions += 1
        where = element
        bit = output_bit(element, "QN")
    chains.append({"length": length, "inversion": inversions % 2, "latches": latches, "flops": visited})

scan_flops = sum(1 for cell in module["cells"].values() if FLOP.match(cell["type"]))
chained = sum(chain["length"] for chain in chains)

# --------------------------------------------------------------------------
# Clock ports behind every register and memory
# --------------------------------------------------------------------------

clock_ports = set()
for name, cell in module["cells"].items():
    if not (FLOP.match(cell["type"]) or LATCH.match(cell["type"]) or "clk" in cell["connections"]):
        continue
    bit = cell["connections"].get("CLK", cell["connections"].get("clk", [None]))[0]
    for _ in range(256):
        if bit in port_of_bit:
            clock_ports.add(port_of_bit[bit][0])
            break
        if bit not in drivers:
            fail("the clock of %s is not driven from a port" % name)
        driver, port = drivers[bit]
        inputs = [pin for pin in module["cells"][driver]["connections"] if pin in CLOCK_IN]
        if not inputs:
            fail("the clock of %s passes %s (%s)" % (name, driver, cell_type(driver)))
        bit = module["cells"][driver]["connections"][inputs[0]][0]
    else:
        fail("the clock of %s could not be traced to a port" % name)

# --------------------------------------------------------------------------
# Shift bench
# --------------------------------------------------------------------------

# Each chain gets a walking one in zeros, then an alternating pattern of
# its length and the margin. The walking one sits at a different place in
# every chain, so that crossed chains show.
# With four states the alternating part is the margin alone, because
# Icarus time grows with the toggles on the chains, and every bit of the
# pattern still passes every flop.
streams = []
for index, chain in enumerate(chains):
    stream = [0] * 48
    stream[16 + index % 32] = 1
    alternating = arguments.margin if four_state else chain["length"] + arguments.margin
    stream += [(step + index) % 2 for step in range(alternating)]
    streams.append(stream)
steps = max(chain["length"] + len(stream) for chain, stream in zip(chains, streams))


# Chains outside the active ones are held at 0
def write_bench(bench, active):
    with open(bench, "w") as handle:
        if four_state:
            handle.write("`timescale 1ns/1ps\n")
        handle.write("module own_scan_tb;\n")
        handle.write("  reg shift_clk = 1'b0;\n")
        handle.write("  reg [%d:0] scan_in = 0;\n" % (len(chains) - 1))
        handle.write("  wire [%d:0] scan_out;\n" % (len(chains) - 1))
        for index, stream in enumerate(streams):
            padded = stream + [0] * (steps - len(stream)) if index in active else [0] * steps
            handle.write("  reg [0:%d] stream_%d = %d'b%s;\n" % (steps - 1, index, steps, "".join(map(str, padded))))
        handle.write("  integer step;\n")
        connections = []
        for name, port in module["ports"].items():
            if name in clock_ports:
                connections.append(".%s(shift_clk)" % name)
            elif name == "scan_en":
                connections.append(".scan_en(1'b1)")
            elif name in ("scan_in", "scan_out"):
                connections.append(".%s(%s)" % (name, name))
            elif port["direction"] == "input":
                connections.append(".%s(%d'b%s)" % (name, len(port["bits"]), "x" if four_state else "0"))
        handle.write("  %s dut (%s);\n" % (arguments.top, ", ".join(connections)))
        handle.write("  always #5 shift_clk = ~shift_clk;\n")
        handle.write("  initial begin\n")
        handle.write("    for (step = 0; step < %d; step = step + 1) begin\n" % steps)
        handle.write("      #2.5;\n")
        handle.write("      $display(\"SCAN_OUT %b\", scan_out);\n")
        for index in range(len(chains)):
            handle.write("      scan_in[%d] = stream_%d[step];\n" % (index, index))
        handle.write("      #7.5;\n")
        handle.write("    end\n")
        handle.write("    $finish;\n")
        handle.write("  end\n")
        handle.write("endmodule\n")


# One line a step, scan_out[0] rightmost
def read_rows(log):
    rows = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN_OUT ([01xz]+)$", line.strip())
            if match:
                rows.append(match.group(1)[::-1])
    if len(rows) != steps or any(len(row) != len(chains) for row in rows):
        fail("the simulation printed %d of %d steps, see %s" % (len(rows), steps, log))
    return rows


# --------------------------------------------------------------------------
# Two states
# --------------------------------------------------------------------------

# Verilator, because Icarus took minutes for the tile alone. Registers start
# from random values, so a chain shorter than traced shows them in the
# window that is compared.
if not four_state:
    bench = os.path.join(arguments.work, "own_scan_tb.v")
    write_bench(bench, range(len(chains)))
    build = os.path.join(arguments.work, "verilator")
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "own_scan_tb", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
         "--Mdir", build, "-o", "own_scan_tb", cell_models, clock_gates] + arguments.model + arguments.netlist + [bench],
        os.path.join(arguments.work, "verilator.log"), arguments.timeout)
    log = os.path.join(arguments.work, "simulation.log")
    run([os.path.join(build, "own_scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], log, arguments.timeout)
    rows = read_rows(log)
    observed = {index: "".join(row[index] for row in rows) for index in range(len(chains))}

# --------------------------------------------------------------------------
# Four states
# --------------------------------------------------------------------------

# Icarus with the kit's models, whose flops and latches start unknown and
# make an unknown clock edge give an unknown value. The kit has them for
# the RVT cells only, and the LVT and SLVT cells are the same logic under
# another suffix.
# Flop and latch outputs get 10 ps, so that they change after every clock
# edge has settled. With no delay at all, a flop whose clock passes fewer
# buffers (such as behind a clock gate) updates before a neighbour on a
# deeper branch has sampled, and the neighbour takes the new value. Hold in
# shift mode is for the timing checks to judge.
if four_state:
    kit_cells = os.path.join(arguments.work, "kit_cells.v")
    outputs = 0
    with open(kit_cells, "w") as handle:
        for suffix in ("R", "L", "SL"):
            for path in arguments.cells:
                with open(path) as source:
                    models = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, source.read())
                models, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", models,
                                        flags=re.M)
                outputs += count
                handle.write(models)
    if not outputs:
        fail("no flop or latch output found in the cell models")

    # When a block is named, each chain runs alone, and the instances of the
    # block that it does not pass become stubs with unknown outputs, so that
    # a chain that leans on them fails.
    runs = []
    if arguments.block:
        texts = {}
        for path in arguments.netlist:
            with open(path) as handle:
                texts[path] = handle.read()
        instance_line = re.compile(r"^(\s*)%s(\s+)(\S+)(\s*\()" % re.escape(arguments.block), re.M)
        instances = {match.group(3) for text in texts.values() for match in instance_line.finditer(text)}
        header = next((re.search(r"^module %s\b.*?^endmodule" % re.escape(arguments.block), text, re.M | re.S)
                       for text in texts.values() if re.search(r"^module %s\b" % re.escape(arguments.block), text, re.M)),
                      None)
        if not instances or header is None:
            fail("no instance or netlist of block %s" % arguments.block)
        ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", header.group(0), re.M)
        stub = "module %s_stub (%s);\n" % (arguments.block, ", ".join(name for _, _, name in ports))
        for direction, width, name in ports:
            stub += "  %s %s %s;\n" % (direction, width, name)
        for direction, width, name in ports:
            if direction == "output":
                stub += "  assign %s = 'bx;\n" % name
        stub += "endmodule\n"

        for index, chain in enumerate(chains):
            directory = os.path.join(arguments.work, "chain_%d" % index)
            os.makedirs(directory, exist_ok=True)
            passed = {name.split(".")[0] for name in chain["flops"]} & instances
            netlists = [os.path.join(directory, "stub.v")]
            with open(netlists[0], "w") as handle:
                handle.write(stub)
            for path, text in texts.items():
                netlists.append(os.path.join(directory, os.path.basename(path)))
                with open(netlists[-1], "w") as handle:
                    handle.write(instance_line.sub(
                        lambda match: match.group(0) if match.group(3) in passed else
                        "%s%s_stub%s%s%s" % (match.group(1), arguments.block, match.group(2), match.group(3), match.group(4)),
                        text))
            runs.append((directory, netlists, [index], sorted(passed)))
    else:
        runs.append((arguments.work, arguments.netlist, list(range(len(chains))), []))

    def icarus(directory, netlists, active):
        bench = os.path.join(directory, "own_scan_tb.v")
        write_bench(bench, active)
        image = os.path.join(directory, "own_scan_tb.vvp")
        begun = time.time()
        for command, log in ((["iverilog", "-g2012", "-o", image, "-s", "own_scan_tb", kit_cells] + arguments.model
                              + netlists + [bench], os.path.join(directory, "iverilog.log")),
                             (["vvp", "-n", image], os.path.join(directory, "simulation.log"))):
            with open(log, "w") as handle:
                handle.write(" ".join(command) + "\n")
                handle.flush()
                try:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    return log, "%s ran past %d s, see %s" % (command[0], arguments.timeout, log), 0
                except OSError as error:
                    return log, "%s could not start (%s)" % (command[0], error), 0
            if result.returncode:
                return log, "%s stopped (exit %d), see %s" % (command[0], result.returncode, log), 0
        return log, None, time.time() - begun

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda entry: icarus(*entry[:3]), runs))

    observed = {}
    for (directory, netlists, active, passed), (log, error, seconds) in zip(runs, results):
        if error:
            fail(error)
        rows = read_rows(log)
        for index in active:
            observed[index] = "".join(row[index] for row in rows)
        print("%s %s: chain%s %s with %s simulated in %.0f s" %
              (check, label, "s" if len(active) > 1 else "", ", ".join(map(str, active)),
               ", ".join(passed) if arguments.block else "the whole netlist", seconds))

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# A pattern bit entered in step n leaves the chain in step n + length,
# inverted when the chain has an odd number of inversions. An unknown bit
# is wrong.
problems = []
for index, (chain, stream) in enumerate(zip(chains, streams)):
    bits = observed[index]
    wrong = []
    for step, value in enumerate(stream):
        expected = str(value ^ chain["inversion"])
        seen = bits[chain["length"] + step]
        if seen != expected:
            wrong.append((step, seen))
    unknown = sum(1 for step, seen in wrong if seen in "xz")
    first_known = next((step for step, bit in enumerate(bits) if bit in "01"), None)
    states = ", %d unknown, first known in step %s" % (unknown, first_known) if four_state else ""
    print("%s %s chain %d: %d flops, %s, %d lockup latches, %d of %d bits wrong%s" %
          (check, label, index, chain["length"], "inverting" if chain["inversion"] else "not inverting",
           chain["latches"], len(wrong), len(stream), states))
    if wrong:
        problems.append("chain %d %d bits wrong%s from pattern bit %d (saw %s)" %
                        (index, len(wrong), " (%d unknown)" % unknown if unknown else "", wrong[0][0], wrong[0][1]))

lengths = ", ".join(str(chain["length"]) for chain in chains)
if problems:
    fail("; ".join(problems[:4]))
start = "start unknown and " if four_state else ""
print("PASS %s %s: %d chains of %s flops (%d of %d scan flops) %sshift %d-bit patterns out after exactly their length"
      % (check, label, len(chains), lengths, chained, scan_flops, start, max(len(stream) for stream in streams)))

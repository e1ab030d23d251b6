# ==========================================================================
# patch_netlist.py : functional patch of the routed tile
# ==========================================================================

import math
import os
import re
import sys

import odb

sys.setrecursionlimit(100000)

BASE_DB = os.environ["PATCH_BASE_DB"]
BASE_SYNTH_DB = os.environ["PATCH_BASE_SYNTH_DB"]
NEW_SYNTH_DB = os.environ["PATCH_NEW_SYNTH_DB"]
OUTPUT_DB = os.environ["PATCH_OUT"]
REPORT = os.environ["PATCH_REPORT"]
CHAINS = int(os.environ["PATCH_SCAN_CHAINS"])
NEAR = os.environ["PATCH_NEAR"]
CHAIN_MARGIN = float(os.environ["PATCH_CHAIN_MARGIN"])
CHANGED_BUS, CHANGED_HIGH, CHANGED_LOW = re.match(r"^(.+)\[(\d+):(\d+)\]$", os.environ["PATCH_CHANGED"]).groups()
CHANGED = {f"{CHANGED_BUS}[{bit}]" for bit in range(int(CHANGED_LOW), int(CHANGED_HIGH) + 1)}

# With a read delta, the changed registers keep their old data input and take
# the new registers' bits on top of it: each term names a read address and
# the register bits that it returns, the enable names the registers whose
# values (or, with "!", complements) every read term needs, and the address
# register is compared with each term's address. This holds where the old
# read multiplexer returns zero at the terms' addresses; equiv proves it.
READ_DELTA = os.environ.get("PATCH_READ_DELTA", "").split()
READ_ENABLE = os.environ.get("PATCH_READ_ENABLE", "").split()
READ_ADDRESS = os.environ.get("PATCH_READ_ADDRESS", "")

report_lines = []


def fail(message):
    print(f"FAIL patch_netlist: {message}")
    sys.exit(1)


def note(message):
    print(message)
    report_lines.append(message)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database


def is_register(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def touch(net):
    """Marks a net whose pins the patch changes, for the router."""
    if net is not None and odb.dbBoolProperty.find(net, "eco_touched") is None:
        odb.dbBoolProperty.create(net, "eco_touched", True)
    return net


def data_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and not iterm.getSigType() in ("POWER", "GROUND")]


def register_data_pin(inst):
    pin = inst.findITerm("D")
    if pin is None:
        fail(f"register {inst.getName()} has no D pin")
    return pin


# --------------------------------------------------------------------------
# Cone signatures
# --------------------------------------------------------------------------

# A cone is told apart by its gates, pins and boundary names, so that the
# same logic from two runs of synthesis reads the same.
shapes = {}


def signature(net, memo):
    if net is None:
        return shapes.setdefault(("open",), len(shapes))
    key = net.getName()
    if key in memo:
        return memo[key]
    driver = driver_of(net)
    if driver is None:
        shape = ("undriven", key)
    elif isinstance(driver, odb.dbBTerm):
        shape = ("port", driver.getName())
    else:
        inst = driver.getInst()
        if is_register(inst) or is_clock_gate(inst):
            shape = ("register", inst.getName(), driver.getMTerm().getName())
        else:
            inputs = tuple(sorted((iterm.getMTerm().getName(), signature(iterm.getNet(), memo))
                                  for iterm in data_inputs(inst)))
            shape = (inst.getMaster().getName(), driver.getMTerm().getName(), inputs)
    memo[key] = shapes.setdefault(shape, len(shapes))
    return memo[key]


def walk(start, step):
    """Visits each net once from start; step(net) gives the nets after it."""
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        stack.extend(step(net))


def cone(start, gates, boundary):
    """Gates of a net's fan-in up to registers, clock gates and ports."""
    def step(net):
        driver = driver_of(net)
        if driver is None:
            fail(f"net {net.getName()} of a patched cone has no driver")
        if isinstance(driver, odb.dbBTerm):
            boundary[net.getName()] = ("port", driver.getName(), None)
            return []
        inst = driver.getInst()
        if is_register(inst) or is_clock_gate(inst):
            boundary[net.getName()] = ("register", inst.getName(), driver.getMTerm().getName())
            return []
        gates[inst.getName()] = inst
        return [iterm.getNet() for iterm in data_inputs(inst)]
    walk(start, step)


base_database = load(BASE_DB)
base = base_database.getChip().getBlock()
old_synth = load(BASE_SYNTH_DB).getChip().getBlock()
new_synth = load(NEW_SYNTH_DB).getChip().getBlock()

# --------------------------------------------------------------------------
# Registers to patch
# --------------------------------------------------------------------------

# New registers are those that the routed tile lacks. Of the others, the
# patch takes those that the change names. Synthesis of the changed RTL also
# restructures cones whose function stays, such as those that cross the
# changed core; those keep their gates, and equiv proves them.
new_registers = []
changed_registers = []
restructured = 0
old_memo = {}
new_memo = {}
for inst in new_synth.getInsts():
    if not is_register(inst):
        continue
    name = inst.getName()
    if base.findInst(name) is None:
        new_registers.append(inst)
        continue
    old = old_synth.findInst(name)
    if old is None:
        fail(f"register {name} is in the routed tile but not in its synthesized netlist")
    named = name.replace("\\", "").split("$")[0] in CHANGED
    differs = signature(register_data_pin(inst).getNet(), new_memo) != signature(register_data_pin(old).getNet(), old_memo)
    if named and not differs:
        fail(f"register {name} is named as changed, but its cone is the same")
    if named:
        changed_registers.append(inst)
    elif differs:
        restructured += 1

for inst in old_synth.getInsts():
    if is_register(inst) and new_synth.findInst(inst.getName()) is None:
        fail(f"register {inst.getName()} is gone from the patched netlist; the patch removes no register")

note(f"PATCH registers: {len(new_registers)} new, {len(changed_registers)} changed, "
     f"{restructured} restructured by synthesis and kept")
for inst in changed_registers:
    note(f"PATCH changed {inst.getName()}")
if not new_registers and not changed_registers:
    fail("the patched netlist changes no register")

gates = {}
boundary = {}
# The changed registers' cones are copied unless a read delta serves them.
for inst in new_registers + ([] if READ_DELTA else changed_registers):
    cone(register_data_pin(inst).getNet(), gates, boundary)
note(f"PATCH cone: {len(gates)} gates, {len(boundary)} boundary nets")

# --------------------------------------------------------------------------
# Copy into the routed tile
# --------------------------------------------------------------------------

def twin_master(master_name):
    match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master_name)
    if match is None:
        fail(f"new register of master {master_name} has no scan twin")
    edge, drive, vt = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{vt}"


def find_master(name):
    master = base_database.findMaster(name)
    if master is None:
        fail(f"no master {name} in the routed tile's libraries")
    return master


added = []
net_count = 0


def new_net():
    global net_count
    net_count += 1
    return touch(odb.dbNet.create(base, f"eco_net_{net_count}"))


created = {}
for inst in new_registers:
    copy = odb.dbInst.create(base, find_master(twin_master(inst.getMaster().getName())), inst.getName())
    created[inst.getName()] = copy
    added.append(copy)

gate_names = sorted(gates)
for index, name in enumerate(gate_names, 1):
    copy = odb.dbInst.create(base, find_master(gates[name].getMaster().getName()), f"eco_cell_{index}")
    created[name] = copy
    added.append(copy)

# Nets of the cone, by their name in the patched netlist
net_map = {}


def mapped(net):
    name = net.getName()
    if name in net_map:
        return net_map[name]
    if name in boundary:
        kind, source, pin = boundary[name]
        if kind == "port":
            fail(f"patched cone reads port {source} directly")
        inst = created.get(source) or base.findInst(source)
        if inst is None:
            fail(f"boundary register {source} is not in the routed tile")
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"boundary register {source} has no pin {pin} in the routed tile")
        if iterm.getNet() is None:
            iterm.connect(new_net())
        net_map[name] = touch(iterm.getNet())
    else:
        net_map[name] = new_net()
    return net_map[name]


for name in gate_names:
    for iterm in gates[name].getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        created[name].findITerm(iterm.getMTerm().getName()).connect(mapped(iterm.getNet()))

for inst in new_registers:
    copy = created[inst.getName()]
    copy.findITerm("D").connect(mapped(register_data_pin(inst).getNet()))
    copy.findITerm("QN").connect(mapped(inst.findITerm("QN").getNet()) if inst.findITerm("QN").getNet() is not None else new_net())

loose = []
if not READ_DELTA:
    for inst in changed_registers:
        target = base.findInst(inst.getName())
        pin = target.findITerm("D")
        loose.append(touch(pin.getNet()))
        pin.disconnect()
        pin.connect(mapped(register_data_pin(inst).getNet()))

# --------------------------------------------------------------------------
# Read delta on the old read multiplexer
# --------------------------------------------------------------------------

def register_key(name):
    return name.replace("\\", "").split("$")[0]


def bus_bits(text):
    """Register names of a bus range such as u_regs/count[31:16], low bit first."""
    match = re.match(r"^(.+)\[(\d+):(\d+)\]$", text)
    if match is None:
        fail(f"bus range {text} is not of the form NAME[HIGH:LOW]")
    bus, high, low = match.groups()
    return [f"{bus}[{bit}]" for bit in range(int(low), int(high) + 1)]


registers_by_key = {}
for inst in base.getInsts():
    if is_register(inst):
        registers_by_key[register_key(inst.getName())] = inst


def complement_of(key):
    """The QN net of a register, which carries the complement of its value."""
    inst = registers_by_key.get(key)
    if inst is None:
        fail(f"read delta names register {key}, which the patched tile lacks")
    net = inst.findITerm("QN").getNet()
    if net is None:
        net = new_net()
        inst.findITerm("QN").connect(net)
    return touch(net)


delta_cells = []


def delta_gate(master, inputs):
    """A read-delta gate on the input nets given, in pin order; its output net."""
    inst = odb.dbInst.create(base, find_master(master), f"eco_read_{len(delta_cells) + 1}")
    delta_cells.append(inst)
    added.append(inst)
    pins = [mterm.getName() for mterm in inst.getMaster().getMTerms()
            if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    pins.sort()
    if len(pins) != len(inputs):
        fail(f"{master} has {len(pins)} inputs, the read delta gives it {len(inputs)}")
    for pin, net in zip(pins, inputs):
        inst.findITerm(pin).connect(touch(net))
    output = new_net()
    inst.findITerm("Y").connect(output)
    return output


def and_all(nets):
    """The AND of nets, as a tree of AND3 and AND2."""
    while len(nets) > 1:
        group, nets = nets[:3], nets[3:]
        nets.append(delta_gate("AND3x1_ASAP7_75t_R" if len(group) == 3 else "AND2x2_ASAP7_75t_R", group))
    return nets[0]


def true_of(complements):
    """Nets whose AND is the AND of the values whose complements are given."""
    result = []
    for start in range(0, len(complements), 3):
        group = complements[start:start + 3]
        result.append(delta_gate({1: "INVx1_ASAP7_75t_R", 2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}[len(group)], group))
    return result


def factor(literals):
    """Nets whose AND is the AND of the literals (register key, wanted value)."""
    direct = [complement_of(key) for key, value in literals if not value]
    inverted = [complement_of(key) for key, value in literals if value]
    return direct + true_of(inverted)


if READ_DELTA:
    if not READ_ADDRESS or not READ_ENABLE:
        fail("a read delta needs PATCH_READ_ADDRESS and PATCH_READ_ENABLE")
    address_bits = bus_bits(READ_ADDRESS)
    enable = [(name.lstrip("!"), not name.startswith("!")) for name in READ_ENABLE]
    terms = []
    for term in READ_DELTA:
        address, bits = term.split(":", 1)
        literals = enable + [(key, bool(int(address, 0) >> index & 1)) for index, key in enumerate(address_bits)]
        terms.append((int(address, 0), literals, bus_bits(bits)))
    if len(terms) > 2:
        fail("a read delta takes one or two terms")
    targets = sorted(changed_registers, key=lambda inst: int(re.search(r"\[(\d+)\]", register_key(inst.getName())).group(1)))
    if any(len(bits) != len(targets) for _, _, bits in terms):
        fail(f"each read term must give one bit for each of the {len(targets)} changed registers")
    # The literals that all terms share are decoded once; each term's select
    # comes out low-active, for the OAI22 of each bit.
    common = [literal for literal in terms[0][1] if all(literal in literals for _, literals, _ in terms)]
    shared = and_all(factor(common))
    selects = []
    for address, literals, _ in terms:
        own = [literal for literal in literals if literal not in common]
        if len(own) > 2:
            fail(f"read term 0x{address:02X} differs from the others in more than two literals")
        nets = [shared] + factor(own)
        selects.append(delta_gate({2: "NAND2x1_ASAP7_75t_R", 3: "NAND3x2_ASAP7_75t_R"}[len(nets)], nets))
    for bit, target in enumerate(targets):
        key = register_key(target.getName())
        base_target = registers_by_key[key]
        pin = base_target.findITerm("D")
        old = touch(pin.getNet())
        values = [complement_of(bits[bit]) for _, _, bits in terms]
        if len(terms) == 2:
            extra = delta_gate("OAI22x1_ASAP7_75t_R", [selects[0], values[0], selects[1], values[1]])
        else:
            extra = delta_gate("NOR2x1_ASAP7_75t_R", [selects[0], values[0]])
        pin.disconnect()
        merged = delta_gate("OR2x2_ASAP7_75t_R", [old, extra])
        pin.connect(merged)
    note(f"PATCH read delta: {len(delta_cells)} gates on the old read multiplexer of {len(targets)} bits, "
         f"terms {', '.join(f'0x{address:02X}' for address, _, _ in terms)}")

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------

removed = []


def sweep(nets):
    while nets:
        net = nets.pop()
        if net is None or loads_of(net) or net.getBTerms():
            continue
        driver = driver_of(net)
        if driver is not None and not isinstance(driver, odb.dbBTerm):
            inst = driver.getInst()
            if is_register(inst) or is_clock_gate(inst):
                continue
            if any(loads_of(iterm.getNet()) for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet() != net):
                continue
            inputs = [iterm.getNet() for iterm in data_inputs(inst)]
            removed.append((inst.getName(), inst.getMaster().getName()))
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet() != net:
                    nets.append(iterm.getNet())
            odb.dbInst.destroy(inst)
            for input_net in inputs:
                touch(input_net)
            nets.extend(inputs)
        odb.dbNet.destroy(net)


sweep(loose)

# --------------------------------------------------------------------------
# Places: beside the patched registers' neighbours
# --------------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


near = [inst for inst in base.getInsts() if inst.getName().startswith(NEAR) and inst not in added]
if not near:
    fail(f"no cell of {NEAR} in the routed tile")
near_x = sorted(centre(inst)[0] for inst in near)
near_y = sorted(centre(inst)[1] for inst in near)
anchor = (near_x[len(near_x) // 2], near_y[len(near_y) // 2])

# Each new cell starts at the mean of its fixed neighbours and settles by
# averaging; the legalizer then puts it on the nearest free sites.
added_set = {inst.getName() for inst in added}
place = {inst.getName(): anchor for inst in added}
for _ in range(30):
    moved = {}
    for inst in added:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour == inst:
                    continue
                if neighbour.getName() in added_set:
                    points.append(place[neighbour.getName()])
                elif neighbour.getName().startswith(NEAR):
                    points.append(centre(neighbour))
        if points:
            moved[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        else:
            moved[inst.getName()] = anchor
    place = moved

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def next_flop(net):
    """The flop whose scan input a net reaches through buffers, and those buffers."""
    queue = [(net, [])]
    seen = set()
    while queue:
        net, path = queue.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in loads_of(net):
            inst = iterm.getInst()
            if is_register(inst) and iterm.getMTerm().getName() == "SI":
                return inst, path
        for iterm in loads_of(net):
            inst = iterm.getInst()
            if is_buffer(inst):
                queue.append((inst.findITerm("Y").getNet(), path + [inst]))
    return None, []


def chain_from(bterm):
    """Flops of a chain in order, each with the buffers of the hop before it."""
    order = []
    flop, hop = next_flop(bterm.getNet())
    while flop is not None:
        order.append((flop, hop))
        flop, hop = next_flop(flop.findITerm("QN").getNet())
    return order


chains = []
for chain in range(CHAINS):
    bterm = base.findBTerm(f"scan_in[{chain}]")
    if bterm is None:
        fail(f"no port scan_in[{chain}]")
    order = chain_from(bterm)
    chains.append(order)
    note(f"PATCH chain {chain}: {len(order)} flops")
lengths = {len(order) for order in chains}
if max(lengths) - min(lengths) > 1:
    fail(f"chains of the routed tile differ by more than one flop: {sorted(lengths)}")


def stripe(order):
    xs = [centre(entry[0])[0] for entry in order]
    return (min(xs), max(xs))


stripes = [stripe(order) for order in chains]
# Each chain takes the new flops nearest its stripe, up to the count that
# keeps all chains within one flop of each other.
longest = math.ceil((sum(len(order) for order in chains) + len(new_registers)) / CHAINS)
room = [longest - len(order) for order in chains]
pairs = []
for inst in new_registers:
    x = place[inst.getName()][0]
    for chain, (low, high) in enumerate(stripes):
        pairs.append((max(low - x, 0, x - high), chain, inst.getName()))
assignment = {}
for gap, chain, name in sorted(pairs):
    if name in assignment or room[chain] <= 0:
        continue
    assignment[name] = chain
    room[chain] -= 1
if len(assignment) != len(new_registers):
    fail("the new flops do not fit the chains")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def from_scan_enable(net):
    """Whether a net carries the scan enable port through buffers alone."""
    for _ in range(64):
        driver = driver_of(net)
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() == "scan_en"
        if driver is None or not is_buffer(driver.getInst()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


# Every scan enable net of the tree carries the same port, so a new flop
# takes the one of its nearest start flop: the hop's next flop can lie half
# the tile away, and its enable net would then cross the tile. Each net
# takes at most four new flops, so that the leaves near tile_regs share
# them.
enable_nets = {}
for inst in base.getInsts():
    if is_register(inst) and inst.getName() not in added_set and inst.findITerm("SE") is not None:
        net = inst.findITerm("SE").getNet()
        if net is not None:
            enable_nets.setdefault(net.getName(), []).append(centre(inst))
enable_nets = {name: points for name, points in enable_nets.items() if from_scan_enable(base.findNet(name))}
if not enable_nets:
    fail("no scan enable net of the tree reaches a start flop")


enable_taken = {}


def scan_enable_near(point):
    choices = [(distance(where, point), name) for name, points in enable_nets.items()
               if enable_taken.get(name, 0) < 4 for where in points]
    if not choices:
        fail("no scan enable net has room for another new flop")
    name = min(choices)[1]
    enable_taken[name] = enable_taken.get(name, 0) + 1
    return base.findNet(name)


split = 0
for name in sorted(assignment, key=lambda n: (assignment[n], n)):
    chain = assignment[name]
    order = chains[chain]
    flop = created[name]
    point = place[name]
    margin = int(len(order) * CHAIN_MARGIN)
    best = None
    for index in range(max(margin, 1), len(order) - margin):
        before = order[index - 1][0]
        after = order[index][0]
        if before.getName() in added_set or after.getName() in added_set:
            continue
        cost = distance(centre(before), point) + distance(point, centre(after)) - distance(centre(before), centre(after))
        if best is None or cost < best[0]:
            best = (cost, index)
    if best is None:
        fail(f"chain {chain} has no hop for {name}")
    index = best[1]
    before = order[index - 1][0]
    after = order[index][0]
    # The new flop takes the hop's place: its scan input on the flop before,
    # the flop after on its output; the hop's buffers then drive nothing.
    source = before.findITerm("QN").getNet()
    target = after.findITerm("SI")
    old_net = target.getNet()
    target.disconnect()
    flop.findITerm("SI").connect(touch(source))
    target.connect(touch(flop.findITerm("QN").getNet()))
    flop.findITerm("SE").connect(touch(scan_enable_near(point)))
    order.insert(index, (flop, []))
    added_set.add(name)
    if old_net is not None and old_net != source:
        sweep([old_net])
    split += 1
    note(f"PATCH scan {name} joins chain {chain} between {before.getName()} and {after.getName()}")

lengths = [len(order) for order in chains]
if max(lengths) - min(lengths) > 1:
    fail(f"chains differ by more than one flop after the patch: {lengths}")
note(f"PATCH chains now hold {', '.join(str(length) for length in lengths)} flops")

# --------------------------------------------------------------------------
# Clock: leaves of the free-running tree, away from the port flops
# --------------------------------------------------------------------------

def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def through_buffers(start, forward):
    """Flops reached from a port net through buffers and inverters."""
    found = set()

    def step(net):
        following = []
        if forward:
            for iterm in loads_of(net):
                inst = iterm.getInst()
                if is_register(inst) and iterm.getMTerm().getName() == "D":
                    found.add(inst.getName())
                elif is_repeater(inst):
                    following += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
            return following
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return []
        inst = driver.getInst()
        if is_register(inst):
            found.add(inst.getName())
        elif is_repeater(inst):
            following = [iterm.getNet() for iterm in data_inputs(inst)]
        return following

    walk(start, step)
    return found


port_flops = set()
for bterm in base.getBTerms():
    if bterm.getNet() is None or bterm.getName().startswith("scan") or bterm.getName() == "clk":
        continue
    port_flops |= through_buffers(bterm.getNet(), bterm.getIoType() == "INPUT")
excluded = set()
for name in port_flops:
    excluded.add(base.findInst(name).findITerm("CLK").getNet().getName())


def tree_root(net):
    """The port or clock gate at the root of a clock net."""
    while True:
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        if is_clock_gate(inst):
            return inst.getName()
        inputs = data_inputs(inst)
        if len(inputs) != 1:
            return inst.getName()
        net = inputs[0].getNet()


leaves = {}
for inst in base.getInsts():
    if not is_register(inst) or inst.getName() in added_set:
        continue
    net = inst.findITerm("CLK").getNet()
    if net is None or net.getName() in excluded:
        continue
    leaves.setdefault(net.getName(), []).append(inst)
free_leaves = {}
for name, sinks in leaves.items():
    net = base.findNet(name)
    driver = driver_of(net)
    if driver is None or isinstance(driver, odb.dbBTerm):
        continue
    if tree_root(net) != "clk":
        continue
    free_leaves[name] = (centre(driver.getInst()), len(loads_of(net)))
if not free_leaves:
    fail("no leaf of the free-running clock tree outside the port flops")
# The leaves near tile_regs have no room for the new flops: on two of them,
# 15 more sinks each broke the clock slew limit at TT (92 ps against 60).
# The new flops, in groups of at most PATCH_LEAF_SINKS by place, each get
# a new leaf buffer of the master of the nearest free-running leaf, on that
# leaf's parent net, so that the new leaf's arrival matches its siblings'.
LEAF_SINKS = int(os.environ["PATCH_LEAF_SINKS"])
note(f"PATCH clock: {len(free_leaves)} free-running leaves outside {len(excluded)} port-flop leaves")
flops = sorted(new_registers, key=lambda inst: (place[inst.getName()][0], inst.getName()))
groups = [flops[start:start + LEAF_SINKS] for start in range(0, len(flops), LEAF_SINKS)]
for index, group in enumerate(groups, 1):
    points = [place[inst.getName()] for inst in group]
    point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    choices = []
    for leaf, (where, count) in free_leaves.items():
        leaf_buffer = driver_of(base.findNet(leaf)).getInst()
        parent = leaf_buffer.findITerm("A").getNet()
        if parent is None or not is_buffer(leaf_buffer):
            continue
        # A parent that also feeds a port flops' leaf would move their arrival
        siblings = {output.getNet().getName() for iterm in loads_of(parent)
                    for output in iterm.getInst().getITerms() if output.isOutputSignal() and output.getNet() is not None}
        if siblings & excluded:
            continue
        choices.append((distance(where, point), leaf, leaf_buffer, parent))
    if not choices:
        fail("no free-running leaf whose parent feeds no port flops' leaf")
    _, leaf, leaf_buffer, parent = min(choices, key=lambda choice: (choice[0], choice[1]))
    buffer = odb.dbInst.create(base, leaf_buffer.getMaster(), f"eco_clkbuf_{index}")
    added.append(buffer)
    added_set.add(buffer.getName())
    place[buffer.getName()] = point
    buffer.findITerm("A").connect(touch(parent))
    net = touch(odb.dbNet.create(base, f"eco_clknet_{index}"))
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
    for inst in group:
        created[inst.getName()].findITerm("CLK").connect(net)
        note(f"PATCH clock {inst.getName()} on eco_clknet_{index}")
    note(f"PATCH clock leaf eco_clkbuf_{index} ({leaf_buffer.getMaster().getName()}) on {parent.getName()}, "
         f"the parent of {leaf}, with {len(group)} sinks")

# --------------------------------------------------------------------------
# Initial places and the record
# --------------------------------------------------------------------------

for inst in added:
    x, y = place[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

note(f"PATCH summary: {len(added)} cells added ({len(new_registers)} scan flops, {len(gate_names)} gates), "
     f"{len(removed)} removed, {split} scan hops split")
for name, master in removed:
    note(f"PATCH removed {name} {master}")
for inst in added:
    note(f"PATCH added {inst.getName()} {inst.getMaster().getName()}")

odb.write_db(base_database, OUTPUT_DB)
with open(REPORT, "w") as file:
    file.write("\n".join(report_lines) + "\n")
print(f"FLW-0950 patch_netlist: {len(added)} cells added, {len(removed)} removed, database {OUTPUT_DB}")

# Patch netlist of the fine step ECO
#
# Finds the changed registers on the generic netlists of release 1.1 and of
# the patched RTL (flow/stepfine_generic.tcl), where every step is local,
# and writes the edits that copy their cones from the patched RTL's mapped
# netlist into the signed database, as a Tcl script for flow/stepfine.tcl.
# A copy stops at a net that the signed database already carries: a named
# net whose generic cone is unchanged, or one that ABC mapped alike in both
# releases and whose driver the database still holds.
#
# Runs under openroad -python with the environment variables below.

import hashlib
import json
import os
import re
import sys

import odb

OLD_JSON = os.environ["STEPFINE_OLD_JSON"]
NEW_JSON = os.environ["STEPFINE_NEW_JSON"]
OLD = os.environ["STEPFINE_OLD_ODB"]
NEW = os.environ["STEPFINE_NEW_ODB"]
SIGNED = os.environ["STEPFINE_SIGNED_ODB"]
CHAINS = os.environ["STEPFINE_CHAINS"]
EXPECTED = os.environ["STEPFINE_EXPECTED"]
EDITS = os.environ["STEPFINE_EDITS"]
SUMMARY = os.environ["STEPFINE_SUMMARY"]
NEW_CHAINS = os.environ["STEPFINE_NEW_CHAINS"]

CELL_TYPE = re.compile(r"^([A-Za-z0-9]+?)(x[p0-9]+)?_ASAP7_75t_[A-Z]+$")
LEAF = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram)")
GENERIC_FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|DFFSR|DLATCH)_")
MAPPED_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


def fail(message):
    print(f"stepfine_patch: {message}", file=sys.stderr)
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\", "")


class Generic:
    """Signatures of every bit of a generic netlist written by write_json.

    A flop is known by the name of its output bit, a memory port by the
    memory and port, a macro pin by the macro's instance name.
    """

    def __init__(self, path):
        module = json.load(open(path))["modules"]["purslane_lane"]
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.ports[label] = bit
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = (name, pin, index)
        self.names = {}
        self.aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[label] = bit
                self.aliases.setdefault(bit, []).append(label)
        self.signature = {}

    def kind(self, cell):
        if GENERIC_FLOP.match(cell["type"]):
            return "flop"
        if cell["type"].startswith("$memwr"):
            return "memory write"
        if LEAF.match(cell["type"]):
            return "macro"
        return "gate"

    def flop_name(self, cell):
        bit = cell["connections"]["Q"][0]
        return min(self.aliases.get(bit, [f"unnamed {bit}"]))

    def cell_type(self, cell):
        if cell["type"].startswith("$mem"):
            return f"{cell['type']} {cell['parameters']['MEMID']}"
        return cell["type"]

    def inputs(self, cell):
        return sorted((pin, bits) for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input")

    def of(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.signature:
                stack.pop()
                continue
            if isinstance(bit, str):
                self.signature[bit] = "constant " + bit
                stack.pop()
                continue
            source = self.driver.get(bit)
            if source is None:
                self.signature[bit] = f"undriven {min(self.aliases.get(bit, ['']))}"
                stack.pop()
                continue
            if source[0] == "port":
                self.signature[bit] = "port " + source[1]
                stack.pop()
                continue
            name, pin, index = source
            cell = self.cells[name]
            kind = self.kind(cell)
            if kind == "flop":
                self.signature[bit] = "out " + self.flop_name(cell)
                stack.pop()
                continue
            if kind == "macro":
                self.signature[bit] = f"out {name}/{pin}[{index}]"
                stack.pop()
                continue
            missing = [b for _, bits in self.inputs(cell) for b in bits if b not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            text = "|".join([self.cell_type(cell), f"{pin}[{index}]"] +
                            [f"{p}=" + ",".join(self.signature[b] for b in bits) for p, bits in self.inputs(cell)])
            self.signature[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature[start]

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            if kind == "flop":
                key = self.flop_name(cell)
            elif kind == "memory write":
                key = f"memory {cell['parameters']['MEMID']} port {int(cell['parameters']['PORTID'], 2)}"
            elif kind == "macro":
                key = name
            else:
                continue
            points[key] = [(pin, [self.of(b) for b in bits]) for pin, bits in self.inputs(cell)]
        for label, bit in self.ports.items():
            points["port " + label] = [("", [self.of(bit)])]
        return points


# changed registers
# A register, memory port, macro pin or output port is changed if the cones
# of its inputs differ, or if it is new.
old = Generic(OLD_JSON)
new = Generic(NEW_JSON)
old_points = old.endpoints()
new_points = new.endpoints()
missing_points = sorted(set(old_points) - set(new_points))
if missing_points:
    fail(f"release 1.1 has endpoints that the patched RTL lacks: {', '.join(missing_points[:10])}")
changed = sorted(key for key, inputs in new_points.items() if old_points.get(key) != inputs)
added = sorted(key for key in new_points if key not in old_points)

# A change elsewhere in the netlist would show as more changed registers, so
# the ECO stops unless they are exactly the expected ones.
expected = sorted(line.strip() for line in open(EXPECTED) if line.strip() and not line.startswith("#"))
if changed != expected:
    fail("changed registers differ from eco/stepfine_registers.txt\n  unexpected: "
         + " ".join(sorted(set(changed) - set(expected))) + "\n  missing: " + " ".join(sorted(set(expected) - set(changed))))
for key in changed:
    if not any(GENERIC_FLOP.match(cell["type"]) and new.flop_name(cell) == key for cell in new.cells.values()):
        fail(f"{key} is not a flop, which this ECO does not handle")

# Named bits whose cone the patch leaves alone carry the same signal in both
# releases, so the signed database's net of that name can serve the copy.
stable = {label for label, bit in new.names.items()
          if label in old.names and new.of(bit) == old.of(old.names[label])}

# Every name of a changed flop's output bit, which the mapped netlist may
# have chosen for the flop.
flop_key = {}
for cell in new.cells.values():
    if GENERIC_FLOP.match(cell["type"]) and new.flop_name(cell) in changed:
        for alias in new.aliases.get(cell["connections"]["Q"][0], []):
            flop_key[alias] = new.flop_name(cell)

# the mapped netlists and the signed database
def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


old_mapped_block = read(OLD)
mapped_block = read(NEW)
signed_block = read(SIGNED)


def signal_pins(inst):
    pins = [p for p in inst.getITerms() if p.getSigType() not in ("POWER", "GROUND")]
    return sorted(pins, key=lambda p: p.getMTerm().getName())


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def input_port(net):
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def signed_port_net(name):
    port = signed_block.findBTerm(name)
    if port is None or port.getNet() is None:
        fail(f"port {name} has no net in the signed database")
    net = port.getNet()
    loads = [p for p in net.getITerms() if p.isInputSignal()]
    # A port buffer of the flow takes the loads of an input.
    if len(loads) == 1 and CELL_TYPE.match(loads[0].getInst().getMaster().getName()) \
            and CELL_TYPE.match(loads[0].getInst().getMaster().getName()).group(1) == "BUF":
        return [p for p in signal_pins(loads[0].getInst()) if p.isOutputSignal()][0].getNet().getName()
    return net.getName()


class Mapped:
    """Structural signatures of a mapped netlist, for the parts that ABC
    happened to map alike in both releases."""

    def __init__(self, block):
        self.block = block
        self.signature = {}
        self.by_signature = {}

    def of(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net.getId() in self.signature:
                stack.pop()
                continue
            port = input_port(net)
            driver = driver_of(net)
            if port is not None or driver is None or LEAF.match(driver.getInst().getMaster().getName()):
                if port is not None:
                    text = "port " + port.getName()
                elif driver is None:
                    text = "undriven " + net.getName()
                else:
                    text = f"out {MAPPED_SUFFIX.sub('', unescape(driver.getInst().getName()))}/{driver.getMTerm().getName()}"
                self.signature[net.getId()] = text
                stack.pop()
                continue
            inputs = [p for p in signal_pins(driver.getInst()) if p.isInputSignal() and p.getNet() is not None]
            missing = [p.getNet() for p in inputs if p.getNet().getId() not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            text = "|".join([CELL_TYPE.match(driver.getInst().getMaster().getName()).group(1), driver.getMTerm().getName()] +
                            [f"{p.getMTerm().getName()}={self.signature[p.getNet().getId()]}" for p in inputs])
            self.signature[net.getId()] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature[start.getId()]

    def index(self):
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                self.by_signature.setdefault(self.of(net), net)


old_mapped = Mapped(old_mapped_block)
old_mapped.index()
new_mapped = Mapped(mapped_block)


def signed_equal_net(net):
    """The signed database's net for a mapped net that the 1.1 netlist has
    with the same structure, through its driver, which the database must
    still hold as the same kind of cell."""
    match = old_mapped.by_signature.get(new_mapped.of(net))
    if match is None:
        return None
    driver = driver_of(match)
    if driver is None or LEAF.match(driver.getInst().getMaster().getName()):
        return None
    signed = signed_block.findInst(driver.getInst().getName())
    if signed is None:
        return None
    if CELL_TYPE.match(signed.getMaster().getName()).group(1) != CELL_TYPE.match(driver.getInst().getMaster().getName()).group(1):
        return None
    pin = signed.findITerm(driver.getMTerm().getName())
    return None if pin is None or pin.getNet() is None else pin.getNet().getName()


def quote(name):
    return "{" + name + "}"


lines = []
new_cells = []
net_names = {}
reused = set()
copied = 0


def new_register_net(name):
    return f"stepfine_flop_{added.index(name)}_QN"


def signed_flop_output(inst, driver):
    """The signed database's net for an output of a flop of the mapped netlist."""
    signed = signed_block.findInst(inst.getName())
    if signed is not None:
        pin = signed.findITerm(driver.getMTerm().getName())
        if pin is None or pin.getNet() is None:
            fail(f"{inst.getName()}/{driver.getMTerm().getName()} has no net in the signed database")
        return pin.getNet().getName()
    # Synthesis merges flops of equal function and keeps either name, so a
    # flop that the signed database knows by another name is found through
    # the named inverter or buffer on its output, which both netlists have.
    for load in driver.getNet().getITerms():
        if not load.isInputSignal():
            continue
        cell = CELL_TYPE.match(load.getInst().getMaster().getName())
        if cell is None or cell.group(1) not in ("INV", "BUF"):
            continue
        output = [p for p in signal_pins(load.getInst()) if p.isOutputSignal()][0].getNet()
        if unescape(output.getName()) not in stable:
            continue
        named = signed_block.findNet(output.getName())
        if named is None:
            continue
        if cell.group(1) == "BUF":
            return named.getName()
        source = driver_of(named)
        source_type = CELL_TYPE.match(source.getInst().getMaster().getName()) if source else None
        if source_type is not None and source_type.group(1) == "INV":
            return source.getInst().findITerm("A").getNet().getName()
    fail(f"flop {inst.getName()} is not in the signed database under any name")


def carry(start):
    """Name of the signed database's net for the mapped netlist's net start."""
    global copied
    stack = [start]
    while stack:
        net = stack[-1]
        key = net.getId()
        if key in net_names:
            stack.pop()
            continue
        name = net.getName()
        if unescape(name) in stable and signed_block.findNet(name) is not None:
            net_names[key] = name
            reused.add(name)
            stack.pop()
            continue
        port = input_port(net)
        if port is not None:
            net_names[key] = signed_port_net(port.getName())
            stack.pop()
            continue
        driver = driver_of(net)
        if driver is None:
            fail(f"net {name} of the mapped netlist has no driver")
        inst = driver.getInst()
        equal = None if LEAF.match(inst.getMaster().getName()) else signed_equal_net(net)
        if equal is not None:
            net_names[key] = equal
            reused.add(equal)
            stack.pop()
            continue
        # Synthesis buffers only stand for a wire, so the copy leaves them out.
        if CELL_TYPE.match(inst.getMaster().getName()).group(1) == "BUF":
            source = inst.findITerm("A").getNet()
            if source.getId() not in net_names:
                stack.append(source)
                continue
            net_names[key] = net_names[source.getId()]
            stack.pop()
            continue
        if LEAF.match(inst.getMaster().getName()):
            register = changed_key(inst)
            if register in added:
                net_names[key] = new_register_net(register)
            else:
                net_names[key] = signed_flop_output(inst, driver)
            stack.pop()
            continue
        inputs = [p for p in signal_pins(inst) if p.isInputSignal() and p.getNet() is not None]
        missing = [p.getNet() for p in inputs if p.getNet().getId() not in net_names]
        if missing:
            stack.extend(missing)
            continue
        copied += 1
        cell = f"stepfine_{copied}"
        out_net = f"stepfine_net_{copied}"
        net_names[key] = out_net
        lines.append(f"stepfine_net {quote(out_net)}")
        lines.append(f"stepfine_cell {quote(cell)} {inst.getMaster().getName()}")
        lines.append(f"stepfine_connect {quote(cell)} {driver.getMTerm().getName()} {quote(out_net)}")
        for pin in inputs:
            lines.append(f"stepfine_connect {quote(cell)} {pin.getMTerm().getName()} {quote(net_names[pin.getNet().getId()])}")
        new_cells.append(cell)
        stack.pop()
    return net_names[start.getId()]


mapped_flops = {}
for inst in mapped_block.getInsts():
    if LEAF.match(inst.getMaster().getName()):
        stripped = MAPPED_SUFFIX.sub("", unescape(inst.getName()))
        if stripped in flop_key:
            mapped_flops.setdefault(flop_key[stripped], []).append(inst)


def mapped_inst(key):
    insts = mapped_flops.get(key, [])
    if len(insts) != 1:
        fail(f"flop {key} of the generic netlist is {len(insts)} flops of the mapped netlist")
    return insts[0]


def changed_key(inst):
    return flop_key.get(MAPPED_SUFFIX.sub("", unescape(inst.getName())))


# new registers
# A new flop is the scan twin of its mapped cell, on the clock net of a
# register of release 1.1 that the mapped netlist clocks from the same net,
# which the sign-off equivalence check then holds to the same clock cone.
chains = json.load(open(CHAINS))
chain_of = {}
for chain in chains["chains"]:
    for position, flop in enumerate(chain["flops"]):
        chain_of[flop["name"]] = (chain, position)


clock_users = {}
for inst in mapped_block.getInsts():
    if LEAF.match(inst.getMaster().getName()) and inst.findITerm("CLK") is not None and changed_key(inst) is None:
        net = inst.findITerm("CLK").getNet()
        if net is not None:
            clock_users.setdefault(net.getName(), []).append(inst.getName())

new_flops = []
for name in added:
    inst = mapped_inst(name)
    master = inst.getMaster().getName()
    match = re.match(r"^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$", master)
    if not match:
        fail(f"new register {name} is a {master}, which has no scan twin here")
    twin = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
    clock = inst.findITerm("CLK").getNet().getName()
    candidates = [other for other in clock_users.get(clock, []) if signed_block.findInst(other) is not None]
    if not candidates:
        fail(f"new register {name} shares its clock with no unchanged register of release 1.1")
    # The nearest such register to the rest of the new flop's unit gives the
    # clock leaf and the place in the scan chain.
    unit = unescape(inst.getName()).split(".")[0] + "."
    spots = [i.getLocation() for i in signed_block.getInsts() if unescape(i.getName()).startswith(unit) and i.isPlaced()]
    if not spots:
        fail(f"no placed cell of {unit} in the signed database")
    centre = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def distance(other):
        x, y = signed_block.findInst(other).getLocation()
        return abs(x - centre[0]) + abs(y - centre[1])

    reference = min(candidates, key=lambda other: (distance(other), other))
    signed_reference = signed_block.findInst(reference)
    if signed_reference is None or unescape(reference) not in chain_of:
        fail(f"reference flop {reference} of {name} is not in the signed database or its scan chains")
    new_flops.append((inst.getName(), twin, signed_reference))

for name, twin, reference in new_flops:
    key = changed_key(mapped_block.findInst(name))
    lines.append(f"stepfine_net {quote(new_register_net(key))}")
    lines.append(f"stepfine_cell {quote(name)} {twin}")
    lines.append(f"stepfine_connect {quote(name)} QN {quote(new_register_net(key))}")
    for pin in ("CLK", "SE"):
        net = reference.findITerm(pin).getNet()
        lines.append(f"stepfine_connect {quote(name)} {pin} {quote(net.getName())}")
    new_cells.append(name)

# data inputs
# In the mapped netlist a register has D and CLK alone. The D pin of a
# changed register leaves its old net, whose gates are swept afterwards if
# nothing else reads them.
rewired = []
for key in changed:
    inst = mapped_inst(key)
    target = carry(inst.findITerm("D").getNet())
    if key in added:
        lines.append(f"stepfine_connect {quote(inst.getName())} D {quote(target)}")
        continue
    signed = signed_block.findInst(inst.getName())
    if signed is None:
        fail(f"changed register {inst.getName()} is not in the signed database")
    old_net = signed.findITerm("D").getNet()
    lines.append(f"stepfine_reconnect {quote(inst.getName())} D {quote(target)}")
    rewired.append({"register": unescape(inst.getName()), "old_net": old_net.getName() if old_net else None, "net": target})

# scan
# The new flops follow the first one's reference flop in its chain, never at
# its end, so the chain keeps its domain and its last flop.
if new_flops:
    reference = new_flops[0][2]
    chain, position = chain_of[unescape(reference.getName())]
    for name, _, other in new_flops:
        if chain_of[unescape(other.getName())][0]["domain"] != chain["domain"]:
            fail(f"new flops {new_flops[0][0]} and {name} belong to different clock domains")
    if position + 1 >= len(chain["flops"]):
        fail(f"reference flop {reference.getName()} ends its chain")
    next_name = escape(chain["flops"][position + 1]["name"])
    if signed_block.findInst(next_name) is None:
        fail(f"flop {next_name} of the scan chains is not in the signed database")
    lines.append(f"set stepfine_next_flop {quote(next_name)}")
    lines.append(f"stepfine_scan_insert {quote(reference.getName())} "
                 + "{" + " ".join(quote(name) for name, _, _ in new_flops) + "}")
    # Each flop inverts, so the new ones alternate from the reference flop on,
    # and an odd count turns every later flop and the chain's output over.
    inverted = chain["flops"][position]["inverted"]
    inserted = []
    for name, _, _ in new_flops:
        inverted = not inverted
        inserted.append({"name": unescape(name), "inverted": inverted})
    if len(new_flops) % 2 == 1:
        for flop in chain["flops"][position + 1:]:
            flop["inverted"] = not flop["inverted"]
        chain["inverted"] = not chain["inverted"]
    chain["flops"][position + 1:position + 1] = inserted
    chain["length"] = len(chain["flops"])
with open(NEW_CHAINS, "w") as stream:
    json.dump(chains, stream, indent=1)

with open(EDITS, "w") as stream:
    stream.write("# Generated by flow/stepfine_patch.py from the netlists of release 1.1 and of the patched RTL\n")
    stream.write("\n".join(lines) + "\n")

summary = {
    "changed_registers": changed,
    "new_registers": [unescape(name) for name, _, _ in new_flops],
    "rewired": rewired,
    "copied_cells": copied,
    "new_cells": len(new_cells),
    "reused_nets": sorted(reused),
}
with open(SUMMARY, "w") as stream:
    json.dump(summary, stream, indent=1)
print(f"stepfine_patch: {len(changed)} changed registers, {len(new_flops)} new flops, "
      f"{copied} gates copied, {len(reused)} named nets taken from the signed database")
for key in changed:
    print(f"stepfine_patch: changed {key}{' (new)' if key in added else ''}")

# ==============================================================
# eco2_logic.py
# Cell functions and net values of a placed netlist
# ==============================================================

import glob
import gzip
import os
import random
import re

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# Registers, latches, clock gates and memories end a cone
CUT_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake", "ASYNC")


def read_liberty(corner="TT"):
    """Pin directions and output functions of every kit cell."""
    cells = {}
    for path in sorted(glob.glob(f"{LIBERTY_DIR}/*_{corner}_*")):
        if "SRAM" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            pins = {}
            for start in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                body = block[start.end():start.end() + 3000]
                body = body[:body.find("timing")] if "timing" in body else body
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                pins[start.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    return "-1" if expression == "1" else expression


class Netlist:
    """Connectivity of an odb block, by net name."""

    def __init__(self, block, cells):
        self.block = block
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for inst in block.getInsts():
            name = inst.getName()
            master = inst.getMaster().getName()
            self.masters[name] = master
            connections = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                connections[pin] = net.getName()
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = (name, pin)
                else:
                    self.loads.setdefault(net.getName(), []).append((name, pin))
            self.pins[name] = connections

    def is_cut(self, inst):
        return self.masters[inst].startswith(CUT_PREFIXES)

    def inputs(self, inst):
        lib = self.cells.get(self.masters[inst], {})
        return [pin for pin, (direction, _) in lib.items()
                if direction == "input" and pin in self.pins[inst]]

    def outputs(self, inst):
        lib = self.cells.get(self.masters[inst], {})
        return [pin for pin, (direction, _) in lib.items()
                if direction == "output" and pin in self.pins[inst]]

    def register(self, rtl_name):
        """The flop whose name is the RTL register's, with Yosys's suffix."""
        hits = [name for name in self.pins
                if name.replace("\\", "").split("$")[0] == rtl_name and self.is_cut(name)]
        if len(hits) != 1:
            raise LookupError(f"register {rtl_name}: {len(hits)} matches")
        return hits[0]

    def fanout(self, seeds, depth):
        """Nets reached from seeds through at most depth gates."""
        found = set(seeds)
        frontier = set(seeds)
        for _ in range(depth):
            reached = set()
            for net in frontier:
                for inst, _ in self.loads.get(net, []):
                    if self.is_cut(inst):
                        continue
                    for pin in self.outputs(inst):
                        if self.pins[inst][pin] not in found:
                            reached.add(self.pins[inst][pin])
            found |= reached
            frontier = reached
        return found


class Simulation:
    """Bit-parallel values from random register outputs and inputs."""

    def __init__(self, netlist, width=512, seed=1, density=0.5, patterns=None):
        self.netlist = netlist
        self.density = density
        self.patterns = patterns or {}
        self.mask = (1 << width) - 1
        self.seed = seed
        self.width = width
        self.values = {}
        self.forced = {}
        self.compiled = {}

    def leaf(self, net):
        # Seeded by name, so that two netlists see the same inputs. A
        # density other than one half brings out rare products.
        if net in self.patterns:
            return self.patterns[net]
        generator = random.Random(f"{self.seed}:{net}")
        value = generator.getrandbits(self.width)
        if self.density < 0.5:
            value &= generator.getrandbits(self.width) & generator.getrandbits(self.width)
        elif self.density > 0.5:
            value |= generator.getrandbits(self.width) | generator.getrandbits(self.width)
        return value

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.forced:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.is_cut(driver[0]):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            inst, pin = driver
            master = self.netlist.masters[inst]
            function = self.netlist.cells.get(master, {}).get(pin, (None, None))[1]
            if function is None:
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            connections = self.netlist.pins[inst]
            inputs = self.netlist.inputs(inst)
            waiting = [connections[p] for p in inputs
                       if connections[p] not in self.values and connections[p] not in self.forced]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), master, "eval")
            operands = {p: self.forced.get(connections[p], self.values.get(connections[p])) for p in inputs}
            self.values[current] = eval(self.compiled[key], {}, operands) & self.mask
            stack.pop()
        return self.forced.get(net, self.values.get(net))

    def register(self, rtl_name):
        """Value held by a register; its QN pin carries the complement."""
        inst = self.netlist.register(rtl_name)
        return ~self.value(self.netlist.pins[inst]["QN"]) & self.mask


def support(netlist, net):
    """Register outputs and inputs that a net's cone reads."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or netlist.is_cut(driver[0]):
            leaves.add(current)
            continue
        stack.extend(netlist.pins[driver[0]][pin] for pin in netlist.inputs(driver[0]))
    return leaves


def exhaustive(netlist, reference, net, leaves):
    """Whether net equals reference (True), its complement (False), or neither (None), over every value of leaves."""
    leaves = sorted(leaves)
    width = 1 << len(leaves)
    patterns = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        value = 0
        for start in range(0, width, period):
            value |= pattern << start
        patterns[leaf] = value & ((1 << width) - 1)
    simulation = Simulation(netlist, width=width, patterns=patterns)
    target = reference(simulation)
    value = simulation.value(net)
    if value == target:
        return True
    if value == (~target & simulation.mask):
        return False
    return None


EXHAUSTIVE_LIMIT = 20


def matches(netlist, reference, seeds, depth):
    """Nets in the fanout of seeds equal to reference or to its complement.

    Random values at three densities screen the candidates. A candidate
    whose cone reads at most EXHAUSTIVE_LIMIT leaves is then compared over
    every value of them; a larger one stands on the random runs alone,
    and the equivalence check of the sign-off run decides."""
    found = None
    for seed in (1, 2, 3):
        for density in (0.125, 0.5, 0.875):
            simulation = Simulation(netlist, seed=seed, density=density)
            target = reference(simulation)
            hits = set()
            for net in netlist.fanout(seeds, depth):
                value = simulation.value(net)
                if value == target:
                    hits.add((net, True))
                elif value == (~target & simulation.mask):
                    hits.add((net, False))
            found = hits if found is None else found & hits
    proved = []
    for net, same in sorted(found):
        leaves = support(netlist, net)
        if len(leaves) <= EXHAUSTIVE_LIMIT:
            if exhaustive(netlist, reference, net, leaves) is same:
                proved.append((net, same, "all values"))
        else:
            proved.append((net, same, f"random, {len(leaves)} leaves"))
    return proved

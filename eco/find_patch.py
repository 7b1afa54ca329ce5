#!/usr/bin/env python3
"""Find the smallest spare-cell edit of a grade's routed cluster for
revision 2 of the register map, and write it as connect and disconnect lines."""
import argparse
import copy
import itertools
import math
import random
import re
import sys

import netlist as nl
from splice import net_entries

# Spare gates: input pins in order, output pin, function.
KINDS = {
    "inv": (("A",), "Y", lambda m, a: m ^ a),
    "buf": (("A",), "Y", lambda m, a: a),
    "nand2": (("A", "B"), "Y", lambda m, a, b: m ^ (a & b)),
    "nor2": (("A", "B"), "Y", lambda m, a, b: m ^ (a | b)),
    "ao21": (("A1", "A2", "B"), "Y", lambda m, a1, a2, b: (a1 & a2) | b),
    "oa21": (("A1", "A2", "B"), "Y", lambda m, a1, a2, b: (a1 | a2) & b),
    "ao22": (("A1", "A2", "B1", "B2"), "Y", lambda m, a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}
GATE_KINDS = ("inv", "nand2", "nor2", "oa21", "ao21", "ao22")
# Spare gates whose output is high while every input is on the group's
# tie-low net, as the base leaves them, smallest first.
ONE_KINDS = ("inv", "nor2", "nand2")
# From base 1.7 on, each group's tie spares hold one gate input each: the
# tiehi's H drives B of the first ao21, the tielo's L A of the second inv.
TIE_SPARE_PINS = (("tiehi", "H", "ao21", 0, "B"), ("tielo", "L", "inv", 1, "A"))
# register map addresses that the patterns favour
ADDRESSES = (0x000, 0x004, 0x008, 0x009, 0x00C, 0x00D, 0x00E, 0x00F, 0x010, 0x011, 0x014, 0x015, 0x016,
             0x040, 0x060)
ADDR_ID = 0x000
ADDR_ERROR = 0x00D
FUNCTIONS = ("reset", "access", "write", "select_error", "select_id", "clear", "wait0", "wait1")


def synthesize(mask, target, care, signatures, most=2, stock=None):
    """Smallest network of spare gates over the given literals that gives
    target wherever care is 1: a list of (kind, inputs), the last entry the
    output, inputs naming literals or earlier gates (#0, #1, ...). stock
    limits the gates of each kind."""
    for name in sorted(signatures):
        if (signatures[name] ^ target) & care == 0:
            return [("wire", (name,))]
    # networks by the value of their last gate, one more gate each round
    networks = {None: []}
    seen = {signatures[name] & care for name in signatures}
    for size in range(1, most + 1):
        grown = {}
        for network in networks.values():
            values = dict(signatures)
            for index, (kind, inputs) in enumerate(network):
                pins, _, function = KINDS[kind]
                values[f"#{index}"] = function(mask, *(values[name] for name in inputs))
            last = f"#{len(network) - 1}" if network else None
            for kind in GATE_KINDS:
                if stock is not None and sum(1 for used, _ in network if used == kind) >= stock.get(kind, 0):
                    continue
                pins, _, function = KINDS[kind]
                for inputs in itertools.product(sorted(values), repeat=len(pins)):
                    if last and last not in inputs:
                        continue
                    value = function(mask, *(values[name] for name in inputs)) & care
                    if value in seen:
                        continue
                    seen.add(value)
                    candidate = network + [(kind, inputs)]
                    if value == target & care:
                        return candidate
                    if size < most:
                        grown[value] = candidate
        networks = grown
    return None


# groups beside control logic, as against the pattern over the spine
CONTROL_AREAS = ("apb", "registers", "route_tables", "stations")


def read_groups(path):
    """Group number and area of every spare name, counted as the placement
    stage counts them: each kind from 0 over the level, in the table's order."""
    groups = {}
    areas = {}
    header = None
    group = 0
    numbers = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            area, _, count = fields[:3]
            grid = re.fullmatch(r"(\d+)x(\d+)", count)
            total = int(grid.group(1)) * int(grid.group(2)) if grid else int(count)
            for _ in range(total):
                areas[group] = area
                for kind, number in zip(header[3:], fields[3:]):
                    for _ in range(int(number)):
                        index = numbers.get(kind, 0)
                        numbers[kind] = index + 1
                        groups[f"spare_{kind}_{index}"] = group
                groups[f"spare_tie_{group}"] = group
                group += 1
    if not groups:
        sys.exit(f"find_patch: no spares in {path}")
    return groups, areas


def read_wired_layers(path):
    """The highest metal of each routed net of a DEF."""
    with open(path) as stream:
        lines = stream.readlines()
    highest = {}
    for name, (first, last) in net_entries(lines).items():
        layers = re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", "".join(lines[first:last + 1]))
        if layers:
            highest[name.replace("\\", "")] = max(int(layer) for layer in layers)
    if not highest:
        sys.exit(f"find_patch: no routed nets in {path}")
    return highest


def read_locations(path):
    locations = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        sys.exit(f"find_patch: no placed components in {path}")
    return locations


class Design:
    """A netlist, its simulation and the functions of the change on it."""

    def __init__(self, netlist, patterns, seed, sticky=None, data=None):
        self.netlist = netlist
        n = netlist
        registers = set(n.registers())

        def register(pattern):
            found = [name for name in n.find(pattern) if name in registers]
            if len(found) != 1:
                sys.exit(f"find_patch: {len(found)} registers match {pattern}")
            return found[0]

        self.reset = register("u_spine.u_reset.west_rst_n$*")
        self.request = register("u_spine.u_apb.u_request_sync.stage2$*")
        self.acknowledge = register("u_spine.u_apb.acknowledge$*")
        self.write = register("u_spine.u_apb.write_q$*")
        self.address = [register(f"u_spine.u_apb.addr_q[{i}]$*") for i in range(10)]
        self.waits = [register(f"u_spine.g_channel[{c}].u_ingress.wait_count[6]$*") for c in (0, 1)]
        self.hold = {bit: register(f"u_spine.u_apb.hold_rdata[{bit}]$*") for bit in (0, 1, 11)}
        self.data_hold = register("u_spine.u_apb.wdata_q[10]$*")
        self.error = register("u_spine.u_regs.error[10]$*")

        # Addresses come from the register map three times in four, and the
        # handshake's registers favour an access, so that a decode of one
        # address meets an access often.
        draw = random.Random(seed)
        mask = (1 << patterns) - 1

        def biased(probability):
            return sum(1 << k for k in range(patterns) if draw.random() < probability)

        # Half the patterns take every address in turn, so that no register
        # of the read mux is left out.
        words = [k % 1024 if k < patterns // 2 else
                 draw.choice(ADDRESSES) if draw.random() < 0.75 else draw.getrandbits(10) for k in range(patterns)]
        states = {name: sum(((word >> i) & 1) << k for k, word in enumerate(words))
                  for i, name in enumerate(self.address)}
        states[self.reset] = biased(0.9)
        states[self.request] = biased(0.8)
        states[self.acknowledge] = biased(0.2)
        # In that half every address is read once and written once: a random
        # access there missed a read mux term that sign-off then found.
        accessed = sum(1 << k for k in range(min(patterns // 2, 2048)))
        written = sum(1 << k for k in range(1024, min(patterns // 2, 2048)))
        states[self.reset] |= accessed
        states[self.request] |= accessed
        states[self.acknowledge] &= ~accessed
        states[self.write] = (draw.getrandbits(patterns) & ~accessed) | written
        self.sim = nl.Simulation(n, patterns, seed=seed, held={"scan_en": 0}, states=states)
        self.values = self.sim.run()
        self.mask = mask
        m = mask
        state = self.sim.state
        self.sticky_state = state[sticky] if sticky else draw.getrandbits(patterns)
        self.data_state = state[data] if data else draw.getrandbits(patterns)

        reset = state[self.reset]
        access = reset & state[self.request] & (m ^ state[self.acknowledge])
        decode = {}
        for value in (ADDR_ID, ADDR_ERROR):
            term = m
            for i, name in enumerate(self.address):
                term &= state[name] if (value >> i) & 1 else m ^ state[name]
            decode[value] = term
        clear = access & state[self.write] & decode[ADDR_ERROR]
        self.f = {
            "reset": reset,
            "access": access,
            "write": state[self.write],
            "select_error": decode[ADDR_ERROR],
            "select_id": decode[ADDR_ID],
            "clear": clear,
            "wait0": state[self.waits[0]],
            "wait1": state[self.waits[1]],
        }
        blocked = state[self.waits[0]] | state[self.waits[1]]
        self.sticky_next = reset & (blocked | (self.sticky_state & (m ^ (clear & self.data_state))))
        # A write to ID is a slave error and reads 0, so bit 1 is set on a
        # read alone.
        read_id = access & decode[ADDR_ID]
        self.base_next = {bit: self.values[n.instances[self.hold[bit]][1]["D"]] for bit in self.hold}
        self.targets = {
            0: self.base_next[0] & (m ^ read_id),
            1: (self.base_next[1] & (m ^ read_id)) | (read_id & (m ^ state[self.write])),
            11: self.base_next[11] | (access & decode[ADDR_ERROR] & self.sticky_state),
        }


class Finder:
    def __init__(self, args):
        self.library = nl.Library(args.liberty)
        self.netlist = nl.Netlist(args.netlist, self.library)
        self.locations = read_locations(args.def_file)
        self.highest = read_wired_layers(args.def_file)
        self.top_layer = int(args.top_layer.lstrip("M"))
        self.args = args
        self.log = []
        self.edits = []
        self.paths = []
        self.used = set()
        self.new_nets = 0
        self.spares = {}
        for name in self.netlist.instances:
            match = re.fullmatch(r"spare_([a-z0-9]+)_(\d+)", name)
            if match:
                self.spares.setdefault(match.group(1), []).append(name)
        missing = [kind for kind in ("dff",) + GATE_KINDS if not self.spares.get(kind)]
        if missing:
            sys.exit(f"find_patch: the base has no spare {', '.join(missing)} (spare_KIND_N cells)")
        self.group_of, self.area_of = read_groups(args.spares_table)
        for kind, names in self.spares.items():
            for name in names:
                if name not in self.group_of:
                    sys.exit(f"find_patch: {name} is not in {args.spares_table}")
        self.read_tie_spares()
        for kind, names in self.spares.items():
            for name in names:
                tie_net = f"spare_tie_{self.group_of[name]}_net"
                cell, pins = self.netlist.instances[name]
                for pin, net in sorted(pins.items()):
                    if pin in self.library.outputs(cell) or pin in ("CLK", "SE", "SI"):
                        continue
                    wanted = self.held.get((name, pin), (None, tie_net))[1]
                    if net != wanted:
                        sys.exit(f"find_patch: {name}/{pin} is on {net}, not {wanted}, so the base does not "
                                 f"match {args.spares_table}")
        # Tie-high cells that drive a net of the base. In a base whose tie
        # spares are open, a revision that connected one would add a cell.
        self.tie_high = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell.startswith("TIEHI") and not name.startswith("spare_") and pins.get("H"):
                if self.low_enough(pins["H"]):
                    self.tie_high[pins["H"]] = self.locations[name]
        self.design = Design(self.netlist, args.patterns, args.seed)
        self.mask = self.design.mask
        self.constants = set()

    # TIE SPARES
    # Base 1.4, which releases 1.4 to 1.6 carry, leaves every tie spare
    # open, and base 1.7 wires each as TIE_SPARE_PINS gives. The rule for constants follows what the base
    # holds; a base with some tie spares wired and some open, or one wired
    # elsewhere, is neither, and the finder stops.
    def group_members(self, kind, group):
        return sorted((name for name in self.spares.get(kind, []) if self.group_of[name] == group),
                      key=lambda name: int(name.rsplit("_", 1)[1]))

    def read_tie_spares(self):
        n = self.netlist
        self.held = {}
        self.tie_nets = {}
        wired = []
        open_ties = []
        for kind, output, gate, index, pin in TIE_SPARE_PINS:
            for name in sorted(self.spares.get(kind, []), key=lambda name: int(name.rsplit("_", 1)[1])):
                group = self.group_of[name]
                net = n.instances[name][1].get(output)
                if not net:
                    open_ties.append(name)
                    continue
                wired.append(name)
                gates = self.group_members(gate, group)
                wanted = [(gates[index], pin)] if len(gates) > index else []
                loads = n.loads.get(net, [])
                if loads != wanted or n.driver.get(net) != (name, output):
                    where = f"{wanted[0][0]}/{pin}" if wanted else f"a {gate} that group {group} lacks"
                    sys.exit(f"find_patch: {name} drives {', '.join(f'{i}/{p}' for i, p in loads) or 'nothing'} "
                             f"on {net}, not {where} alone, so the base wires its tie spares neither as base 1.7 "
                             f"does nor leaves them open as base 1.4 does")
                self.held[wanted[0]] = (name, net)
                self.tie_nets[(group, kind)] = net
        if wired and open_ties:
            sys.exit(f"find_patch: {len(wired)} tie spares are wired and {len(open_ties)} open "
                     f"({', '.join(open_ties[:3])}), so the base is neither base 1.7 nor base 1.4")
        self.ties_wired = bool(wired)
        self.log.append("Constants")
        self.log.append("")
        if self.ties_wired:
            counts = {kind: sum(1 for group, tie in self.tie_nets if tie == kind) for kind in ("tiehi", "tielo")}
            self.log.append(f"  The base wires its tie spares ({counts['tiehi']} tiehi on an ao21's B, "
                            f"{counts['tielo']} tielo on an inv's A), so a constant 1 is the group's tiehi net")
            self.log.append("  and a constant 0 its tielo net, where the group has them.")
        else:
            self.log.append(f"  The base leaves its {len(open_ties)} tie spares open, so a constant 1 is a tie-high "
                            f"net of the base or a spare gate,")
            self.log.append("  and a constant 0 the group's tie net.")
        self.log.append("")

    # NETS BY FUNCTION
    def literals(self):
        """Existing nets that carry each function of the change, either polarity."""
        design = self.design
        n = self.netlist
        index = {}
        for net, value in design.values.items():
            if net in n.driver or net in n.inputs:
                index.setdefault(value, []).append(net)
        # A net that agrees with a function on one set of patterns may still
        # differ on a rare state (one such net differed from the reset once
        # in 4,096 checks), so every net must agree on a second set too.
        second = Design(n, self.args.patterns, self.args.seed + 2)
        # Register outputs are taken only from the register's own buffer and
        # inverter tree: a clock gate's enable had passed both sets as the
        # reset and differed on a third.
        trees = {"reset": self.buffer_tree(design.reset), "wait0": self.buffer_tree(design.waits[0]),
                 "wait1": self.buffer_tree(design.waits[1])}
        self.available = {}
        for name in FUNCTIONS:
            for polarity, signature in (("", design.f[name]), ("!", self.mask ^ design.f[name])):
                again = second.f[name] if not polarity else self.mask ^ second.f[name]
                nets = [net for net in index.get(signature, []) if second.values.get(net) == again
                        and (name not in trees or net in trees[name])]
                if nets:
                    self.available[polarity + name] = (signature, nets)
        self.log.append("Functions of the change carried by nets of the base")
        self.log.append("")
        for name in sorted(self.available):
            nets = self.available[name][1]
            self.log.append(f"  {name:14} {len(nets):3} nets, e.g. {' '.join(nets[:3])}")
        for needed in ("reset", "clear", "wait0", "wait1", "select_error"):
            if needed not in self.available and "!" + needed not in self.available:
                sys.exit(f"find_patch: no net of the base carries {needed}")
        if "apb_wdata[11]" not in n.inputs:
            sys.exit("find_patch: no port apb_wdata[11]")

    def buffer_tree(self, register):
        n = self.netlist
        nets = {n.instances[register][1]["QN"]}
        pending = list(nets)
        while pending:
            for instance, pin in n.loads.get(pending.pop(), []):
                cell, pins = n.instances[instance]
                if re.match(r"(BUF|HB|INV)", cell) and pin == "A" and pins.get("Y") not in nets:
                    nets.add(pins["Y"])
                    pending.append(pins["Y"])
        return nets

    def signatures(self, extra=None):
        table = {name: signature for name, (signature, _) in self.available.items()}
        table["!sticky"] = self.mask ^ self.design.sticky_state
        table["0"] = 0
        table["1"] = self.mask
        table.update(extra or {})
        return table

    # REWIRING INSIDE A REGISTER'S CONE
    def rewire(self, register, target, stock, depth=4):
        """The pin of the register's input cone whose net, replaced by the
        fewest spare gates of the stock, gives target: a constant first, then
        an existing net, then one gate."""
        n = self.netlist
        sim = self.design.sim
        d_net = n.instances[register][1]["D"]
        # the register's own D pin last, where a gate goes in front of it
        pins = [(depth + 1, register, "D", d_net)]
        frontier = [(n.driver[d_net][0], 0)]
        seen = set()
        while frontier:
            instance, level = frontier.pop(0)
            if instance in seen or level > depth:
                continue
            seen.add(instance)
            cell, connections = n.instances[instance]
            if self.library.cells[cell]["sequential"]:
                continue
            for pin, net in sorted(connections.items()):
                if pin in self.library.outputs(cell):
                    continue
                pins.append((level, instance, pin, net))
                if net in n.driver and len(n.loads.get(net, [])) == 1:
                    frontier.append((n.driver[net][0], level + 1))
        m = self.mask
        best = None
        for level, instance, pin, net in pins:
            if not self.low_enough(net):
                continue
            if instance == register:
                low, high = 0, m
            else:
                low = sim.run({(instance, pin): 0})[d_net]
                high = sim.run({(instance, pin): m})[d_net]
            care = low ^ high
            if (low ^ target) & (m ^ care):
                continue
            wanted = (target ^ low) & care
            table = self.signatures({"<pin>": self.design.values[net]})
            if not self.ones_left(stock):
                del table["1"]
            network = synthesize(m, wanted, care, table, most=1, stock=stock)
            if network is None:
                continue
            # A retie onto another net of the read mux is left out: two that
            # agreed with the change on every pattern were wrong for sign-off's
            # equivalence (hold_rdata[1] at both grades).
            if network[-1][0] == "wire" and network[-1][1][0] not in ("0", "1"):
                continue
            # Fewest gates first, a constant before a net, and then the
            # smallest change of the pin's value, which is the change's own
            # term rather than a net that only agrees with it on the patterns.
            kind, inputs = network[-1]
            gates = sum(1 for entry in network if entry[0] != "wire")
            new_value = table[inputs[0]] if kind == "wire" else None
            changed = bin((new_value ^ self.design.values[net]) & care).count("1") if new_value is not None else 0
            cost = (gates, kind != "wire" or inputs[0] not in ("0", "1"), changed, level)
            if best is None or cost < best[0]:
                best = (cost, instance, pin, net, network)
        return best

    # SPARES BY GROUP, NETS BY PLACE
    # Spares come from one group of the area that the table sizes for their
    # part of the patch, the lowest-numbered of that kind first. Placement
    # does not enter, so every build of the same base gives the same names.
    def stock(self, group):
        counts = {}
        for kind, names in self.spares.items():
            counts[kind] = sum(1 for name in names if self.group_of[name] == group and name not in self.used)
        return counts

    def take(self, kind, group):
        free = [name for name in self.spares.get(kind, [])
                if self.group_of[name] == group and name not in self.used]
        if not free:
            sys.exit(f"find_patch: no spare {kind} left in group {group}")
        # A gate that holds a tie spare's pin comes last, so that the tie
        # keeps its load where the group has another gate of the kind.
        name = min(free, key=lambda name: (any(gate == name for gate, _ in self.held), int(name.rsplit("_", 1)[1])))
        self.used.add(name)
        return name

    def free_one(self, stock):
        """A constant high that costs no spare gate."""
        return bool(self.tie_high) or (self.ties_wired and stock.get("tiehi", 0) > 0)

    def ones_left(self, stock, needed=None):
        """Constant-high sources left in a stock, after the gates needed."""
        if self.free_one(stock):
            return math.inf
        needed = needed or {}
        return sum(stock.get(kind, 0) - needed.get(kind, 0) for kind in ONE_KINDS)

    def groups(self, area):
        found = sorted(group for group, name in self.area_of.items() if name == area)
        if not found:
            sys.exit(f"find_patch: the spare table has no {area} area")
        return found

    # Both rules below go by the places of the groups' tie cells, which are
    # the base's, so every build of a base gives the same names.
    def group_distance(self, group, point):
        x, y = self.locations[f"spare_tie_{group}"]
        return abs(x - point[0]) + abs(y - point[1])

    def halfway_group(self, first, second, kind):
        ends = [self.locations[f"spare_tie_{group}"] for group in (first, second)]
        middle = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
        found = [group for group in self.area_of if group not in (first, second) and self.stock(group).get(kind)]
        if not found:
            sys.exit(f"find_patch: no spare {kind} between groups {first} and {second}")
        return min(found, key=lambda group: (self.group_distance(group, middle), group))

    def nearest_group(self, point, network, areas=None):
        needed = {}
        ones = 0
        for kind, inputs in network:
            if kind != "wire":
                needed[kind] = needed.get(kind, 0) + 1
            ones += sum(1 for name in inputs if name == "1")
        found = [group for group in self.area_of
                 if (areas is None or self.area_of[group] in areas)
                 and all(self.stock(group).get(kind, 0) >= count for kind, count in needed.items())
                 and self.ones_left(self.stock(group), needed) >= ones]
        if not found:
            sys.exit(f"find_patch: no spare group holds {needed}")
        return min(found, key=lambda group: (self.group_distance(group, point), group))

    def low_enough(self, net):
        """A net that the ECO may change: wired on no metal above its top
        layer, since the router would route the whole net anew there."""
        return self.highest.get(net, 0) <= self.top_layer

    def nearest_net(self, literal, point):
        nets = [net for net in self.available[literal][1] if self.low_enough(net)]
        if not nets:
            sys.exit(f"find_patch: every net that carries {literal} is wired above M{self.top_layer}")
        n = self.netlist

        def distance(net):
            driver = n.driver.get(net, (None,))[0]
            x, y = self.locations.get(driver, (0, 0))
            return abs(x - point[0]) + abs(y - point[1])
        return min(nets, key=distance)

    def clock_root(self, instance):
        """The port or clock gate at the root of a register's clock."""
        n = self.netlist
        net = n.instances[instance][1]["CLK"]
        while net in n.driver:
            driver = n.driver[net][0]
            cell, pins = n.instances[driver]
            if re.match(r"(BUF|HB|INV)", cell) and "A" in pins:
                net = pins["A"]
            else:
                return driver
        return net

    # EDITS
    def connect(self, instance, pin, net):
        old = self.netlist.instances[instance][1].get(pin)
        if (instance, pin) in self.held and old == self.held[(instance, pin)][1] and net != old:
            tie = self.held[(instance, pin)][0]
            self.edits.append(f"# {instance} {pin} freed from {old} of {tie}")
            self.log.append(f"  {instance:16} {pin} freed from {old} of {tie}")
        if old:
            self.edits.append(f"disconnect {instance} {pin}")
        self.edits.append(f"connect {instance} {pin} {net}")
        self.netlist.instances[instance][1][pin] = net

    def new_net(self, stem):
        self.new_nets += 1
        return f"eco_{stem}_{self.new_nets}"

    def build(self, network, nets, group, stem, endpoint):
        """Spares for a network of synthesize(); returns its output net.
        Each input from a net of the base starts a new path to endpoint."""
        outputs = []
        for kind, inputs in network:
            if kind == "wire":
                outputs.append(nets[inputs[0]])
                continue
            pins, output_pin, _ = KINDS[kind]
            spare = self.take(kind, group)
            inputs_nets = [outputs[int(name[1:])] if name.startswith("#") else nets[name] for name in inputs]
            for pin, name, net in zip(pins, inputs, inputs_nets):
                self.connect(spare, pin, net)
                if not name.startswith("#") and name not in ("0", "1", "keep"):
                    literal = "base term" if name == "<pin>" else name
                    self.paths.append((f"{literal} into {spare}/{pin}", "through", f"{spare}/{pin}", endpoint, "timed"))
            output = self.new_net(stem)
            self.connect(spare, output_pin, output)
            outputs.append(output)
            self.log.append(f"  {spare:16} {kind:6} {' '.join(inputs)} -> {output}")
        return outputs[-1]

    def literal_nets(self, names, point, group, extra=None):
        nets = dict(extra or {})
        for name in names:
            if name in nets:
                continue
            if name == "0":
                nets[name] = self.constant_zero(group)
            elif name == "1":
                nets[name] = self.constant_one(point, group)
            elif name in self.available:
                nets[name] = self.nearest_net(name, point)
        return nets

    # CONSTANTS
    # Each source has a connected pin in the base, so the revision adds no
    # cell: a tie spare's net where the base wires them, otherwise a tie-high
    # net of the base where its cell is nearer the pin than the group, else a
    # spare gate of the group whose inputs stay on the group's tie-low net.
    def constant_zero(self, group):
        net = self.tie_nets.get((group, "tielo"))
        if net:
            self.log.append(f"  {'constant 0':16} {'tielo':6} -> {net}, group {group}'s tielo spare")
        else:
            net = f"spare_tie_{group}_net"
            self.log.append(f"  {'constant 0':16} {'tie':6} -> {net}, group {group}'s tie net")
        self.constants.add(net)
        return net

    def constant_one(self, point, group):
        net = self.tie_nets.get((group, "tiehi"))
        if net:
            self.log.append(f"  {'constant 1':16} {'tiehi':6} -> {net}, group {group}'s tiehi spare")
            self.constants.add(net)
            return net
        if self.ties_wired:
            self.log.append(f"  {'constant 1':16} group {group} has no tiehi spare, so base 1.4's rule serves")
        net = self.constant_high(point, group)
        self.constants.add(net)
        return net

    def constant_high(self, point, group):
        tie = self.locations[f"spare_tie_{group}"]
        reach = abs(tie[0] - point[0]) + abs(tie[1] - point[1])
        nearest = min(((abs(x - point[0]) + abs(y - point[1]), net) for net, (x, y) in self.tie_high.items()),
                      default=None)
        if nearest and nearest[0] <= reach:
            self.log.append(f"  {'tie-high net':16} {'tie':6} -> {nearest[1]} of the base")
            return nearest[1]
        for kind in ONE_KINDS:
            if self.stock(group).get(kind):
                spare = self.take(kind, group)
                net = self.new_net("tie")
                self.connect(spare, KINDS[kind][1], net)
                self.log.append(f"  {spare:16} {kind:6} inputs on spare_tie_{group}_net -> {net}")
                return net
        sys.exit(f"find_patch: no constant-high source in group {group}")

    # THE PATCH
    def run(self):
        n = self.netlist
        design = self.design
        self.literals()

        # SPARE GROUPS
        # The holding flop and its input buffers come from the APB slave's
        # first group, the rest from the first register-file group whose
        # stock holds the whole patch.
        # The BLOCKED flags are ORed and buffered in the register-file group
        # nearest their registers, because their own drivers, a flop and an
        # inverter, broke the slew limit over the spine to a farther group.
        data_group = self.groups("apb")[0]
        waits = [self.locations[name] for name in design.waits]
        middle = (sum(x for x, _ in waits) / 2, sum(y for _, y in waits) / 2)
        flags_group = min(self.groups("registers"), key=lambda group: (
            abs(self.locations[f"spare_tie_{group}"][0] - middle[0])
            + abs(self.locations[f"spare_tie_{group}"][1] - middle[1]), group))
        for group in self.groups("registers"):
            split = group != flags_group
            if split and not all(self.stock(flags_group).get(kind, 0) for kind in ("nand2", "buf")):
                continue
            planned = self.plan(group, split)
            if planned:
                break
        else:
            sys.exit("find_patch: no register-file group holds the patch")
        rewires, keep_network, next_network = planned
        self.log += ["", f"Spare groups: {data_group} (apb) for write data bit 11, {flags_group} (registers) "
                     f"for the BLOCKED flags, {group} (registers) for the rest"]

        # NEW REGISTERS
        # Each is a spare flop on its register's own clock, so that it is on
        # that clock's tree and chain already.
        self.log += ["", "New registers"]
        data = self.take("dff", data_group)
        root = self.clock_root(design.data_hold)
        if self.clock_root(data) != root:
            sys.exit(f"find_patch: {data} is clocked from {self.clock_root(data)}, wdata_q from {root}")
        source = "apb_wdata[11]"
        for stage in range(self.args.input_buffers):
            buffer = self.take("buf", data_group)
            self.connect(buffer, "A", source)
            source = self.new_net("wdata11")
            self.connect(buffer, "Y", source)
            self.log.append(f"  {buffer:16} buf    input buffer {stage + 1} -> {source}")
        self.connect(data, "D", source)
        self.log.append(f"  {data:16} holds write data bit 11, clock from {root}, D from apb_wdata[11]")
        sticky = self.take("dff", group)
        root = self.clock_root(design.error)
        if self.clock_root(sticky) != root:
            sys.exit(f"find_patch: {sticky} is clocked from {self.clock_root(sticky)}, ERROR from {root}")
        self.log.append(f"  {sticky:16} ERROR bit 11, clock from {root}")
        self.data, self.sticky = data, sticky
        sticky_qn = n.instances[sticky][1]["QN"]
        data_qn = n.instances[data][1]["QN"]
        for net in (sticky_qn, data_qn):
            if not self.low_enough(net):
                sys.exit(f"find_patch: {net} is wired above M{self.top_layer}")
        sticky_place = self.locations[sticky]

        # The holding flop's QN alone drove the bit to the register file at
        # 0.355 ns of slew against 0.32 ns, so a buffer of its own group
        # drives that wire. The crossing has most of a period to spare.
        driver = self.take("buf", data_group)
        self.connect(driver, "A", data_qn)
        data_qn = self.new_net("wdata11")
        self.connect(driver, "Y", data_qn)
        self.log.append(f"  {driver:16} buf    drives write data bit 11 towards group {group} -> {data_qn}")

        # STICKY BIT
        self.log += ["", "ERROR bit 11 next state"]
        flags = {}
        if split:
            place = self.locations[f"spare_tie_{flags_group}"]
            nets = self.literal_nets(["!wait0", "!wait1"], place, flags_group)
            either = self.build([("nand2", ("!wait0", "!wait1")), ("buf", ("#0",))], nets, flags_group, "set",
                                f"{sticky}/D")
            # One buffer drove the OR across the spine at 0.365 ns slew
            # against 0.32 ns, so a second one stands halfway.
            repeater_group = self.halfway_group(flags_group, group, "buf")
            repeater = self.take("buf", repeater_group)
            self.connect(repeater, "A", either)
            either = self.new_net("set")
            self.connect(repeater, "Y", either)
            self.log.append(f"  {repeater:16} buf    repeater in group {repeater_group} -> {either}")
            flags = {"set": either}
        nets = self.literal_nets([name for _, used in keep_network for name in used if not name.startswith("#")],
                                 sticky_place, group, {"!sticky": sticky_qn, "!data": data_qn})
        keep_net = self.build(keep_network, nets, group, "keep", f"{sticky}/D")
        nets = self.literal_nets([name for _, used in next_network for name in used
                                  if not name.startswith("#") and name != "keep"], sticky_place, group,
                                 {"keep": keep_net, **flags})
        self.connect(sticky, "D", self.build(next_network, nets, group, "sticky_next", f"{sticky}/D"))

        # READ DATA
        # Bit 11 reads the sticky bit, so its gate stays in that group. With
        # --read-gates-near-pin the gates of bits 0 and 1 come from the group
        # nearest their mux pin: at 1.0 GHz the round trip of 45 um to group
        # 18 missed setup. With --read-gates-near-control they come from the
        # nearest control group: at 937.5 MHz the nearest pattern group's cells
        # left the router end-of-line violations on two bases.
        self.log += ["", "Read data into the APB slave's holding register"]
        for bit in (11, 0, 1):
            cost, instance, pin, net, network = rewires[bit]
            place = self.locations[instance]
            near = (self.args.read_gates_near_pin or self.args.read_gates_near_control) and bit != 11
            areas = None if self.args.read_gates_near_pin else CONTROL_AREAS
            read_group = self.nearest_group(place, network, areas) if near else group
            self.log.append(f"  bit {bit}: {instance}/{pin}, now on {net}, gates of group {read_group}")
            names = [name for _, used in network for name in used if not name.startswith("#")]
            nets = self.literal_nets([name for name in names if name not in ("<pin>", "!sticky")], place,
                                     read_group, {"<pin>": net, "!sticky": sticky_qn})
            endpoint = f"{design.hold[bit]}/D"
            output = self.build(network, nets, read_group, f"read{bit}", endpoint)
            self.connect(instance, pin, output)
            constant = output in self.constants
            self.paths.append((f"read data bit {bit} at {instance}/{pin}", "through", f"{instance}/{pin}", endpoint,
                               "constant" if constant else "timed"))
            self.log.append(f"    -> {output}")

    def new_paths(self):
        """The new registers' own paths and scan hops, beside the gates' paths
        that build() listed."""
        n = self.netlist
        design = self.design
        data, sticky = self.data, self.sticky
        rows = [("apb_wdata[11] into write data bit 11", "from", "apb_wdata[11]", f"{data}/D", "timed"),
                ("write data bit 11 into clk", "from", f"{data}/CLK", f"{sticky}/D", "crossing"),
                ("ERROR bit 11 to itself", "from", f"{sticky}/CLK", f"{sticky}/D", "timed"),
                ("ERROR bit 11 to read data bit 11", "from", f"{sticky}/CLK", f"{design.hold[11]}/D", "timed")]
        for register in (data, sticky):
            # the chain may pass hold buffers on its way to the next flop
            following = []
            nets = [n.instances[register][1]["QN"]]
            while nets:
                net = nets.pop()
                for instance, pin in n.loads.get(net, []):
                    cell, pins = n.instances[instance]
                    if pin == "SI":
                        following.append((instance, pin))
                    elif re.match(r"(BUF|HB)", cell) and pin == "A":
                        nets.append(pins["Y"])
            if len(following) != 1:
                sys.exit(f"find_patch: {register} drives {len(following)} scan inputs")
            rows.append((f"scan hop out of {register}", "from", f"{register}/CLK", f"{following[0][0]}/SI", "scan"))
            rows.append((f"scan hop into {register}", "to", f"{register}/SI", f"{register}/SI", "scan"))
        self.paths = rows + self.paths

    def plan(self, group, split):
        """The read data rewires and ERROR bit 11's networks from one group's
        stock, or None where it runs short. With split, the BLOCKED flags
        come in as one net, set."""
        design = self.design
        stock = self.stock(group)
        if stock.get("dff", 0) < 1:
            return None

        def spend(network):
            for kind, inputs in network:
                if kind != "wire":
                    stock[kind] -= 1
                if "1" in inputs and not self.free_one(stock):
                    one = next((kind for kind in ONE_KINDS if stock.get(kind, 0) > 0), None)
                    if one:
                        stock[one] -= 1

        # Read data first, on the unedited netlist.
        rewires = {}
        for bit in (11, 0, 1):
            rewires[bit] = self.rewire(design.hold[bit], design.targets[bit], stock)
            if rewires[bit] is None:
                return None
            spend(rewires[bit][4])

        # Exact over every value of its six inputs, which are independent.
        variables = ("reset", "wait0", "wait1", "sticky", "data", "clear")
        rows = 1 << len(variables)
        table = {name: sum(1 << row for row in range(rows) if (row >> k) & 1) for k, name in enumerate(variables)}
        full = (1 << rows) - 1
        keep = table["sticky"] & (full ^ (table["clear"] & table["data"]))
        inputs = {"!sticky": full ^ table["sticky"], "!data": full ^ table["data"], "0": 0}
        for name in ("clear", "reset", "wait0", "wait1"):
            for polarity in ("", "!"):
                if polarity + name in self.available:
                    inputs[polarity + name] = table[name] if not polarity else full ^ table[name]
        # A constant high costs a spare gate, so it is offered only where the
        # network can't do without it.
        keep_network = synthesize(full, keep, full, inputs, most=3, stock=stock)
        if keep_network is None and self.ones_left(stock):
            keep_network = synthesize(full, keep, full, {**inputs, "1": full}, most=3, stock=stock)
        if keep_network is None:
            return None
        spend(keep_network)
        wanted = ("reset", "0") if split else ("reset", "wait0", "wait1", "0")
        following = {name: inputs[name] for name in inputs if name.lstrip("!") in wanted}
        if split:
            following["set"] = table["wait0"] | table["wait1"]
        following["keep"] = keep
        next_state = table["reset"] & (table["wait0"] | table["wait1"] | keep)
        next_network = None
        for literals, most in ((following, 3), (following, 4), ({**following, "1": full}, 3), ({**following, "1": full}, 4)):
            if next_network is None and ("1" not in literals or self.ones_left(stock)):
                next_network = synthesize(full, next_state, full, literals, most=most, stock=stock)
        if next_network is None:
            return None
        return rewires, keep_network, next_network

    # CHECK
    def check(self):
        """Every register's next state and every output of the edited netlist
        against the change, on new patterns."""
        base = Design(self.base_netlist, self.args.patterns, self.args.seed + 1)
        edited = Design(self.netlist, self.args.patterns, self.args.seed + 1, sticky=self.sticky, data=self.data)
        faults = []
        n = self.netlist
        m = self.mask
        expected = {}
        for register in n.registers():
            if register in (self.sticky, self.data):
                continue
            d_net = n.instances[register][1]["D"]
            expected[register] = base.values.get(self.base_netlist.instances[register][1]["D"])
        for bit, register in edited.hold.items():
            expected[register] = edited.targets[bit]
        expected[self.sticky] = edited.sticky_next
        expected[self.data] = edited.values["apb_wdata[11]"]
        for register, value in expected.items():
            d_net = n.instances[register][1]["D"]
            if edited.values.get(d_net) != value:
                faults.append(register)
        for port in n.outputs:
            if edited.values.get(port) != base.values.get(port):
                faults.append(port)
        self.log += ["", f"Check on {self.args.patterns} new patterns: {len(expected)} registers and "
                     f"{len(n.outputs)} outputs, {len(faults)} differ from the change"]
        for fault in faults[:20]:
            self.log.append(f"  FAULT {fault}")
        return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the base's routed netlist of the grade")
    parser.add_argument("def_file", help="the base's routed DEF of the grade, for places")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", required=True, help="table of the new paths, for the timing step")
    parser.add_argument("--spares-table", required=True, help="the level's table of spare groups")
    parser.add_argument("--top-layer", default="M5", help="the ECO's top routing layer")
    parser.add_argument("--input-buffers", type=int, default=0,
                        help="spare buffers between apb_wdata[11] and its holding flop, for hold")
    parser.add_argument("--read-gates-near-pin", action="store_true",
                        help="take the gates of read data bits 0 and 1 from the group nearest their pins")
    parser.add_argument("--read-gates-near-control", action="store_true",
                        help="take them from the nearest group beside control logic, not of the pattern")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    finder = Finder(args)
    finder.base_netlist = copy.deepcopy(finder.netlist)
    finder.run()
    finder.netlist.index()
    finder.new_paths()
    passed = finder.check()
    for (group, kind), net in sorted(finder.tie_nets.items()):
        if not finder.netlist.loads.get(net):
            finder.log.append(f"{net} of group {group} has no load left, and its {kind} spare keeps its pin on it")
    finder.log += ["", f"{sum(1 for edit in finder.edits if edit.startswith('connect'))} connections, "
                   f"{len(finder.used)} spares: {' '.join(sorted(finder.used))}"]
    with open(args.report, "w") as stream:
        stream.write("\n".join(finder.log) + "\n")
    print("\n".join(finder.log))
    if not passed:
        sys.exit("find_patch: the edited netlist does not give the change")
    with open(args.edits, "w") as stream:
        stream.write("\n".join(finder.edits) + "\n")
    with open(args.paths, "w") as stream:
        stream.write("label\tkind\tpoint\tendpoint\tcheck\n")
        stream.write("".join("\t".join(row) + "\n" for row in finder.paths))


if __name__ == "__main__":
    main()

"""Unit of every cell of a flat pusch_rx netlist, by name and by connectivity.

In the flat netlist only registers, clock gates and SRAMs keep the names of the
units that hold them, and every other cell has a generated name. We give each
cell a unit by these rules, in order:

1. A cell whose name begins with a unit instance (u_drain, u_slot_2, u_rst_core
   and so on) belongs to that unit. SRAMs, clock gates and the flops of the
   reset and handshake synchronizers belong to the wrappers, but vote for the
   unit that holds them in rule 3.
2. A cell that the layout flow added is put in a group by the name that the flow
   gave it: clock tree, port buffers, repair buffers, hold buffers, taps (with
   the end caps), and fill and decap.
3. Every other cell takes the unit that most of its loads belong to. Each input
   pin that its outputs drive is one vote, for the unit of the load's cell.
   Loads are decided first, working back from the registers, so a
   combinational cell that reaches several units goes with the one that holds
   most of the pins it drives. A cell of rule 2 keeps its group but passes the
   unit of its own loads on to the cells that drive it.
4. A tie, or a cell that drives only ports or nothing, is settled the same way
   by the cells that drive its inputs. Ports do not vote. A tie that remains
   goes to the unit listed first in UNITS, and a cell between ports alone is a
   port buffer.

A combinational loop, a cell left without a unit or a master without a LEF
size stops the attribution with an error.
"""

import re
from collections import Counter, defaultdict

# Table rows: key, name, modules, the plan's estimate of cells at LANES = 2
UNITS = [
    ("elem_align", "input and hop alignment", "elem_align", 2000),
    ("chan_est", "channel estimator", "chan_est", 5000),
    ("combiner", "combiner", "combiner", 6500),
    ("drain", "drain", "drain, recip, idft, demap", 24500),
    ("slot_mem", "slot memories", "slot_mem (4)", 7000),
    ("ctx_port", "context port", "ctx_port", 3000),
    ("cfg", "register port", "cfg_port, cfg_regs", 3000),
    ("wrappers", "wrappers", "sram_sp_256x128, clk_gate, sync_2ff, rst_sync", 500),
    ("ports", "port buffers", "", None),
    ("clock_tree", "clock tree", "", None),
    ("repair", "repair buffers", "", None),
    ("hold", "hold buffers", "", None),
    ("taps", "taps and end caps", "", None),
    ("fill", "fill and decap", "", None),
]
UNIT_ORDER = {key: index for index, (key, *_rest) in enumerate(UNITS)}

# Units by the first part of a cell's name
INSTANCE_UNITS = [
    (re.compile(r"u_align$"), "elem_align"),
    (re.compile(r"u_chan_est$"), "chan_est"),
    (re.compile(r"u_combiner$"), "combiner"),
    (re.compile(r"u_drain$"), "drain"),
    (re.compile(r"u_slot_[0-3]$"), "slot_mem"),
    (re.compile(r"u_ctx$"), "ctx_port"),
    (re.compile(r"u_cfg_(port|regs)$"), "cfg"),
    (re.compile(r"u_rst_\w+$"), "wrappers"),
]

# Names that the layout flow gives the cells it adds
FLOW_GROUPS = [
    (re.compile(r"(clkbuf_|clkload|clk_\w+_delay_)"), "clock_tree"),
    (re.compile(r"(input|output)\d+$"), "ports"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(rebuffer|load_slew|split|wire|max_length|max_cap|buf)\d+$"), "repair"),
    (re.compile(r"(TAP_|PHY_)"), "taps"),
    (re.compile(r"FILLER_"), "fill"),
]

# Flops and latches of the kit
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
# Register copies: the RTL's (name_copy[i]) and those of synthesis (name_copyN)
COPY = re.compile(r"_copy(\[|\d|\$)")
# Flops of sync_2ff instances
SYNCHRONIZER = re.compile(r"\.u_\w+_sync\.")


class AttributionError(Exception):
    pass


# LEF

def read_lef(paths):
    """Masters of the LEF files: {name: {"size": (w, h), "class": str, "pins": {pin: direction}}}."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise AttributionError(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size:
                raise AttributionError(f"LEF {path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    if not masters:
        raise AttributionError("no macro in the LEF files")
    return masters


def area(masters, master):
    if master not in masters:
        raise AttributionError(f"master {master} has no LEF size")
    width, height = masters[master]["size"]
    return width * height


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.names = []
        self.masters = []
        self.pins = []
        self.inputs = set()
        self.outputs = set()
        self.statements = 0
        self.read()

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise AttributionError(f"cannot read netlist {self.path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise AttributionError(f"{self.path}: {len(modules)} modules, a flat netlist has one")

        # ports
        for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
            direction, _, high, low, names = match.groups()
            for name in (item.strip() for item in names.split(",")):
                bits = [name] if high is None else [
                    f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        # instance statements, counted on their own as a check on the parse below
        header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        self.statements = sum(1 for match in header.finditer(text) if match.group(1) != "module")

        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master == "module":
                continue
            pins = []
            for pin in connection.finditer(body):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    nets = [net.strip() for net in value[1:-1].split(",") if net.strip()]
                else:
                    nets = [value] if value else []
                pins.append((pin.group(1), [net_name(net) for net in nets]))
            self.names.append(name.lstrip("\\"))
            self.masters.append(master)
            self.pins.append(pins)
        if len(self.names) != self.statements:
            raise AttributionError(
                f"{self.path}: {self.statements} instance statements, but {len(self.names)} were read")


def net_name(token):
    return token.strip().lstrip("\\").strip()


# Attribution

def named_unit(name):
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    for pattern, unit in INSTANCE_UNITS:
        if pattern.match(first):
            return unit
    return None


def flow_group(name):
    for pattern, group in FLOW_GROUPS:
        if pattern.match(name):
            return group
    return None


def is_wrapper_cell(name, master, masters):
    if masters[master]["class"].startswith("BLOCK") or CLOCK_GATE.match(master):
        return True
    return bool(named_unit(name) == "wrappers" or SYNCHRONIZER.search(name))


def attribute(netlist, masters):
    """Unit of every cell, a list in netlist order."""
    count = len(netlist.names)
    for master in set(netlist.masters):
        area(masters, master)

    # names first; cells added by the layout flow vote as their loads do
    unit = [None] * count
    vote = [None] * count
    group = [None] * count
    for index, name in enumerate(netlist.names):
        owner = named_unit(name)
        if owner is not None:
            vote[index] = owner
            unit[index] = "wrappers" if is_wrapper_cell(name, netlist.masters[index], masters) else owner
        else:
            group[index] = flow_group(name)
    free = [index for index in range(count) if unit[index] is None]
    is_free = [unit[index] is None for index in range(count)]

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    for index in range(count):
        directions = masters[netlist.masters[index]]["pins"]
        for pin, nets in netlist.pins[index]:
            if pin not in directions:
                raise AttributionError(f"{netlist.names[index]}: {netlist.masters[index]} has no pin {pin}")
            for net in nets:
                if directions[pin] == "OUTPUT":
                    driver[net] = index
                    outputs[index].append(net)
                else:
                    loads[net].append(index)
                    inputs[index].append(net)

    # forward, drivers first: the unit that the inputs come from
    source = {}
    followers = defaultdict(set)
    waiting = {}
    for index in free:
        earlier = {driver[net] for net in inputs[index] if net in driver and is_free[driver[net]]}
        waiting[index] = len(earlier)
        for cell in earlier:
            followers[cell].add(index)
    ready = [index for index in free if waiting[index] == 0]
    while ready:
        index = ready.pop()
        votes = Counter()
        for net in inputs[index]:
            if net in driver:
                earlier = driver[net]
                votes[source.get(earlier) if is_free[earlier] else vote[earlier]] += 1
        votes.pop(None, None)
        source[index] = choose(votes, None)
        for later in followers[index]:
            waiting[later] -= 1
            if waiting[later] == 0:
                ready.append(later)
    if len(source) != len(free):
        stuck = next(index for index in free if index not in source)
        raise AttributionError(f"combinational loop through {netlist.names[stuck]}")

    # backward, loads first: the unit that most load pins belong to
    predecessors = defaultdict(set)
    waiting = {}
    for index in free:
        later = {load for net in outputs[index] for load in loads[net] if is_free[load]}
        waiting[index] = len(later)
        for cell in later:
            predecessors[cell].add(index)
    ready = [index for index in free if waiting[index] == 0]
    decided = 0
    while ready:
        index = ready.pop()
        decided += 1
        votes = Counter()
        for net in outputs[index]:
            for load in loads[net]:
                votes[vote[load]] += 1
        votes.pop(None, None)
        vote[index] = choose(votes, source[index]) or source[index]
        for earlier in predecessors[index]:
            waiting[earlier] -= 1
            if waiting[earlier] == 0:
                ready.append(earlier)
    if decided != len(free):
        stuck = next(index for index in free if waiting[index] > 0)
        raise AttributionError(f"combinational loop through {netlist.names[stuck]}")

    ports = netlist.inputs | netlist.outputs
    for index in free:
        unit[index] = group[index] or vote[index]
        if unit[index] is None and any(net in ports for net in inputs[index] + outputs[index]):
            unit[index] = "ports"
        if unit[index] is None:
            raise AttributionError(f"{netlist.names[index]} ({netlist.masters[index]}) reaches no unit")
    return unit


def choose(votes, preferred):
    """The unit with most votes; on a tie the preferred one if it is tied, else the first in UNITS."""
    if not votes:
        return None
    best = max(votes.values())
    tied = [key for key, number in votes.items() if number == best]
    if len(tied) == 1:
        return tied[0]
    if preferred in tied:
        return preferred
    return min(tied, key=lambda key: UNIT_ORDER.get(key, len(UNIT_ORDER)))


def is_register(master):
    return bool(REGISTER.match(master))


def is_copy(name, master):
    return is_register(master) and bool(COPY.search(name))

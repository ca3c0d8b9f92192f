# ============================================================================
# top_lvs.py
# Top-level LVS with black-box partitions and SRAMs
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--abstract", action="append", default=[], metavar="LEF")
parser.add_argument("--cdl", action="append", default=[])
parser.add_argument("--report", required=True)
parser.add_argument("--lvsdb")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()


def note(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(reason):
    print(f"TOP LVS FAIL: {reason}", flush=True)
    sys.exit(1)


for path in [args.gds, args.netlist] + args.abstract + args.cdl:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if not args.cdl:
    fail("no standard-cell CDL given")

# ============================================================================
# Layers
# ============================================================================

# Texts on the pin and label datatypes name nets, and pin shapes conduct as
# drawn ones do.
METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40),
          ("M5", 50), ("M6", 60), ("M7", 70)]
VIAS   = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45),
          ("V5", 55), ("V6", 65)]
METAL_NUMBER   = dict(METALS)
PIN_DATATYPE   = 251
LABEL_DATATYPE = 2

# Cells without logic, which the netlist leaves out
PHYSICAL_CELLS = re.compile(r"^(VIA_.*|TAPCELL_.*|DECAP.*|FILLER.*)$")

# ============================================================================
# Standard-cell pins
# ============================================================================

cell_pins = {}
for path in args.cdl:
    with open(path) as deck:
        for line in deck:
            fields = line.split()
            if fields and fields[0].upper() == ".SUBCKT":
                cell_pins[fields[1]] = fields[2:]

# ============================================================================
# Abstracts
# ============================================================================


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND\s+PROPERTYDEFINITIONS\b", " ", text, flags=re.S)
    macros = {}
    macro = pin = layer = None
    for statement in re.split(r"[;\n]", text):
        fields = statement.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            macro = macros.setdefault(fields[1], {})
        elif keyword == "PIN" and macro is not None:
            pin = fields[1]
            macro.setdefault(pin, [])
        elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
            pin = layer = None
        elif keyword == "OBS":
            pin = layer = None
        elif keyword == "LAYER" and pin is not None:
            layer = fields[1]
        elif keyword in ("RECT", "POLYGON") and pin is not None:
            values = [float(value) for value in fields[1:] if value != "MASK"]
            if fields[1:2] == ["MASK"]:
                values = values[1:]
            macro[pin].append((layer, keyword, values))
    return macros


abstracts = {}
for path in args.abstract:
    abstracts.update(read_abstract(path))

# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Verilog:
    """One flat gate-level module, as OpenROAD writes it."""

    def __init__(self, path, top):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.stream = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None or name is not None:
                self.stream.append(("name", escaped if escaped is not None else name))
            elif constant is not None:
                self.stream.append(("constant", constant))
            elif number is not None:
                self.stream.append(("number", int(number)))
            else:
                self.stream.append(("symbol", symbol))
        self.position = 0
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.module(top)

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position]
        return (None, None)

    def take(self, kind, value=None):
        token = self.peek()
        if token[0] != kind or (value is not None and token[1] != value):
            raise ValueError(f"netlist: expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def accept(self, symbol):
        if self.peek() == ("symbol", symbol):
            self.position += 1
            return True
        return False

    def module(self, top):
        while self.peek() != ("name", "module"):
            if self.peek()[0] is None:
                raise ValueError("netlist: no module found")
            self.position += 1
        self.take("name", "module")
        name = self.take("name")
        if name != top:
            raise ValueError(f"netlist: module is {name}, not {top}")
        self.take("symbol", "(")
        while not self.accept(")"):
            self.ports.append(self.take("name"))
            self.accept(",")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                left = self.expression()
                self.take("symbol", "=")
                right = self.expression()
                self.take("symbol", ";")
                if len(left) != len(right):
                    raise ValueError("netlist: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(keyword)

    def declaration(self):
        bits = None
        if self.accept("["):
            msb = self.take("number")
            self.take("symbol", ":")
            lsb = self.take("number")
            self.take("symbol", "]")
            bits = (msb, lsb)
        while True:
            self.ranges[self.take("name")] = bits
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def bits_of(self, name, msb=None, lsb=None):
        if msb is None:
            if self.ranges.get(name) is None:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Bits of an expression, most significant first
    def expression(self):
        if self.accept("{"):
            bits = []
            while not self.accept("}"):
                bits.extend(self.expression())
                self.accept(",")
            return bits
        if self.peek()[0] == "constant":
            raise ValueError(f"netlist: constant {self.peek()[1]} has no wire to trace")
        name = self.take("name")
        if not self.accept("["):
            return self.bits_of(name)
        msb = lsb = self.take("number")
        if self.accept(":"):
            lsb = self.take("number")
        self.take("symbol", "]")
        return self.bits_of(name, msb, lsb)

    def instance(self, cell):
        name = self.take("name")
        self.take("symbol", "(")
        connections = []
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.take("symbol", ")")
            connections.append((pin, bits))
            self.accept(",")
        self.take("symbol", ";")
        self.instances.append((cell, name, connections))


try:
    verilog = Verilog(args.netlist, args.top)
except ValueError as error:
    fail(str(error))

# ============================================================================
# Schematic
# ============================================================================

# Wires joined by assign statements take the port's name
alias = {}


def resolve(bit):
    while bit in alias:
        bit = alias[bit]
    return bit


port_bits = set()
for port in verilog.ports:
    port_bits.update(verilog.bits_of(port))
for left, right in verilog.assigns:
    left, right = resolve(left), resolve(right)
    if left == right:
        continue
    if right in port_bits and left not in port_bits:
        left, right = right, left
    alias[right] = left

# A wire on one pin alone has nothing to compare, and the layout draws
# none for it
fanout = collections.Counter()
for cell, name, connections in verilog.instances:
    for pin, bits in connections:
        fanout.update(resolve(bit) for bit in bits)
dangling = {bit for bit, count in fanout.items() if count < 2 and bit not in port_bits}

schematic = db.Netlist()
schematic.case_sensitive = True
schematic_top = db.Circuit()
schematic_top.name = args.top
schematic.add(schematic_top)
nets = {}


def net(bit):
    if bit not in nets:
        nets[bit] = schematic_top.create_net(bit)
    return nets[bit]


# Supplies are no ports of the netlist, but every cell and macro has them
for bit in sorted(port_bits | {"VDD", "VSS"}):
    if resolve(bit) == bit:
        schematic_top.connect_pin(schematic_top.create_pin(bit), net(bit))

circuits = {}


def circuit_for(cell):
    if cell not in circuits:
        if cell in abstracts:
            pins = sorted(abstracts[cell])
        elif cell in cell_pins:
            pins = cell_pins[cell]
        else:
            fail(f"cell {cell} has neither a CDL subcircuit nor an abstract")
        circuit = db.Circuit()
        circuit.name = cell
        for pin in pins:
            circuit.create_pin(pin)
        schematic.add(circuit)
        circuits[cell] = circuit
    return circuits[cell]


instance_classes = collections.Counter()
for cell, name, connections in verilog.instances:
    circuit = circuit_for(cell)
    instance_classes["macro" if cell in abstracts else "cell"] += 1
    subcircuit = schematic_top.create_subcircuit(circuit, name)
    for pin, bits in connections + [("VDD", ["VDD"]), ("VSS", ["VSS"])]:
        if len(bits) == 1 and circuit.pin_by_name(pin) is not None:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        for pin_name, bit in zip(names, bits):
            target = circuit.pin_by_name(pin_name)
            if target is None:
                fail(f"instance {name} connects pin {pin_name}, which {cell} does not have")
            if resolve(bit) not in dangling:
                subcircuit.connect_pin(target, net(resolve(bit)))

for circuit in circuits.values():
    circuit.blank()

note(f"netlist: {instance_classes['cell']} standard cells, {instance_classes['macro']} macros, "
     f"{len(nets)} nets, {len(port_bits)} port bits, {len(dangling)} wires on one pin")

# ============================================================================
# Layout
# ============================================================================

layout = db.Layout()
layout.read(args.gds)
top_cell = layout.cell(args.top)
if top_cell is None:
    fail(f"GDS has no cell {args.top}")

# Each macro's own layout makes way for its abstract's pins, one text each
for cell_name, pins in abstracts.items():
    cell = layout.cell(cell_name)
    if cell is None:
        continue
    cell.prune_subcells()
    cell.clear_shapes()
    for pin, shapes in pins.items():
        for layer_name, kind, values in shapes:
            if layer_name not in METAL_NUMBER:
                continue
            points = [db.Point(round(x / layout.dbu), round(y / layout.dbu))
                      for x, y in zip(values[0::2], values[1::2])]
            shape = db.Box(points[0], points[1]) if kind == "RECT" else db.Polygon(points)
            centre = shape.bbox().center()
            number = METAL_NUMBER[layer_name]
            cell.shapes(layout.layer(number, 0)).insert(shape)
            cell.shapes(layout.layer(number, LABEL_DATATYPE)).insert(db.Text(pin, db.Trans(centre.x, centre.y)))

note(f"GDS read: {layout.cells()} cells, {len(abstracts)} abstracts in place")

# ============================================================================
# Extraction
# ============================================================================

lvs = db.LayoutVsSchematic(db.RecursiveShapeIterator(layout, top_cell, []))
lvs.threads = args.threads

metals = []
for name, number in METALS:
    drawn = lvs.make_layer(layout.layer(number, 0), name)
    pins = lvs.make_layer(layout.layer(number, PIN_DATATYPE), f"{name}.pin")
    lvs.connect(drawn)
    lvs.connect(pins)
    lvs.connect(drawn, pins)
    for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
        texts = lvs.make_text_layer(layout.layer(number, datatype), f"{name}.text{datatype}")
        lvs.connect(drawn, texts)
        lvs.connect(pins, texts)
    metals.append((drawn, pins))

for (name, number), lower, upper in zip(VIAS, metals, metals[1:]):
    via = lvs.make_layer(layout.layer(number, 0), name)
    lvs.connect(via)
    for metal in lower + upper:
        lvs.connect(via, metal)

# A LEF pin is one net however many shapes it has
for cell_name in abstracts:
    lvs.join_net_names(cell_name, "*")

lvs.extract_netlist()
errors = [entry for entry in lvs.each_log_entry() if entry.severity == db.LogEntryData.Error]
for entry in errors:
    print(f"extraction error: {entry.message}")
if errors:
    fail(f"{len(errors)} extraction errors")
note("extraction done")

# ============================================================================
# Layout netlist
# ============================================================================

extracted = lvs.netlist()
layout_top = extracted.circuit_by_name(args.top)

# Cells keep only their pins. A pin that no instance connects still belongs
# to the cell, so it is added back from the netlist's view.
for circuit in extracted.each_circuit():
    if circuit is layout_top:
        continue
    circuit.blank()
    reference = schematic.circuit_by_name(circuit.name)
    if reference is not None:
        for pin in reference.each_pin():
            if circuit.pin_by_name(pin.name()) is None:
                circuit.create_pin(pin.name())

layout_classes = collections.Counter()
for subcircuit in layout_top.each_subcircuit():
    cell = subcircuit.circuit_ref().name
    if cell.startswith("VIA_"):
        layout_classes["via"] += 1
    elif PHYSICAL_CELLS.match(cell):
        layout_classes["physical"] += 1
    elif cell in abstracts:
        layout_classes["macro"] += 1
    else:
        layout_classes["cell"] += 1

for circuit in list(extracted.each_circuit()):
    if PHYSICAL_CELLS.match(circuit.name):
        extracted.flatten_circuit(circuit)
extracted.make_top_level_pins()

# A net on one pin alone, such as an unconnected output's own pin shape, has
# nothing to compare. A cut wire still fails, because the netlist's net then
# has no match.
stubs = [item for item in layout_top.each_net()
         if item.pin_count() == 0 and item.subcircuit_pin_count() < 2]
for item in stubs:
    layout_top.remove_net(item)

note(f"layout: {layout_classes['cell']} standard cells, {layout_classes['macro']} macros, "
     f"{layout_classes['physical']} fill, decap and tap cells, {layout_classes['via']} vias, "
     f"{sum(1 for _ in layout_top.each_net())} nets, {len(stubs)} stubs on one pin")

# ============================================================================
# Comparison
# ============================================================================

lvs.reference = schematic
comparer = db.NetlistComparer()
matched = lvs.compare(comparer)
note("comparison done")

xref = lvs.xref()
Status = db.NetlistCrossReference
GOOD = (Status.Match, Status.MatchWithWarning)


def where(place):
    if isinstance(place, db.DBox):
        place = place.p1
    return f" at ({place.x:.3f}, {place.y:.3f}) um"


def net_box(item):
    box = db.DBox()
    for drawn, pins in metals:
        box += lvs.shapes_of_net(item, drawn, True).bbox().to_dtype(layout.dbu)
    return box


def describe(kind, item):
    layout_side, schematic_side = item.first(), item.second()
    if kind == "subcircuit":
        text = [f"{side.circuit_ref().name} {side.expanded_name()}" if side else "none"
                for side in (layout_side, schematic_side)]
        if layout_side:
            text[0] += where(layout_side.trans.disp)
    elif kind == "net":
        text = [side.expanded_name() if side else "none" for side in (layout_side, schematic_side)]
        if layout_side:
            text[0] += where(net_box(layout_side))
    else:
        text = [side.name() if side else "none" for side in (layout_side, schematic_side)]
    return f"{kind:<10} {str(item.status()):<10} layout {text[0]:<40} netlist {text[1]}"


tally = collections.Counter()
lines = []
for pair in xref.each_circuit_pair():
    circuit = pair.first() or pair.second()
    if pair.status() not in GOOD:
        tally["circuit"] += 1
        lines.append(f"circuit    {str(pair.status()):<10} {circuit.name}")
    if circuit.name != args.top:
        continue
    for kind, each in (("pin", xref.each_pin_pair), ("net", xref.each_net_pair),
                       ("subcircuit", xref.each_subcircuit_pair)):
        for item in each(pair):
            if item.status() in GOOD:
                tally[f"{kind} matched"] += 1
            else:
                tally[kind] += 1
                lines.append(describe(kind, item))

mismatches = tally["circuit"] + tally["pin"] + tally["net"] + tally["subcircuit"]
summary = [
    f"{'Netlist standard cells':<28} {instance_classes['cell']:>8}",
    f"{'Netlist macros':<28} {instance_classes['macro']:>8}",
    f"{'Layout standard cells':<28} {layout_classes['cell']:>8}",
    f"{'Layout macros':<28} {layout_classes['macro']:>8}",
    f"{'Layout fill, decap and tap':<28} {layout_classes['physical']:>8}",
    f"{'Subcircuits matched':<28} {tally['subcircuit matched']:>8}",
    f"{'Nets matched':<28} {tally['net matched']:>8}",
    f"{'Pins matched':<28} {tally['pin matched']:>8}",
    f"{'Circuits not matched':<28} {tally['circuit']:>8}",
    f"{'Subcircuits not matched':<28} {tally['subcircuit']:>8}",
    f"{'Nets not matched':<28} {tally['net']:>8}",
    f"{'Pins not matched':<28} {tally['pin']:>8}",
]

with open(args.report, "w") as report:
    report.write(f"LVS of {args.top}\n")
    report.write(f"GDS      {args.gds}\nNetlist  {args.netlist}\n\n")
    report.write("\n".join(summary) + "\n\n")
    report.write("\n".join(lines) + ("\n" if lines else ""))
    report.write("\nNetlist wires on one pin, not compared\n")
    report.write("".join(f"  {bit}\n" for bit in sorted(dangling)))
if args.lvsdb:
    lvs.write(args.lvsdb)

print("\n".join(summary))
for line in lines[:40]:
    print(line)
if len(lines) > 40:
    print(f"... {len(lines) - 40} more in {args.report}")
note("report written")

if not matched or mismatches:
    fail(f"{mismatches} mismatches (circuits {tally['circuit']}, subcircuits {tally['subcircuit']}, "
         f"nets {tally['net']}, pins {tally['pin']}), see {args.report}")
if tally["subcircuit matched"] != len(verilog.instances):
    fail(f"{tally['subcircuit matched']} subcircuits matched of {len(verilog.instances)} instances")
print("TOP LVS PASS", flush=True)

#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = [
    os.path.join(KIT_REF, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    os.path.join(KIT_REF, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
]

# pin states held through scan shift
SHIFT_STATE = {"SCE": 1, "RESET_B": 1, "SET_B": 1, "A_MEN": 0, "A_BIST_EN": 0, "A_BIST_MEN": 0}


# liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        # the kit's SRAM files leave out some semicolons, so a simple attribute is one token
        if tokens[position] == ":":
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == "{":
            child, position = parse_group(tokens, position + 1, name, values)
            group.groups.append(child)
        else:
            group.complex[name] = values
            if tokens[position] == ";":
                position += 1
    return group, position + 1


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    library, _ = parse_group(tokens, 5, tokens[0], [unquote(tokens[2])])
    return library


def unit_scale(text, base):
    match = re.match(r"\s*([0-9.eE+-]*)\s*([a-zA-Z]+)", text)
    number = float(match.group(1)) if match.group(1) else 1.0
    prefixes = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    return number * prefixes[match.group(2)[: -len(base)]]


class Table:
    def __init__(self, group, templates):
        numbers = lambda text: [float(value) for value in text.replace(",", " ").split()]
        self.values = [numbers(row) for row in group.complex.get("values", ["0"])]
        self.index_1 = numbers(group.complex["index_1"][0]) if "index_1" in group.complex else None
        self.index_2 = numbers(group.complex["index_2"][0]) if "index_2" in group.complex else None
        template = templates.get(group.args[0] if group.args else "", {})
        self.load_first = "capacitance" in template.get("variable_1", "")

    @staticmethod
    def weights(axis, point):
        if axis is None or len(axis) == 1:
            return [(0, 1.0)]
        point = min(max(point, axis[0]), axis[-1])
        for low in range(len(axis) - 1):
            if point <= axis[low + 1]:
                share = (point - axis[low]) / (axis[low + 1] - axis[low])
                return [(low, 1.0 - share), (low + 1, share)]
        return [(len(axis) - 1, 1.0)]

    def lookup(self, slew, load):
        first, second = (load, slew) if self.load_first else (slew, load)
        if self.index_2 is None:
            row = self.values[0] if len(self.values) == 1 else [values[0] for values in self.values]
            return sum(row[i] * weight for i, weight in self.weights(self.index_1, first))
        total = 0.0
        for i, weight_1 in self.weights(self.index_1, first):
            for j, weight_2 in self.weights(self.index_2, second):
                total += self.values[i][j] * weight_1 * weight_2
        return total


class Cell:
    def __init__(self, group, templates, leakage_scale):
        self.name = group.args[0]
        self.area = float(group.get("area", 0.0))
        self.leakage_w = float(group.get("cell_leakage_power", 0.0)) * leakage_scale
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.sequential = bool(group.children("ff") or group.children("latch"))
        self.pins = {}
        self.power = {}
        for pin in group.children("pin"):
            name = pin.args[0]
            self.pins[name] = {
                "direction": pin.get("direction", ""),
                "capacitance": float(pin.get("capacitance", 0.0)),
                "function": pin.get("function", ""),
                "clock": pin.get("clock", "") == "true",
            }
            for power in pin.children("internal_power"):
                related = power.get("related_pin")
                tables = {edge: Table(table, templates) for edge in ("rise_power", "fall_power")
                          for table in power.children(edge)}
                self.power.setdefault((name, related), []).append((power.get("when"), tables))

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def clock_pin(self):
        for name, pin in self.pins.items():
            if pin["clock"] and pin["direction"] == "input":
                return name
        return None

    def repeater(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]]["function"])
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    # energy of one edge, averaged over the pin states that SHIFT_STATE leaves open
    def edge_energy(self, pin, related, edge, slew, load, state=SHIFT_STATE):
        groups = self.power.get((pin, related), [])
        if not groups:
            return 0.0
        names = sorted({name for when, _ in groups if when for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", when)})
        free = [name for name in names if name not in state]
        default = next((tables for when, tables in groups if not when), None)
        total = 0.0
        cases = list(itertools.product((0, 1), repeat=len(free)))
        for values in cases:
            assignment = dict(state)
            assignment.update(zip(free, values))
            tables = next((tables for when, tables in groups if when and evaluate(when, assignment)), default)
            if tables and edge in tables:
                total += tables[edge].lookup(slew, load)
        return total / len(cases)

    def cycle_energy(self, pin, related, slew, load, state=SHIFT_STATE):
        return sum(self.edge_energy(pin, related, edge, slew, load, state) for edge in ("rise_power", "fall_power"))


def evaluate(expression, assignment):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']", expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not factor()
        elif token == "(":
            value = expr()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(assignment.get(token, 0))
        while position < len(tokens) and tokens[position] == "'":
            value = not value
            position += 1
        return value

    def term():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] not in ("+", "|", ")"):
            operator = tokens[position]
            if operator in ("*", "&", "^"):
                position += 1
            right = factor()
            value = (value != right) if operator == "^" else (value and right)
        return value

    def expr():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = term() or value
        return value

    return expr()


def load_cells(paths):
    cells = {}
    voltage = None
    for path in paths:
        library = read_liberty(path)
        templates = {group.args[0]: group.attributes for group in library.groups
                     if group.kind in ("power_lut_template", "lu_table_template")}
        leakage_scale = unit_scale(library.get("leakage_power_unit", "1nW"), "W")
        if voltage is None:
            voltage = float(library.get("nom_voltage", 1.2))
        for group in library.children("cell"):
            cells[group.args[0]] = Cell(group, templates, leakage_scale)
    return cells, voltage


# layout readers

def clean(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    masters[clean(fields[1])] = fields[2]
                continue
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                current = clean(fields[1])
                nets[current] = []
                pending = fields[2] if len(fields) > 2 else ""
            elif current is not None and not stripped.startswith(("+", "NEW")):
                pending += " " + stripped
            else:
                pending += " +"
            if current is not None and ("+" in pending or ";" in pending):
                head = re.split(r"\s[+;]", " " + pending, maxsplit=1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((clean(instance), clean(pin)))
                current = None
                pending = ""
    return masters, nets


def read_spef(path):
    names = {}
    capacitance = {}
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                capacitance[clean(names.get(name, name))] = float(total) * scale
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"FF": 1e-3, "PF": 1.0}[fields[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    return capacitance


def column_pass_mw(report_path, given):
    if given is not None:
        return given, "given on the command line"
    if not os.path.exists(report_path):
        return None, f"{report_path} not found"
    with open(report_path) as handle:
        report = json.load(handle)
    found = []

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "power_mw" and isinstance(value, (int, float)):
                    found.append(float(value))
                else:
                    search(value)
        elif isinstance(node, list):
            for value in node:
                search(value)

    search(report)
    if not found:
        return None, f"no power_mw in {report_path}"
    return found[0], f"power_mw in {report_path}"


def rail_drops(report_path):
    if not os.path.exists(report_path):
        return None, f"{report_path} not found"
    with open(report_path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            return None, f"unreadable drop item {name} in {report_path}"
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if sorted(drops) != ["VDD", "VSS"]:
        return None, f"no drop of both rails in the ir check of {report_path}"
    return drops, report_path


def main():
    parser = argparse.ArgumentParser(description="Scan shift power at 50% toggle against the column-pass power")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--spef", default="build/pnr/final.spef")
    parser.add_argument("--load-scale", type=float, default=1.25)
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--macro-liberty", nargs="*", default=MACRO_LIBERTY)
    parser.add_argument("--report", default="build/signoff-full/report.json")
    parser.add_argument("--column-pass-mw", type=float, help="column-pass power, in place of the sign-off report")
    parser.add_argument("--frequency-mhz", type=float, default=25.0)
    parser.add_argument("--toggle", type=float, default=0.5, help="toggles of each scan flop per shift cycle")
    parser.add_argument("--clock-slew-ns", type=float, default=0.15)
    parser.add_argument("--data-slew-ns", type=float, default=0.25)
    parser.add_argument("--clock-ports", nargs="*", default=["clk", "tck"])
    options = parser.parse_args()

    cells, volts = load_cells([options.liberty] + options.macro_liberty)
    masters, nets = read_def(options.def_file)
    wire_pf = read_spef(options.spef)

    # pin loads and drivers
    load_pf = {}
    driver = {}
    net_of = {}
    for net, pins in nets.items():
        total = wire_pf.get(net, 0.0)
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            cell = cells.get(masters.get(instance))
            if instance == "PIN" or cell is None or pin not in cell.pins:
                if instance == "PIN":
                    driver.setdefault(net, ("PIN", pin))
                continue
            if cell.pins[pin]["direction"] == "input":
                total += cell.pins[pin]["capacitance"]
            elif cell.pins[pin]["direction"] == "output":
                driver[net] = (instance, pin)
        load_pf[net] = total

    def output_net(instance):
        cell = cells[masters[instance]]
        outputs = cell.outputs()
        return net_of.get((instance, outputs[0])) if outputs else None

    # clock networks from the ports
    tree_cells = set()
    tree_nets = set()
    sinks = {}
    stops = []
    queue = [port for port in options.clock_ports if port in nets]
    while queue:
        net = queue.pop()
        if net in tree_nets:
            continue
        tree_nets.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            cell = cells.get(masters.get(instance))
            if cell is None or cell.pins.get(pin, {}).get("direction") != "input":
                continue
            if cell.clock_gate and cell.pins[pin]["clock"] or cell.repeater():
                tree_cells.add(instance)
                following = output_net(instance)
                if following:
                    queue.append(following)
            elif cell.pins[pin]["clock"]:
                sinks.setdefault(instance, []).append(pin)
            else:
                stops.append(f"{instance}/{pin} ({cell.name})")

    # clock tree: cells and nets switch twice every cycle
    tree_pj = 0.0
    for instance in tree_cells:
        cell = cells[masters[instance]]
        source = cell.clock_pin() or cell.inputs()[0]
        for output in cell.outputs():
            load = load_pf.get(net_of.get((instance, output)), 0.0)
            tree_pj += cell.cycle_energy(output, source, options.clock_slew_ns, load)
        tree_pj += cell.cycle_energy(source, None, options.clock_slew_ns, 0.0)
    tree_wire_pj = 0.0
    port_driven_pf = 0.0
    for net in tree_nets:
        if driver.get(net, ("PIN",))[0] == "PIN":
            port_driven_pf += load_pf.get(net, 0.0)
            continue
        tree_wire_pj += load_pf.get(net, 0.0) * volts * volts

    # sinks: clock pins every cycle, chain cells' outputs at the toggle rate
    scan_count = 0
    plain_count = 0
    latch_count = 0
    macro_count = 0
    clock_pin_pj = 0.0
    output_pj = 0.0
    output_wire_pj = 0.0
    scan_input_pj = 0.0
    for instance, clocks in sinks.items():
        cell = cells[masters[instance]]
        for clock in clocks:
            clock_pin_pj += cell.cycle_energy(clock, None, options.clock_slew_ns, 0.0)
        clock = clocks[0]
        if not cell.sequential:
            macro_count += 1
            continue
        on_chain = "SCD" in cell.pins or cell.name.startswith("sg13g2_dll")
        if not on_chain:
            plain_count += 1
            continue
        if "SCD" in cell.pins:
            scan_count += 1
            scan_input_pj += options.toggle * cell.cycle_energy("SCD", None, options.data_slew_ns, 0.0) / 2.0
        else:
            latch_count += 1
        for output in cell.outputs():
            net = net_of.get((instance, output))
            if net is None:
                continue
            load = load_pf.get(net, 0.0)
            output_pj += options.toggle * cell.cycle_energy(output, clock, options.clock_slew_ns, load) / 2.0
            output_wire_pj += options.toggle * 0.5 * load * volts * volts

    # leakage of every cell and macro
    leakage_mw = sum(cells[master].leakage_w for master in masters.values() if master in cells) * 1e3

    # every other cell output at the same toggle rate, as a pessimistic figure
    logic_pj = 0.0
    logic_count = 0
    for instance, master in masters.items():
        cell = cells.get(master)
        if cell is None or instance in tree_cells or instance in sinks or cell.sequential or not cell.inputs():
            continue
        for output in cell.outputs():
            net = net_of.get((instance, output))
            if net is None or net in tree_nets:
                continue
            load = load_pf.get(net, 0.0)
            arcs = [related for (pin, related) in cell.power if pin == output and related]
            if arcs:
                arc_pj = sum(cell.cycle_energy(output, related, options.data_slew_ns, load) for related in arcs) / len(arcs)
                logic_pj += options.toggle * arc_pj / 2.0
            logic_pj += options.toggle * 0.5 * load * volts * volts
            logic_count += 1

    to_mw = options.frequency_mhz * 1e-3
    rows = [
        ("clock tree cells", tree_pj * to_mw),
        ("clock tree nets", tree_wire_pj * to_mw),
        ("clock pins of flops, latches and macros", clock_pin_pj * to_mw),
        ("chain outputs, internal", output_pj * to_mw),
        ("chain outputs, nets", output_wire_pj * to_mw),
        ("scan inputs, internal", scan_input_pj * to_mw),
        ("leakage, cells and macros", leakage_mw),
    ]
    shift_mw = sum(value for _, value in rows)
    pessimistic_mw = shift_mw + logic_pj * to_mw

    print(f"scan shift at {options.frequency_mhz:g} MHz, {100 * options.toggle:g}% toggle, typical corner ({volts:g} V)")
    print(f"  netlist    {options.def_file}, wires from {options.spef}")
    print(f"  sinks      {scan_count} scan flops, {latch_count} lockup latches, {plain_count} plain flops, {macro_count} macros")
    print(f"  tree       {len(tree_cells)} buffers, inverters and clock gates on {len(tree_nets)} nets from {', '.join(options.clock_ports)}")
    if stops:
        print(f"  note       {len(stops)} clock loads that are neither a clock pin nor a repeater, not followed: {', '.join(stops[:4])}")
    for name, value in rows:
        print(f"  {name:<42} {value:8.3f} mW")
    print(f"  {'scan shift estimate':<42} {shift_mw:8.3f} mW")
    print(f"  {'with every logic output also toggling':<42} {pessimistic_mw:8.3f} mW ({logic_count} cells)")
    print("estimated: clock pins and the clock tree of clk and tck every cycle with every clock gate open"
          f" (scan_en high); each chain cell's output toggling in {100 * options.toggle:g}% of cycles with its"
          " Liberty arc energy and its net's routed capacitance; scan data input energy; leakage.")
    print(f"left out: the logic that the flops drive (shown only as the pessimistic line above), glitches,"
          f" the flops' functional D inputs, SRAM reads and writes (disabled in test mode), the clock port's own"
          f" net ({port_driven_pf * 1e3:.1f} fF, driven from outside the block). Slews are taken as"
          f" {options.clock_slew_ns:g} ns on clocks and {options.data_slew_ns:g} ns on data, not from timing.")

    column_mw, origin = column_pass_mw(options.report, options.column_pass_mw)
    if column_mw is None:
        print(f"FAIL scan shift power: no column-pass figure ({origin}); give --column-pass-mw")
        return 2
    print(f"column pass {column_mw:.3f} mW ({origin})")
    ratio = shift_mw / column_mw
    print(f"scan shift / column pass = {ratio:.3f}, pessimistic {pessimistic_mw / column_mw:.3f}")
    if shift_mw > column_mw:
        print("FAIL scan shift power: scan shift is the heavier load, so the column pass does not bound the IR target")
        return 1
    print("PASS scan shift power: the column pass is the heavier load")

    # The sign-off drop is for the column pass alone, and static drop scales with the load.
    drops, origin = rail_drops(options.report)
    if drops is None:
        print(f"FAIL implied IR drop: {origin}")
        return 2
    status = 0
    for rail, drop_pct in sorted(drops.items()):
        implied_pct = drop_pct * options.load_scale * max(shift_mw, column_mw) / column_mw
        verdict = "PASS" if implied_pct <= options.drop_limit_pct else "FAIL"
        print(f"{verdict} implied IR drop {rail}: {drop_pct:.3f}% at the column pass, {implied_pct:.3f}% at"
              f" {options.load_scale:g} times the heavier load (limit {options.drop_limit_pct:g}%)")
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

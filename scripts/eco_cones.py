#!/usr/bin/env python3
"""Functional ECO by cone copy.

Compares the start netlist with the resynthesized one endpoint by endpoint (register, clock gate and
macro inputs, output ports), each by the values of its fan-in cone under 256 random patterns of the
registers, macro outputs and ports, which both netlists share by name. Synthesis restructures logic
that the patch does not touch, so structure alone would mark far too much. An endpoint whose values
agree is taken as unchanged, and the equivalence checks of the final netlist against the
resynthesized one decide whether that holds.

For every changed endpoint the new cone is copied into the routed database. Its gates get new names,
and each net of the cone that already reaches an unchanged endpoint, or comes from a register, a
macro or a port, is taken from the database at the nearest such pin, so that the buffer and clock
trees stay as they are. Where the database drives changed endpoints through a buffer and inverter
tree that serves them alone, the tree stays and only its entry moves. New registers become scan
flops, each linked into the chain just ahead of the flop it feeds. Gates that drove only the
replaced nets are listed for removal. Writes a Tcl file of database edits and a summary.
"""

import argparse
import collections
import hashlib
import re
import sys

LEAF_PATTERNS = (r"^sg13g2_s?dfrbp", r"^sg13g2_dl", r"^sg13g2_s?lgcp", r"^RM_IHPSG13")
TIE_PATTERN = r"^sg13g2_tie"
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
MAX_FANOUT = 8


def plain(name):
    """A name as both the netlist and the database spell it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def is_leaf(master):
    return any(re.match(pattern, master) for pattern in LEAF_PATTERNS)


class Netlist:
    def __init__(self):
        self.cells = {}          # name -> (master, {pin: net})
        self.drivers = {}        # net -> (cell, pin) or ("port", name)
        self.loads = collections.defaultdict(list)
        self.outputs = []        # output port nets
        self.constants = set()


def split_top(text):
    """Elements of a port expression, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [part.strip() for part in inner.split(",")]
    return [text]


def read_netlist(path, directions):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")
    for master, name, pins in statement.findall(body):
        if master in ("module", "wire", "input", "output", "inout"):
            continue
        name = plain(name)
        pin_nets = {}
        for pin, expression in connection.findall(pins):
            parts = split_top(expression)
            if parts == [""]:
                continue
            if len(parts) == 1 and (master, pin) in directions:
                pin_nets[pin] = plain(parts[0])
            else:
                for offset, part in enumerate(parts):
                    pin_nets[f"{pin}[{len(parts) - 1 - offset}]"] = plain(part)
        netlist.cells[name] = (master, pin_nets)
    for name, kind in ports.items():
        if kind == "input":
            netlist.drivers[name] = ("port", name)
        else:
            netlist.outputs.append(name)
    for name, (master, pin_nets) in netlist.cells.items():
        for pin, net in pin_nets.items():
            if re.match(r"^\d+'[bh]", net):
                netlist.constants.add(net)
                direction = "INPUT"
            else:
                direction = directions.get((master, pin))
            if direction is None:
                raise SystemExit(f"{path}: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                if net in netlist.drivers:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def read_dump(path):
    directions = {}
    ports = {}
    cells = {}
    current = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "M":
            directions[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "B":
            ports[plain(fields[1])] = fields[2]
        elif fields[0] == "I":
            current = {"raw": fields[1], "master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                       "status": fields[5], "pins": {}, "places": {}}
            cells[plain(fields[1])] = current
        elif fields[0] == "P":
            current["pins"][fields[1]] = fields[2]
            if len(fields) == 5:
                current["places"][fields[1]] = (int(fields[3]), int(fields[4]))
    return directions, ports, cells


WIDTH = 256
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    """Output pin functions of the library's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1)
                text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[(cell, pin)] = text
    return functions


class Signatures:
    """Values of each net under 256 random patterns of the leaves, the same in both netlists."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def random(key):
        return int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big") & MASK

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.netlist.constants:
                self.memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.random(("undriven", current))
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.memo[current] = self.random(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            function = self.functions.get((master, pin))
            if is_leaf(master) or function is None:
                self.memo[current] = self.random(("leaf", cell, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.netlist.drivers.get(n) != (cell, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(function, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist, directions):
    """Input pins of leaves, and output ports."""
    found = []
    for name, (master, pins) in netlist.cells.items():
        if not is_leaf(master):
            continue
        for pin, net in pins.items():
            if netlist.drivers.get(net) != (name, pin):
                found.append((name, pin))
    for port in netlist.outputs:
        found.append(("port", port))
    return found


def endpoint_net(netlist, endpoint):
    cell, pin = endpoint
    if cell == "port":
        return pin
    return netlist.cells[cell][1][pin]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-netlist", required=True, help="netlist that the start database was made from")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--dump", required=True, help="connectivity of the start database")
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the gates' functions")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions, db_ports, db_cells = read_dump(args.dump)
    db_driver = {}
    db_loads = collections.defaultdict(list)
    for name, entry in db_cells.items():
        for pin, net in entry["pins"].items():
            if directions.get((entry["master"], pin)) == "OUTPUT":
                db_driver[net] = (name, pin)
            else:
                db_loads[net].append((name, pin))
    old = read_netlist(args.start_netlist, directions)
    new = read_netlist(args.netlist, directions)

    functions = read_functions(args.liberty)
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    old_endpoints = set(endpoints(old, directions))
    changed = []
    for endpoint in endpoints(new, directions):
        cell, pin = endpoint
        if cell != "port" and cell not in db_cells:
            changed.append(endpoint)
        elif endpoint not in old_endpoints:
            changed.append(endpoint)
        elif new_signatures.of(endpoint_net(new, endpoint)) != old_signatures.of(endpoint_net(old, endpoint)):
            changed.append(endpoint)
    changed_set = set(changed)
    new_leaves = sorted({cell for cell, _ in changed if cell != "port" and cell not in db_cells})
    removed_leaves = sorted(name for name, (master, _) in old.cells.items()
                            if is_leaf(master) and name not in new.cells)
    if removed_leaves:
        raise SystemExit(f"registers or macros removed by the patch are not handled: {removed_leaves[:5]}")
    if any(cell == "port" for cell, _ in changed):
        raise SystemExit("an output port's cone changed; ports are frozen")

    # database nets of the new netlist's nets, taken at the nearest pin that already carries them
    def place_of(cell, pin=None):
        entry = db_cells[cell]
        if pin is not None and pin in entry["places"]:
            return entry["places"][pin]
        return entry["x"], entry["y"]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    edits = []
    extra_loads = collections.Counter()
    new_cells = {}       # new-netlist gate name -> database name
    new_nets = {}        # new-netlist net -> database name of a net made here
    mapped = {}          # (new-netlist net, anchor cell) -> database net
    counter = collections.Counter()

    def group_of(anchor):
        cell = anchor[0]
        return cell.rsplit(".", 1)[0] if "." in cell else cell

    def database_net(net, anchor):
        group = group_of(anchor)
        key = (net, group)
        if key in mapped:
            return mapped[key]
        if (net, None) in new_nets:
            return new_nets[(net, None)]
        if key in new_nets:
            return new_nets[key]
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        candidates = []
        for load_cell, load_pin in new.loads.get(net, []):
            if load_cell in db_cells and (load_cell, load_pin) not in changed_set \
                    and is_leaf(new.cells[load_cell][0]):
                db_net = db_cells[load_cell]["pins"].get(load_pin)
                if db_net is not None:
                    candidates.append((place_of(load_cell, load_pin), db_net))
        if cell == "port":
            if db_ports.get(pin, "-") != "-":
                candidates.append((None, db_ports[pin]))
        elif cell in db_cells and is_leaf(new.cells[cell][0]):
            db_net = db_cells[cell]["pins"].get(pin)
            if db_net is not None:
                candidates.append((place_of(cell), db_net))
        if candidates:
            here = anchor_place[anchor]
            located = [c for c in candidates if c[0] is not None]
            # a net that keeps within the fanout limit with one more load comes first
            roomy = [c for c in located if len(db_loads.get(c[1], [])) + extra_loads[c[1]] < MAX_FANOUT]
            pool = roomy or located
            best = min(pool, key=lambda c: distance(c[0], here)) if pool else candidates[0]
            mapped[key] = best[1]
            extra_loads[best[1]] += 1
            return best[1]
        if cell == "port" or is_leaf(new.cells[cell][0]):
            raise SystemExit(f"net {net} comes from {cell}/{pin}, which the database does not carry")
        # A gate of the new cone, cloned for each instance that it serves, so that a gate shared across
        # the block in the new netlist does not pull a long wire through the finished layout.
        copy_gate(cell, anchor)
        return new_nets[key]

    def make_net(net, group):
        counter["nets"] += 1
        name = f"{args.prefix}_net_{counter['nets']}"
        new_nets[(net, group)] = name
        edits.append(f"eco_net {{{name}}}")
        return name

    def copy_gate(cell, anchor):
        group = group_of(anchor)
        master, pins = new.cells[cell]
        counter["cells"] += 1
        name = f"{args.prefix}_cell_{counter['cells']}"
        new_cells[(cell, group)] = name
        x, y = anchor_place[anchor]
        edits.append(f"eco_cell {{{name}}} {master} {x} {y}")
        for pin, net in pins.items():
            if new.drivers.get(net) == (cell, pin):
                edits.append(f"eco_connect {{{name}}} {pin} {{{make_net(net, group)}}}")
        for pin, net in pins.items():
            if new.drivers.get(net) != (cell, pin):
                edits.append(f"eco_connect {{{name}}} {pin} {{{database_net(net, anchor)}}}")

    # anchors: where each endpoint sits
    anchor_place = {}
    for cell, pin in changed:
        if cell in db_cells:
            anchor_place[(cell, pin)] = place_of(cell, pin)

    # new registers sit beside the register they feed, and join the chain just ahead of it
    chain_next = {}
    for leaf in new_leaves:
        master, pins = new.cells[leaf]
        q_net = next(net for pin, net in pins.items() if new.drivers.get(net) == (leaf, pin))
        fed = [load for load, _ in new.loads.get(q_net, []) if load in db_cells and is_leaf(new.cells[load][0])
               and db_cells[load]["master"] in SCAN_TWIN.values()]
        if not fed:
            raise SystemExit(f"new register {leaf} feeds no scan flop of the database")
        chain_next[leaf] = sorted(fed)[0]
        for pin in pins:
            anchor_place[(leaf, pin)] = place_of(chain_next[leaf])

    for leaf in new_leaves:
        master, pins = new.cells[leaf]
        twin = SCAN_TWIN.get(master)
        if twin is None:
            raise SystemExit(f"new register {leaf} is a {master}, which has no scan twin")
        x, y = place_of(chain_next[leaf])
        edits.append(f"eco_cell {{{leaf}}} {twin} {x} {y}")
        for pin, net in pins.items():
            if new.drivers.get(net) == (leaf, pin):
                edits.append(f"eco_connect {{{leaf}}} {pin} {{{make_net(net, None)}}}")
        counter["registers"] += 1

    # Where the database drives changed endpoints through a tree of buffers and inverters that serves
    # them alone, the tree stays and only its entry moves to a net of the value that it must now carry.
    def is_repeater(master):
        return re.match(r"^sg13g2_(buf|inv|dlygate)", master) is not None

    def required(endpoint, parity):
        value = new_signatures.of(new.cells[endpoint[0]][1][endpoint[1]])
        return value ^ (MASK if parity else 0)

    def tree_endpoints(cell):
        found = []
        stack = [(cell, 0)]
        while stack:
            current, parity = stack.pop()
            entry = db_cells[current]
            parity ^= entry["master"].startswith("sg13g2_inv")
            for pin, net in entry["pins"].items():
                if directions.get((entry["master"], pin)) != "OUTPUT":
                    continue
                for load, load_pin in db_loads.get(net, []):
                    if is_repeater(db_cells[load]["master"]):
                        stack.append((load, parity))
                    else:
                        found.append(((load, load_pin), parity))
        return found

    by_value = {}
    for net in new.drivers:
        by_value.setdefault(new_signatures.of(net), net)

    handled = set()
    trees = []
    for endpoint in changed:
        cell, pin = endpoint
        if cell in new_leaves or endpoint in handled:
            continue
        net = db_cells[cell]["pins"].get(pin)
        chain = []
        while net in db_driver and is_repeater(db_cells[db_driver[net][0]]["master"]):
            chain.append(db_driver[net][0])
            net = db_cells[db_driver[net][0]]["pins"].get("A")
        for repeater in reversed(chain):
            below = tree_endpoints(repeater)
            values = {required(e, parity) if e in changed_set and e[0] in db_cells else None for e, parity in below}
            if None in values or len(values) != 1:
                continue
            value = values.pop()
            if value not in by_value:
                continue
            trees.append((repeater, by_value[value], endpoint))
            handled.update(e for e, _ in below)
            break

    replaced = []
    for repeater, value_net, endpoint in trees:
        old_net = db_cells[repeater]["pins"]["A"]
        target = database_net(value_net, endpoint)
        replaced.append(old_net)
        edits.append(f"eco_reconnect {{{db_cells[repeater]['raw']}}} A {{{target}}}")
        counter["trees"] += 1
    for endpoint in changed:
        cell, pin = endpoint
        net = new.cells[cell][1][pin]
        if cell in new_leaves:
            edits.append(f"eco_connect {{{cell}}} {pin} {{{database_net(net, endpoint)}}}")
        elif endpoint not in handled:
            old_net = db_cells[cell]["pins"].get(pin)
            target = database_net(net, endpoint)
            if old_net == target:
                continue
            if old_net is not None:
                replaced.append(old_net)
            edits.append(f"eco_reconnect {{{db_cells[cell]['raw']}}} {pin} {{{target}}}")

    for leaf in new_leaves:
        edits.append(f"eco_chain {{{leaf}}} {{{db_cells[chain_next[leaf]]['raw']}}}")
    edits.append("eco_sweep {" + " ".join("{" + net + "}" for net in sorted(set(replaced))) + "}")

    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py from the start database and the resynthesized netlist\n")
        handle.write("\n".join(edits) + "\n")

    gates = collections.Counter(new.cells[cell][0] for cell, _ in new_cells)
    with open(args.summary, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        handle.write(f"new registers {len(new_leaves)}\n")
        handle.write(f"copied gates {len(new_cells)}\n")
        handle.write(f"new nets {len(new_nets)}\n")
        handle.write(f"replaced nets {len(set(replaced))}\n")
        handle.write(f"buffer trees moved to a new entry {counter['trees']}\n")
        handle.write(f"endpoints served by those trees {len(handled)}\n")
        for master, count in sorted(gates.items()):
            handle.write(f"  gate {master} {count}\n")
        for leaf in new_leaves:
            handle.write(f"  register {leaf} before {chain_next[leaf]}\n")
        for cell, pin in changed:
            handle.write(f"  endpoint {cell}/{pin}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    sys.exit(main())

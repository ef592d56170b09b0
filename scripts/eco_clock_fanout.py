#!/usr/bin/env python3
"""Clock nets that the edits of scripts/eco_cones.py load beyond the fanout limit.

The cone copy hangs a register whose clock changed on the database net that already carries the
new clock, at the pin nearest to it. Its load repair leaves clock nets alone, so where that puts
more than eight loads on a clock net (the kit's fanout limit, which holds on clocks too), the
net's driver, a buffer or inverter of the tree, is copied. The copy sits at the middle of the
registers that the edits added to the net and drives them on a net of its own. Its input is the
clock net that those registers left which carries the same clock as the driver's input and lies
nearest to them, so that no long wire joins the copy to the driver's place; without one it is
the driver's input. Reads the start database's connectivity and the edits, and writes the edits
again with those registers on the new nets and the copies' own edits ahead of them.
"""

import argparse
import collections
import re
import sys

MAX_FANOUT = 8
EDIT = re.compile(r"^eco_(re)?connect \{(.*)\} (\w+) \{(.*)\}$")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dump", required=True, help="connectivity of the start database")
    parser.add_argument("--edits", required=True, help="Tcl edits of the cone copy")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = {}
    cells = {}
    loads = collections.defaultdict(set)
    driver = {}
    current = None
    for line in open(args.dump):
        fields = line.split()
        if fields[0] == "M":
            directions[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "I":
            current = fields[1]
            cells[current] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
        elif fields[0] == "P":
            cells[current]["pins"][fields[1]] = fields[2]
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if directions.get((cell["master"], pin)) == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].add((name, pin))

    def root(net):
        """The net at the top of the buffers that drive a net, and the number of inverters on the way."""
        inversions = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell = cells[driver[net][0]]
            if re.match(r"^sg13g2_inv_", cell["master"]):
                inversions += 1
            elif not re.match(r"^sg13g2_buf_", cell["master"]):
                break
            net = cell["pins"].get("A")
        return net, inversions % 2

    edits = [line.rstrip("\n") for line in open(args.edits)]
    added = collections.defaultdict(list)   # net -> indices of edits that add a clock pin to it
    for index, line in enumerate(edits):
        found = EDIT.match(line)
        if not found:
            continue
        reconnect, inst, pin, net = found.groups()
        if reconnect and inst in cells:
            loads[cells[inst]["pins"].get(pin)].discard((inst, pin))
        if inst in cells and pin == "CLK":
            added[net].append(index)
        loads[net].add((inst, pin))

    head = []
    report = []
    counter = 0
    for net, indices in sorted(added.items()):
        if len(loads[net]) <= MAX_FANOUT:
            continue
        if net not in driver:
            raise SystemExit(f"clock net {net} has {len(loads[net])} loads and no driver in the database")
        source, source_pin = driver[net]
        master = cells[source]["master"]
        if not re.match(r"^sg13g2_(buf|inv)_", master):
            raise SystemExit(f"clock net {net} has {len(loads[net])} loads and is driven by a {master}")
        if len(indices) > MAX_FANOUT:
            raise SystemExit(f"the edits add {len(indices)} clock pins to {net}, more than one copy can drive")
        counter += 1
        copy = f"{args.prefix}_clock_{counter}"
        copy_net = f"{args.prefix}_clock_net_{counter}"
        members = [EDIT.match(edits[index]).group(2) for index in indices]
        x = sum(cells[member]["x"] for member in members) // len(members)
        y = sum(cells[member]["y"] for member in members) // len(members)
        # the copy's input: of the clock nets that the added registers left, the one nearest to them
        # that carries the same clock as the driver's input, else the driver's input itself
        input_net = cells[source]["pins"]["A"]
        wanted = root(input_net)
        left = sorted({cells[member]["pins"].get("CLK") for member in members} - {None, net})
        candidates = [old for old in left if root(old) == wanted and old in driver
                      and len(loads[old]) < MAX_FANOUT]
        if candidates:
            def distance(old):
                place = cells[driver[old][0]]
                return abs(place["x"] - x) + abs(place["y"] - y), old
            input_net = min(candidates, key=distance)
        head.append(f"eco_net {{{copy_net}}}")
        head.append(f"eco_cell {{{copy}}} {master} {x} {y}")
        head.append(f"eco_connect {{{copy}}} {source_pin} {{{copy_net}}}")
        head.append(f"eco_connect {{{copy}}} A {{{input_net}}}")
        for index in indices:
            found = EDIT.match(edits[index])
            edits[index] = f"eco_{found.group(1) or ''}connect {{{found.group(2)}}} {found.group(3)} {{{copy_net}}}"
        report.append(f"clock net {plain(net)}: {len(loads[net])} loads after the edits; {copy} ({master}) "
                      f"copies {plain(source)} from {plain(input_net)} for the {len(indices)} added")

    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_clock_fanout.py from the cone copy's edits\n")
        handle.write("\n".join(head + [line for line in edits if not line.startswith("#")]) + "\n")
    with open(args.summary, "w") as handle:
        handle.write(f"clock drivers copied {counter}\n")
        for line in report:
            handle.write(f"  {line}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    sys.exit(main())

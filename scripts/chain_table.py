#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 16
BAND_NAMES = ["store row", "south band", "bank row S", "channel", "bank row N", "north band"]

CHAIN_LINE = re.compile(r"chain (\d+) input (\S+) output (\S+) flops (\d+) lockups (\d+)$")
FLOP_LINE = re.compile(r"  flop (\d+) (\S+)$")
LOCKUP_LINE = re.compile(r"  lockup (\S+) clock (\S+) from (\S+) to (\S+)$")
COMPONENT_LINE = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def fail(message):
    sys.exit(f"chain_table: {message}")


def read_chains(path):
    chains = []
    chain = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            header = CHAIN_LINE.match(line)
            flop = FLOP_LINE.match(line)
            lockup = LOCKUP_LINE.match(line)
            if header and chain is None:
                chain = {
                    "index": int(header.group(1)),
                    "input": header.group(2),
                    "output": header.group(3),
                    "flop_count": int(header.group(4)),
                    "lockup_count": int(header.group(5)),
                    "flops": [],
                    "lockups": [],
                }
            elif flop and chain is not None:
                if int(flop.group(1)) != len(chain["flops"]) + 1:
                    fail(f"{path}:{number}: flop {flop.group(1)} out of order")
                chain["flops"].append(flop.group(2))
            elif lockup and chain is not None:
                chain["lockups"].append({
                    "name": lockup.group(1),
                    "after": len(chain["flops"]),
                    "from": lockup.group(3),
                    "to": lockup.group(4),
                })
            elif line == "end" and chain is not None:
                if len(chain["flops"]) != chain["flop_count"]:
                    fail(f"{path}:{number}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                         f"its header {chain['flop_count']}")
                if len(chain["lockups"]) != chain["lockup_count"]:
                    fail(f"{path}:{number}: chain {chain['index']} lists {len(chain['lockups'])} lockup latches, "
                         f"its header {chain['lockup_count']}")
                chains.append(chain)
                chain = None
            else:
                fail(f"{path}:{number}: cannot parse: {line}")
    if chain is not None:
        fail(f"{path}: chain {chain['index']} has no end")
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {[chain['index'] for chain in chains]}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


def read_placement(path, macro_sizes):
    places = {}
    macros = []
    units = None
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                component = COMPONENT_LINE.match(line)
                if not component:
                    continue
                name = component.group(1).replace("\\", "")
                master = component.group(2)
                x = int(component.group(3)) / units
                y = int(component.group(4)) / units
                places[name] = (x, y)
                if master in macro_sizes:
                    width, height = macro_sizes[master]
                    macros.append((x, y, x + width, y + height))
    if units is None or not places:
        fail(f"{path}: no units or no placed components")
    return places, macros


def macro_rows(macros):
    rows = []
    for box in sorted(macros, key=lambda box: box[1]):
        if rows and abs(rows[-1][0] - box[1]) < 1.0:
            rows[-1] = (min(rows[-1][0], box[1]), max(rows[-1][1], box[3]))
        else:
            rows.append((box[1], box[3]))
    if len(rows) != 3:
        fail(f"expected three macro rows (store, banks south, banks north), found {len(rows)}")
    return rows


def band_of(y, rows):
    edges = [rows[0][1], rows[1][0], rows[1][1], rows[2][0], rows[2][1]]
    index = 0
    while index < len(edges) and y >= edges[index]:
        index += 1
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    places, macros = read_placement(args.def_file, read_macro_sizes(args.lef))
    rows = macro_rows(macros)

    chain_rows = []
    lockup_rows = []
    lengths = []
    for chain in chains:
        bands = set()
        xs = []
        for name in chain["flops"] + [lockup["name"] for lockup in chain["lockups"]]:
            if name not in places:
                fail(f"{name} of chain {chain['index']} is not placed in {args.def_file}")
            x, y = places[name]
            bands.add(band_of(y, rows))
            xs.append(x)
        lengths.append(len(chain["flops"]))
        chain_rows.append([
            str(chain["index"]),
            f"``{chain['input']}``",
            f"``{chain['output']}``",
            str(len(chain["flops"])),
            str(len(chain["lockups"])),
            f"{min(xs) / 1000:.2f} to {max(xs) / 1000:.2f}",
            ", ".join(BAND_NAMES[band] for band in sorted(bands)),
        ])
        for lockup in chain["lockups"]:
            lockup_rows.append([
                f"``{lockup['name']}``",
                str(chain["index"]),
                str(lockup["after"]),
                lockup["from"],
                lockup["to"],
            ])

    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    with open(args.out, "w") as out:
        out.write(rst_table("Scan chains", [12, 12, 12, 8, 8, 14, 34],
                            ["Chain", "Input", "Output", "Flops", "Lockups", "x span (mm)", "Bands crossed"], chain_rows))
        out.write(f"\nThe chains hold {sum(lengths):,} scan flops, {min(lengths)} to {max(lengths)} a chain "
                  f"({spread:.2f}% apart), and {len(lockup_rows)} lockup latches.\n\n")
        out.write(rst_table("Lockup latches", [28, 10, 14, 24, 24],
                            ["Latch", "Chain", "After flop", "From zone", "To zone"], lockup_rows))


def rst_table(title, widths, header, rows):
    sizes = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * size for size in sizes)
    lines = [f".. table:: {title}", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(cell.ljust(size) for cell, size in zip(header, sizes)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + " ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()

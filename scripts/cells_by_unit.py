#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
DEFAULT_LIBERTY = [f"{LIB_DIR}/*SS*.lib*", f"{LIB_DIR}/fakeram7_*.lib"]
CLASSES = ["flops", "inverters", "buffers", "fa/ha/maj", "and/or/xor", "ao/oa/aoi/oai", "other"]
MANY = 4  # sets of more units are kept as one "many" entry
TOP = "(top)"


# LIBERTY
def read_liberty(paths):
    cells = {}
    group = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}\n]*);?")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in group.finditer(text):
            kind, name, close, key, value = match.groups()
            if kind:
                stack.append(kind)
                name = name.strip().strip('"')
                if kind == "cell" and len(stack) == 2:
                    cell = {"area": None, "outputs": set(), "sequential": False, "macro": False}
                    cells.setdefault(name, cell)
                elif cell is not None and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                    pin = name
                elif cell is not None and kind in ("ff", "ff_bank", "latch", "latch_bank", "memory", "statetable"):
                    cell["sequential"] = True
                    cell["macro"] = cell["macro"] or kind == "memory"
            elif close:
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                    pin = None
            elif cell is not None:
                value = value.strip().strip('"')
                if key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                elif key == "direction" and value == "output" and pin is not None and len(stack) == 3:
                    cell["outputs"].add(pin)
                elif key == "clock" and value == "true" and pin is not None:
                    cell["sequential"] = True
        if stack:
            raise ValueError(f"{path}: {len(stack)} groups left open")
    for name, cell in cells.items():
        if cell["area"] is None or not cell["outputs"]:
            raise ValueError(f"liberty cell {name} has no area or no output pin")
    return cells


# NETLIST
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
BIT = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, library):
    instances = []
    module = None
    header = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith(("(*", "//", "/*")):
                continue
            if header:
                header = not stripped.endswith(");")
                continue
            if current is not None:
                if stripped == ");":
                    instances.append(current)
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed connection: {stripped}")
                pin, expression = match.groups()
                expression = expression.strip()
                bits = BIT.findall(expression) if expression.startswith("{") else [expression] if expression else []
                current["pins"].append((pin, [clean(bit.strip()) for bit in bits]))
                continue
            word = stripped.split()[0]
            if word == "module":
                if module is not None:
                    raise ValueError(f"{path}:{number}: a second module; the netlist must be flat")
                module = stripped.split()[1].split("(")[0]
                header = not stripped.endswith(");")
                continue
            if module is None:
                raise ValueError(f"{path}:{number}: statement outside a module: {stripped}")
            if word in ("input", "output", "inout", "wire") and stripped.endswith(";") or word == "endmodule":
                continue
            match = INSTANCE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {stripped}")
            kind, name = match.groups()
            if kind not in library:
                raise ValueError(f"{path}:{number}: cell {kind} is in none of the Liberty files")
            current = {"kind": kind, "name": clean(name), "pins": []}
    if current is not None:
        raise ValueError(f"{path}: instance {current['name']} is not closed")
    if module is None or not instances:
        raise ValueError(f"{path}: no module or no instances")
    return module, instances


# CLASSES
def cell_class(kind, cell):
    base = kind.split("_ASAP7")[0]
    if cell["sequential"]:
        return "flops" if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")) else "other"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith(("FA", "HA", "MAJ")):
        return "fa/ha/maj"
    if base.startswith(("AND", "NAND", "OR", "NOR", "XOR", "XNOR")):
        return "and/or/xor"
    if base.startswith(("AO", "OA")):
        return "ao/oa/aoi/oai"
    return "other"


# ATTRIBUTION
GENERATED = re.compile(r"^_\d+_$")


def named_scope(name):
    if GENERATED.match(name):
        return None
    parts = name.split(".")
    return parts[:-1]


def unit_at(scope, depth):
    return ".".join(scope[:depth]) if scope else TOP


def merge(sets):
    merged = set()
    for units in sets:
        if units == "many":
            return "many"
        merged |= units
        if len(merged) > MANY:
            return "many"
    return frozenset(merged)


def attribute(instances, library, depth):
    drivers = {}
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = library[instance["kind"]]
        for pin, bits in instance["pins"]:
            if pin in cell["outputs"]:
                for bit in bits:
                    drivers[bit] = index
            else:
                for bit in bits:
                    loads[bit].append(index)

    units = [None] * len(instances)
    how = [None] * len(instances)
    for index, instance in enumerate(instances):
        scope = named_scope(instance["name"])
        if scope is not None:
            units[index] = unit_at(scope, depth)
            how[index] = "name"

    sequential = [library[instance["kind"]]["sequential"] for instance in instances]
    fanout = [[] for _ in instances]
    fanin = [[] for _ in instances]
    for index, instance in enumerate(instances):
        cell = library[instance["kind"]]
        for pin, bits in instance["pins"]:
            if pin not in cell["outputs"]:
                continue
            for bit in bits:
                for load in loads.get(bit, ()):
                    fanout[index].append(load)
                    fanin[load].append(index)

    combinational = [index for index in range(len(instances)) if not sequential[index]]
    order = topological(combinational, fanin, sequential)

    # Logic belongs to the unit whose registers, tables or gates it feeds.
    sink_units = {}
    for index in reversed(order):
        parts = []
        for load in fanout[index]:
            if sequential[load]:
                parts.append(frozenset([units[load]]) if units[load] else frozenset())
            else:
                parts.append(sink_units[load])
        sink_units[index] = merge(parts)

    # Where it feeds several, the unit whose registers drive it.
    source_units = {}
    for index in order:
        parts = []
        for driver in fanin[index]:
            if sequential[driver]:
                parts.append(frozenset([units[driver]]) if units[driver] else frozenset())
            else:
                parts.append(source_units[driver])
        source_units[index] = merge(parts)

    # Logic fed from a unit that neither contains the sink nor lies inside it
    # can sit on either side or in a common parent, so it is counted with the
    # sink but marked.
    shared = Counter()
    crossing = defaultdict(Counter)
    for index in combinational:
        if how[index]:
            continue
        sinks = sink_units[index]
        sources = source_units[index]
        if sinks != "many" and len(sinks) == 1:
            sink = next(iter(sinks))
            units[index], how[index] = sink, "fan-out"
            foreign = ["many"] if sources == "many" else sorted(
                source for source in sources if not (contains(source, sink) or contains(sink, source)))
            if foreign:
                how[index] = "cross"
                crossing[(" + ".join(foreign), sink)]["cells"] += 1
                crossing[(" + ".join(foreign), sink)]["area"] += library[instances[index]["kind"]]["area"]
        elif sources != "many" and len(sources) == 1:
            units[index], how[index] = next(iter(sources)), "fan-in"
        else:
            units[index], how[index] = "(shared)", "shared"
            key = "many" if sinks == "many" else " + ".join(sorted(sinks)) or "no register"
            shared[key] += 1
    for index in range(len(instances)):
        if units[index] is None:
            units[index], how[index] = "(unnamed register)", "unnamed"
    return units, how, shared, crossing


def contains(outer, inner):
    return outer == TOP or outer == inner or inner.startswith(outer + ".")


def topological(nodes, fanin, sequential):
    waiting = {}
    ready = []
    for index in nodes:
        count = sum(1 for driver in fanin[index] if not sequential[driver])
        waiting[index] = count
        if count == 0:
            ready.append(index)
    users = defaultdict(list)
    for index in nodes:
        for driver in fanin[index]:
            if not sequential[driver]:
                users[driver].append(index)
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for user in users[index]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(nodes):
        raise ValueError(f"{len(nodes) - len(order)} cells sit on combinational loops")
    return order


# REPORT
def table(title, rows, total_cells, total_area):
    print(title)
    header = ["unit", "cells", "area", "%area"] + CLASSES + ["by name", "fan-out", "cross", "fan-in"]
    print("  ".join(f"{column:>12}" if position else f"{column:<28}" for position, column in enumerate(header)))
    for unit, row in rows:
        fields = [unit, f"{row['cells']:,}", f"{row['area']:,.1f}", f"{100 * row['area'] / total_area:.1f}"]
        fields += [f"{row[name]:,}" for name in CLASSES]
        fields += [f"{row[name]:,}" for name in ("name", "fan-out", "cross", "fan-in")]
        print("  ".join(f"{field:>12}" if position else f"{field:<28}" for position, field in enumerate(fields)))
    print()


def summarize(instances, library, units, how, macros):
    rows = defaultdict(Counter)
    for index, instance in enumerate(instances):
        kind = instance["kind"]
        if kind in macros:
            continue
        row = rows[units[index]]
        row["cells"] += 1
        row["area"] += library[kind]["area"]
        row[cell_class(kind, library[kind])] += 1
        row[how[index]] += 1
    return rows


def report():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist by unit and class")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=DEFAULT_LIBERTY, help="Liberty files or globs")
    parser.add_argument("--depth", type=int, default=2, help="deepest level of the unit table")
    parser.add_argument("--under", help="show only units below this instance path")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit(f"no Liberty file matches {args.liberty}")
    library = read_liberty(paths)
    module, instances = read_netlist(args.netlist, library)
    macros = {instance["kind"] for instance in instances if library[instance["kind"]]["macro"]}

    standard = [instance for instance in instances if instance["kind"] not in macros]
    total_cells = len(standard)
    total_area = sum(library[instance["kind"]]["area"] for instance in standard)
    macro_area = sum(library[instance["kind"]]["area"] for instance in instances if instance["kind"] in macros)
    print(f"netlist {os.path.abspath(args.netlist)}, module {module}")
    print(f"standard cells {total_cells:,}, area {total_area:,.2f} um2; macros {len(instances) - total_cells}, "
          f"area {macro_area:,.2f} um2; total {total_area + macro_area:,.2f} um2")
    print(f"Liberty areas from {len(paths)} files: {', '.join(os.path.basename(path) for path in paths)}")
    print("Cells with a hierarchical name belong to its scope. Cells with a generated name are")
    print("counted with the one unit whose registers, gates or macros they feed (fan-out), else")
    print("with the one unit whose registers drive them (fan-in), else as (shared). Cross marks")
    print("fan-out cells that are also fed from a unit outside the sink's branch.")
    print()

    classes = defaultdict(Counter)
    for instance in standard:
        kind = instance["kind"]
        name = cell_class(kind, library[kind])
        classes[name]["cells"] += 1
        classes[name]["area"] += library[kind]["area"]
    print("class                  cells         area   %area")
    for name in CLASSES:
        print(f"{name:<16} {classes[name]['cells']:>11,} {classes[name]['area']:>12,.1f} {100 * classes[name]['area'] / total_area:>7.1f}")
    print()

    for depth in range(1, args.depth + 1):
        units, how, shared, crossing = attribute(instances, library, depth)
        rows = summarize(instances, library, units, how, macros)
        selected = [(unit, row) for unit, row in rows.items()
                    if not args.under or contains(args.under, unit) or unit.startswith("(")]
        selected.sort(key=lambda item: -item[1]["area"])
        if sum(row["cells"] for row in rows.values()) != total_cells:
            raise ValueError("unit rows do not add up to the cell count")
        table(f"UNITS AT LEVEL {depth}", selected, total_cells, total_area)
        if shared:
            print(f"shared cells at level {depth} (the units whose registers they feed):")
            for key, count in shared.most_common(8):
                print(f"  {count:>8,}  {key}")
            print()
        if crossing:
            print(f"cross cells at level {depth}, counted with the sink:")
            ranked = sorted(crossing.items(), key=lambda item: -item[1]["area"])
            for (source, sink), row in ranked[:12]:
                print(f"  {row['cells']:>8,} {row['area']:>8,.1f} um2  {source} -> {sink}")
            print()


def main():
    try:
        report()
    except (OSError, ValueError) as error:
        sys.exit(f"cells_by_unit: {error}")


if __name__ == "__main__":
    main()

"""Cells by unit, from a flat netlist and one with the units kept: size_units.py TOP FLAT.v UNITS.v"""

import collections
import re
import sys

CELL = re.compile(r"^\s+([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MODULE = re.compile(r"^module\s+(\\\S+|\S+?)\s*\((.*?)^endmodule", re.M | re.S)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SMALL_GROUP = 10


def read_modules(path):
    modules = {}
    for match in MODULE.finditer(open(path).read()):
        name = match.group(1).lstrip("\\")
        cells = []
        for ref, instance, body in CELL.findall(match.group(2)):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            cells.append((ref.lstrip("\\"), instance.lstrip("\\"), pins))
        modules[name] = cells
    return modules


def base_name(module):
    return re.sub(r"(\$v?\d+|__\w+)$", "", module)


def count(modules, module):
    cells = registers = 0
    macros = collections.Counter()
    for ref, _, _ in modules[module]:
        if ref in modules:
            inner = count(modules, ref)
            cells += inner[0]
            registers += inner[1]
            macros.update(inner[2])
        elif STANDARD.search(ref):
            cells += 1
            registers += bool(REGISTER.match(ref))
        else:
            macros[ref] += 1
    return cells, registers, macros


def group_of(instance):
    if instance.startswith("_"):
        return None
    return re.split(r"[.\[$]", instance)[0]


# The top module's own cells have no unit. A register goes to the group of its name (u_clock_reset,
# fabric_time_q), and other logic joins the group that reaches it first over its nets; a cell that two groups
# reach in the same step counts as shared, and one that none reaches is unattributed.
def own_groups(modules, module):
    own = [cell for cell in modules[module] if STANDARD.search(cell[0])]
    readers = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(own):
        for net in pins.values():
            readers[net].append(index)
    label = {index: group_of(cell[1]) for index, cell in enumerate(own)}

    # One step of nets at a time, so that the order of the file does not matter
    while True:
        found = {}
        for index, (_, _, pins) in enumerate(own):
            if label[index] is not None:
                continue
            near = {label[other] for net in pins.values() for other in readers[net]} - {None, "shared"}
            if near:
                found[index] = near.pop() if len(near) == 1 else "shared"
        if not found:
            break
        label.update(found)

    groups = collections.defaultdict(lambda: [0, 0])
    for index, (ref, _, _) in enumerate(own):
        name = label[index] or "unattributed"
        groups[name][0] += 1
        groups[name][1] += bool(REGISTER.match(ref))

    # Groups of a few cells go together
    small = [name for name, (cells, _) in groups.items() if cells < SMALL_GROUP]
    if len(small) > 1:
        other = [sum(groups[name][0] for name in small), sum(groups[name][1] for name in small)]
        for name in small:
            del groups[name]
        groups["other registers, ties and glue"] = other
    return groups


def main():
    top, flat_path, units_path = sys.argv[1:4]
    flat = read_modules(flat_path)
    units = read_modules(units_path)

    rows = collections.OrderedDict()
    macros = collections.Counter()
    for ref, _, _ in units[top]:
        if ref in units:
            cells, registers, inner = count(units, ref)
            row = rows.setdefault(base_name(ref), [0, 0, 0])
            row[0] += 1
            row[1] += cells
            row[2] += registers
            macros.update(inner)
        elif not STANDARD.search(ref):
            macros[ref] += 1
    own = own_groups(units, top)

    flat_cells, flat_registers, flat_macros = count(flat, top)
    if not rows or flat_cells == 0:
        sys.exit(f"size_units: no kept unit or no cell of {top} found in {units_path} and {flat_path}")
    total = sum(row[1] for row in rows.values()) + sum(group[0] for group in own.values())
    total_registers = sum(row[2] for row in rows.values()) + sum(group[1] for group in own.values())

    print(f"{top}: cells by unit, hierarchy kept")
    print(f"{'unit':<54} {'cells':>7} {'registers':>10} {'share':>6}")
    for name, (places, cells, registers) in sorted(rows.items(), key=lambda item: -item[1][1]):
        unit = name if places == 1 else f"{name} ({places} places)"
        print(f"{unit:<54} {cells:>7,} {registers:>10,} {100 * cells / total:>5.1f}%")
    for name, (cells, registers) in sorted(own.items(), key=lambda item: (item[0].startswith("other"), -item[1][0])):
        unit = f"{top} itself: {name}"
        print(f"{unit:<54} {cells:>7,} {registers:>10,} {100 * cells / total:>5.1f}%")
    print(f"{'sum, hierarchy kept':<54} {total:>7,} {total_registers:>10,}")
    print(f"{'flat synthesis':<54} {flat_cells:>7,} {flat_registers:>10,}")
    print(f"{'kept less flat':<54} {total - flat_cells:>+7,} {'':>10} {100 * (total - flat_cells) / flat_cells:>+5.1f}%")
    print("macros and black boxes, not counted as cells: "
          + ", ".join(f"{number} {name}" for name, number in sorted(macros.items())))
    if macros != flat_macros:
        sys.exit(f"size_units: the two netlists hold different macros: {dict(macros)} and {dict(flat_macros)}")


if __name__ == "__main__":
    main()

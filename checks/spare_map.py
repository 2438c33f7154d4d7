#!/usr/bin/env python3
"""Spare cells of one level's final layout, by window against its logic and as a list for the hand-off."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"^(g\d+_\d+|lane\d+|comp\d+)(_|$)")
SPARE = "spare_"
TIE = "spare_tie_"

# The kit's output pin names, for a run without LEF
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


class LayoutError(Exception):
    pass


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.pins = {}


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}


class Library:
    """Sizes, classes and pin directions of the LEF macros, and the sizes of the sites."""

    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        self.sites = {}

    def __bool__(self):
        return bool(self.sizes)


# DEF
def statements(lines, section, head_only):
    """Statements of one section as lists of words, up to the first '+' if head_only."""
    statement = None
    skipping = False
    for line in lines:
        if skipping and ";" not in line:
            continue
        words = line.split()
        if statement is None and not skipping and words[:2] == ["END", section]:
            return
        for word in words:
            if skipping:
                if word == ";":
                    skipping = False
                    yield statement
                    statement = None
                continue
            if statement is None:
                if word != "-":
                    raise LayoutError(f"{section}: cannot read '{line.strip()[:60]}'")
                statement = []
            elif word == ";":
                yield statement
                statement = None
            elif head_only and word == "+":
                skipping = True
            else:
                statement.append(word)
    raise LayoutError(f"{section} has no END")


def read_component(words):
    if len(words) < 2:
        raise LayoutError(f"COMPONENTS: cannot read '- {' '.join(words)}'")
    name, master = words[0], words[1]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                raise LayoutError(f"COMPONENTS: cannot read the place of {name}")
            return Component(name, master, x, y, orient)
    raise LayoutError(f"component {name} ({master}) is not placed")


def read_net(words, layout):
    name = words[0]
    connections = []
    index = 1
    while index < len(words):
        try:
            close = words.index(")", index)
        except ValueError:
            close = -1
        if words[index] != "(" or close < index + 3:
            raise LayoutError(f"NETS: cannot read the connections of {name}")
        owner, pin = words[index + 1], words[index + 2]
        connections.append((owner, pin))
        if owner != "PIN":
            component = layout.components.get(owner)
            if component is None:
                raise LayoutError(f"net {name} names {owner}, which is no component")
            component.pins[pin] = name
        index = close + 1
    layout.nets[name] = connections


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "DESIGN":
                    layout.design = words[1]
                elif key == "UNITS":
                    layout.dbu = int(words[3])
                elif key == "DIEAREA":
                    layout.die = [int(words[index]) for index in (2, 3, 6, 7)]
                elif key == "ROW":
                    layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11]), int(words[12])))
                elif key in ("COMPONENTS", "NETS"):
                    expected = int(words[1])
            except (IndexError, ValueError):
                raise LayoutError(f"{path}: cannot read '{line.strip()[:60]}'")
            if key == "COMPONENTS":
                for statement in statements(lines, key, False):
                    component = read_component(statement)
                    layout.components[component.name] = component
                found = len(layout.components)
            elif key == "NETS":
                # Nets come after the components, so every connection finds its component.
                if not layout.components:
                    raise LayoutError(f"{path}: NETS before COMPONENTS")
                for statement in statements(lines, key, True):
                    read_net(statement, layout)
                found = len(layout.nets)
            if key in ("COMPONENTS", "NETS") and found != expected:
                raise LayoutError(f"{path}: {key} holds {found} entries, not the {expected} it declares")
    for part, value in (("DESIGN", layout.design), ("UNITS", layout.dbu), ("DIEAREA", layout.die),
                        ("ROW", layout.rows), ("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if not value:
            raise LayoutError(f"{path} has no {part}")
    return layout


# LEF
def read_lef(paths):
    library = Library()
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None:
                    if key == "MACRO":
                        macro = words[1]
                        library.directions[macro] = {}
                    elif key == "SITE":
                        site = words[1]
                    continue
                if key == "END" and len(words) > 1 and words[1] in (macro, site, pin):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = site = None
                elif site is not None and key == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif macro is not None and pin is None:
                    if key == "SIZE":
                        library.sizes[macro] = (float(words[1]), float(words[3]))
                    elif key == "CLASS":
                        library.classes[macro] = words[1]
                    elif key == "PIN":
                        pin = words[1]
                elif pin is not None and key == "DIRECTION":
                    library.directions[macro][pin] = words[1]
        if macro is not None or site is not None:
            raise LayoutError(f"{path}: {macro or site} has no END")
    if not library.sizes:
        raise LayoutError(f"no macros in {' '.join(paths)}")
    return library


# Geometry
def core_box(layout, library):
    """Bounding box of the rows in database units."""
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in library.sites:
            raise LayoutError(f"the LEF has no site {site}")
        width, height = (round(value * layout.dbu) for value in library.sites[site])
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + (count_x - 1) * step_x + width)
        y1 = max(y1, y + (count_y - 1) * step_y + height)
    return x0, y0, x1, y1


def centre(component, layout, library):
    """Centre of a placed cell in database units."""
    width, height = (round(value * layout.dbu) for value in library.sizes[component.master])
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (2 * component.x + width) // 2, (2 * component.y + height) // 2


def area(master, library):
    width, height = library.sizes[master]
    return width * height


# Spares
def short_type(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else master


def group_of(name):
    rest = name[len(TIE):] if name.startswith(TIE) else name[len(SPARE):]
    if rest.startswith(SPARE):
        rest = rest[len(SPARE):]
    match = GROUP.match(rest)
    return match.group(1) if match else "other"


def is_output(master, pin, library):
    if library:
        direction = library.directions.get(master, {}).get(pin)
        if direction is None:
            raise LayoutError(f"the LEF gives no pin {pin} of {master}")
        return direction == "OUTPUT"
    return pin in OUTPUT_PINS


def load_count(net, layout):
    return len(layout.nets[net]) - 1


class Spare:
    def __init__(self, component):
        self.component = component
        self.tie = component.name.startswith(TIE)
        self.group = group_of(component.name)
        self.inputs = {}
        self.outputs = {}
        self.taken = {}
        self.free = True


def classify(layout, library, blocks):
    """The level's logic cells and its spares, each spare marked free or used."""
    logic = []
    spares = []
    for component in layout.components.values():
        master = component.master
        if master in blocks or library.classes.get(master, "").startswith(("BLOCK", "PAD", "RING")):
            continue
        if library and master not in library.sizes:
            raise LayoutError(f"{component.name} is a {master}, which the LEF does not hold")
        if not library and not KIT_CELL.match(master):
            raise LayoutError(f"{component.name} is a {master}, which is no cell of the kit")
        if component.name.startswith(SPARE):
            spares.append(Spare(component))
        elif not PHYSICAL.match(master):
            logic.append(component)

    for spare in spares:
        for pin, net in spare.component.pins.items():
            side = spare.outputs if is_output(spare.component.master, pin, library) else spare.inputs
            side[pin] = net

    # A tie net is one that a spare tie cell drives.
    tie_nets = {net for spare in spares if spare.tie for net in spare.outputs.values()}
    for spare in spares:
        if spare.tie:
            continue
        spare.taken = {pin: net for pin, net in spare.inputs.items() if net not in tie_nets}
        loaded = [net for net in spare.outputs.values() if load_count(net, layout)]
        spare.free = not spare.taken and not loaded
    return logic, spares


# Map
def spare_map(arguments, layout, library, name):
    if layout.design != arguments.design:
        raise LayoutError(f"{arguments.layout} holds {layout.design}, not {arguments.design}")
    if not library:
        raise LayoutError("the map needs the LEF files for the cells' sizes")
    generic = arguments.generic.split()
    if arguments.window <= 0 or arguments.min_logic <= 0 or not generic:
        raise LayoutError("spare_window, spare_min_logic and spare_generic must be given and above zero")
    blocks = set(arguments.blocks.split())
    logic, spares = classify(layout, library, blocks)
    cells = [spare for spare in spares if not spare.tie]
    if not cells:
        raise LayoutError(f"{arguments.layout} holds no spare cells")

    # Windows
    x0, y0, x1, y1 = core_box(layout, library)
    window = arguments.window * layout.dbu
    columns = math.ceil((x1 - x0) / window)
    rows = math.ceil((y1 - y0) / window)
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows

    def tile(component):
        x, y = centre(component, layout, library)
        return (min(columns - 1, max(0, int((x - x0) / width))),
                min(rows - 1, max(0, int((y - y0) / height))))

    logic_count = Counter(tile(component) for component in logic)
    free_types = defaultdict(set)
    for spare in cells:
        if spare.free and spare.component.master in generic:
            free_types[tile(spare.component)].add(spare.component.master)
    judged = sum(1 for count in logic_count.values() if count >= arguments.min_logic)
    if not judged:
        raise LayoutError(f"no window holds {arguments.min_logic} or more logic cells")

    def um(value):
        return value / layout.dbu

    def span(column, row):
        return (f"{um(x0 + column * width):.2f} to {um(x0 + (column + 1) * width):.2f}, "
                f"{um(y0 + row * height):.2f} to {um(y0 + (row + 1) * height):.2f} um")

    print(f"{name}: {layout.design}, core {um(x0):.3f} {um(y0):.3f} {um(x1):.3f} {um(y1):.3f} um, "
          f"{columns} x {rows} windows of {um(width):.2f} x {um(height):.2f} um, cells by their centre")
    print(f"{name}: {len(logic)} logic cells, windows with {arguments.min_logic} or more are judged; "
          f"each entry is logic cells / generic types with a free spare, * marks a window that lacks one, "
          f"- a window with too little logic")

    # North at the top
    print(f"{'':22}" + "".join(f"{'x' + str(column):>10}" for column in range(columns)))
    missing = {}
    for row in reversed(range(rows)):
        entries = []
        for column in range(columns):
            count = logic_count[(column, row)]
            present = free_types[(column, row)]
            mark = "-" if count < arguments.min_logic else " "
            if count >= arguments.min_logic and len(present) < len(generic):
                mark = "*"
                missing[(column, row)] = [master for master in generic if master not in present]
            entries.append(f"{count:>6}/{len(present):<2}{mark}")
        label = f"y{row} {um(y0 + row * height):6.2f} to {um(y0 + (row + 1) * height):6.2f}"
        print(f"{label:22}" + "".join(entries))

    # Totals by type
    free = Counter(spare.component.master for spare in cells if spare.free)
    used = Counter(spare.component.master for spare in cells if not spare.free)
    ties = Counter(spare.component.master for spare in spares if spare.tie)
    print(f"\n{'type':12}{'master':26}{'free':>6}{'used':>6}{'ties':>6}{'area um2':>10}")
    spare_area = 0.0
    for master in sorted(set(free) | set(used) | set(ties)):
        count = free[master] + used[master] + ties[master]
        line = f"{short_type(master):12}{master:26}{free[master]:>6}{used[master]:>6}{ties[master]:>6}"
        spare_area += count * area(master, library)
        print(f"{line}{count * area(master, library):>10.2f}")
    total_free = sum(free.values())
    total_used = sum(used.values())
    print(f"{'total':38}{total_free:>6}{total_used:>6}{sum(ties.values()):>6}{spare_area:>10.2f}")
    logic_area = sum(area(component.master, library) for component in logic)
    print(f"spares {spare_area:.2f} um2 with their tie cells, "
          f"{100 * spare_area / (spare_area + logic_area):.2f}% of {spare_area + logic_area:.2f} um2 "
          f"of standard cells less taps and filler")
    floating = sorted(spare.component.name for spare in cells
                      if set(spare.inputs) != {pin for pin, direction in
                                               library.directions[spare.component.master].items()
                                               if direction == "INPUT"})
    if floating:
        print(f"note: {len(floating)} spares have an input on no net, {floating[0]} first")
    print()

    # The window with the most logic comes first, since the first line is the check's summary.
    if missing:
        order = sorted(missing, key=lambda window: (-logic_count[window], window[1], window[0]))
        for index, (column, row) in enumerate(order, 1):
            print(f"{name} FAIL window x{column} y{row} ({span(column, row)}) has "
                  f"{logic_count[(column, row)]} logic cells and no free "
                  f"{', '.join(short_type(master) for master in missing[(column, row)])} "
                  f"({index} of {len(order)} windows that fail)")
        return 1
    print(f"{name} PASS {judged} of {judged} windows with {arguments.min_logic} or more logic cells "
          f"hold a free spare of each of the {len(generic)} generic types ({columns} x {rows} windows), "
          f"{len(cells)} spares, {total_free} free, {total_used} used, {sum(ties.values())} tie cells")
    return 0


# List
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def spare_list(arguments, layout, library):
    blocks = set(arguments.blocks.split())
    _, spares = classify(layout, library, blocks)
    if not any(not spare.tie for spare in spares):
        raise LayoutError(f"{arguments.layout} holds no spare cells")

    lines = [
        f"# Spare cells of {layout.design}, from {arguments.layout}, written by checks/spare_map.py",
        "# x and y are the placement origin (lower left corner) in um. A free spare has its inputs on a spare tie",
        "# net and its outputs open. A used spare lists the nets that its outputs drive (pin=net, 'open' for an",
        "# output on no loaded net) and, after 'from', the inputs that left the tie net. A tie cell lists its tie",
        "# net with the number of pins on it. Names are as in the DEF.",
        f"# {'level':10}{'instance':32}{'master':24}{'type':10}{'group':8}{'x':>10}{'y':>10}  "
        f"{'orient':7}{'state':6} nets",
    ]
    for spare in sorted(spares, key=lambda spare: (spare.tie, natural(spare.component.name))):
        component = spare.component
        if spare.tie:
            state = "tie"
            nets = ", ".join(f"{net} ({load_count(net, layout)} pins)" for net in spare.outputs.values()) or "-"
        elif spare.free:
            state = "free"
            nets = "-"
        else:
            state = "used"
            nets = ", ".join(f"{pin}={net if load_count(net, layout) else 'open'}"
                             for pin, net in sorted(spare.outputs.items())) or "open"
            if spare.taken:
                nets += " from " + ", ".join(f"{pin}={net}" for pin, net in sorted(spare.taken.items()))
        lines.append(f"  {layout.design:10}{component.name:32}{component.master:24}"
                     f"{short_type(component.master):10}{spare.group:8}"
                     f"{component.x / layout.dbu:>10.3f}{component.y / layout.dbu:>10.3f}  "
                     f"{component.orient:7}{state:6} {nets}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = Counter(("tie" if spare.tie else "free" if spare.free else "used") for spare in spares)
    print(f"{layout.design}: {counts['free']} free and {counts['used']} used spares, {counts['tie']} tie cells, "
          f"listed in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("map", help="check that every window with logic holds free generic spares")
    check.add_argument("--level", required=True)
    check.add_argument("--design", required=True, help="design name of the level")
    check.add_argument("--window", type=float, required=True, help="spare_window, um")
    check.add_argument("--min-logic", type=int, required=True, help="spare_min_logic")
    check.add_argument("--generic", required=True, help="spare_generic, masters joined by spaces")
    listing = commands.add_parser("list", help="write every spare with its place and use")
    listing.add_argument("--output", required=True)
    # The map needs the cells' sizes for their centres. The list can do without and then takes the kit's pin
    # names for the outputs.
    check.add_argument("--lefs", required=True, help="technology and cell LEF files, joined by spaces")
    listing.add_argument("--lefs", default="", help="technology and cell LEF files, joined by spaces")
    for command in (check, listing):
        command.add_argument("--blocks", default="", help="macro and block masters of the level")
        command.add_argument("layout", help="final DEF of the level")
    arguments = parser.parse_args()
    name = f"spare_map_{arguments.level}" if arguments.command == "map" else "spare_list"

    try:
        library = read_lef(arguments.lefs.split()) if arguments.lefs.split() else Library()
        layout = read_def(arguments.layout)
        if arguments.command == "map":
            return spare_map(arguments, layout, library, name)
        return spare_list(arguments, layout, library)
    except (OSError, LayoutError) as error:
        print(f"{name} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""A level's Liberty views against the level's own routed timing at its ports.

usage: handoff_check.py REPORT LEVEL CORNER:MIN.lib:MAX.lib:PORTS.tsv:MODE=TIMING.tsv,... ...

For each corner, MIN.lib serves the early (hold) analysis and MAX.lib the late (setup) one; a
view that is one file per corner is given as both. PORTS.tsv and the TIMING.tsv of each mode
come from scripts/handoff_timing.tcl. Their 'routed' rows are the routed level's figures at
each port, for each transition at the port, by path (signoff's parasitics, the SDC's derates,
no clock uncertainty, each input at the slews that the SDC's driver gives it, the SDC's 4 fF
on each output); their 'probe' rows are the same at transitions and a load between the
views' index points, so that the tables are held against paths away from the routed point.

The views' tables are read at each row's slews and load and compared with its figure, in
every mode: a setup table at the capture clock's early slew and the data's late slew of its
transition, a hold table at the clock's late slew and the data's early slew, clock-to-output
at the launching clock's late (or early) slew and the row's load. Where a view has several
arcs for one check, its least safe value is taken. Bounds:
  setup, recovery, hold, removal constraint and late clock-to-output: view >= routed - 2 ps
  early clock-to-output: view <= routed + 2 ps
  clock tree path arcs: within 2 ps of the routed early insertion delay (the smallest of the
  modes) and the late one (the largest of the modes), and at each index point the minimum at or
  below the maximum
The check also fails on a port of the level that is no pin of a view, a pin that is no port, a
supply that is a signal pin, a routed figure without an arc, an arc without a routed figure in
any mode, a missing corner, mode, file or table row, and any line that it cannot parse. Every
failure is listed; the exit status is 1 if there is one.
"""

import re
import sys
from collections import defaultdict

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")
BOUND = 2.0
CONSTRAINTS = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"handoff: view check FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------------------
# Liberty reader: groups, simple and complex attributes

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            stop(f"unreadable Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        stop(f"unreadable Liberty text at offset {position}")


def parse_liberty(path):
    try:
        with open(path) as handle:
            items = list(tokens(handle.read()))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(items) or items[position] != value:
            stop(f"{path}: expected {value!r} near token {position}")
        position += 1

    def parse_args():
        nonlocal position
        expect("(")
        args = []
        while items[position] != ")":
            if items[position] != ",":
                args.append(items[position].strip('"'))
            position += 1
        position += 1
        return args

    def parse_body(group):
        nonlocal position
        while True:
            if position >= len(items):
                stop(f"{path}: unbalanced braces")
            name = items[position]
            position += 1
            if name == "}":
                return
            if items[position] == ":":
                position += 1
                value = items[position].strip('"')
                position += 1
                if position < len(items) and items[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif items[position] == "(":
                args = parse_args()
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(args)
            else:
                stop(f"{path}: unexpected token {items[position]!r} after {name!r}")

    if not items or items[0] != "library":
        stop(f"{path} is no Liberty library")
    position = 1
    args = parse_args()
    expect("{")
    library = Group("library", args)
    parse_body(library)
    return library


class View:
    """one Liberty file: the cell's pins with their timing groups, and the supply pins"""

    def __init__(self, path, level):
        self.path = path
        library = parse_liberty(path)
        if library.attributes.get("time_unit") != "1ps":
            stop(f"{path} is not in picoseconds")
        if [[v.lower() for v in args] for args in library.attributes.get("capacitive_load_unit", [])] != [["1", "ff"]]:
            stop(f"{path} does not count loads in fF")
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes.get(f"variable_{i}") for i in (1, 2, 3)]
            indices = [template.attributes.get(f"index_{i}") for i in (1, 2, 3)]
            self.templates[template.args[0]] = (variables, [self.numbers(i[0][0]) if i else None for i in indices])
        cells = [cell for cell in library.find("cell") if cell.args == [level]]
        if len(cells) != 1:
            stop(f"{path} has no cell {level}")
        cell = cells[0]
        self.supplies = {pg.args[0]: pg.attributes.get("pg_type") for pg in cell.find("pg_pin")}
        self.pins = {}
        for pin in cell.find("pin"):
            self.add_pin(pin, pin.attributes.get("direction"))
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                self.add_pin(pin, pin.attributes.get("direction", bus.attributes.get("direction")))

    @staticmethod
    def numbers(text):
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]

    def add_pin(self, pin, direction):
        for name in pin.args:
            self.pins[name] = (direction, pin.find("timing"))

    def table(self, group):
        """(variables, indices, values as rows) of one table group"""
        if group.args and group.args[0] in self.templates:
            variables, indices = self.templates[group.args[0]]
            indices = list(indices)
        elif group.args and group.args[0] == "scalar":
            variables, indices = [None, None, None], [None, None, None]
        else:
            stop(f"{self.path}: table {group.kind} uses an unknown template {group.args}")
        for i in (1, 2):
            if f"index_{i}" in group.attributes:
                indices[i - 1] = self.numbers(group.attributes[f"index_{i}"][0][0])
        rows = [self.numbers(text) for text in group.attributes["values"][0]]
        return variables, indices, rows

    def lookup(self, group, **at):
        """the table's value at the named variables, by linear interpolation and extrapolation"""
        variables, indices, rows = self.table(group)
        if indices[0] is None:
            return rows[0][0]

        def position(axis, value):
            points = indices[axis]
            if len(points) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(points) - 2 and value > points[low + 1]:
                low += 1
            return low, low + 1, (value - points[low]) / (points[low + 1] - points[low])

        def variable(axis):
            name = variables[axis]
            if name not in at:
                stop(f"{self.path}: table {group.kind} is indexed by {name}, which the check cannot give")
            return at[name]

        if len(rows) == 1 and indices[1] is None:
            low, high, fraction = position(0, variable(0))
            return rows[0][low] + fraction * (rows[0][high] - rows[0][low])
        if indices[1] is None:
            stop(f"{self.path}: table {group.kind} has rows and one index")
        low, high, fraction = position(0, variable(0))
        low2, high2, fraction2 = position(1, variable(1))

        def along(row):
            return rows[row][low2] + fraction2 * (rows[row][high2] - rows[row][low2])
        return along(low) + fraction * (along(high) - along(low))


# ---------------------------------------------------------------------------------------
# routed tables

def read_ports(path):
    ports, supplies = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["row", "port", "direction", "capacitance"]:
            stop(f"{path} has no header line")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in ("area", "supply", "port"):
                stop(f"{path}: unparsed line {line!r}")
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "supply":
                supplies[fields[1]] = fields[2]
    if not ports:
        stop(f"{path} lists no port")
    return ports, supplies


def read_routed(path):
    """[(row, figure, port, clock, ps, clock slews, data slews, load, far cell, role)]; row is
    'routed' (the routed conditions) or 'probe' (slews and load off the views' index points)"""
    rows = []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "row":
                section = fields[1]
                continue
            if section is None:
                stop(f"{path}: a line before the header: {line!r}")
            if fields[0] == "grid" and len(fields) == 7:
                continue
            if fields[0] not in ("routed", "probe") or len(fields) != 10:
                stop(f"{path}: unparsed line {line!r}")
            row, figure, port, clock, value, clock_slews, data_slews, load, cell, role = fields
            slews = [[float(v) for v in text.split(",")] if text else [] for text in (clock_slews, data_slews)]
            rows.append((row, figure, port, clock, float(value), slews[0], slews[1],
                         float(load) if load else None, cell, role))
    return rows


# ---------------------------------------------------------------------------------------

def timing_groups(view, port, types, clock):
    """a pin's timing groups of the given types against the clock; a clock tree path arc may
    leave out its related pin, which is then the pin itself"""
    if port not in view.pins:
        return []
    found = []
    for group in view.pins[port][1]:
        kind = group.attributes.get("timing_type")
        related = group.attributes.get("related_pin", port if kind and kind.endswith("clock_tree_path") else None)
        if kind in types and related == clock:
            found.append(group)
    return found


def table_values(view, group, points):
    """the value of each named table of a group at its point: {table name: {variable: value}}"""
    values = []
    for child in group.groups:
        if child.kind in points:
            values.append(view.lookup(child, **points[child.kind]))
    if not values:
        stop(f"{view.path}: a {group.attributes.get('timing_type')} arc has none of {sorted(points)}")
    return values


def slew(slews, side, edge):
    """one of the slews max rise, max fall, min rise, min fall that the routed table gives"""
    if len(slews) != 4:
        stop(f"a routed row has the slews {slews}, not four")
    return slews[{"max": 0, "min": 2}[side] + {"rise": 0, "fall": 1}[edge]]


def port_group(level, port, cell):
    base = port.split("[")[0]
    if level == "leshan_eq" and base.startswith("scan_") and cell:
        return f"{base} ({'engine chains' if cell == 'eq_engine' else 'top chains'})"
    return base


def main():
    if len(sys.argv) < 4:
        stop("usage: handoff_check.py REPORT LEVEL CORNER:MIN.lib:MAX.lib:PORTS.tsv:MODE=TIMING.tsv,... ...")
    report_path, level = sys.argv[1], sys.argv[2]
    estimate_cells = {"leshan_eq": "eq_engine", "eq_engine": "fakeram7_64x256"}.get(level, "(none)")
    corners = {}
    for argument in sys.argv[3:]:
        fields = argument.split(":")
        if len(fields) != 5:
            stop(f"unparsed argument {argument}")
        corner, min_path, max_path, ports_path, modes_text = fields
        modes = dict(item.split("=", 1) for item in modes_text.split(","))
        corners[corner] = (min_path, max_path, ports_path, modes)
    for corner in CORNERS:
        if corner not in corners:
            fail(f"no views or routed tables for the corner {corner}")

    lines = [
        f"{level}: Liberty views against the routed level's own timing at its ports, every mode, each corner.",
        "Routed: signoff's parasitics, the SDC's derates, no clock uncertainty, inputs at the slews of the SDC's",
        "driver, 4 fF on outputs; rows marked (probe) at other transitions and loads (see the timing tables).",
        "Each figure for each transition at the port. Difference = view - routed, in ps, with the sign turned",
        "for early clock-to-output, so that a positive difference is pessimistic everywhere.",
        f"Bound: no figure optimistic by more than {BOUND:g} ps; clock tree arcs within {BOUND:g} ps of the routed",
        f"insertion delays. Rows marked estimate rest on a {estimate_cells} model at a path's far end"
        + (" (and the clk insertion, whose sinks include the engines' through their views)." if level == "leshan_eq"
           else "."),
        "",
        f"{'corner':7}{'ports':30}{'figure':26}{'count':>6}{'difference':>20}  {'worst':>7}  worst port",
    ]
    for corner in CORNERS:
        if corner not in corners:
            continue
        min_path, max_path, ports_path, modes = corners[corner]
        views = {"min": View(min_path, level), "max": View(max_path, level)}
        ports, supplies = read_ports(ports_path)
        for side, view in views.items():
            for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
                if view.supplies.get(supply) != kind:
                    fail(f"{corner} {side}: {supply} is no {kind} pg_pin in {view.path}")
                if supply in view.pins:
                    fail(f"{corner} {side}: {supply} is a signal pin in {view.path}")
            for port, direction in ports.items():
                if port not in view.pins:
                    fail(f"{corner} {side}: port {port} is no pin of {view.path}")
                elif view.pins[port][0] != direction:
                    fail(f"{corner} {side}: {port} is {view.pins[port][0]} in {view.path}, {direction} in the design")
            for pin in view.pins:
                if pin not in ports:
                    fail(f"{corner} {side}: pin {pin} of {view.path} is no port of the design")
        for mode in MODES:
            if mode not in modes:
                fail(f"{corner}: no routed table of the mode {mode}")
        rows = defaultdict(list)
        timed = set()
        insertion = {}
        for mode, path in sorted(modes.items()):
            routed = read_routed(path)
            figures = {(row[0], row[1]) for row in routed}
            for kind in ("routed", "probe"):
                for needed in ("insertion_early", "insertion_late"):
                    if (kind, needed) not in figures:
                        fail(f"{corner} {mode}: {path} has no {kind} {needed} row")
            for row, figure, port, clock, value, clock_slews, data_slews, load, cell, role in routed:
                if port not in ports:
                    fail(f"{corner} {mode}: routed figure {figure} of {port}, which is no port")
                    continue
                estimate = cell == estimate_cells
                base, _, edge = figure.rpartition("_")
                probe = " (probe)" if row == "probe" else ""
                if base in ("setup", "hold"):
                    side = "max" if base == "setup" else "min"
                    kinds = CONSTRAINTS[base]
                    groups = timing_groups(views[side], port, kinds, clock)
                    if not groups:
                        fail(f"{corner} {mode}: {port} has a routed {base} ({role}) against {clock} and no "
                             f"{'/'.join(kinds)} arc in the {side} view")
                        continue
                    # the capture clock's early slew for setup and late slew for hold; the data's
                    # late slew of this transition for setup and its early slew for hold
                    clock_side, data_side = ("min", "max") if base == "setup" else ("max", "min")
                    points = {f"{edge}_constraint": {"related_pin_transition": slew(clock_slews, clock_side, "rise"),
                                                     "constrained_pin_transition": slew(data_slews, data_side, edge)}}
                    groups = [group for group in groups if any(child.kind == f"{edge}_constraint"
                                                                   for child in group.groups)]
                    if not groups:
                        fail(f"{corner} {mode}: {port} has a routed {figure} ({role}) against {clock} and no "
                             f"{edge}_constraint table in the {side} view")
                        continue
                    values = []
                    for group in groups:
                        values += table_values(views[side], group, points)
                    view_value = min(values)
                    label = base if role in ("setup", "hold") else f"{role} (as {base})"
                    difference = view_value - value
                    timed.add((base, port))
                elif base in ("late", "early"):
                    side = "max" if base == "late" else "min"
                    groups = timing_groups(views[side], port, ("rising_edge",), clock)
                    if not groups:
                        fail(f"{corner} {mode}: {port} has a routed {base} clock-to-output from {clock} and no "
                             f"rising_edge arc in the {side} view")
                        continue
                    if load is None:
                        stop(f"{corner} {mode}: the routed {figure} row of {port} has no load")
                    at = {"input_net_transition": slew(clock_slews, side, "rise"), "total_output_net_capacitance": load}
                    groups = [group for group in groups if any(child.kind == f"cell_{edge}" for child in group.groups)]
                    if not groups:
                        fail(f"{corner} {mode}: {port} has a routed {figure} clock-to-output and no cell_{edge} table "
                             f"in the {side} view")
                        continue
                    values = []
                    for group in groups:
                        values += table_values(views[side], group, {f"cell_{edge}": at})
                    view_value = min(values) if base == "late" else max(values)
                    label = f"clock-to-output, {base}"
                    difference = view_value - value if base == "late" else value - view_value
                    timed.add((base, port))
                elif figure.startswith("insertion_"):
                    kind = "min" if "early" in figure else "max"
                    table_name = "cell_fall" if figure.endswith("_fall") else "cell_rise"
                    at = {"input_net_transition": slew(clock_slews, kind, "fall" if figure.endswith("_fall") else "rise")}
                    insertion.setdefault((port, figure, row), []).append((value, mode, at, table_name, kind))
                    continue
                else:
                    fail(f"{corner} {mode}: unknown routed figure {figure}")
                    continue
                rows[(port_group(level, port, cell), label + probe, estimate)].append((difference, port, mode))
        # arcs without a routed figure, and the order of the clock tree arcs
        for side, view in views.items():
            for pin, (direction, groups) in view.pins.items():
                for group in groups:
                    kind = group.attributes.get("timing_type")
                    if kind in CONSTRAINTS["setup"]:
                        figure = "setup"
                    elif kind in CONSTRAINTS["hold"]:
                        figure = "hold"
                    elif kind == "rising_edge":
                        figure = "late" if side == "max" else "early"
                    elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    else:
                        fail(f"{corner} {side}: {pin} has an arc of type {kind} in {view.path}")
                        continue
                    if (figure, pin) not in timed and (side == "max") == (figure in ("setup", "late")):
                        fail(f"{corner} {side}: {pin} has a {kind} arc and no routed {figure} path in any mode")
                clock_arcs = {group.attributes.get("timing_type"): group for group in groups
                              if group.attributes.get("timing_type", "").endswith("clock_tree_path")}
                if clock_arcs:
                    if set(clock_arcs) != {"min_clock_tree_path", "max_clock_tree_path"}:
                        fail(f"{corner} {side}: {pin} has the clock tree arcs {sorted(clock_arcs)} only")
                        continue
                    for table_name in ("cell_rise", "cell_fall"):
                        tables = {}
                        for kind, group in clock_arcs.items():
                            found = [child for child in group.groups if child.kind == table_name]
                            if found:
                                tables[kind] = view.table(found[0])[2][0]
                        if len(tables) == 2 and any(low > high for low, high in
                                                    zip(tables["min_clock_tree_path"], tables["max_clock_tree_path"])):
                            fail(f"{corner} {side}: {pin}'s min_clock_tree_path {table_name} exceeds its maximum")
        for (group, label, estimate), values in sorted(rows.items()):
            low, high = min(values)[0], max(values)[0]
            worst = min(values)
            ports_count = len({v[1] for v in values})
            lines.append(f"{corner:7}{group:30}{label:26}{ports_count:6}{low:+9.1f} to {high:+7.1f}  "
                         f"{worst[0]:+7.1f}  {worst[1]} ({worst[2]}){'  estimate' if estimate else ''}")
            if worst[0] < -BOUND:
                fail(f"{corner}: {group} {label} is optimistic by {-worst[0]:.1f} ps at {worst[1]} ({worst[2]})")
        # the clock tree arcs against the earliest and the latest insertion over the modes
        for (port, figure, row), values in sorted(insertion.items()):
            pick = min if "early" in figure else max
            value, mode, at, table_name, kind = pick(values)
            label = figure.replace("insertion_", "insertion ").replace("_fall", ", fall")
            label += " (probe)" if row == "probe" else ""
            for side, view in views.items():
                groups = timing_groups(view, port, (f"{kind}_clock_tree_path",), port)
                if len(groups) != 1:
                    fail(f"{corner} {side}: {port} has {len(groups)} {kind}_clock_tree_path arcs in {view.path}")
                    continue
                view_value = table_values(view, groups[0], {table_name: at})[0]
                spread = " ".join(f"{m} {v:.1f}" for v, m, *_ in sorted(values, key=lambda v: v[1]))
                estimate = "  estimate" if level == "leshan_eq" and port == "clk" else ""
                lines.append(f"{corner:7}{port + ' (' + side + ' view)':30}{label:26}{1:6}{view_value:9.1f} vs "
                             f"{value:7.1f}  {view_value - value:+7.1f}  ({spread}){estimate}")
                if abs(view_value - value) > BOUND:
                    fail(f"{corner} {side}: {port} {label} is {view_value:.1f} ps in the view and {value:.1f} ps "
                         f"routed ({mode})")
    verdict = "PASS" if not failures else f"FAIL ({len(failures)} failures)"
    lines += [""] + [f"failure: {message}" for message in failures] + [f"handoff: view check of {level} {verdict}"]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

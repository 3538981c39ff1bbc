#!/usr/bin/env python3
"""A level's pair of Liberty views at one corner, from its routed port timing in every mode.

usage: handoff_liberty.py LEVEL CORNER PORTS.tsv MIN.lib MAX.lib MODE=TIMING.tsv ...

PORTS.tsv and each TIMING.tsv come from scripts/handoff_timing.tcl (ports and timing phases).
Every mode that the views cover is given; an arc is the worst of the modes at each index point:
the largest setup, hold and recovery constraint, late clock-to-output and late transition,
and the smallest early clock-to-output and early transition. MIN.lib serves the early
(minimum, hold) analysis and holds the early clock-to-output; MAX.lib serves the late (maximum,
setup) analysis and holds the late clock-to-output. Both hold the same constraints and the
same clock tree path arcs (the routed early and late insertion delays). The arcs carry the
level's derates; clock uncertainty is left out. Both files are written by this script.
"""

import sys
from collections import defaultdict

CORNERS = {
    "slow": ("SS", 0.63, 100),
    "typ": ("TT", 0.70, 25),
    "fast": ("FF", 0.77, 0),
}
EDGES = ("rise", "fall")
LARGER = {f"{figure}_{edge}" for figure in ("setup", "hold", "late", "slew_late") for edge in EDGES} | \
    {"insertion_late", "insertion_late_fall"}
SMALLER = {f"{figure}_{edge}" for figure in ("early", "slew_early") for edge in EDGES} | \
    {"insertion_early", "insertion_early_fall"}
CONSTRAINT_TYPES = {"setup": "setup_rising", "recovery": "recovery_rising",
                    "hold": "hold_rising", "removal": "removal_rising"}
MAX_TRANSITION = 320


def fail(message):
    print(f"handoff: liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path):
    area, ports, supplies = None, {}, []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["row", "port", "direction", "capacitance"]:
            fail(f"{path} has no header line")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}: unparsed line {line!r}")
            if fields[0] == "area":
                area = float(fields[3])
            elif fields[0] == "supply":
                supplies.append((fields[1], fields[2]))
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2], float(fields[3]) if fields[3] else None)
            else:
                fail(f"{path}: unparsed line {line!r}")
    if area is None or not ports:
        fail(f"{path} has no area or no port")
    if sorted(supplies) != [("VDD", "power"), ("VSS", "ground")]:
        fail(f"{path}: the supplies are {supplies}, not VDD and VSS")
    return area, ports


def read_timing(path):
    """routed {(figure, port): (clock, role)}, grid {(figure, port): {(clock slew, index): ps}}"""
    routed, grid, clocks = {}, defaultdict(dict), {}
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "row":
                section = fields[1:4]
                continue
            if section is None:
                fail(f"{path}: a line before the header: {line!r}")
            if fields[0] in ("routed", "probe") and len(fields) == 10:
                _, figure, port, clock, _, _, _, _, _, role = fields
                if fields[0] == "routed":
                    routed[(figure, port)] = (clock, role)
            elif fields[0] == "grid" and len(fields) == 7:
                _, figure, port, clock, clock_slew, index, value = fields
                grid[(figure, port)][(float(clock_slew), float(index) if index else None)] = float(value)
                clocks[(figure, port)] = clock
            else:
                fail(f"{path}: unparsed line {line!r}")
    if not routed or not grid:
        fail(f"{path} has no routed or no grid rows")
    for key in grid:
        figure = key[0][len("slew_"):] if key[0].startswith("slew_") else key[0]
        if (figure, key[1]) not in routed:
            fail(f"{path}: {key[1]} has grid rows of {key[0]} and no routed row")
    return routed, grid, clocks


def merge(modes):
    """the worst of the modes at each point of each arc, with the arc's clock and role"""
    arcs, roles = {}, {}
    for mode, (routed, grid, clocks) in modes.items():
        for key, points in grid.items():
            figure = key[0]
            clock = clocks[key]
            role = routed.get(key, (clock, ""))[1] if figure.split("_")[0] in ("setup", "hold") else ""
            if key in arcs:
                if arcs[key][0] != clock:
                    fail(f"{key[1]}: {figure} against {arcs[key][0]} in one mode and {clock} in {mode}")
                if roles[key] != role:
                    fail(f"{key[1]}: {figure} is a {roles[key]} check in one mode and a {role} check in {mode}")
                if set(arcs[key][1]) != set(points):
                    fail(f"{key[1]}: {figure} has other index points in {mode}")
                pick = max if figure in LARGER else min
                arcs[key] = (clock, {p: pick(v, points[p]) for p, v in arcs[key][1].items()})
            else:
                if figure not in LARGER | SMALLER:
                    fail(f"{key[1]}: unknown figure {figure}")
                arcs[key] = (clock, dict(points))
                roles[key] = role
    return arcs, roles


def axes(points):
    first = sorted({p[0] for p in points})
    second = sorted({p[1] for p in points if p[1] is not None})
    expected = len(first) * max(len(second), 1)
    if len(points) != expected:
        fail(f"an arc has {len(points)} index points, not {expected}")
    return first, second


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{int(value)}"


def table(name, template, points, first, second, indent):
    pad = " " * indent
    if second:
        rows = [", ".join(f"{points[(a, b)]:.3f}" for b in second) for a in first]
    else:
        rows = [", ".join(f"{points[(a, None)]:.3f}" for a in first)]
    values = (", \\\n" + pad + "        ").join(f'"{row}"' for row in rows)
    return [f"{pad}{name} ({template}) {{", f"{pad}    values ({values});", f"{pad}}}"]


def port_key(name):
    if "[" in name:
        base, index = name[:-1].split("[")
        return base, int(index)
    return name, None


def write_library(path, level, corner, kind, area, ports, arcs, roles, clock_first, data_second, load_second):
    tag, voltage, temperature = CORNERS[corner]
    early = kind == "min"
    name = f"{level}_{corner}_{kind}"
    out = [
        f"/* {level} at {tag} ({voltage:.2f} V, {temperature} C), {'early (minimum)' if early else 'late (maximum)'}"
        " analysis.",
        "   Written by scripts/handoff_liberty.py from the routed level's timing at its ports",
        "   (scripts/handoff_timing.tcl): signoff's parasitics, the level's derates, no clock uncertainty,",
        "   each arc the worst of the modes func, shift and bist. Generated file: do not edit. */",
        f"library ({name}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1, ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {voltage:.2f});",
        "  voltage_map (VSS, 0);",
        f"  default_max_transition : {MAX_TRANSITION};",
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_derate_from_library : 1;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  nom_process : 1;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage:.2f};",
        f"  operating_conditions ({tag}) {{",
        "    process : 1;",
        f"    temperature : {temperature};",
        f"    voltage : {voltage:.2f};",
        "  }",
        f"  default_operating_conditions : {tag};",
        "  lu_table_template (constraint_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{", ".join(number(v) for v in clock_first)}");',
        f'    index_2 ("{", ".join(number(v) for v in data_second)}");',
        "  }",
        "  lu_table_template (delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{", ".join(number(v) for v in clock_first)}");',
        f'    index_2 ("{", ".join(number(v) for v in load_second)}");',
        "  }",
        "  lu_table_template (insertion_template) {",
        "    variable_1 : input_net_transition;",
        f'    index_1 ("{", ".join(number(v) for v in clock_first)}");',
        "  }",
    ]
    buses = defaultdict(list)
    for port in ports:
        base, index = port_key(port)
        if index is not None:
            buses[base].append(index)
    for base, indices in sorted(buses.items()):
        if sorted(indices) != list(range(min(indices), max(indices) + 1)):
            fail(f"bus {base} has gaps")
        out += [f"  type ({base}_type) {{", "    base_type : array;", "    data_type : bit;",
                f"    bit_width : {len(indices)};", f"    bit_from : {max(indices)};",
                f"    bit_to : {min(indices)};", "    downto : true;", "  }"]
    out += [f"  cell ({level}) {{", f"    area : {area:.3f};", "    dont_touch : true;", "    dont_use : true;",
            "    interface_timing : true;", "    is_macro_cell : true;", "    timing_model_type : extracted;",
            "    pg_pin (VDD) {", "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
            "    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]

    arcs_of = defaultdict(list)
    for (figure, port), (clock, points) in arcs.items():
        arcs_of[port].append((figure, clock, points))
    clock_names = {port for (figure, port) in arcs if figure.startswith("insertion")}

    def max_capacitance(port):
        """the largest load at which the output's late transition stays within the limit, at
        most the last index point"""
        slews = [arcs[(f"slew_late_{edge}", port)][1] for edge in EDGES if (f"slew_late_{edge}", port) in arcs]
        if not slews:
            return load_second[-1]
        worst = [max(points[(clock, load)] for points in slews for clock in clock_first) for load in load_second]
        if worst[0] > MAX_TRANSITION:
            fail(f"{port}: the transition exceeds {MAX_TRANSITION} ps at the smallest load")
        for low in range(len(load_second) - 1):
            if worst[low + 1] > MAX_TRANSITION:
                fraction = (MAX_TRANSITION - worst[low]) / (worst[low + 1] - worst[low])
                return load_second[low] + fraction * (load_second[low + 1] - load_second[low])
        return load_second[-1]

    def pin_lines(port, indent):
        pad = " " * indent
        direction, capacitance = ports[port]
        lines = [f"{pad}pin ({port}) {{", f"{pad}  direction : {direction};",
                 f"{pad}  related_power_pin : VDD;", f"{pad}  related_ground_pin : VSS;"]
        if direction == "input":
            lines += [f"{pad}  capacitance : {capacitance:.4f};", f"{pad}  max_transition : {MAX_TRANSITION};"]
        else:
            lines += [f"{pad}  max_capacitance : {max_capacitance(port):.3f};"]
        figures = {figure: (clock, points) for figure, clock, points in arcs_of.get(port, [])}
        if port in clock_names:
            lines.append(f"{pad}  clock : true;")
            for side in ("early", "late"):
                rise, fall = figures[f"insertion_{side}"], figures[f"insertion_{side}_fall"]
                lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "{port}";',
                          f"{pad}    timing_type : {'min' if side == 'early' else 'max'}_clock_tree_path;",
                          f"{pad}    timing_sense : positive_unate;"]
                lines += table("cell_rise", "insertion_template", rise[1], clock_first, [], indent + 4)
                lines += table("cell_fall", "insertion_template", fall[1], clock_first, [], indent + 4)
                lines.append(f"{pad}  }}")
        # a constraint table for each transition of the data that has a path
        # (a reset's release may be a recovery check and its assertion a setup check: one
        # timing group for each clock and kind of check, with the transitions that it has)
        for figure in ("setup", "hold"):
            groups = defaultdict(list)
            for edge in EDGES:
                if f"{figure}_{edge}" in figures:
                    clock = figures[f"{figure}_{edge}"][0]
                    groups[(clock, roles[(f"{figure}_{edge}", port)])].append(edge)
            for (clock, role), edges in sorted(groups.items()):
                kind_name = CONSTRAINT_TYPES.get(role)
                if kind_name is None:
                    fail(f"{port}: {figure} of {'/'.join(edges)} is a '{role}' check, no setup, hold, recovery or removal")
                lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "{clock}";',
                          f"{pad}    timing_type : {kind_name};"]
                for edge in edges:
                    lines += table(f"{edge}_constraint", "constraint_template", figures[f"{figure}_{edge}"][1],
                                   clock_first, data_second, indent + 4)
                lines.append(f"{pad}  }}")
        # clock-to-output and transition for each transition of the output
        side = "early" if early else "late"
        edges = [edge for edge in EDGES if f"{side}_{edge}" in figures]
        if edges:
            clocks = {figures[f"{side}_{edge}"][0] for edge in edges}
            if len(clocks) != 1:
                fail(f"{port}: {side} clock-to-output from {sorted(clocks)}")
            lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "{clocks.pop()}";',
                      f"{pad}    timing_type : rising_edge;", f"{pad}    timing_sense : non_unate;"]
            for edge in edges:
                lines += table(f"cell_{edge}", "delay_template", figures[f"{side}_{edge}"][1], clock_first,
                               load_second, indent + 4)
                lines += table(f"{edge}_transition", "delay_template", figures[f"slew_{side}_{edge}"][1],
                               clock_first, load_second, indent + 4)
            lines.append(f"{pad}  }}")
        lines.append(f"{pad}}}")
        return lines

    singles = sorted(port for port in ports if port_key(port)[1] is None)
    for port in singles:
        out += pin_lines(port, 4)
    for base, indices in sorted(buses.items()):
        direction = ports[f"{base}[{indices[0]}]"][0]
        out += [f"    bus ({base}) {{", f"      bus_type : {base}_type;", f"      direction : {direction};"]
        for index in sorted(indices):
            out += pin_lines(f"{base}[{index}]", 6)
        out.append("    }")
    out += ["  }", "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    if len(sys.argv) < 7:
        fail("usage: handoff_liberty.py LEVEL CORNER PORTS.tsv MIN.lib MAX.lib MODE=TIMING.tsv ...")
    level, corner, ports_path, min_path, max_path = sys.argv[1:6]
    if corner not in CORNERS:
        fail(f"unknown corner {corner}")
    area, ports = read_ports(ports_path)
    modes = {}
    for argument in sys.argv[6:]:
        mode, path = argument.split("=", 1)
        modes[mode] = read_timing(path)
    if sorted(modes) != ["bist", "func", "shift"]:
        fail(f"the modes given are {sorted(modes)}, not func, shift and bist")
    arcs, roles = merge(modes)
    for (figure, port) in arcs:
        if port not in ports:
            fail(f"{port} has a {figure} arc and is not a port of {level}")
    clock_first = data_second = load_second = None
    for (figure, port), (clock, points) in arcs.items():
        first, second = axes(points)
        if clock_first is None:
            clock_first = first
        if first != clock_first:
            fail(f"{port}: other clock transitions")
        if figure.split("_")[0] in ("setup", "hold"):
            data_second = data_second or second
            if second != data_second:
                fail(f"{port}: other data transitions")
        elif not figure.startswith("insertion"):
            load_second = load_second or second
            if second != load_second:
                fail(f"{port}: other loads")
    if not (clock_first and data_second and load_second):
        fail("no index points")
    for kind, path in (("min", min_path), ("max", max_path)):
        write_library(path, level, corner, kind, area, ports, arcs, roles, clock_first, data_second, load_second)


if __name__ == "__main__":
    main()

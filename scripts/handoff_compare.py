#!/usr/bin/env python3
"""The top's timing views against the routed top's own timing at its ports.

usage: handoff_compare.py REPORT LOAD_FF CORNER:VIEW.lib:PORTS.tsv ...

PORTS.tsv comes from handoff_ports.tcl. The views are read for their setup and hold
constraints, their clock-to-output at LOAD_FF (the SDC's load on every output) and their
clock tree paths. Every port timed on either side must have its figure on the other.
"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"handoff: liberty check FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_groups(text):
    """pin name -> list of (related_pin, timing_type, {table name: (index, values)})"""
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces in pin {name}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if kind is None:
                fail(f"timing group without a type at pin {name}")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if values is None:
                    fail(f"table {table.group(1)} without values at pin {name}")
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")])
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[name] = arcs
    return pins


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
            return values[low] + slope * (load - index[low])
    return values[0]


def view_figures(path, load):
    """(figure, port) -> (clock, ps) from one view"""
    with open(path) as handle:
        text = handle.read()
    if "time_unit                      : \"1ps\"" not in text:
        fail(f"{path} is not in picoseconds")
    figures = {}
    for pin, arcs in read_groups(text).items():
        for related, kind, tables in arcs:
            if kind in ("setup_rising", "hold_rising"):
                value = max(v[1][0] for k, v in tables.items() if k.endswith("_constraint"))
                figures[(kind.split("_")[0], pin)] = (related, value)
            elif kind == "rising_edge":
                value = max(at_load(tables[k], load) for k in ("cell_rise", "cell_fall") if k in tables)
                figures[("clock_to_output", pin)] = (related, value)
            elif kind.endswith("_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                figures[(f"insertion_{side}", pin)] = (pin, tables["cell_rise"][1][0])
            else:
                fail(f"{path}: unexpected timing type {kind} at pin {pin}")
    return figures


def routed_figures(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["figure", "port", "clock", "ps", "cell", "role"]:
            fail(f"{path} has no header line")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line!r}")
            figure, port, clock, value, cell, role = fields
            figures[(figure, port)] = (clock, float(value), cell, role)
    return figures


def port_group(port, cell):
    if port.startswith("scan_"):
        return "scan_* of engine chains" if cell == "eq_engine" else "scan_* of top chains"
    if port in ("rst_n", "ring_rst_n"):
        return port
    return port.split("_")[0] + "_*"


def main():
    if len(sys.argv) < 4:
        fail("usage: handoff_compare.py REPORT LOAD_FF CORNER:VIEW:PORTS ...")
    report_path, load = sys.argv[1], float(sys.argv[2])
    lines = [
        "The top's timing views against the routed top's own timing at the same ports (func mode).",
        "Routed: the sign-off SDC with its 5% derates, BUFx4 drivers and 4 fF loads. Views: written",
        f"without derates or drivers; clock-to-output read at {load:g} fF. Difference = view - routed, ps.",
        "A positive setup, hold or late clock-to-output difference is pessimistic in the view.",
        "Rows marked estimate rest on the engine's view (paths that end or start in an engine).",
        "",
        f"{'corner':7}{'ports':26}{'figure':24}{'count':>6}{'view':>10}{'routed':>10}{'difference':>20}  worst port",
    ]
    for argument in sys.argv[3:]:
        corner, view_path, ports_path = argument.split(":")
        view = view_figures(view_path, load)
        routed = routed_figures(ports_path)
        rows = defaultdict(list)
        for (figure, port), (clock, value, cell, role) in routed.items():
            if figure.startswith("insertion"):
                continue
            view_key = ("clock_to_output", port) if figure.startswith("clock_to_output") else (figure, port)
            if role == "recovery":
                view_key = ("setup", port)
            if view_key not in view:
                fail(f"{corner}: {port} has a routed {figure} figure and no arc in {view_path}")
            view_clock, view_value = view[view_key]
            if view_clock != clock:
                fail(f"{corner}: {port} is timed against {clock} when routed and {view_clock} in the view")
            label = figure if role != "recovery" else "recovery (as setup)"
            rows[(port_group(port, cell), label, cell == "eq_engine")].append(
                (view_value - value, view_value, value, port))
        timed = {key for key in routed if not key[0].startswith("insertion")}
        for (figure, port) in view:
            if figure.startswith("insertion"):
                continue
            names = {("clock_to_output_late", port), (figure, port)}
            if not names & timed:
                fail(f"{corner}: {port} has a {figure} arc in the view and no routed path")
        for (group, figure, estimate), values in sorted(rows.items()):
            low = min(values)
            high = max(values)
            worst = max(values, key=lambda v: abs(v[0]))
            view_worst = max(v[1] for v in values)
            routed_worst = max(v[2] for v in values)
            lines.append(f"{corner:7}{group:26}{figure:24}{len(values):6}{view_worst:10.1f}{routed_worst:10.1f}"
                         f"{low[0]:+9.1f} to {high[0]:+6.1f}  {worst[3]}{'  estimate' if estimate else ''}")
        for clock in ("clk", "ring_clk"):
            for side in ("early", "late"):
                key = (f"insertion_{side}", clock)
                if key not in view or key not in routed:
                    fail(f"{corner}: no {side} insertion delay of {clock}")
                view_value = view[key][1]
                value = routed[key][1]
                lines.append(f"{corner:7}{clock:26}{'insertion ' + side:24}{1:6}{view_value:10.1f}{value:10.1f}"
                             f"{view_value - value:+9.1f}{'':10}  {'estimate' if clock == 'clk' else ''}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Join the tables of scripts/check_boundary.tcl, the top's own analysis against flat timing.

    check_boundary.py TOP_FOLDER FLAT_FOLDER

Each folder holds VIEW_MODE_CORNER.tsv for VIEW top (in TOP_FOLDER) or flat (in FLAT_FOLDER).
The difference is top less flat, so a positive one is the top's analysis seeing more slack.
"""

import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "FF")
LIMIT_PS = 2.0
FIELDS = {"session": 7, "reference": 5, "pin_group": 10, "summary": 6, "end": 2}


def read_table(path, session):
    """The table's rows by kind, and what could not be read."""
    problems = []
    table = {"references": {}, "groups": {}, "summary": {}}
    if not path.is_file():
        return table, [f"{path}: missing"]
    lines = path.read_text().splitlines()
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind] or ended:
            problems.append(f"{path}:{number}: unparsed line")
            continue
        if kind == "session":
            table["session"] = tuple(fields[1:4])
        elif kind == "reference":
            table["references"][fields[1]] = (fields[2], fields[3], fields[4])
        elif kind == "pin_group":
            bus, direction, kind_of_path, check, slack, pin, start, end = fields[1:9]
            key = (bus, direction, kind_of_path, check)
            if key in table["groups"]:
                problems.append(f"{path}:{number}: {bus} {check} given twice")
            table["groups"][key] = (slack, pin, start, end)
        elif kind == "summary":
            table["summary"][(fields[1], fields[2])] = (fields[3], fields[4], fields[5])
        elif kind == "end":
            ended = True
            if fields[1] != str(len(lines)):
                problems.append(f"{path}: {len(lines)} rows, the session wrote {fields[1]}")
    if not ended:
        problems.append(f"{path}: no end row, the session did not finish")
    if table.get("session") != session:
        problems.append(f"{path}: written by the session {table.get('session')}, not {session}")
    return table, problems


def slack_value(text, where, problems):
    if text == "unconstrained":
        return None
    try:
        return float(text)
    except ValueError:
        problems.append(f"{where}: slack '{text}' unparsed")
        return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    top_folder, flat_folder = Path(sys.argv[1]), Path(sys.argv[2])

    failures = []
    rows = []
    summaries = []
    references = []
    for mode in MODES:
        for corner in CORNERS:
            top, top_problems = read_table(top_folder / f"top_{mode}_{corner}.tsv", ("top", mode, corner))
            flat, flat_problems = read_table(flat_folder / f"flat_{mode}_{corner}.tsv", ("flat", mode, corner))
            failures += top_problems + flat_problems
            if top_problems or flat_problems:
                continue

            for key in sorted(set(top["groups"]) | set(flat["groups"])):
                bus, direction, kind_of_path, check = key
                where = f"{bus} ({direction}, {kind_of_path}) {mode} {corner} {check}"
                if key not in top["groups"] or key not in flat["groups"]:
                    side = "top" if key not in top["groups"] else "flat"
                    failures.append(f"{where}: no row in the {side} table")
                    continue
                top_slack = slack_value(top["groups"][key][0], where, failures)
                flat_slack = slack_value(flat["groups"][key][0], where, failures)
                top_pin, flat_pin = top["groups"][key][1], flat["groups"][key][1]
                # The engine's views hold each arc from the mode that needs it most, so the top
                # can time an arc that a mode holds constant inside the engine. That errs on the
                # safe side; a path that flat timing alone sees does not.
                if top_slack is None or flat_slack is None:
                    if flat_slack is not None:
                        failures.append(f"{where}: flat timing has paths, the top's analysis none")
                    rows.append((bus, direction, kind_of_path, mode, corner, check, top_slack, flat_slack, None,
                                 top_pin, flat_pin))
                    continue
                difference = top_slack - flat_slack
                if kind_of_path == "register" and abs(difference) > LIMIT_PS:
                    failures.append(f"{where}: top {top_slack:.3f} ps, flat {flat_slack:.3f} ps, "
                                    f"difference {difference:+.3f} ps")
                rows.append((bus, direction, kind_of_path, mode, corner, check, top_slack, flat_slack,
                             difference, top_pin, flat_pin))

            for key in sorted(set(top["summary"]) | set(flat["summary"])):
                group, check = key
                where = f"summary {group} {mode} {corner} {check}"
                if key not in top["summary"] or key not in flat["summary"]:
                    failures.append(f"{where}: missing")
                    continue
                top_slack = slack_value(top["summary"][key][0], where, failures)
                flat_slack = slack_value(flat["summary"][key][0], where, failures)
                summaries.append((group, mode, corner, check, top_slack, flat_slack))

            for clock in sorted(set(top["references"]) | set(flat["references"])):
                if clock not in top["references"] or clock not in flat["references"]:
                    failures.append(f"reference of {clock} {mode} {corner}: missing")
                    continue
                top_pin, top_mean, _ = top["references"][clock]
                flat_pin, flat_mean, flat_all = flat["references"][clock]
                references.append((clock, mode, corner, top_pin, top_mean, flat_pin, flat_mean, flat_all))

    def figure(value):
        return "-" if value is None else f"{value:.3f}"

    # the comparison
    print("Engine pin groups: worst slack (ps) of the paths through the group's pins, top less flat")
    print()
    header = ("group", "direction", "paths", "mode", "corner", "check", "top", "flat", "difference", "worst pin")
    print("\t".join(header))
    for bus, direction, kind_of_path, mode, corner, check, top_slack, flat_slack, difference, top_pin, flat_pin \
            in rows:
        pin = top_pin if top_pin == flat_pin else f"{top_pin} (flat: {flat_pin})"
        if difference is not None:
            status = figure(difference)
        elif top_slack is None and flat_slack is None:
            status = "unconstrained"
        else:
            status = "top only" if top_slack is not None else "flat only"
        print("\t".join((bus, direction, kind_of_path, mode, corner, check, figure(top_slack), figure(flat_slack),
                         status, pin)))

    print()
    print("The top's own paths: worst slack (ps)")
    print()
    print("\t".join(("paths", "mode", "corner", "check", "top", "flat", "difference")))
    for group, mode, corner, check, top_slack, flat_slack in summaries:
        difference = None if top_slack is None or flat_slack is None else top_slack - flat_slack
        print("\t".join((group, mode, corner, check, figure(top_slack), figure(flat_slack), figure(difference))))

    print()
    print("Port budgets: the register nearest the mean clock arrival (ps); flat timing takes the top's registers' mean")
    print()
    print("\t".join(("clock", "mode", "corner", "top reference", "top mean", "flat reference", "flat mean",
                     "flat mean of every register", "gap")))
    for clock, mode, corner, top_pin, top_mean, flat_pin, flat_mean, flat_all in references:
        gap = f"{float(flat_all) - float(top_mean):+.3f}"
        print("\t".join((clock, mode, corner, top_pin, top_mean, flat_pin if flat_pin != top_pin else "same",
                         flat_mean, flat_all, gap)))
        if flat_pin != top_pin:
            print(f"boundary: note: {clock} {mode} {corner}: flat timing counts port budgets from {flat_pin}, "
                  f"the top's analysis from {top_pin}")

    # the verdict
    print()
    for kind_of_path in ("register", "port"):
        compared = [row for row in rows if row[2] == kind_of_path and row[8] is not None]
        if not compared:
            print(f"boundary: no {kind_of_path} rows compared")
            continue
        worst = max(compared, key=lambda row: abs(row[8]))
        print(f"boundary: {len(compared)} {kind_of_path} rows, largest difference {worst[8]:+.3f} ps "
              f"({worst[0]} {worst[3]} {worst[4]} {worst[5]}: top {worst[6]:.3f}, flat {worst[7]:.3f})")
    top_only = [row for row in rows if row[6] is not None and row[7] is None]
    if top_only:
        groups = sorted({(row[0], row[3]) for row in top_only})
        print(f"boundary: {len(top_only)} rows timed by the top's analysis only, none by flat timing: "
              + ", ".join(f"{bus} {mode}" for bus, mode in groups[:8]) + (" and more" if len(groups) > 8 else ""))
    if not rows:
        failures.append("no rows compared")
    if failures:
        for failure in failures[:40]:
            print(f"boundary: {failure}")
        if len(failures) > 40:
            print(f"boundary: and {len(failures) - 40} more")
        print(f"boundary FAIL: {len(failures)} problems; register-to-register rows must agree within {LIMIT_PS} ps")
        return 1
    print(f"boundary PASS: every register-to-register row within {LIMIT_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Inputs of one level's hand-off views, each with its checksum, held to the signoff run that judged them.

usage: handoff_inputs.py LEVEL RESULTS SIGNOFF [ENGINE_VIEWS]

RESULTS is the level's flow results folder, SIGNOFF its signoff output folder. The database and GDS
must be the ones that signoff judged. The engine's views are made before the top is built, from a
run of signoff's parasitics alone, which judges the database but not the GDS. For the top,
ENGINE_VIEWS must hold the engine's abstract, GDS and delivered views that the top's signoff read:
signoff reads one view of each pair, and its twin must lie beside it. The record goes to standard
output.
"""

import hashlib
import json
import os
import sys

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path, variable):
    if not os.path.isfile(path):
        fail(f"missing input {path} (set {variable} to the folder that holds it)")
    return path


def named(report, suffix):
    return [digest for path, digest in report["inputs"].items() if path.endswith(suffix)]


def judged(report, suffix):
    """the checksum that the signoff run recorded for an input whose path ends in suffix"""
    found = named(report, suffix)
    if len(found) != 1:
        fail(f"the signoff report names {len(found)} inputs ending in {suffix}, not one")
    return found[0]


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: handoff_inputs.py LEVEL RESULTS SIGNOFF [ENGINE_VIEWS]")
    level, results, signoff = sys.argv[1:4]
    variable = "HANDOFF_ENGINE" if level == "eq_engine" else "HANDOFF_TOP"
    signoff_variable = variable + "_SIGNOFF"

    report_path = require(os.path.join(signoff, "report.json"), signoff_variable)
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != level or "inputs" not in report:
        fail(f"{report_path} is not a signoff report of {level}")
    partial = bool(report.get("not_run"))
    if partial and (level != "eq_engine" or report["checks"].get("parasitics", {}).get("status") != "pass"):
        fail(f"{report_path} is a partial run (not run: {', '.join(report['not_run'])})"
             + (" whose parasitics did not pass" if level == "eq_engine" else ""))

    lines = [f"signoff {os.path.abspath(signoff)} verdict {report['verdict']}"
             + (" (parasitics alone)" if partial else "")]
    checked = [(os.path.join(results, "6_final.odb"), variable, f"/{level}/base/6_final.odb")]
    recorded = []
    if partial:
        recorded += [(os.path.join(results, "6_final.gds"), variable, "copied")]
    else:
        checked.append((os.path.join(results, "6_final.gds"), variable, f"/{level}/base/6_final.gds"))
    if level == "eq_engine":
        recorded.append((os.path.join(results, "eq_engine.lef"), variable, "copied"))
    else:
        if len(sys.argv) != 5:
            fail("the top needs the engine's views")
        views = sys.argv[4]
        for name in ("eq_engine.lef", "eq_engine.gds"):
            checked.append((os.path.join(views, name), "ENGINE_VIEWS", f"/{name}"))
        for corner in CORNERS:
            pair = [f"eq_engine_{corner}_{side}.lib" for side in ("max", "min")]
            read = [name for name in pair if named(report, f"/{name}")]
            if len(read) != 1:
                fail(f"the signoff report names {len(read)} of {' and '.join(pair)}, not one")
            for name in pair:
                if name in read:
                    checked.append((os.path.join(views, name), "ENGINE_VIEWS", f"/{name}"))
                else:
                    recorded.append((os.path.join(views, name), "ENGINE_VIEWS", f"twin of the judged {read[0]}"))
    for path, owner, suffix in checked:
        digest = checksum(require(path, owner))
        if digest != judged(report, suffix):
            fail(f"{path} is not the file that the signoff run in {signoff} judged")
        lines.append(f"{digest}  {os.path.abspath(path)}  judged")
    for path, owner, note in recorded:
        lines.append(f"{checksum(require(path, owner))}  {os.path.abspath(path)}  {note}")

    for corner, tag in CORNERS.items():
        path = require(os.path.join(signoff, "parasitics", f"{tag}.spef"), signoff_variable)
        with open(path) as handle:
            header = handle.read(400)
        if f'*DESIGN "{level}"' not in header:
            fail(f"{path} is not extracted from {level}")
        lines.append(f"{checksum(path)}  {os.path.abspath(path)}  extracted by that run ({corner})")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

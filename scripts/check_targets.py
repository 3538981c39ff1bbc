#!/usr/bin/env python3
"""The specification's targets that signoff does not measure, from the built files and signoff's reports."""

import csv
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINE = ROOT / os.environ.get("ENGINE_RESULTS", "build/eq_engine/results/asap7/eq_engine/base")
ENGINE_REPORTS = ROOT / os.environ.get("ENGINE_REPORTS", "build/eq_engine/reports/asap7/eq_engine/base")
TOP = ROOT / os.environ.get("TOP_RESULTS", "build/leshan_eq/results/asap7/leshan_eq/base")
SIGNOFF = {"eq_engine": ROOT / os.environ.get("ENGINE_SIGNOFF", "build/signoff/eq_engine"),
           "leshan_eq": ROOT / os.environ.get("TOP_SIGNOFF", "build/signoff/leshan_eq")}
CHECKS = ROOT / os.environ.get("CHECKS_DIR", "build/checks")
POWER = CHECKS / "power"
MAPS = CHECKS / "ir_maps"
ENGINES = 8

results = []
listed = []


def pending(key):
    path = ROOT / "signoff/pending"
    return path.is_file() and re.search(rf"^{re.escape(key)}\s", path.read_text(), re.M) is not None


def target(name, figure, limit, ok, note="", key=None):
    # a miss that signoff/pending lists under its key is shown and counted apart
    if not ok and key and pending(key):
        listed.append(name)
        note = (note + "  " if note else "") + f"a listed miss, signoff/pending: {key}"
    else:
        results.append(ok)
    print(f"{name:<28} {figure:<22} {limit:<14} {'PASS' if ok else 'FAIL'}{'  ' + note if note else ''}")


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def missing(name, limit, what):
    target(name, "-", limit, False, f"missing {what}")


def openroad(script, **env):
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], capture_output=True, text=True,
                         env=os.environ | env, timeout=3600)
    figures = dict(re.findall(r"^FIGURE (\S+) (.*)$", run.stdout, re.M))
    if run.returncode or "error" in figures:
        raise RuntimeError(figures.get("error") or (run.stdout + run.stderr)[-300:].strip())
    return figures


def newest(results_dir, stages):
    return next((results_dir / stage for stage in stages if (results_dir / stage).is_file()), None)


def utilization():
    odb, stat = ENGINE / "2_floorplan.odb", ENGINE_REPORTS / "synth_stat.txt"
    for path in (odb, stat):
        if not path.is_file():
            return missing("engine utilization", "54% +-3", shown(path))
    text = stat.read_text()
    chip = re.search(r"Chip area for module '\\eq_engine': ([0-9.]+)", text)
    srams = re.search(r"^\s*\d+\s+([0-9.Ee+]+)\s+fakeram7_64x256\s*$", text, re.M)
    if not chip or not srams:
        return missing("engine utilization", "54% +-3", f"chip or SRAM area in {shown(stat)}")
    free = float(openroad(ROOT / "scripts/targets.tcl", TARGET_STEP="floorplan", TARGET_ODB=str(odb))["free_area_um2"])
    share = 100 * (float(chip[1]) - float(srams[1])) / free
    target("engine utilization", f"{share:.1f}%", "54% +-3", abs(share - 54) <= 3, key="engine_utilization")


def channels():
    odb = newest(TOP, ["6_final.odb", "3_place.odb", "2_floorplan.odb"])
    if odb is None:
        return missing("channel width", "<= 12 um", "a top database")
    figures = openroad(ROOT / "scripts/targets.tcl", TARGET_STEP="channels", TARGET_ODB=str(odb))
    if int(figures["engines"]) != ENGINES:
        return target("channel width", "-", "<= 12 um", False, f"{figures['engines']} engines in {odb.name}")
    widest = float(figures["widest_channel_um"])
    target("channel width", f"{widest:.2f} um", "<= 12 um", widest <= 12.0, odb.name)


def vt_share():
    counts = {}
    for level, folder in (("eq_engine", ENGINE), ("leshan_eq", TOP)):
        odb = newest(folder, ["6_final.odb", "3_place.odb"])
        if odb is None:
            return missing("SLVT share", "<= 25%", f"a {level} database")
        figures = openroad(ROOT / "scripts/targets.tcl", TARGET_STEP="vt", TARGET_ODB=str(odb))
        counts[level] = (int(figures["slvt_cells"]), int(figures["cells"]), odb.name)
    final = all(name == "6_final.odb" for _, _, name in counts.values())
    note = "" if final else "not final: " + ", ".join(f"{level} {name}" for level, (_, _, name) in counts.items())
    for level, (slvt, cells, _) in counts.items():
        share = 100 * slvt / cells
        target(f"SLVT share {level}", f"{share:.1f}% of {cells}", "<= 25%", final and share <= 25, note)
    slvt = ENGINES * counts["eq_engine"][0] + counts["leshan_eq"][0]
    cells = ENGINES * counts["eq_engine"][1] + counts["leshan_eq"][1]
    target("SLVT share, all levels", f"{100 * slvt / cells:.1f}% of {cells}", "<= 25%", final and slvt <= 0.25 * cells, note)


def report(level):
    path = SIGNOFF[level] / "report.json"
    return json.loads(path.read_text()) if path.is_file() else None


def power_ratio():
    # standard-cell power of the engine's final netlist under each run's activity, by OpenROAD's report_power
    watts = {}
    for run in ("workload", "virus"):
        figures = POWER / f"{run}.txt"
        if not figures.is_file():
            return missing("power virus / workload", ">= 1.20", shown(figures))
        found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", figures.read_text(), re.M))
        if "standard_cell_w" not in found:
            return missing("power virus / workload", ">= 1.20", f"standard_cell_w in {shown(figures)}")
        watts[run] = float(found["standard_cell_w"])
    ratio = watts["virus"] / watts["workload"]
    target("power virus / workload", f"{ratio:.2f}", ">= 1.20", ratio >= 1.2,
           f"{1e3 * watts['virus']:.2f} mW against {1e3 * watts['workload']:.2f} mW")


def ir_drop():
    shares = {}
    for level, limit in (("eq_engine", 0.6), ("leshan_eq", 1.8)):
        found = report(level)
        figure = (found or {}).get("figures", {}).get("ir_drop_pct")
        if figure is None:
            missing(f"IR drop {level}", f"<= {limit}%", f"ir_drop_pct in {shown(SIGNOFF[level] / 'report.json')}")
            continue
        shares[level] = float(figure)
        target(f"IR drop {level}", f"{shares[level]:.2f}%", f"<= {limit}%", shares[level] <= limit)
    if len(shares) == 2:
        total = sum(shares.values())
        target("IR drop, levels added", f"{total:.2f}%", "<= 2.4%", total <= 2.4)
    else:
        missing("IR drop, levels added", "<= 2.4%", "a level's drop")


def png(path, pixels, width, height):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    rows = b"".join(b"\0" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # blue through green to red
    fraction = min(1.0, max(0.0, fraction))
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def ir_maps():
    MAPS.mkdir(parents=True, exist_ok=True)
    for level in SIGNOFF:
        files = sorted((SIGNOFF[level] / "ir").glob("*.voltage.csv"))
        if len(files) < 2:
            missing(f"IR maps {level}", "one a rail", f"voltage files in {shown(SIGNOFF[level] / 'ir')}")
            continue
        worst = []
        for path in files:
            with open(path) as stream:
                points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                          for row in csv.DictReader(stream) if row.get("Voltage")]
            if not points:
                missing(f"IR maps {level}", "one a rail", f"voltages in {path.name}")
                break
            rail = path.name.split(".")[0]
            ground = min(v for _, _, v in points) < 0.5 * max(v for _, _, v in points) and rail.upper().startswith("VSS")
            nominal = min(v for _, _, v in points) if ground else max(v for _, _, v in points)
            drops = [(x, y, abs(v - nominal)) for x, y, v in points]
            x0, x1 = min(p[0] for p in drops), max(p[0] for p in drops)
            y0, y1 = min(p[1] for p in drops), max(p[1] for p in drops)
            # tiles of the worst drop, drawn four pixels square
            columns = 150
            rows = max(1, round(columns * (y1 - y0) / max(x1 - x0, 1e-9)))
            top = max(p[2] for p in drops) or 1.0
            tiles = [0.0] * (columns * rows)
            for x, y, drop in drops:
                column = min(columns - 1, int((x - x0) / max(x1 - x0, 1e-9) * columns))
                row = rows - 1 - min(rows - 1, int((y - y0) / max(y1 - y0, 1e-9) * rows))
                tiles[row * columns + column] = max(tiles[row * columns + column], drop)
            scale = 4
            pixels = [colour(tiles[(y // scale) * columns + x // scale] / top) if tiles[(y // scale) * columns + x // scale]
                      else (255, 255, 255) for y in range(rows * scale) for x in range(columns * scale)]
            png(MAPS / f"{level}_{rail}.png", pixels, columns * scale, rows * scale)
            worst.append(f"{rail} {1e3 * top:.1f} mV")
        else:
            target(f"IR maps {level}", f"{len(files)} rails", "one a rail", True, f"{', '.join(worst)} in {shown(MAPS)}")


def spine():
    odb = newest(TOP, ["6_final.odb", "3_place.odb"])
    if odb is None:
        return missing("spine wires", "<= capacity", "a placed top")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(ROOT / "scripts/check_top_floorplan.tcl")],
                         capture_output=True, text=True, env=os.environ | {"TOP_DB": str(odb)}, timeout=3600)
    if not re.search(r"^floorplan check: ", run.stdout, re.M):
        return missing("spine wires", "<= capacity", "the end of check_top_floorplan's output")

    # the final database is judged by its routed wires, a placed one by its nets' pin spans
    routed = odb.name == "6_final.odb"
    if routed:
        pattern = r"^(pass|FAIL): (?:worst routed )?spine cut at x = (\d+) um: (\d+) routed wires of (\d+ nets[^;]*); capacity (\d+) wires"
    else:
        pattern = r"^(pass|FAIL): worst spine cut at x = (\d+) um: (\d+) of (\d+ nets by pin span); capacity (\d+) wires"
    cuts = re.findall(pattern, run.stdout, re.M)
    if not cuts:
        return missing("spine wires", "<= capacity", f"a {'routed ' if routed else ''}spine cut in check_top_floorplan's output")
    inputs = re.findall(r"^FAIL: (no \S+ tracks in the spine|no \S+ for the global router's layer adjustment|"
                        r"no layer adjustment in .*|routing layers .*|the top sets its own FASTROUTE_TCL.*)$", run.stdout, re.M)
    for verdict, x, wires, nets, capacity in cuts:
        ok = verdict == "pass" and int(wires) <= int(capacity) and not inputs
        target(f"spine wires at x = {x} um", f"{wires} {'wires' if routed else 'nets'}", f"<= {capacity}", ok,
               "; ".join([f"{odb.name}, {nets}" if routed else odb.name] + inputs))
        for line in re.findall(rf"^spine (M\d+ at x = {x} um: .*)$", run.stdout, re.M):
            print(f"    {line}")


def main():
    print(f"{'target':<28} {'figure':<22} {'limit':<14} verdict")
    for measure in (utilization, channels, vt_share, power_ratio, ir_drop, ir_maps, spine):
        try:
            measure()
        except Exception as error:  # a crash is a failure of that target, and the rest still run
            target(measure.__name__, "-", "-", False, f"could not run: {error}")
    failed = results.count(False)
    if failed:
        verdict = "FAIL"
    elif listed:
        verdict = "OPEN"
    else:
        verdict = "PASS"
    # a listed miss is not met: the last line names it as an open target, never as a pass
    print(f"check-targets {verdict}: {failed} of {len(results)} targets fail"
          + (f"; open targets, listed in signoff/pending: {', '.join(listed)}" if listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

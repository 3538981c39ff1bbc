#!/usr/bin/env python3
# fingerprint of a database: the SHA-256 of the DEF that OpenROAD writes from it,
# which holds every cell with its place, every pin and every wire, fill and supply too;
# and the same in two parts, base (all but the NETS and SPECIALNETS sections: outline,
# rows, cells with their places, fill, pins) and metal (those two sections: connections
# and wires), so that a refused database is refused with the part that differs
import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def fingerprint(odb):
    with tempfile.TemporaryDirectory() as work:
        script = Path(work) / "write.tcl"
        definition = Path(work) / "design.def"
        script.write_text(f"read_db {{{odb}}}\nwrite_def {{{definition}}}\n")
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                             capture_output=True, text=True, timeout=1800)
        if run.returncode or not definition.is_file():
            raise SystemExit(f"fingerprint: openroad could not write the DEF of {odb}: {run.stdout[-400:]}{run.stderr[-400:]}")
        whole, base, metal = hashlib.sha256(), hashlib.sha256(), hashlib.sha256()
        part = base
        with open(definition, "rb") as text:
            for line in text:
                whole.update(line)
                if line.startswith((b"NETS ", b"SPECIALNETS ")):
                    part = metal
                part.update(line)
                if line.startswith((b"END NETS", b"END SPECIALNETS")):
                    part = base
        return whole.hexdigest(), base.hexdigest(), metal.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("odb")
    parser.add_argument("--release-note", help="refuse the database unless the note records this fingerprint for the design")
    options = parser.parse_args()
    if not Path(options.odb).is_file():
        print(f"fingerprint: no database {options.odb}")
        return 1
    value, base, metal = fingerprint(options.odb)
    print(f"fingerprint {options.design} {value}")
    print(f"fingerprint-base {options.design} {base}")
    print(f"fingerprint-metal {options.design} {metal}")
    if options.release_note:
        note = Path(options.release_note)
        recorded = re.findall(rf"^\s*fingerprint {re.escape(options.design)} ([0-9a-f]{{64}})\s*$",
                              note.read_text() if note.is_file() else "", re.MULTILINE)
        if len(recorded) != 1:
            print(f"fingerprint: {note} records {len(recorded)} fingerprints of {options.design}, one expected; refused")
            return 1
        if recorded[0] != value:
            parts = []
            for name, mine in (("base", base), ("metal", metal)):
                theirs = re.findall(rf"^\s*fingerprint-{name} {re.escape(options.design)} ([0-9a-f]{{64}})\s*$",
                                    note.read_text(), re.MULTILINE)
                if theirs and theirs[0] != mine:
                    parts.append(name)
            which = f"; its {' and '.join(parts)} part differs" if parts else ""
            print(f"fingerprint: {options.odb} is not the released {options.design} ({recorded[0]}){which}; refused")
            return 1
        print(f"fingerprint: {options.odb} is the released {options.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# fingerprint of a database: the SHA-256 of the DEF that OpenROAD writes from it,
# which holds every cell with its place, every pin and every wire, fill and supply too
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
        digest = hashlib.sha256()
        with open(definition, "rb") as text:
            for block in iter(lambda: text.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("odb")
    parser.add_argument("--release-note", help="refuse the database unless the note records this fingerprint for the design")
    options = parser.parse_args()
    if not Path(options.odb).is_file():
        print(f"fingerprint: no database {options.odb}")
        return 1
    value = fingerprint(options.odb)
    print(f"fingerprint {options.design} {value}")
    if options.release_note:
        note = Path(options.release_note)
        recorded = re.findall(rf"^\s*fingerprint {re.escape(options.design)} ([0-9a-f]{{64}})\s*$",
                              note.read_text() if note.is_file() else "", re.MULTILINE)
        if len(recorded) != 1:
            print(f"fingerprint: {note} records {len(recorded)} fingerprints of {options.design}, one expected; refused")
            return 1
        if recorded[0] != value:
            print(f"fingerprint: {options.odb} is not the released {options.design} ({recorded[0]}); refused")
            return 1
        print(f"fingerprint: {options.odb} is the released {options.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

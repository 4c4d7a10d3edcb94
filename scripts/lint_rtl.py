#!/usr/bin/env python3
# Kagera-ORX connection lint
"""Verilator lint of the RTL in which an unconnected input or an undriven signal is an error.

The sign-off checks cannot see such a fault: simulation from zero gives a floating input 0, and
the equivalence proofs treat it as free. With --bad, the check runs on a copy in which one Gram
column adder's carry input is left open, and must fail.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BANK_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "fakeram_256x128.v"
GRAM_MODEL = ROOT / "tb" / "models" / "fakeram7_128x64.sv"
ERRORS = ("PINMISSING", "UNDRIVEN")
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def stub(path, name):
    # Keep only the port list of a macro model
    text = path.read_text()
    match = re.search(rf"module\s+{name}\b.*?\);", text, re.S)
    if not match:
        sys.exit(f"lint: no module {name} in {path}")
    ports = re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(\[[^\]]*\])?\s*(\w+)", text, re.M)
    parameters = re.findall(r"^\s*parameter\s+(\w+)\s*=\s*([^;]+);", text, re.M)
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {width or ''} {port}" for direction, width, port in ports))
    lines.append(");")
    lines += [f"  parameter {key} = {value};" for key, value in parameters]
    lines += [f"  assign {port} = '0;" for direction, _width, port in ports if direction == "output"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def open_carry(files, build):
    # Leave one adder's carry input open in a copy
    source = ROOT / "rtl" / "orx_gram_column.sv"
    text = source.read_text()
    damaged, count = re.subn(r"\n\s*\.carry_in\s*\([^)]*\),?", "\n", text, count=1)
    if count != 1:
        sys.exit("lint: no carry_in connection to remove in orx_gram_column.sv")
    copy = build / source.name
    copy.write_text(damaged)
    print(f"lint: {copy.relative_to(ROOT)} has one carry input left open")
    return [str(copy) if Path(path).name == source.name else path for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="lint a copy with one input left open; must fail")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    build = ROOT / "build" / "lint" / ("bad" if arguments.bad else "rtl")
    build.mkdir(parents=True, exist_ok=True)

    # Write the macro stubs
    stubs = build / "macros.sv"
    stubs.write_text(stub(BANK_MODEL, "fakeram_256x128") + stub(GRAM_MODEL, "fakeram7_128x64") + CLOCK_GATE)
    files = [str(ROOT / path) for path in design["files"]]
    if arguments.bad:
        files = open_carry(files, build)

    # Run Verilator
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "--top-module", design["top"]]
    command += [f"-Werror-{name}" for name in ERRORS]
    command += [str(stubs)] + files
    print(f"lint: verilator on {len(files)} files, {', '.join(ERRORS)} are errors")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = build / "verilator.log"
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("%Error") and any(name in line for name in ERRORS)]
    other = [line for line in (result.stdout + result.stderr).splitlines()
             if line.startswith("%Error") and line not in errors and "Exiting due to" not in line]
    for line in errors[:10]:
        print(f"lint: {line}")
    if other:
        for line in other[:10]:
            print(f"lint: {line}")
        print(f"LINT FAIL: Verilator stopped for another reason (log {log.relative_to(ROOT)})")
        return 1
    failed = bool(errors) or result.returncode != 0

    if arguments.bad:
        if failed and errors:
            print(f"LINT PASS: the open carry input was found ({len(errors)} errors)")
            return 0
        print("LINT FAIL: the copy with an open carry input passed")
        return 1
    if failed:
        print(f"LINT FAIL: {len(errors)} unconnected or undriven signals (log {log.relative_to(ROOT)})")
        return 1
    print("LINT PASS: every input is connected and every signal is driven")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# cell_models.py: ASAP7 cell simulation models from Liberty
# ============================================================================
"""Write Verilog models of the ASAP7 LVT and SLVT cells from their Liberty views."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
GROUPS   = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"LVT": "L", "SLVT": "SL"}

# Yosys skips the statetable of the clock gates, so they are written here.
# The latch is open while CLK is low, as in the kit's statetable.
CLOCK_GATE = """
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class ModelError(Exception):
    pass


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ModelError(f"expected one {group} {flavour} TT Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def lef_files():
    files = [PLATFORM / "lef" / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in FLAVOURS.values()]
    for path in files:
        if not path.exists():
            raise ModelError(f"missing {path}")
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# ------------------------------------------------------------ clock gates
def clock_gates(liberty_texts):
    names = []
    for text in liberty_texts:
        for match in re.finditer(r"cell\s*\((\w+)\)\s*\{(.*?)(?=\n  cell\s*\(|\Z)", text, re.S):
            name, body = match.groups()
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = set(re.findall(r"\n\s*pin\s*\((\w+)\)", body)) - {"IQ"}
            if pins != {"CLK", "ENA", "SE", "GCLK"} or "state_function : \"CLK & IQ\"" not in body:
                raise ModelError(f"{name} is not the clock gate that the model describes")
            names.append(name)
    return names


# ---------------------------------------------------------- physical cells
def physical_only(lef_paths, modelled):
    names = []
    for path in lef_paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            if name in modelled:
                continue
            uses = re.findall(r"^\s*PIN \S+\n(?:(?!^\s*END).)*?^\s*USE (\w+)", body, re.S | re.M)
            pins = re.findall(r"^\s*PIN (\S+)", body, re.M)
            if len(uses) == len(pins) and all(use in ("POWER", "GROUND") for use in uses):
                names.append(name)
    return names


# ------------------------------------------------------------------ models
def write_models(output, flop_delay=None):
    """Write the models to output; flop_delay (ns) delays every flop update."""
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files()

    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {output}.yosys\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ModelError(f"yosys failed on the Liberty files:\n{result.stdout}{result.stderr}")
    generated = Path(f"{output}.yosys").read_text()
    Path(f"{output}.yosys").unlink()

    # A flop's update lands after its clock edge, so that a flop behind a
    # longer zero-delay clock path never samples its neighbour's new value.
    if flop_delay is not None:
        generated = re.sub(r"(\S) <= ", rf"\1 <= #{flop_delay} ", generated)

    modelled = set(re.findall(r"^module (\w+)\(", generated, re.M))
    gates = clock_gates([read_text(path) for path in libraries])
    empty = physical_only(lef_files(), modelled | set(gates))

    with output.open("w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write(generated)
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
        for name in empty:
            handle.write(f"\nmodule {name};\nendmodule\n")
    return len(modelled), len(gates), len(empty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--flop-delay", type=float, help="flop update delay in ns")
    args = parser.parse_args()
    try:
        counts = write_models(args.output, args.flop_delay)
    except ModelError as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    print("cell models: %d from Liberty, %d clock gates, %d physical-only" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells that a netlist uses, in one file."""
import argparse
import glob
import os
import re
import sys

# The kit ships behavioural models for RVT alone; the other thresholds have
# the same function under another suffix.
MODEL_SUFFIX = "_ASAP7_75t_R"
CELL_PATTERN = re.compile(r"^\s*(\w+?)(_ASAP7_75t_[A-Z]+)\s+(?:\\\S+|[\w$]+)\s*\(", re.M)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Flop outputs get 20 ps, so that a flop whose clock passes more zero-delay
# buffers or a clock gate than its neighbour's cannot take the neighbour's
# new value at the same edge, which would skip a bit in a shift.
FLOP_DELAY_NS = "0.02"


def read_models(model_dir):
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise SystemExit(f"cell_models: no cell models in {model_dir}")
    for path in files:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0).strip())
    return modules, primitives


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as source:
            for name, suffix in CELL_PATTERN.findall(source.read()):
                cells.add((name, suffix))
    return cells


def with_flop_delay(text):
    if "altos_dff" not in text:
        return text
    return re.sub(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", text)


def write_models(netlists, model_dir, out_path):
    modules, primitives = read_models(model_dir)
    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    missing = []
    for name, suffix in sorted(used_cells(netlists)):
        model = modules.get(name + MODEL_SUFFIX)
        if model is None:
            if name.startswith(PHYSICAL_ONLY):
                lines.append(f"module {name}{suffix};\nendmodule\n")
            else:
                missing.append(name + suffix)
            continue
        model = model.replace(name + MODEL_SUFFIX, name + suffix, 1)
        lines.append(with_flop_delay(model) + "\n")
    if missing:
        raise SystemExit(f"cell_models: no model for {', '.join(missing)}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's folder of cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    write_models(args.netlists, args.models, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

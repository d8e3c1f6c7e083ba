#!/usr/bin/env python3
# ==============================================================================
# cell_models.py - kit cell models for every threshold voltage
# ==============================================================================

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

# Storage outputs of flops and latches, as the kit writes them
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--clock-to-q", default="0.01", help="flop output delay, ns")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    text = []
    delayed = 0
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        source = path.read_text()

        # Clock trees are buffers without delay, so a flop behind more of them
        # would sample its neighbour's new value. Flop outputs take a small
        # delay to keep every capture on the old value.
        source, count = STORAGE_OUTPUT.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", source)
        delayed += count

        # The kit ships RVT models only. The other flavours share their logic.
        for flavour in FLAVOURS:
            text.append(f"// {name}, flavour {flavour}\n")
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))

    if delayed == 0:
        sys.exit("cell_models: no flop output found to delay")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(text))
    print(f"cell_models: {out}, {len(FLAVOURS)} flavours, {delayed} storage outputs delayed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Kit cell models under every threshold's names
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
TIMESCALE = re.compile(r"^\s*`timescale\b.*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for the L, SL and R cells.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("models", nargs="+", type=Path)
    args = parser.parse_args()

    texts = []
    for model in args.models:
        if not model.is_file():
            sys.exit(f"cell_models: missing {model}")
        texts.append(model.read_text())

    # The kit ships RVT models only, and each file repeats the same UDPs.
    # Every model is renamed for the other thresholds and each UDP is kept
    # once. The timescale lines go, so that the simulator's default holds
    # for the files read after these.
    primitives = {}

    def keep_first(match):
        name = match.group(1)
        if name in primitives:
            if primitives[name] != match.group(0):
                sys.exit(f"cell_models: two different definitions of {name}")
            return ""
        primitives[name] = match.group(0)
        return match.group(0)

    parts = []
    for threshold in THRESHOLDS:
        for text in texts:
            text = PRIMITIVE.sub(keep_first, TIMESCALE.sub("", text))
            if threshold != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            parts.append(text)

    merged = "\n".join(parts)
    for cell in ("ICGx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_SL"):
        if not re.search(rf"^\s*module\s+{cell}\b", merged, re.M):
            sys.exit(f"cell_models: no model of {cell} among the inputs")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(merged)
    modules = len(re.findall(r"^\s*module\s+\w+", merged, re.M))
    print(f"cell_models: {modules} cells and {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Kit cell models for every threshold of a netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every threshold.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path)
    parser.add_argument("models", nargs="+", type=Path)
    args = parser.parse_args()

    # The kit ships its models for the RVT cells only. The other thresholds
    # have the same functions, so each model is repeated under their names.
    texts = []
    for model in args.models:
        if not model.is_file():
            sys.exit(f"cell_models: missing {model}")
        texts.append(model.read_text())
    if not any("module SDFHx1_ASAP7_75t_R" in text for text in texts):
        sys.exit("cell_models: no scan flop model among the inputs")

    defined = set()
    parts = []
    for threshold in THRESHOLDS:
        for text in texts:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            defined.update(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
            parts.append(renamed)

    # Tap, filler and decap cells have no function and no signal pins
    physical = []
    for lef in args.lef:
        if not lef.is_file():
            sys.exit(f"cell_models: missing {lef}")
        for name in PHYSICAL.findall(lef.read_text()):
            if name not in defined:
                defined.add(name)
                physical.append(f"module {name};\nendmodule\n")
    parts.append("\n".join(physical))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts))
    print(f"cell_models: {len(defined)} modules in {args.out}")


if __name__ == "__main__":
    main()

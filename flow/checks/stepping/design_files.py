#!/usr/bin/env python3
# =============================================================================
# design_files.py
# File list and clock plusargs of a station design file
# =============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"FAIL stepping {args.label}: missing design file {args.design}")
        return 1
    design = json.loads(args.design.read_text())
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    models = [macro["model"] for macro in design.get("macros", []) if "model" in macro]
    if not models or "clk" not in clocks or "apb_pclk" not in clocks:
        print(f"FAIL stepping {args.label}: {args.design} lacks macro models or clock periods")
        return 1

    # The clock gate model lies beside the SRAM models of the same sources.
    files = [str(Path(models[0]).parent / "icg_cell.sv")] + models + design["files"]
    missing = [Path(name) for name in files if not Path(name).is_file()]
    folders = sorted({str(path.parent) for path in missing if not path.parent.is_dir()})
    for folder in folders:
        print(f"FAIL stepping {args.label}: missing source folder {folder}")
    for path in missing:
        if str(path.parent) not in folders:
            print(f"FAIL stepping {args.label}: missing source {path}")
    if missing:
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    (args.out / "plusargs.txt").write_text(
        f"+core_period_ns={clocks['clk']} +apb_period_ns={clocks['apb_pclk']}\n")
    print(f"sources {args.label}: {args.design}, {len(design['files'])} RTL files in "
          f"{Path(design['files'][0]).parent}, clk {clocks['clk']} ns, apb_pclk {clocks['apb_pclk']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

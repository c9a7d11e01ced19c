#!/usr/bin/env python3
# =============================================================================
# remove_reset.py
# RTL copy with the reset of one register removed
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"if\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin\n(.*?)\n\s*end\b", re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and drop the reset of one register.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--file", required=True, help="file name of the module that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in args.sources:
        if not source.is_file():
            sys.exit(f"remove_reset: missing {source}")
        copy = args.out / source.name
        shutil.copyfile(source, copy)
        copies.append(copy)
    targets = [copy for copy in copies if copy.name == args.file]
    if len(targets) != 1:
        sys.exit(f"remove_reset: {args.file} is not among the sources")
    target = targets[0]

    # Only the assignment inside a reset branch goes, so the register keeps
    # its function and merely starts from whatever it held.
    text = target.read_text()
    assignment = re.compile(r"^[ \t]*" + re.escape(args.register) + r"\s*<=[^;]*;[ \t]*\n", re.M)
    for branch in RESET_BRANCH.finditer(text):
        found = assignment.search(text, branch.start(1), branch.end(1) + 1)
        if found:
            target.write_text(text[:found.start()] + text[found.end():])
            print(f"remove_reset: {args.file} no longer resets {args.register} "
                  f"('{found.group(0).strip()}' removed)")
            return
    sys.exit(f"remove_reset: no reset of {args.register} in {args.file}")


if __name__ == "__main__":
    main()

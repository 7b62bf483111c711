#!/usr/bin/env python3
"""Write the SRAM Liberty views that power and IR analysis read, without internal power."""

import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram7_64x256", "fakeram7_128x64"]


def strip_internal_power(text):
    out = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces in an internal_power group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        out.append(text[position:match.start()])
        position = index
    out.append(text[position:])
    return "".join(out)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: macro_power_view.py OUTPUT_FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"

    # The platform view charges a fixed energy on both clock edges whatever the access, which would
    # count every macro at full rate on top of the activity-scaled figure that the sign-off adds.
    for name in MACROS:
        text = (platform / f"{name}.lib").read_text()
        stripped = strip_internal_power(text)
        if "internal_power" in stripped or "cell_leakage_power" not in stripped:
            sys.exit(f"{name}: internal power was not removed cleanly")
        (folder / f"{name}.lib").write_text(stripped)
        print(f"{folder / (name + '.lib')}: {text.count('internal_power')} internal_power groups removed")


if __name__ == "__main__":
    main()

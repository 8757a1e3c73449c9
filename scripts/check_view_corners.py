#!/usr/bin/env python3
# Corner order of the timing views
"""Usage: check_view_corners.py VIEW_DIR [SS_LIB TT_LIB FF_LIB]"""

import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def groups(text, keyword):
    """Yield (name, body) for each 'keyword(name) { ... }' group in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"unbalanced group {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():position - 1]


def clock_to_output(path):
    """Largest cell_rise or cell_fall value of each output pin's rising_edge arcs."""
    text = Path(path).read_text()
    delays = {}
    for cell_name, cell_body in groups(text, "cell"):
        for pin_name, pin_body in groups(cell_body, "pin"):
            if not re.search(r"direction\s*:\s*output", pin_body):
                continue
            worst = None
            for _, timing_body in groups(pin_body, "timing"):
                if not re.search(r"timing_type\s*:\s*\"?rising_edge", timing_body):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    for _, table_body in groups(timing_body, table):
                        values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                        if values is None:
                            raise ValueError(f"{path}: {pin_name} {table} has no values")
                        numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values.group(1))]
                        if numbers:
                            worst = max(numbers) if worst is None else max(worst, max(numbers))
            if worst is not None:
                delays[pin_name] = worst
    return delays


def main():
    if len(sys.argv) not in (2, 5):
        sys.exit(__doc__)
    view_dir = Path(sys.argv[1])
    if len(sys.argv) == 5:
        paths = dict(zip(CORNERS, sys.argv[2:]))
    else:
        paths = {corner: view_dir / f"iser_sched_{corner}.lib" for corner in CORNERS}

    # read every corner
    tables = {}
    for corner in CORNERS:
        if not Path(paths[corner]).is_file():
            print(f"check_view_corners: FAIL {paths[corner]} is missing")
            return 1
        tables[corner] = clock_to_output(paths[corner])
        print(f"check_view_corners: {corner} {paths[corner]}: {len(tables[corner])} clocked outputs")

    # compare pin by pin
    # A view written with several corners loaded can carry the slow delays in the fast view,
    # which hides hold misses at the chip top.
    pins = set(tables["ss"])
    failures = []
    if not pins:
        failures.append("the SS view has no clocked output arc")
    if set(tables["tt"]) != pins or set(tables["ff"]) != pins:
        failures.append("the corners do not time the same output pins")
    ordered = 0
    for pin in sorted(pins):
        ss, tt, ff = (tables[corner].get(pin) for corner in CORNERS)
        if None in (ss, tt, ff):
            continue
        if ss > tt > ff:
            ordered += 1
        elif len(failures) < 10:
            failures.append(f"{pin}: SS {ss:.4g}, TT {tt:.4g}, FF {ff:.4g} not in falling order")

    # report the range of each corner
    for corner in CORNERS:
        values = list(tables[corner].values())
        if values:
            print(f"check_view_corners: {corner} clock to output {min(values):.4g} to {max(values):.4g}")
    print(f"check_view_corners: {ordered} of {len(pins)} outputs slowest at SS and fastest at FF")
    for failure in failures:
        print(f"check_view_corners: {failure}")
    print("check_view_corners: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst arcs of a block timing model by interface, for the integration notes."""

import re
import sys

INTERFACES = ["ld0_req", "ld1_req", "ld0_rsp", "ld1_rsp", "st_req", "l2_req", "l2_fill", "l2_st", "l2_evict",
              "l2_inv", "axi_phase", "axi", "bus_in", "bus_out", "rst_n", "scan_en", "scan_in", "scan_out"]
LOAD_FF = 4.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def at_load(index, values, load):
    """Linear interpolation in a one-dimensional table, as the timer does between points."""
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])


def blocks(text, keyword):
    """Each 'keyword(name) { ... }' group with its name and body, by brace depth."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*{{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def summarize(path):
    text = open(path).read()
    cell = next(blocks(text, "cell"), None)
    if cell is None:
        raise ValueError(f"{path}: no cell")
    figures = {}
    tree = {}
    bare = {}
    for pin, body in blocks(cell[1], "pin"):
        interface = next((name for name in INTERFACES if pin.startswith(name)), None)
        if "timing" not in body:
            bare[interface or pin] = bare.get(interface or pin, 0) + 1
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            if kind.endswith("clock_tree_path"):
                rise = re.search(r'cell_rise\s*\(\w+\)\s*{\s*values\("([^"]*)"\)', timing)
                tree[kind] = numbers(rise.group(1))[0]
                continue
            if interface is None:
                raise ValueError(f"{path}: pin {pin} belongs to no interface")
            if kind in ("setup_rising", "hold_rising"):
                value = max(max(numbers(values)) for values in re.findall(r'values\("([^"]*)"\)', timing))
            elif kind == "rising_edge":
                value = max(at_load(numbers(index), numbers(values), LOAD_FF) for _, table in
                            blocks(timing, r"cell_(?:rise|fall)")
                            for index, values in re.findall(r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', table))
            else:
                raise ValueError(f"{path}: pin {pin} has an arc of type {kind}")
            entry = figures.setdefault(interface, {}).setdefault(kind, [value, pin])
            if value > entry[0]:
                entry[:] = [value, pin]
    return tree, figures, bare


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_lib_summary.py BLOCK_CORNER.lib")
    tree, figures, bare = summarize(sys.argv[1])
    if len(tree) != 2:
        sys.exit(f"{sys.argv[1]}: no min and max clock tree path")
    print(f"{sys.argv[1]}: clk rise, clock tree path min {tree['min_clock_tree_path']:.1f} ps, "
          f"max {tree['max_clock_tree_path']:.1f} ps")
    print(f"{'interface':10} {'setup (ps)':>10} {'hold (ps)':>10} {'clk to out at 4 fF (ps)':>24}  worst pins")
    for interface in INTERFACES:
        if interface not in figures:
            continue
        row = figures[interface]
        cells = [f"{row[kind][0]:.1f}" if kind in row else "" for kind in ("setup_rising", "hold_rising", "rising_edge")]
        pins = " ".join(sorted({row[kind][1] for kind in row}))
        print(f"{interface:10} {cells[0]:>10} {cells[1]:>10} {cells[2]:>24}  {pins}")
    for interface, count in sorted(bare.items()):
        print(f"no arcs: {interface}, {count} pins")


if __name__ == "__main__":
    main()

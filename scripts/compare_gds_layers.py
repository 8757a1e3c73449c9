#!/usr/bin/env python3
# GDS comparison by layer
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Only these may differ between the base and a metal-only stepping: M1 and above, with V1 and above.
UPPER_LAYER = re.compile(r"^[MV]([0-9]+)$")


def fail(message):
    print(f"compare_gds_layers: FAIL  {message}")
    sys.exit(1)


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        # names read "19   / 0     M1 drawing"
        source = re.match(r"^\s*([0-9]+)/([0-9]+)", entry.findtext("source") or "")
        name = re.match(r"^\s*[0-9]+\s*/\s*[0-9]+\s+(\S+)", entry.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if "M1" not in names.values():
        fail(f"the layer map {path} names no M1 layer")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if layout.cells() == 0 or not tops:
        fail(f"{path} holds no cell")
    if len(tops) > 1:
        fail(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
    if tops[0].bbox().empty():
        fail(f"{path}: top cell {tops[0].name} is empty")
    print(f"compare_gds_layers: {path}: top cell {tops[0].name}, {layout.cells()} cells")
    return layout, tops[0]


def drawn_layers(layout, top):
    layers = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def xor_layer(layers, key, threads, tile_um):
    processor = db.TilingProcessor()
    for name, (layout, top) in zip(("a", "b"), layers):
        processor.input(name, layout, top.cell_index(), layout.layer(*key))
    processor.dbu = layers[0][0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    difference = db.Region()
    processor.output("o", difference)
    # Texts are not compared, since they are not drawn on a mask.
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def main():
    default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layer-map", default=default_map, help="KLayout layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    names = read_layer_names(arguments.layer_map)
    base = read_layout(arguments.base)
    changed = read_layout(arguments.changed)
    if base[0].dbu != changed[0].dbu:
        fail(f"database units differ: {base[0].dbu} and {changed[0].dbu} um")

    # XOR every layer that either file draws on, flat, tile by tile
    keys = sorted(drawn_layers(*base) | drawn_layers(*changed))
    print(f"{'layer':>8}  {'name':<8} {'level':<6} {'polygons':>9} {'area um2':>12}")
    differing_base = []
    for key in keys:
        name = names.get(key, "unnamed")
        match = UPPER_LAYER.match(name)
        level = "metal" if match and int(match.group(1)) >= 1 else "base"
        difference = xor_layer((base, changed), key, arguments.threads, arguments.tile)
        area = difference.area() * base[0].dbu ** 2
        print(f"{key[0]:>5}/{key[1]:<3} {name:<8} {level:<6} {difference.count():>9} {area:>12.4f}")
        if level == "base" and not difference.is_empty():
            differing_base.append(f"{key[0]}/{key[1]} {name}")

    if differing_base:
        fail(f"{len(differing_base)} layers below M1 differ: {', '.join(differing_base)}")
    print(f"compare_gds_layers: PASS  {len(keys)} layers compared, none below M1 differs")


if __name__ == "__main__":
    main()

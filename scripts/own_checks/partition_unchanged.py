#!/usr/bin/env python3
"""The partition that a metal-only revision uses is the base's, file for file.

Sign-off's frozen check cannot judge a layout that is its own start, so the
partition is compared here: every view that the top and the hand-off read
must have the base build's SHA-256, and the partition cell in the top's
merged GDS must leave nothing in a layer-by-layer XOR with the base's
partition GDS. Dates in the GDS headers differ between two streams of one
DEF, so the GDS is compared by geometry.
"""

import argparse
import hashlib
import os
import sys

VIEWS = ["final.def", "final.v", "final.spef", "handoff/lse_partition.lef", "handoff/lse_partition.v",
         "handoff/lse_partition_pg.v", "handoff/lse_partition.spef", "handoff/lse_partition_SS.lib",
         "handoff/lse_partition_TT.lib", "handoff/lse_partition_FF.lib", "handoff/lse_partition_scan_chains.txt"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def xor_count(base_gds, top_gds, cell):
    import klayout.db as db

    base = db.Layout()
    base.read(base_gds)
    top = db.Layout()
    top.read(top_gds)
    base_cell = base.cell(cell)
    top_cell = top.cell(cell)
    if base_cell is None or top_cell is None:
        raise SystemExit(f"partition_unchanged: no cell {cell} in {base_gds if base_cell is None else top_gds}")
    layers = {}
    for layout, name in ((base, "base"), (top, "top")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[name] = index
    differing = {}
    for key, indexes in sorted(layers.items()):
        base_region = db.Region(base_cell.begin_shapes_rec(indexes["base"])) if "base" in indexes else db.Region()
        top_region = db.Region(top_cell.begin_shapes_rec(indexes["top"])) if "top" in indexes else db.Region()
        count = (base_region ^ top_region).count()
        if count:
            differing[key] = count
    return len(layers), differing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base build's partition folder")
    parser.add_argument("--used", required=True, help="the partition folder that this revision uses")
    parser.add_argument("--top-gds", required=True, help="the top's merged GDS")
    parser.add_argument("--cell", default="lse_partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    faults = []
    for view in VIEWS:
        base_path = os.path.join(arguments.base, view)
        used_path = os.path.join(arguments.used, view)
        for path in (base_path, used_path):
            if not os.path.isfile(path):
                faults.append(f"missing {path}")
        if faults and faults[-1].startswith("missing"):
            continue
        base_hash, used_hash = digest(base_path), digest(used_path)
        lines.append(f"{view} {used_hash} {'equal' if base_hash == used_hash else 'DIFFERS'}")
        if base_hash != used_hash:
            faults.append(f"{view} differs from the base's")

    base_gds = os.path.join(arguments.base, "final.gds")
    for path in (base_gds, arguments.top_gds):
        if not os.path.isfile(path):
            faults.append(f"missing {path}")
    if os.path.isfile(base_gds) and os.path.isfile(arguments.top_gds):
        layers, differing = xor_count(base_gds, arguments.top_gds, arguments.cell)
        lines.append(f"GDS XOR of {arguments.cell} in {arguments.top_gds} with {base_gds}: {layers} layers, "
                     f"{sum(differing.values())} shapes differ")
        for (layer, datatype), count in differing.items():
            faults.append(f"GDS layer {layer}/{datatype}: {count} shapes differ")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "partition_unchanged.txt"), "w") as file:
        file.write("\n".join(lines + faults) + "\n")
    print("\n".join(lines))
    if faults:
        print("\n".join(faults))
        print(f"FAIL partition unchanged: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS partition unchanged: {len(VIEWS)} views equal the base's, GDS XOR empty")


if __name__ == "__main__":
    main()

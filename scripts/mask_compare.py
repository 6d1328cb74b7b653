import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--may-change", nargs="*", default=[], help="layer/datatype pairs that may differ")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask_compare: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit("mask_compare: the two layouts have different database units")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    allowed = {tuple(int(part) for part in text.split("/")) for text in args.may_change}

    # MASKS
    # Each layer is flattened in deep mode and compared by XOR, so a shape that is only cut or merged
    # differently counts as no change.
    changed = []
    held = 0
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(kdb.LayerInfo(*key))
            top = layout.top_cells()[0]
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        difference.merged_semantics = True
        area = difference.area() * before.dbu * before.dbu
        status = "may change" if key in allowed else "held"
        if key not in allowed:
            held += 1
        print(f"{key[0]}/{key[1]}  {status:10s}  {difference.count():7d} shapes, {area:12.3f} um2 differ")
        if area > 0 and key not in allowed:
            changed.append(key)
    if changed:
        print("FAIL mask_compare: held layers differ: " + ", ".join(f"{a}/{b}" for a, b in changed))
        sys.exit(1)
    print(f"PASS mask_compare: {held} held layers equal")


if __name__ == "__main__":
    main()

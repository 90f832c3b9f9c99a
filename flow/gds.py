"""Merge the final DEF with the kit's cell layouts into one GDS.

usage: gds.py TOP DEF LYT OUT.gds --lef LEF... --gds GDS... [--empty REGEX]
"""
import argparse
import re
import sys

import klayout.db as db


def def_vias(path):
    """Vias placed by the DEF's nets and special nets, arrays counted in full."""
    text = open(path).read()
    count = 0
    for section in ("NETS", "SPECIALNETS"):
        body = text[text.index(f"\n{section} "):text.index(f"END {section}")]
        for match in re.finditer(r"\)[ \t]+([A-Za-z_][\w\[\]\.]*)(?:[ \t]+DO[ \t]+(\d+)[ \t]+BY[ \t]+(\d+))?", body):
            if match.group(1) in ("RECT", "MASK", "VIRTUAL"):
                continue
            count += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("technology")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="")
    args = parser.parse_args()

    # the LEF files are named by absolute path: the kit's .lyt counts them from the DEF's folder,
    # and a path that misses drops every via with only a warning
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cells keep only their name from the LEF; their layout comes from the GDS. Vias stay.
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
            continue
        cell.clear()
    if vias == 0:
        sys.exit("gds: the DEF gave no via cells; the LEF files were not read")
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.empty) if args.empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout of its own, as allowed")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1

    # every via of the DEF's routing must reach the GDS
    placed_vias = 0
    for instance in merged_top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            placed_vias += instance.size()
    wanted = def_vias(args.def_file)
    print(f"gds: {placed_vias} vias placed in {args.top}, {wanted} in the DEF")
    if placed_vias != wanted:
        errors += 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.out, options)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

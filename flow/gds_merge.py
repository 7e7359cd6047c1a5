"""GDS merge of otu4_tx.

Reads the final DEF with the kit's technology file, replaces each cell's LEF
view with its layout from the cell GDS files, and writes one GDS. Run it with
klayout -zz -r flow/gds_merge.py -rd def=DEF -rd gds=OUT -rd platform=DIR
-rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd allow_empty=REGEX.
"""

import os
import re
import sys
import traceback

import pya


# KLayout's script runner swallows SystemExit, so failures end the process directly.
def fail(message):
    print(f"gds merge: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is required")
    return value


def main():
    def_file = setting("def")
    gds_file = setting("gds")
    platform = setting("platform")
    lef_files = setting("lefs").split()
    cell_files = setting("cells").split()
    allow_empty = re.compile(setting("allow_empty", "^$"))

    # Read the DEF with the kit's layer map
    # LEF paths are given whole, because the technology file's own paths count from the
    # DEF's folder and a DEF elsewhere would silently lose its vias.
    technology = pya.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # Leave out the DEF's placement blockages, which the layer map does not name: streamed,
    # they put a shape over the notch that belongs to the block beside it.
    options.lefdef_config.produce_placement_blockages = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"gds merge: read {def_file}, top cell {top.name}")

    # Read the cell layouts
    cells = pya.Layout()
    for path in cell_files:
        cells.read(path)
    print(f"gds merge: {cells.cells()} cells in {len(cell_files)} files")

    # Replace each placed cell with its layout; the DEF's via cells stay as read
    masters = set()
    for path in lef_files:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    replaced = 0
    empty = []
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = cells.cell(cell.name)
        if source is None:
            if allow_empty.search(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    print(f"gds merge: {replaced} cells replaced, {len(empty)} kept as abstracts ({', '.join(sorted(empty))})")

    # Write the merged layout
    layout.write(gds_file)
    print(f"gds merge: wrote {gds_file}")


try:
    main()
except Exception:
    traceback.print_exc()
    fail("stopped on an exception")
sys.stdout.flush()

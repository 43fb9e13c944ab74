"""Stream vhub out of its final DEF with KLayout, with the kit's cell layouts merged in.

Run as: klayout -zz -r gds.py, with FLOW_HOME and VHUB_BUILD set.
"""
import os
import re
import sys

import pya

DESIGN = "vhub"
VT_TAGS = ("L", "R", "SL")
MACROS = ("fakeram_256x64", "fakeram_256x128")

# The SRAMs have no layout in the platform, so their cells stay empty and
# sign-off takes them as black boxes with their LEF pins.
ALLOW_EMPTY = re.compile(r"fakeram_.*")


def fail(message):
    # KLayout exits with 0 on a SystemExit that carries a message
    print(f"gds: {message}")
    sys.exit(1)


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    build = os.environ["VHUB_BUILD"]
    in_def = os.path.join(build, "final.def")
    out_gds = os.path.join(build, "final.gds")
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VT_TAGS]

    # LEF paths are given whole. The platform's .lyt lists them relative to
    # the DEF's folder, and a missing LEF costs the vias with a warning only.
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    for path in lef_files + gds_files + [in_def]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    tech = pya.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"the DEF has no cell {DESIGN}")

    # Cells come from the kit's GDS, vias stay as the DEF reader drew them
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
        else:
            cell.clear()
    if vias == 0:
        fail("the DEF reader produced no via cells")
    for path in gds_files:
        layout.read(path)

    # Only the design's own tree goes out
    final = pya.Layout()
    final.dbu = layout.dbu
    final.create_cell(DESIGN).copy_tree(top)

    errors = []
    empty_macros = set()
    for cell in final.each_cell():
        if cell.name == DESIGN:
            continue
        if cell.is_empty():
            if ALLOW_EMPTY.match(cell.name):
                empty_macros.add(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed in {DESIGN}")
    if errors:
        for error in errors:
            print(f"gds: {error}")
        fail(f"{len(errors)} errors, no GDS written")

    final.write(out_gds)
    print(f"gds: {out_gds} with {vias} via cells; empty SRAM cells: {', '.join(sorted(empty_macros)) or 'none'}")


main()

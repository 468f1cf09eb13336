import os
import re
import sys

import klayout.db as db

# variables from the command line (klayout -rd): def_file, out, top
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

lefs = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [
    os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
]
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
]

libraries = []
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# Every cell takes the kit's own layout, never its LEF abstract.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(def_file, options)
chip = layout.top_cell()
chip.name = top

# A cell that is still empty had no layout in the kit files. Some SRAM leaf cells are empty
# in the kit's own layout.
kit_empty = {cell.name for library in libraries for cell in library.each_cell() if cell.is_empty()}
empty = [
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and cell.name != top and cell.name not in kit_empty
]
if empty:
    print(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")
    sys.exit(1)

# seal ring around the die, from the kit's PCell, whose edge box lies inside the given size
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            break
die = db.DBox(*[value / units for value in numbers])
library = db.Library.library_by_name("SG13_dev")
if library is None:
    print("gds: no SG13_dev library; run klayout -n sg13g2 with KLAYOUT_PATH in the kit")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
edge = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
seal = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.width() - 2 * edge}u",
    "l": f"{die.height() - 2 * edge}u",
})
chip.insert(db.CellInstArray(seal, db.Trans(db.Point.new(die.left / layout.dbu, die.bottom / layout.dbu))))

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(out, save)
print(f"gds: {out}, {layout.cells()} cells")

import re
import sys

import pya

lef_folder = f"{platform}/lef"
gds_folder = f"{platform}/gds"

# layer map and reader settings of the platform, with the LEF and GDS files given by absolute path
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{lef_folder}/asap7_tech_1x_201209.lef",
    f"{lef_folder}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_folder}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_folder}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_folder}/fakeram_256x128.lef",
    f"{lef_folder}/fakeregfile_64x64.lef",
]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [f"{gds_folder}/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The kit ships no GDS for the fakeram and fakeregfile macros, so only those may stay empty.
allowed_empty = re.compile(r"fake.*")
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# The technology's own vias carry the signal routing. A reader that misses the technology LEF drops them with
# only a warning, so each must be present and drawn.
missing = []
for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"):
    cell = layout.cell(f"VIA_{name}")
    if cell is None or cell.bbox().empty():
        missing.append(name)
if missing:
    print(f"vias not drawn: {' '.join(missing)}")
    sys.exit(1)

layout.write(output)
print(f"wrote {output}: {len(list(top.each_child_cell()))} cells")

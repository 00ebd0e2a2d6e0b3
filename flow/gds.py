# =============================================================================
# gds.py  Routed DEF merged with the kit's cell layouts
# =============================================================================

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# Inputs, given with klayout -rd NAME=VALUE
# -----------------------------------------------------------------------------
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]

# The kit ships no layout for the SRAM macros: they stay black boxes.
allowed_empty = re.compile(r"fakeram.*")

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Cells named by FOREIGN in the LEF arrive as empty ghost cells, which reading
# the kit's GDS fills.
for gds in gds_files:
    layout.read(gds)

# Library cells that the design does not use go.
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top.name]:
    layout.prune_cell(cell_index, -1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# -----------------------------------------------------------------------------
# Pins as metal
# -----------------------------------------------------------------------------
# The DEF's port shapes land on the pin datatype (251), which the DRC deck
# does not read as metal: they are copied to the drawing datatype.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        top.shapes(target).insert(top.shapes(source))

# The file carries no write time, so that it repeats from build to build.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file} from {def_file}, {len(gds_files)} cell libraries")

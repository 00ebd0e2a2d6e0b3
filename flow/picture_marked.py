# =============================================================================
# picture_marked.py  Routed layout picture with an ECO's cells marked
# =============================================================================

import os
import re

import pya

# -----------------------------------------------------------------------------
# Inputs, given with klayout -rd NAME=VALUE
# -----------------------------------------------------------------------------
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True

# -----------------------------------------------------------------------------
# Cells to mark
# -----------------------------------------------------------------------------
added = set()
with open(mark_list) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])

# Component placements, straight from the DEF, so that the marks do not
# depend on how the reader names instances
units = 1000.0
places = []
with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
    if match and match.group(1).replace("\\", "") in added:
        places.append((match.group(2), int(match.group(3)), int(match.group(4))))

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
view = pya.LayoutView()
view.load_layout(def_file, options, technology.name)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the signal layers above M1 are drawn, dimmed, so that the marks
# stand out.
shown = re.compile(r"\bM[2-7] drawing$")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(shown.search(properties.name or ""))
    properties.transparent = True
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Standard cells are too small to draw at this scale and would only cover
# the wiring, so they are left out.
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-value", "10")
view.zoom_fit()

# A frame of 2 um round each cell's origin, wide enough to see at this scale
markers = []
for master, x, y in places:
    left = x / units
    bottom = y / units
    marker = pya.Marker(view)
    marker.set(pya.DBox(left - 0.8, bottom - 0.8, left + 1.2, bottom + 1.2))
    marker.color = 0xFFFF00
    marker.frame_color = 0xFFFF00
    marker.line_width = 2
    marker.dither_pattern = 1
    markers.append(marker)

view.save_image(out_file, 2400, 1200)
print(f"picture: {out_file}, {len(places)} of {len(added)} added cells marked")

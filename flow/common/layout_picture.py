# =============================================================================
# layout_picture.py
# PNG map of a placed DEF, cells coloured by module
# =============================================================================

# klayout -zz -r layout_picture.py -rd source=FILE.def -rd picture=FILE.png -rd lefs="A.lef B.lef"
#
# Each cell is drawn as its outline, coloured by the first level of its
# instance name (the RTL instance it belongs to). Cells of the top module,
# port buffers among them, and of instances under 50 cells (clock gates) are
# grey, and taps are left out.

import re

import pya

PALETTE = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6, 0xBCF60C,
           0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0x800000, 0xAAFFC3, 0x808000, 0x000075]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
placed = pya.Layout()
placed.read(source, options)
top = placed.top_cell()

# Placed cells from the DEF text, grouped by their first name level
text = open(source).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
groups = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master.startswith("TAPCELL"):
        continue
    group = name.replace("\\", "").split("/")[0] if "/" in name else "top"
    groups.setdefault(group, []).append((master, int(x), int(y), orient))
for group in [group for group, cells in groups.items() if len(cells) < 50 and group != "top"]:
    groups.setdefault("top", []).extend(groups.pop(group))

# Map layout
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
cell = picture_layout.create_cell(top.name)
die = top.bbox()
sizes = {}
for index in range(placed.cells()):
    sizes[placed.cell(index).name] = placed.cell(index).bbox()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture_layout, False)

outline_layer = picture_layout.layer(1, 0)
cell.shapes(outline_layer).insert(pya.Box(die.left, die.bottom, die.right, die.top))
ordered = sorted(groups, key=lambda group: (group == "top", group))
for number, group in enumerate(ordered):
    layer = picture_layout.layer(100 + number, 0, group)
    for master, x, y, orient in groups[group]:
        size = sizes.get(master)
        if size is None:
            continue
        width, height = (size.height(), size.width()) if orient in ("E", "W", "FE", "FW") else (size.width(), size.height())
        cell.shapes(layer).insert(pya.Box(x, y, x + width, y + height))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{100 + number}/0"
    colour = 0xB0B0B0 if group == "top" else PALETTE[number % len(PALETTE)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

frame = pya.LayerPropertiesNode()
frame.source = "1/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 800)
print(f"layout_picture: {picture}")
for number, group in enumerate(ordered):
    colour = 0xB0B0B0 if group == "top" else PALETTE[number % len(PALETTE)]
    print(f"  #{colour:06x} {group} ({len(groups[group])} cells)")

# ==============================================================================
# chip_picture.py : small picture of the whole chip from both DEFs
# ==============================================================================

import re

import pya

pixels_x = int(width)

# Cell sizes
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))


def read_def(path):
    units = 1000.0
    die = []
    components = []
    in_components = False
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placement.search(line)
            if match:
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orientation))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, components


def footprint(master, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


top_die, top_components = read_def(top_def)
partition_die, partition_components = read_def(partition_def)
partition_width = max(x for x, _ in partition_die)
partition_height = max(y for _, y in partition_die)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
die_layer = layout.layer(1, 0)
partition_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
cell_layer = layout.layer(4, 0)
label_layer = layout.layer(5, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


top.shapes(die_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in top_die]))

# Partitions and the SRAMs inside them
srams = [component for component in partition_components if component[1].startswith("RM_IHPSG13")]
for name, master, x, y, orientation in top_components:
    if master not in sizes or master.startswith("sg13g2_"):
        continue
    width, height = footprint(master, orientation)
    top.shapes(partition_layer).insert(box(x, y, x + width, y + height))
    mirrored = orientation in ("FN", "S")
    for _, sram_master, sram_x, sram_y, sram_orientation in srams:
        sram_width, sram_height = footprint(sram_master, sram_orientation)
        left = partition_width - sram_x - sram_width if mirrored else sram_x
        top.shapes(macro_layer).insert(box(x + left, y + sram_y, x + left + sram_width, y + sram_y + sram_height))
    label = pya.DText(name, pya.DTrans(pya.DVector(x + width / 2, y + height / 2)))
    label.size = 110
    label.halign = 1
    label.valign = 1
    top.shapes(label_layer).insert(label)

# Top-level logic, fill left out
for name, master, x, y, orientation in top_components:
    if not master.startswith("sg13g2_") or "fill" in master or "decap" in master:
        continue
    width, height = footprint(master, orientation)
    top.shapes(cell_layer).insert(box(x, y, x + width, y + height))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")

styles = {
    (1, 0): ("#d8d8d8", "#606060"),
    (2, 0): ("#c8dcf0", "#2060a0"),
    (3, 0): ("#3070b0", "#204070"),
    (4, 0): ("#e07020", "#e07020"),
    (5, 0): ("#000000", "#000000"),
}
for (layer, datatype), (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = 0xff000000 | int(fill[1:], 16)
    properties.frame_color = 0xff000000 | int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

extent = top.dbbox().enlarged(20, 20)
pixels_y = int(pixels_x * extent.height() / extent.width())
view.save_image_with_options(out, pixels_x, pixels_y, 0, 1, 0, extent, False)
print(f"chip picture: {len(top_components)} components, {len(srams)} SRAMs in each partition, {out}")

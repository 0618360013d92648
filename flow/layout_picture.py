import sys

import klayout.db as db
import klayout.lay as lay

# The listing is the finish stage's list of GDS merge inputs, of which only the LEF lines are read.
listing_path, def_path, image_path = sys.argv[1:4]
lef_files = []
with open(listing_path) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        if kind == "lef":
            lef_files.append(value.strip())

# units by instance-name prefix, with their colours
units = [
    ("u_pix_in", "pixel input", 0x8C564B),
    ("u_octave_builder", "octave builder", 0xBCBD22),
    ("u_line_buffer", "line buffer", 0x2CA02C),
    ("u_fast_lane0", "octave-0 detector", 0xFF7F0E),
    ("u_fast_lane1", "octave 1 to 3 detector", 0xFFBB78),
    ("u_kp_queue", "keypoint queue", 0x9467BD),
    ("g_lane", "descriptor lanes", 0x1F77B4),
    ("u_pattern_table", "pattern table", 0xE377C2),
    ("u_desc_out", "output", 0x17BECF),
    ("u_ahb_regs", "control port", 0x000000),
    ("u_link_pipe", "display link", 0xD62728),
]
other_colour = 0xBDBDBD
macro_colour = 0x6E6E6E
band_colour = 0x000000
physical_prefixes = ("FILLER", "TAP", "PHY_EDGE")

# placement only
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# The cells carry FOREIGN names, and would be empty placeholders without their LEF outlines.
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_labels = False
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()

# the picture, in the design's units
picture = db.Layout()
picture.dbu = design.dbu
cell = picture.create_cell(top.name)
um = round(1.0 / picture.dbu)
other_layer = picture.layer(1, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(units))]
macro_layer = picture.layer(30, 0)
macro_text_layer = picture.layer(31, 0)
band_layer = picture.layer(40, 0)
die_layer = picture.layer(50, 0)
legend_text_layer = picture.layer(60, 0)

counts = [0] * len(units)
other_count = 0
macros = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    box = instance.bbox()
    if design.cell(instance.cell_index).name.startswith("fake"):
        macros.append((name, design.cell(instance.cell_index).name, box))
        continue
    if name.startswith(physical_prefixes):
        continue
    for index, (prefix, _, _) in enumerate(units):
        if name.startswith(prefix):
            cell.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
            break
    else:
        cell.shapes(other_layer).insert(box)
        other_count += 1

missing = [prefix for (prefix, _, _), count in zip(units, counts) if count == 0]
if missing:
    sys.exit("layout picture: no cells under " + ", ".join(missing))

die = top.bbox()
cell.shapes(die_layer).insert(die)

# macros with short labels
for name, master, box in macros:
    cell.shapes(macro_layer).insert(box)
    if master == "fakeram_256x128":
        label = "LB" + name.split("g_sram[")[1].split("]")[0]
    elif master == "fakeram_256x64":
        label = "PT" + name.split("g_table[")[1].split("]")[0]
    elif master == "fakeregfile_64x64":
        label = "KPQ"
    elif name.startswith("u_desc_out"):
        label = "FIFO"
    else:
        label = "L{}B{}".format(name.split("g_lane[")[1].split("]")[0], name.split("g_bank[")[1].split("]")[0])
    rotation = db.Trans.R90 if 2.4 * um * len(label) > 0.8 * box.width() else db.Trans.R0
    text = db.Text(label, db.Trans(rotation, box.center()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    text.size = 3 * um
    cell.shapes(macro_text_layer).insert(text)

# The link band lies between the line buffers and the pattern tables over the full core height.
line_buffers = [box for _, master, box in macros if master == "fakeram_256x128"]
pattern_tables = [box for _, master, box in macros if master == "fakeram_256x64"]
if not line_buffers or not pattern_tables:
    sys.exit("layout picture: no line buffers or pattern tables in the DEF")
band = db.Box(max(box.right for box in line_buffers), die.bottom, min(box.left for box in pattern_tables), die.top)
cell.shapes(band_layer).insert(band)

# legend below the die
legend_top = die.bottom - 4 * um
columns = 4
column_width = die.width() // columns
row_height = 7 * um
entries = [(label, colour, layer) for (_, label, colour), layer in zip(units, unit_layers)]
entries.append(("other cells", other_colour, other_layer))
entries.append(("SRAM macro", macro_colour, macro_layer))
entries.append(("link band", band_colour, band_layer))
for index, (label, colour, layer) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    cell.shapes(layer).insert(db.Box(x, y, x + 4 * um, y + 4 * um))
    text = db.Text(label, db.Trans(db.Vector(x + 6 * um, y + 2 * um)))
    text.valign = db.VAlign.VAlignCenter
    text.size = 3 * um
    cell.shapes(legend_text_layer).insert(text)
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_height - 2 * um

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.clear_layers()


# Dither pattern 0 is a solid fill and 1 is hollow, which texts and outlines use.
def show(layer, colour, frame=None, width=0, dither=0):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(other_layer, other_colour)
for (_, _, colour), layer in zip(units, unit_layers):
    show(layer, colour)
show(macro_layer, macro_colour, frame=0x000000, width=1)
show(macro_text_layer, 0xFFFFFF, dither=1)
show(band_layer, band_colour, width=3, dither=1)
show(die_layer, 0x000000, width=1, dither=1)
show(legend_text_layer, 0x000000, dither=1)

view.max_hier()
area = db.DBox(die.left * picture.dbu - 2, legend_bottom * picture.dbu, die.right * picture.dbu + 2, die.top * picture.dbu + 2)
width = 1200
height = round(width * area.height() / area.width())
view.save_image_with_options(image_path, width, height, 1, 1, 0, area, False)

for (prefix, label, _), count in zip(units, counts):
    print("{:<24} {:<18} {:>7} cells".format(label, prefix, count))
print("{:<24} {:<18} {:>7} cells".format("other cells", "", other_count))
print("{} macros, link band from {:.2f} to {:.2f} um".format(len(macros), band.left * picture.dbu, band.right * picture.dbu))

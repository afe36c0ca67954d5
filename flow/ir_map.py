# IR drop map of a sign-off run
import csv
import json
import re
import pya

# Take the die from the level's whole sign-off run, since an mbist run reports power and IR drop only
figures = json.load(open(die_report))["figures"]
width = figures["die_width_um"]
height = figures["die_height_um"]

# Scale the colours to this level's share of the limit
supply_mv = float(supply_volts) * 1000.0
budget_mv = float(limit_pct) / 100.0 * supply_mv
tile = float(tile_um)
marker = 3.0 * tile
gap = 0.1 * width

# Ten bands up to the budget, then one for anything over it
colors = [0x2c3e9c, 0x2f6fc0, 0x3a9fd0, 0x48c0b0, 0x6ccc70,
          0xa8d450, 0xe0d040, 0xf0a030, 0xe86a28, 0xd03020, 0x700070]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
bands = [layout.layer(index + 1, 0) for index in range(len(colors))]
outline = layout.layer(100, 0)
labels = layout.layer(101, 0)
extent = layout.layer(102, 0)
text_size = 0.06 * width


def band(drop_mv):
    return min(int(drop_mv / budget_mv * 10.0), 10)


# Draw each rail as its own panel, VDD on the left
print("ir map: %s, budget %.2f mV" % (run_dir, budget_mv))
for panel, rail in enumerate(["VDD", "VSS"]):
    offset = panel * (width + gap)
    tiles = {}
    worst = (0.0, 0.0, 0.0)
    nodes = 0

    # Keep the worst drop in each tile
    with open("%s/ir/%s.voltage.csv" % (run_dir, rail)) as file:
        for row in csv.DictReader(file):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts_mv = float(row["Voltage"]) * 1000.0
            drop = supply_mv - volts_mv if rail == "VDD" else volts_mv
            nodes += 1
            if drop > worst[0]:
                worst = (drop, x, y)
            if re.fullmatch(r"u_slice\d+", row["Instance"]):
                # Draw a hardened slice larger, because the top's solution holds it as one node
                size = marker
            else:
                size = tile
            key = (int(x // size), int(y // size), size)
            tiles[key] = max(tiles.get(key, 0.0), drop)

    # Fill the tiles, then frame the die and mark the worst node
    for (column, row_index, size), drop in tiles.items():
        left = offset + column * size
        bottom = row_index * size
        top.shapes(bands[band(drop)]).insert(pya.DBox(left, bottom, left + size, bottom + size))
    top.shapes(outline).insert(pya.DPath([pya.DPoint(offset, 0), pya.DPoint(offset + width, 0),
                                          pya.DPoint(offset + width, height), pya.DPoint(offset, height),
                                          pya.DPoint(offset, 0)], 0.0))
    drop, x, y = worst
    top.shapes(outline).insert(pya.DPath([pya.DPoint(offset + x - marker, y), pya.DPoint(offset + x + marker, y)], 0.0))
    top.shapes(outline).insert(pya.DPath([pya.DPoint(offset + x, y - marker), pya.DPoint(offset + x, y + marker)], 0.0))
    top.shapes(labels).insert(pya.DText("%s %.2f mV" % (rail, drop), offset, height + 0.5 * text_size))
    print("ir map: %s %d nodes in %d tiles, worst %.2f mV at (%.2f, %.2f)" % (rail, nodes, len(tiles), drop, x, y))

# Add the colour scale under the panels
scale_width = (2.0 * width + gap) / len(colors)
scale_height = text_size
scale_bottom = -2.0 * scale_height
for index in range(len(colors)):
    left = index * scale_width
    top.shapes(bands[index]).insert(pya.DBox(left, scale_bottom, left + scale_width, scale_bottom + scale_height))
top.shapes(labels).insert(pya.DText("0", 0.0, scale_bottom - 1.5 * text_size))
limit_label = pya.DText("%.1f mV (%s%%)" % (budget_mv, limit_pct), 10.0 * scale_width, scale_bottom - 1.5 * text_size)
limit_label.halign = pya.HAlign.HAlignRight
top.shapes(labels).insert(limit_label)

# Frame the picture on a layer that is not drawn, so that the labels fit
frame_width = 2.0 * width + gap
top.shapes(extent).insert(pya.DBox(-0.02 * frame_width, scale_bottom - 3.0 * text_size,
                                   1.02 * frame_width, height + 2.5 * text_size))

# Render the map with a flat colour for every band
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, color in enumerate(colors):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % (index + 1)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
for layer_number, color in [(100, 0x000000), (101, 0x000000)]:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % layer_number
    props.frame_color = color
    props.text_color = color
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "%.2f" % text_size)
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.zoom_fit()
picture = top.dbbox()
image_height = int(float(image_width) * picture.height() / picture.width())
view.save_image(out, int(image_width), image_height)
print("ir map: wrote %s" % out)

# ------------------------------------------------------------------------------
# image.py: layout picture from the box list of flow/image.tcl
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/image.py -rd boxes=BOXES -rd png=PNG

import os

import pya

styles = [
    # name, fill colour, frame colour, dither pattern, drawn as outline only
    ("die",          0x000000, 0x808080, 1, True),
    ("core",         0x000000, 0x505050, 1, True),
    ("cell",         0x3a6ea5, 0x3a6ea5, 0, False),
    ("flop",         0x6bb36b, 0x6bb36b, 0, False),
    ("channel_cell", 0xe0a030, 0xe0a030, 0, False),
    ("macro",        0x8a2be2, 0xc8a2ff, 2, False),
    ("macro_pins",   0xff3030, 0xff3030, 0, False),
    ("fence",        0x000000, 0xffd700, 1, True),
    ("pin",          0xffffff, 0xffffff, 0, False),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for number, (name, *_rest) in enumerate(styles):
    layers[name] = layout.layer(number + 1, 0, name)

with open(boxes) as source:
    for line in source:
        if line.startswith("#"):
            continue
        name, *coords = line.split()
        top.shapes(layers[name]).insert(pya.Box(*map(int, coords)))

gds = png + ".gds"
layout.write(gds)
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
by_number = {number + 1: style for number, style in enumerate(styles)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_layer in by_number:
        name, fill, frame, dither, hollow = by_number[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else dither
        properties.width = 1
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
os.remove(gds)

# Layout picture of a level's GDS with the platform's layer colours, for the README and the run records
import os
import pya

gds = os.environ["PICTURE_GDS"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))

# Routing layers M2 to M7 and the power layers M8 and M9, drawn solid
shown = {20: "#3050d0", 30: "#30a0a0", 40: "#c08020", 50: "#a030a0", 60: "#d03030", 70: "#208020",
         80: "#606060", 90: "#202020"}
# PICTURE_HIDE lists GDS layers left out, such as the top's M8 and M9 straps, which cover the die
for layer in os.environ.get("PICTURE_HIDE", "").split():
    shown.pop(int(layer), None)

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = shown.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE_PNG"], width, height)

# ============================================================================
# layout_png.py   picture of a layout for the run records
# ============================================================================
# Writes the PNG pictures committed under runs/. Run in KLayout:
#
#   klayout -zz -rd in_file=build/flow/6_final.gds -rd out_png=runs/NAME.png \
#       [-rd lyt=build/flow/klayout.lyt] [-rd width=1600] -r scripts/layout_png.py
#
# in_file is a GDS, or a DEF whose LEFs the technology file lyt names (the
# flow writes one beside its DEF for the GDS stage). The picture shows the
# whole die, every layer, without cell frames' text.

import pya

in_file = globals().get("in_file")
out_png = globals().get("out_png")
if not in_file or not out_png:
    raise SystemExit("layout_png: in_file and out_png are required")
width = int(globals().get("width", "1600"))
lyt = globals().get("lyt")

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if lyt:
    tech = pya.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
view.load_layout(in_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.box()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(out_png, width, height)
print("layout_png: wrote %s (%d x %d)" % (out_png, width, height))

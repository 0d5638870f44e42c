# klayout -zz -r eco/region_picture.py -rd def_file=ECO_DEF -rd base_def=BASE_DEF -rd out=PNG
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, "scripts")
from layout_options import lefdef_options

METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

options = lefdef_options(extra_lef if "extra_lef" in globals() else "")


def read(path):
    layout = db.Layout()
    layout.read(path, options)
    return layout, {layout.get_info(index).name: index for index in layout.layer_indexes()}


def clipped(layout, layers, name, box):
    if name not in layers:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(layers[name], box))
    region.threads = 2
    return region & db.Region(box)


eco, eco_layers = read(def_file)
base, base_layers = read(base_def)

# xor per layer inside the box
window = db.DBox(*[float(value) for value in (box if "box" in globals() else "2350,680,2660,1160").split(",")])
search = window.to_itype(eco.dbu)
diff = eco.layer(db.LayerInfo(255, 0, "eco_diff"))
total = 0
for name in METALS:
    changed = clipped(eco, eco_layers, name, search) ^ clipped(base, base_layers, name, search)
    eco.top_cell().shapes(diff).insert(changed)
    area = changed.area() * eco.dbu ** 2
    total += area
    print(f"{name:<10} {changed.count():>6} shapes {area:>10.3f} um2")
print(f"{'total':<10} {total:>24.3f} um2")

# picture size follows the box unless given
if "width" not in globals() and "height" not in globals():
    scale = 1200 / max(window.width(), window.height())
    width, height = window.width() * scale, window.height() * scale
elif "height" not in globals():
    height = float(width) * window.height() / window.width()
elif "width" not in globals():
    width = float(height) * window.width() / window.height()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(eco, False)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    info = eco.get_info(node.layer_index())
    if info.name == "eco_diff":
        node.fill_color = node.frame_color = 0xe00000
        node.dither_pattern = 0
        node.width = 2
    elif info.name == "OUTLINE":
        node.fill_color = node.frame_color = 0xa8a8a8
        node.dither_pattern = 1
    else:
        node.fill_color = 0xececec
        node.frame_color = 0xd8d8d8
        node.dither_pattern = 5
    layer.next()

view.max_hier()
view.zoom_box(window)
view.save_image(out, int(round(float(width))), int(round(float(height))))

# klayout ignores sys.exit with a message, so print it and exit with a number
if total == 0:
    print(f"no differing shapes in {window}", file=sys.stderr)
    sys.exit(1)

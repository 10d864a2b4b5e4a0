import os

import pya


def fail(message):
    # klayout ends with status 0 on sys.exit, so a failure is raised instead
    raise RuntimeError(f"gds: {message}")


# given by the run
source = layout_def  # noqa: F821
target = gds_out  # noqa: F821
platform = platform  # noqa: F821

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# every LEF by its full path: the technology file's own list counts from the DEF's folder, and a DEF read without
# the technology LEF loses its vias
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
missing = [path for path in lefs if not os.path.exists(path)]
if missing:
    fail(f"missing {missing}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"{len(top)} top cells in {source}")
top = top[0]

# cell views from the kit's GDS replace the LEF abstracts, and the DEF's vias stay
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]
library_cells = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
for path in libraries:
    layout.read(path)

used = {layout.cell(index).name for index in top.called_cells()}
foreign = sorted(name for name in used if name not in library_cells and "VIA" not in name.upper())
# the kit ships no layout of the SRAM, which stays an empty black box
black_boxes = {"fakeram_256x128"}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in black_boxes)
print(f"gds: {len(used)} cells under {top.name}, without a layout of the kit: {foreign}")
if empty:
    fail(f"cells without a layout: {empty[:10]}")

# every layer must come through the technology file's map as a number, since an unmapped one keeps its name only
unmapped = [info.name for info in layout.layer_infos() if info.layer < 0]
if unmapped:
    fail(f"layers outside the map: {unmapped}")

# shapes on each via layer up to V7, signal and supply
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
via_shapes = {}
for name, number in via_layers.items():
    index = layout.find_layer(pya.LayerInfo(number, 0))
    via_shapes[name] = pya.Region(top.begin_shapes_rec(index)).count() if index is not None else 0
print(f"gds: via shapes {via_shapes}")

# the router's vias are the technology LEF's, which the DEF names only, so without that LEF they vanish with a warning
lef_vias = [f"VIA_VIA{layer}{layer + 1}" for layer in range(1, 7)]
lost = [name for name in lef_vias if name not in used or layout.cell(name).is_empty()]
if lost:
    fail(f"signal vias lost: {lost}")

# the design's own cell tree only: the kit's unused cells would stand beside it as more top cells
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(target, save)
print(f"gds: wrote {target}, top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")

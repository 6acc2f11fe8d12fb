# mre_top GDS merge

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
def_file = os.path.join(build, os.environ.get("GDS_DEF", "final.def"))
gds_file = os.path.join(build, os.environ.get("GDS_OUT", "final.gds"))
slice_gds = os.environ["SLICE_GDS"]
design = "mre_top"
black_boxes = ("tsensor",)

# Take the platform's layer map and pin datatype from its technology file
technology = pya.Technology.create_technology("asap7_top")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Read the technology LEF, the cell LEFs and the macros' LEFs, then take each cell's layout from the kit's GDS
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
macro_lefs = [os.path.join("views", "tsensor.lef"), os.path.join(build, "views", "mre_slice.lef")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
lefdef.paths_relative_to_cwd = True
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds
lefdef.read_lef_with_def = False
print(f"gds: reading {def_file} with {len(cell_lefs) + len(macro_lefs)} LEFs and {len(cell_gds)} cell GDS files")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no top cell {design} in {def_file}")

# Read the slice's own GDS
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
slice_top = slice_layout.cell("mre_slice")
target = layout.cell("mre_slice")
if slice_top is None or target is None:
    sys.exit(f"gds: no mre_slice cell in {slice_gds} or in the top")
print(f"gds: merging {slice_gds}, {slice_layout.cells()} cells")

# Copy the slice's cell tree, sharing every cell that the top already holds by name (kit cells and vias)
layers = pya.LayerMapping()
layers.create_full(layout, slice_layout)
copied = {slice_top.cell_index(): target.cell_index()}


def copy_cell(source_index):
    if source_index in copied:
        return copied[source_index]
    source = slice_layout.cell(source_index)
    existing = layout.cell(source.name)
    if existing is not None and source_index != slice_top.cell_index():
        copied[source_index] = existing.cell_index()
        return copied[source_index]
    copied[source_index] = layout.add_cell(source.name)
    fill_cell(source, layout.cell(copied[source_index]))
    return copied[source_index]


def fill_cell(source, destination):
    for layer in slice_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            destination.shapes(layers.layer_mapping(layer)).insert(shapes)
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = copy_cell(inst.cell_index)
        destination.insert(array)


fill_cell(slice_top, target)

# Check that every placed cell has a layout, the sensor aside, which is a black box
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty() and layout.cell(inst.cell_index).name not in black_boxes})
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(empty[:20])}")

# Keep the design alone as the top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {top.child_instances()} instances, {layout.cells()} cells")

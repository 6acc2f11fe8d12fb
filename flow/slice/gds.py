# mre_slice GDS merge

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
def_file = os.path.join(build, os.environ.get("GDS_DEF", "final.def"))
gds_file = os.path.join(build, os.environ.get("GDS_OUT", "final.gds"))
design = "mre_slice"

# Take the platform's layer map and pin datatype from its technology file
technology = pya.Technology.create_technology("asap7_slice")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Read the technology LEF and every cell LEF, then take each cell's layout from the kit's GDS by path
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
sram_lefs = [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + sram_lefs
lefdef.paths_relative_to_cwd = True
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds
lefdef.read_lef_with_def = False
print(f"gds: reading {def_file} with {len(cell_lefs) + len(sram_lefs)} cell LEFs and {len(cell_gds)} cell GDS files")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no top cell {design} in {def_file}")

# Check that every placed cell has a layout, the SRAMs aside, which the kit ships without one
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty() and not layout.cell(inst.cell_index).name.startswith("fakeram")})
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(empty[:20])}")

# Keep the design alone as the top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {top.child_instances()} instances, {layout.cells()} cells")

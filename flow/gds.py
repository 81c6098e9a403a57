import os
import re
import sys

import pya

design = "sl_resync"
results_dir = os.environ.get("RESULTS_DIR", "build/sl_resync")
platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))
store_master = "fakeram_256x128" if os.environ.get("LEVEL", "sl_resync") == "sl_resync" else "fakeram7_256x256"



def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


def_file = os.path.join(results_dir, "8_final.def")
gds_file = os.path.join(results_dir, "8_final.gds")
work_dir = os.path.join(results_dir, "gds")
os.makedirs(work_dir, exist_ok=True)

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, master + ".lef")
              for master in (store_master, "fakeregfile_128x64", "fakeregfile_32x46")]
cell_gds_files = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

# technology
# The kit's .lyt names its LEF relative to the working folder, and a DEF read
# from anywhere else then loses its vias with only a warning. The run-time
# copy names every LEF by its absolute path. It also leaves out the regions
# and placement blockages, which are no mask layers.
kit_tech = pya.Technology()
kit_tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = kit_tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
kit_tech.load_layout_options = options
tech_copy = os.path.join(work_dir, "asap7.lyt")
kit_tech.save(tech_copy)

tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
missing = [path for path in options.lefdef_config.lef_files if not os.path.isfile(path)]
if missing:
    fail("LEF not found: " + " ".join(missing))

# routed design, with the cells as empty shells
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (def_file, design))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# cell layouts by name
for path in cell_gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("gds: %s has no layout and stays an empty cell" % cell.name)
        else:
            print("gds: %s has no layout" % cell.name)
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print("gds: %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    fail("%d faults, %s not written" % (errors, gds_file))

# Timestamps are left out, which KLayout writes as zeros in every date field
# of BGNLIB and BGNSTR, so that a stream of the same DEF is the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print("gds: wrote %s with %d cells" % (gds_file, merged.cells()))

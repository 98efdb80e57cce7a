import fnmatch
import os
import re
import sys

import pya


# the interpreter's own exit status is not passed on by KLayout, so errors end the process here
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# cells that the kit has no layout for, left as empty cells
empty_allowed = ["fakeregfile_*"]

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef",
)]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

# layer map and reader settings of the platform's technology, with the LEF files given by
# absolute path, because the technology's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("read %s: top %s, %d cells" % (def_file, top.name, layout.cells()))

# The LEF views of the cells are dropped and the kit's layouts merged in under the same names.
# The DEF's vias are children of the top cell too and are kept.
macro_names = set()
for path in lef_files:
    with open(path) as lef:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name in macro_names]
for cell in masters:
    cell.clear_shapes()
    cell.clear_insts()
for path in cell_gds:
    layout.read(path)

empty = []
missing = []
for cell in masters:
    if not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:10])))

# library cells that the design does not use
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(list(layout.each_top_cell())) != 1:
    fail("the merged layout has %d top cells" % len(list(layout.each_top_cell())))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s: %d cells under %s, %d masters, empty by design: %s" % (
    gds_file, len(top.called_cells()), top.name, len(masters), " ".join(empty) or "none"))

# ------------------------------------------------------------------------------
# gds.py  Stream the final DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------------------

import os
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
top_name = "edp_unpacker"
sram_masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

lef_files = [platform + "/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lef_files += [kit + "/sg13g2_sram/lef/" + master + ".lef" for master in sram_masters]
gds_files = [kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
gds_files += [kit + "/sg13g2_sram/gds/" + master + ".gds" for master in sram_masters]

# ------------------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------------------

# Every path is absolute. KLayout resolves relative LEF paths from the DEF's
# folder and drops the vias of a LEF it cannot find with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, design_def))

# ------------------------------------------------------------------------------
# Replace the LEF views by the kit's layouts
# ------------------------------------------------------------------------------

# Vias and metal fill read from the DEF stay; every other cell keeps only its
# name, so that the layouts read next fill it
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in gds_files:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = []

# The kit's SRAM layouts hold a few empty cells of their own, so only the
# masters that the DEF places are judged
masters = set(instance.cell.name for instance in final_top.each_inst())
empty = sorted(name for name in masters if final.cell(name).is_empty())
if empty:
    errors.append("%d cells without a layout: %s" % (len(empty), " ".join(empty[:10])))

# Each via that the DEF places must come back as one via instance. A via is
# the name that follows a point of a route, whether or not a LEF defines it.
route_words = {"(", ")", ";", "+", "NEW", "RECT", "MASK", "VIRTUAL"}
placed_vias = 0
section = None
with open(design_def) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is not None:
            placed_vias += sum(1 for before, word in zip(words, words[1:])
                               if before == ")" and word not in route_words
                               and not word.lstrip("-").isdigit())

streamed_vias = 0
for instance in final_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        streamed_vias += instance.size()
print("vias placed in the DEF: %d, streamed: %d" % (placed_vias, streamed_vias))
if placed_vias == 0 or streamed_vias != placed_vias:
    errors.append("%d vias in the DEF, %d in the GDS" % (placed_vias, streamed_vias))

if errors:
    for error in errors:
        print("error: " + error)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

final.write(design_gds)
print("wrote %s: %d cells, top %s" % (design_gds, final.cells(), top_name))

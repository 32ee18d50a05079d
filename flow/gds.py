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

# Each via that the DEF places must come back as one via instance. The DEF is
# read as a token stream: a route may run over several lines, and stacked vias
# follow each other with no point between them (the ECO stage's route of run
# e16 is written so; counting only the name after a point found 522,877 of
# its 648,533 vias).
def count_placed_vias(path):
    """Vias that the DEF's NETS and SPECIALNETS sections place, read as a token
    stream: a via is a bare word of a route, outside parentheses, that is not
    the route's layer, a number or a keyword. A DO array counts once, as the
    stream makes one via cell of it."""
    keywords_with_argument = {"MASK", "STYLE", "TAPERRULE", "SHAPE"}
    route_starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    plain_keywords = {"TAPER", "VIRTUAL", "RECT", "*"}
    count = 0
    section = None
    depth = 0
    in_route = False
    skip = 0
    after_plus = False
    expect_layer = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == "(":
                    depth += 1
                    continue
                if word == ")":
                    depth -= 1
                    continue
                if depth > 0:
                    continue
                if skip:
                    skip -= 1
                    continue
                if after_plus:
                    after_plus = False
                    if word in keywords_with_argument:
                        skip = 1
                        continue
                    if word in route_starts:
                        in_route = True
                        expect_layer = True
                        continue
                    if word == "SHIELD":
                        in_route = True
                        expect_layer = True
                        skip = 1
                        continue
                    in_route = False
                    continue
                if word == "+":
                    after_plus = True
                    continue
                if word in (";", "-"):
                    in_route = False
                    continue
                if word == "NEW":
                    in_route = True
                    expect_layer = True
                    continue
                if not in_route:
                    continue
                if expect_layer:
                    expect_layer = False
                    continue
                if word in keywords_with_argument:
                    skip = 1
                    continue
                if word == "DO":
                    skip = 5
                    continue
                if word in plain_keywords or word.lstrip("-").replace(".", "", 1).isdigit():
                    continue
                count += 1
    return count


placed_vias = count_placed_vias(design_def)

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

import os
import re
import sys

import pya

# def_file, gds_file and design come from the command line (-rd).
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
thresholds = ["L", "R", "SL"]
memories = ["fakeram7_64x256", "fakeram7_128x64", "fakeram7_256x32", "fakeram_256x128"]
# The memories have LEF abstracts only, and stay empty cells, as in the kit's own flow.
allowed_empty = re.compile(r"fakeram.*")
via_prefix = "VIA_"


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# READER SETTINGS
# Layer map and DEF options come from the kit's technology file. Its LEF path
# counts from the DEF's folder, so the LEF files are given here in full, and
# LEF files next to the DEF are ignored.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in thresholds] \
    + [f"{platform}/lef/{memory}.lef" for memory in memories]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = via_prefix
# Placement blockages and regions have no mask layer.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Cells come from the kit's GDS, never from LEF geometry.
libraries = []
for vt in thresholds:
    library = pya.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    libraries.append(library)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries
options.lefdef_config = lefdef

# DEF
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"top cells {[cell.name for cell in tops]}, expected {design}")
top = tops[0]

# CELLS
# Every instance is a LEF macro or a via. A macro that the LEF files lack
# would be placed without its size, with only a warning.
macros = set()
via_names = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if line.startswith("MACRO "):
                macros.add(words[1])
            elif line.startswith("VIA "):
                via_names.add(words[1])
unknown = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).name not in macros and not layout.cell(index).name.startswith(via_prefix)]
if unknown:
    fail(f"{len(unknown)} cells without a LEF macro: {' '.join(sorted(unknown))}")

empty = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if allowed_empty.fullmatch(cell.name):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing))}")
for name in sorted(empty):
    print(f"gds: {name} left empty")

# VIAS
# Each via that the DEF places must be an instance of its via cell. A via
# that the reader can't resolve is dropped with only a warning.
placed = {}
routed_nets = 0
routed_vias = 0
section = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            section = "VIAS"
        elif words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            if section == "NETS" and "ROUTED" in words:
                routed_nets += 1
            for index, word in enumerate(words):
                if word not in via_names:
                    continue
                count = 1
                if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                    count = int(words[index + 2]) * int(words[index + 4])
                placed[word] = placed.get(word, 0) + count
                if section == "NETS":
                    routed_vias += count

instances = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(via_prefix):
        name = name[len(via_prefix):]
        instances[name] = instances.get(name, 0) + instance.size()
for name in sorted(set(placed) | set(instances)):
    if placed.get(name, 0) != instances.get(name, 0):
        fail(f"via {name}: {placed.get(name, 0)} in the DEF, {instances.get(name, 0)} in the layout")

via_shapes = 0
for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).name):
    layer = layout.get_info(index).name
    if not re.fullmatch(r"V[1-9]", layer):
        continue
    count = sum(layout.cell(via_prefix + name).shapes(index).size() * number for name, number in instances.items())
    via_shapes += count
    print(f"gds: {layer}: {count} cuts")
print(f"gds: {sum(placed.values())} vias, {routed_vias} of them on {routed_nets} routed signal nets, {via_shapes} cuts")
if via_shapes == 0 or (routed_nets > 0 and routed_vias == 0):
    fail("no via in the layout")

# RESULTS
cells = 0
shapes = 0
for cell in layout.each_cell():
    cells += 1
    for index in layout.layer_indexes():
        shapes += cell.shapes(index).size()
print(f"gds: {cells} cells, {top.child_instances()} instances in {design}, {shapes} shapes in all cells")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, {os.path.getsize(gds_file)} bytes")

# GDS merge of a routed block

import os
import re
import sys

import pya


def words(text):
    return [word for word in text.split() if word]


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def component_masters(def_path):
    names = set()
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


lef_paths = [os.path.abspath(path) for path in words(lef_files)]
gds_paths = words(gds_files)
block_paths = words(globals().get("block_gds_files", ""))
empty_pattern = re.compile(allow_empty) if allow_empty else None

# Read the DEF with the platform's layer map and the LEFs given here
# LEF paths in the technology file, and relative ones given here, count from the DEF's folder,
# so the list is replaced by full paths
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, dbu {layout.dbu}")

# Empty the cells that the LEFs describe, so that their GDS takes their place
macros = macro_names(lef_paths)
used = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    used.add(cell.name)
print(f"gds: {len(used)} cell masters placed")

# Merge each layout file into the cells of the same name
for path in gds_paths:
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    layout.read(path, gds_options)
    print(f"gds: merged {path}")

# Take each hardened block's cell from its own GDS, with the cells below it
# The block's GDS holds the cell layouts again, so its cell is read under a
# new name and the cells that are already laid are skipped, which keeps one
# copy of each cell. The top's instances then move to the block's cell.
for path in block_paths:
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    placeholder = layout.cell(name)
    if placeholder is None:
        fail(f"{path} holds {name}, which the DEF does not place")
    placeholder.name = name + "__abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.bbox().empty():
        fail(f"{path} gave no layout for {name}")
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = block.cell_index()
            moved += 1
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: merged {path}, {moved} instances of {name}")

# Stop on a placed master without layout, unless it is a macro that has none
black_boxes = []
missing = []
for name in sorted(component_masters(def_file)):
    cell = layout.cell(name)
    if cell is not None and not cell.bbox().empty():
        continue
    if empty_pattern and empty_pattern.fullmatch(name):
        black_boxes.append(name)
    else:
        missing.append(name)
for name in black_boxes:
    print(f"gds: {name} has no layout in the platform and stays a black box")
if missing:
    fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")

# Write the top cell and the cells below it, without a date, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}")

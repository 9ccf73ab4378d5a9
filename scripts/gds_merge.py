import os

import pya

PIN_DATATYPE = 16
COPY_DATATYPE = 20

# TECHNOLOGY
# The .lyt gives the layer map of the LEF/DEF reader. Its LEF list names files relative
# to the DEF, so the views are given here with full paths in its place.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# CELL AND MACRO GDS
# Every cell of the DEF takes its drawn layout from these files, never a LEF abstract.
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
drawn = {cell.name for library in libraries for cell in library.each_cell()}
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and name not in drawn)
if missing:
    raise RuntimeError(f"no GDS for {len(missing)} cells, such as {missing[:5]}")

# PIN SHAPES
# Pin shapes are drawn on datatype 20 too, or the chip's wires can stop short of them.
copied = 0
for layer_index in list(layout.layer_indexes()):
    info = layout.get_info(layer_index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, COPY_DATATYPE)
    for cell in layout.each_cell():
        shapes = cell.shapes(layer_index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(target).insert(shape)
                copied += 1

layout.write(output)
print(f"GDS written to {output}: {layout.cells()} cells, {copied} pin shapes copied to datatype {COPY_DATATYPE}")

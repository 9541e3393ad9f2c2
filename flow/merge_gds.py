# GDS of the block: the routed DEF streamed with the cells' own GDS.
# Run as: klayout -zz -r merge_gds.py -rd def_file=F -rd out_file=F
#   -rd tech_file=LYT -rd lef_files="A B" -rd gds_files="C D"
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
# Cells come from their GDS alone, so no LEF abstract is drawn.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds_file in gds_files.split():
    layout.read(gds_file)

# The cell libraries bring every cell; those the block does not use go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
if empty:
    raise RuntimeError("%d cells without GDS, such as %s" % (len(empty), sorted(empty)[0]))

# Pins of the DEF land on datatype 16. The same shapes go on the drawing
# datatype 20 too, or a wire from the chip level can stop short of them.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 16:
        drawing = layout.layer(info.layer, 20)
        top.shapes(drawing).insert(top.shapes(layer_index))

layout.write(out_file)
print("merge_gds: wrote %s, top cell %s" % (out_file, top.name))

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

# Holes in one net's metal smaller than the rules allow (m1.7 to m4.7) are
# filled. The router does not judge hole area. A hole of the whole layer,
# cells included, holds no metal of that layer, so the fill joins only the
# net around it. Holes inside the SRAMs are left as the library drew them.
minimum_hole = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2}
sram_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram_"):
        sram_boxes.insert(instance.bbox())
filled = 0
for layer_number, area in minimum_hole.items():
    layer_index = layout.find_layer(layer_number, 20)
    if layer_index is None:
        continue
    metal = pya.Region(top.begin_shapes_rec(layer_index))
    metal.merge()
    small = metal.holes().with_area(0, int(area / layout.dbu / layout.dbu), False)
    small = small.outside(sram_boxes)
    filled += small.count()
    top.shapes(layer_index).insert(small)
print("merge_gds: %d metal holes under their minimum area filled" % filled)

layout.write(out_file)
print("merge_gds: wrote %s, top cell %s" % (out_file, top.name))

# ============================================================================
# gds_doubled_cell.py : bad input for merge_gds.py's block comparison
# ============================================================================
#
# Run by `klayout -zz -r` with -rd in_gds and -rd out_gds. Writes a copy of
# a block's GDS in which one standard cell is drawn twice, as the flow's
# def2stream drew every standard cell of the partition in run 15's top GDS.

import pya

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 - set by klayout -rd
victim = next(cell for cell in layout.each_cell() if "_ASAP7_" in cell.name)
for index in layout.layer_indexes():
    shapes = victim.shapes(index)
    for shape in list(shapes.each()):
        shapes.insert(shape)
print(f"{victim.name} drawn twice")
layout.write(out_gds)  # noqa: F821

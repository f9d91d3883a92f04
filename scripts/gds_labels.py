# ============================================================================
# gds_labels.py
# Text labels of a GDS's top cell, for KLayout
# ============================================================================

# Run as klayout -b -r gds_labels.py -rd gds=FILE -rd out=FILE. Writes one
# label a line: text, layer and datatype, x and y in um.

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
unit = layout.dbu

with open(out, "w") as listing:
    listing.write(f"# top cell {top.name}\n")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            listing.write(f"{text.string} {info.layer}/{info.datatype} "
                          f"{text.x * unit:.3f} {text.y * unit:.3f}\n")

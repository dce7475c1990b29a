# Writes a small layout whose M1 to M3 gaps the metal gap check must find: on each layer a line end 18 nm wide
# faces the side of a long wire across less than 18 nm, and on M1 two long wires stand exactly 18 nm apart,
# which is legal. With a second argument, no_m3, the M3 shapes are left out.
# Run: $PYTHON_EXE tests/cases/metal_gaps_case.py OUT.gds [no_m3]

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gaps")


def box_nm(layer, left, bottom, right, top_edge):
    scale = 0.001 / layout.dbu
    top.shapes(layer).insert(db.Box(int(left * scale), int(bottom * scale), int(right * scale), int(top_edge * scale)))


cases = [(19, 0, 17), (20, 1000, 12), (30, 2000, 10)]
if sys.argv[2:] == ["no_m3"]:
    cases = cases[:2]

for number, x_offset, gap in cases:
    layer = layout.layer(number, 0)
    box_nm(layer, x_offset, 0, x_offset + 400, 18)
    box_nm(layer, x_offset + 191, 18 + gap, x_offset + 209, 218 + gap)

m1 = layout.layer(19, 0)
box_nm(m1, 0, 1000, 400, 1018)
box_nm(m1, 0, 1036, 400, 1054)

layout.write(sys.argv[1])

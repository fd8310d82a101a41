# Test layout for the strict antenna check: three inverters whose inputs carry
# about 120 um2 of metal against 0.24 um2 of gate.
#   bad_m1:     the metal is on Metal1, no diode              (must be flagged)
#   diode_m2:   Metal2, a diode joined to it on Metal2        (must pass)
#   diode_m3:   Metal2, a diode joined only through Metal3    (must be flagged:
#               the kit's deck passes it, since it counts the diode at every layer)
#   klayout -b -r tests/antenna/make_layout.py -rd output=OUT.gds [-rd cases=bad_m1,diode_m2]
import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layout = pya.Layout()
layout.read(kit)
top = layout.create_cell("antenna_test")
metal1, via1, metal2, via2, metal3 = (layout.layer(n, 0) for n in (8, 19, 10, 29, 30))
inverter = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()
chosen = globals().get("cases") or "bad_m1,diode_m2,diode_m3"
chosen = chosen.split(",")


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def place(cell, x, y):
    top.insert(pya.DCellInstArray(cell, pya.DTrans(pya.DVector(x, y))))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# bad_m1: Metal1 from the input pin to the left
if "bad_m1" in chosen:
    place(inverter, 0, 0)
    box(metal1, -60.0, 0.8, -1.0, 2.8)
    box(metal1, -1.0, 1.52, 0.5, 1.85)


def metal2_antenna(y, diode_x):
    """An inverter at height y with 120 um2 of Metal2 on its input, and a diode at diode_x"""
    place(inverter, 0, y)
    via(via1, 0.47, y + 1.685)
    box(metal2, -60.0, y + 1.0, 0.6, y + 3.0)
    place(diode, diode_x, y)
    via(via1, diode_x + 0.73, y + 0.87)


# diode_m2: the diode's Metal2 joins the wire
if "diode_m2" in chosen:
    metal2_antenna(20.0, -64.0)
    box(metal2, -63.5, 20.6, -58.0, 23.0)

# diode_m3: the diode's own Metal2 stub reaches the wire over Metal3
if "diode_m3" in chosen:
    metal2_antenna(40.0, -70.0)
    box(metal2, -69.5, 40.6, -68.9, 42.2)
    via(via2, -69.2, 41.9)
    box(metal3, -69.5, 41.6, -59.0, 42.2)
    via(via2, -59.4, 41.9)

layout.write(output)
print(f"wrote {output}")

# Test layouts for the TopMetal2 wide-line space check: two lines 10 um wide
# and 200 um long, GAP um apart, and a 4 um wide line 3 um from a third
# 4 um line (no wide line: the plain 2 um space applies there).
#   klayout -b -r tests/antenna/make_tm2.py -rd output=OUT.gds -rd gap=4.0
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_test")
topmetal2 = layout.layer(134, 0)
spacing = float(gap)
top.shapes(topmetal2).insert(pya.DBox(0, 0, 200, 10))
top.shapes(topmetal2).insert(pya.DBox(0, 10 + spacing, 200, 20 + spacing))
top.shapes(topmetal2).insert(pya.DBox(0, 100, 200, 104))
top.shapes(topmetal2).insert(pya.DBox(0, 107, 200, 111))
layout.write(output)
print(f"wrote {output}")

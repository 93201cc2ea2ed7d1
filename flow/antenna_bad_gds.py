# Test stream for the stricter antenna check: klayout -b -r antenna_bad_gds.py -rd out=GDS
#
# Three transistors at x = 0, 10 and 20 um, each with a gate of 0.13 x 1 um. The first carries a bare 300 um
# Metal1 wire (ratio 370), the second a 167 um one (ratio 206, within the allowance), and the third the
# 300 um wire with a diode that only Metal2 joins, which the kit's own deck passes.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(number, 0) for name, number in
          {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19}.items()}


def box(name, left, bottom, right, top_edge):
    top.shapes(layers[name]).insert(pya.DBox(left, bottom, right, top_edge))


def transistor(x, wire_length, late_diode=False):
    # Gate and its poly landing
    box("Activ", x, 0.0, x + 1.0, 1.0)
    box("GatPoly", x + 0.435, -0.3, x + 0.565, 1.5)
    box("GatPoly", x + 0.35, 1.5, x + 0.65, 1.8)
    box("Cont", x + 0.42, 1.57, x + 0.58, 1.73)
    box("Metal1", x + 0.37, 1.52, x + 0.63, 1.78)

    # Antenna wire
    box("Metal1", x + 0.42, 1.78, x + 0.58, 1.78 + wire_length)
    if not late_diode:
        return

    # Diode on the far end, joined through Metal2 alone
    end = 1.78 + wire_length
    box("Via1", x + 0.405, end - 0.25, x + 0.595, end - 0.06)
    box("Metal2", x + 0.35, end - 0.3, x + 2.65, end)
    box("Via1", x + 2.405, end - 0.25, x + 2.595, end - 0.06)
    box("Metal1", x + 2.35, end - 1.0, x + 2.65, end)
    box("Cont", x + 2.42, end - 0.9, x + 2.58, end - 0.74)
    box("Activ", x + 2.2, end - 1.1, x + 2.8, end - 0.5)


transistor(0.0, 300.0)
transistor(10.0, 167.0)
transistor(20.0, 300.0, late_diode=True)
layout.write(out)
print(f"antenna test stream {out}")

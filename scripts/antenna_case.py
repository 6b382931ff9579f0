# Four gates on 100 um of met4, drawn on sky130 layers, for the flat antenna check:
#   bare    no diffusion on the net, so the ratio of about 2,550 is over the bare limit of 400
#   late    a diode that met5 alone joins, so it does not count at met4
#   joined  the same diode joined on li1, which lifts the limit to 3,400
#   pin     as bare, with the wire joined to the gate's contact by a shape on the pin datatype
#   klayout -b -r antenna_case.py -rd output=GDS
import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20), "met4_pin": (71, 16),
}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(cell, name, x0, y0, x1, y1):
    cell.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, x, y, last="met4"):
    """A contact and vias from li1 up to the given metal at one point."""
    for name in STACK[:STACK.index(last) + 1]:
        size = 0.17 if name in ("mcon", "via", "via2") else 0.2 if name == "via3" else 0.4
        box(cell, name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def gate_cell(name, diode, pin=False):
    cell = layout.create_cell(name)

    # transistor: 0.15 x 0.42 um of gate, its poly contacted at the top
    box(cell, "diff", 0.0, 0.0, 0.42, 0.8)
    box(cell, "poly", -0.2, 0.325, 0.9, 0.475)
    box(cell, "poly", 0.6, 0.2, 0.9, 0.6)
    box(cell, "licon", 0.665, 0.315, 0.835, 0.485)
    stack(cell, 0.75, 0.4)
    if pin:
        box(cell, "met4_pin", 0.9, 0.25, 2.0, 0.55)
        box(cell, "met4", 2.0, 0.25, 100.6, 0.55)
    else:
        box(cell, "met4", 0.6, 0.25, 100.6, 0.55)

    # diode: a diffusion 2 x 1 um, contacted to li1
    if diode:
        box(cell, "diff", 3.0, -3.0, 5.0, -2.0)
        box(cell, "licon", 3.915, -2.585, 4.085, -2.415)
        if diode == "joined":
            box(cell, "li1", 0.6, -2.7, 4.2, -2.3)
            box(cell, "li1", 0.6, -2.7, 0.9, 0.55)
        else:
            stack(cell, 4.0, -2.5)
            box(cell, "via4", 3.9, -2.6, 4.1, -2.4)
            box(cell, "via4", 2.9, 0.3, 3.1, 0.5)
            box(cell, "met5", 2.2, -3.3, 4.8, 1.2)
    return cell


cases = [("bare", None, False), ("late", "late", False), ("joined", "joined", False), ("pin", None, True)]
for number, (name, diode, pin) in enumerate(cases):
    cell = gate_cell(name, diode, pin)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, number * 20.0)))

layout.write(output)

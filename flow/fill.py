import time

import klayout.db as db

# variables from the command line (klayout -rd): input, output, top, def_file
start = time.time()


def note(text):
    print(f"fill: {time.time() - start:6.1f} s  {text}", flush=True)


layout = db.Layout()
layout.read(input)
chip = layout.cell(top)
dbu = layout.dbu
note(f"read {input}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# keep-out from the routed DEF
# The process monitor's keep-out is the DEF's placement blockage. Activ, GatPoly and Metal1 to
# Metal5 take no fill there, while TopMetal1 and TopMetal2 may cross it.
keepout = db.Region()
with open(def_file) as text:
    scale = 1000.0
    section = False
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["BLOCKAGES"]:
            section = True
        elif words[:2] == ["END", "BLOCKAGES"]:
            break
        elif section and "PLACEMENT" in words and "RECT" in words:
            numbers = [float(word) / scale for word in words if word.lstrip("-").replace(".", "").isdigit()]
            keepout.insert(db.DBox(*numbers[-4:]).to_itype(dbu))
keepout.merge()
note(f"keep-out {keepout.bbox().to_dtype(dbu)} from {def_file}")

# macros, pads and standard cells
# SRAMs, pad cells and I/O fillers have outlines taller than a row. They take no fill, except
# Metal2 fill in the pad cells. Standard cells take metal fill between their own shapes, but no
# Activ or GatPoly fill.
outline = layer(189, 4)
macros = []
cells = []
for cell in layout.each_cell():
    if cell.cell_index() == chip.cell_index() or cell.bbox_per_layer(outline).empty():
        continue
    (cells if cell.dbbox_per_layer(outline).height() < 10.0 else macros).append(cell.cell_index())

memories = [index for index in macros if not layout.cell(index).bbox_per_layer(layer(25)).empty()]
macro_boxes = {index: layout.cell(index).bbox_per_layer(outline) for index in macros}
pad_boxes = {}
for cell in layout.each_cell():
    box = cell.bbox_per_layer(layer(41))
    if cell.cell_index() != chip.cell_index() and cell.cell_index() not in macro_boxes and not box.empty():
        pad_boxes[cell.cell_index()] = box

macro_area = db.Region()
memory_area = db.Region()
pad_area = db.Region()
for instance in chip.each_inst():
    for boxes, area in ((macro_boxes, macro_area), (pad_boxes, pad_area)):
        box = boxes.get(instance.cell_index)
        if box is not None:
            for transform in instance.cell_inst.each_cplx_trans():
                area.insert(box.transformed(transform))
                if instance.cell_index in memories:
                    memory_area.insert(box.transformed(transform))
macro_area.merge()
pad_area.merge()
note(f"{memory_area.count()} SRAMs, {macro_area.count() - memory_area.count()} pad rings, {pad_area.count()} bond pads")

# fill stays 5 um inside the seal ring, since Seal.b asks 4.9 um for Activ
seal = db.Region(chip.begin_shapes_rec(layer(39))).merged()
inside = seal.holes().sized(-um(5.0))


# Free regions are built in 250 um tiles on six threads. Each source is sized by its own
# distance inside the tile script, so the tile border must cover the largest distance.
def free_region(sources):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(250.0, 250.0)
    processor.tile_border(6.0, 6.0)
    processor.threads = 6
    processor.input("inside", inside)
    terms = []
    for number, (source, distance) in enumerate(sources):
        name = f"source{number}"
        if isinstance(source, db.Region):
            processor.input(name, source)
        else:
            iterator = chip.begin_shapes_rec(layer(*source[:2]))
            if len(source) > 2:
                iterator.unselect_cells(source[2])
            if len(source) > 3:
                iterator.min_depth = source[3]
            processor.input(name, iterator)
        terms.append(f"{name}.sized({um(distance)}, {um(distance)}, 2)" if distance else name)
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (_tile & inside) - ({' + '.join(terms)}))")
    processor.execute("fill region")
    return result.merged()


def pattern(name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layer(number, datatype)).insert(db.DBox(*box))
    return cell


# Polygons too small for one cell are handed on to the next, smaller one. For per-polygon
# placement the region is first opened by half the cell width, so that it falls apart into
# separate slots, and then clipped to itself, because sizing can add corners outside it.
def fill(region, cell, width, height, origin=db.Point(0, 0)):
    target = region
    if origin is None:
        half = um(min(width, height) / 2)
        target = region.sized(-half).sized(half) & region
    remaining = db.Region()
    unfilled = db.Region()
    chip.fill_region(
        target, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
        db.Vector(um(width), 0), db.Vector(0, um(height)), origin,
        remaining, db.Vector(0, 0), unfilled)
    if origin is None:
        return (remaining + unfilled + (region - target)).merged()
    return remaining + unfilled


# Activ and GatPoly
# Pad cells draw NWell 0.62 um and standard cells 0.39 um beyond their outlines, so the
# outlines keep 1.75 and 1.5 um, which covers the 1.1 um of GFil.d and GFil.e.
feol = free_region([
    (macro_area, 1.75),
    (pad_area, 2.0),
    (keepout, 0.0),
    ((189, 4, macros, 1), 1.5),
    ((1, 0, macros + cells), 0.42),
    ((5, 0, macros + cells), 1.1),
    ((6, 0, macros + cells), 1.1),
    ((14, 0, macros + cells), 1.1),
    ((31, 0, macros + cells), 1.1),
    ((32, 0, macros + cells), 1.1),
    ((26, 0), 1.1),
    ((46, 21), 1.5),
    ((1, 23), 0.0),
    ((5, 23), 0.0),
])
note(f"Activ and GatPoly region {feol.area() * dbu * dbu / 1e6:.3f} mm2")

# A tile holds an Activ square and a GatPoly bar beside it, 0.6 um apart, so that no fill
# gate crosses fill Activ. The narrow tiles take what the wide ones leave.
remaining = feol
for name, width, activ, gate in (("WIDE", 10.6, 4.9, 4.5), ("NARROW", 5.3, 2.3, 1.8)):
    cell = pattern(f"FILL_ACTIV_GATPOLY_{name}", [
        ((1, 22), (0.3, 0.4, 0.3 + activ, 5.3)),
        ((5, 22), (0.9 + activ, 0.4, 0.9 + activ + gate, 5.3)),
    ])
    remaining = fill(remaining, cell, width, 5.7)
note("Activ and GatPoly filled")

# Metal1 to Metal5
# Each layer takes large squares, then smaller ones and bars along its routing direction in
# what remains. An SRAM keeps fill out only on the layers it draws.
#
# Metal2 to Metal4 are filled harder than the others. In the 800 um window at (400, 400) the
# keep-out and two SRAMs take a fifth of the area, and the routed core beside them leaves its
# free area mostly as narrow slots between wires. The free region of these layers stands 0.21 um
# off the metal, and every fill cell keeps at least 0.21 um of margin around its shape, which
# still gives the 0.42 um of MxFil.b and MxFil.c. The bars are placed per polygon rather than on
# one grid, so that a 1.84 um gap between two routed wires takes a bar wherever it lies. Metal2
# and Metal3 also take half-length bars. The pad cells take Metal2 fill too.
squares = [(4.2, 4.2, 5.0, 5.0), (2.2, 2.2, 3.0, 3.0)]
spaced = [(4.2, 4.2, 5.04, 5.04), (2.2, 2.2, 3.04, 3.04)]
metals = [
    ("METAL1", 8, False, 0.0, squares + [(4.0, 1.0, 4.44, 1.44, False)]),
    ("METAL2", 10, True, 0.21, spaced + [(1.0, 4.0, 1.42, 4.42, True), (1.0, 2.0, 1.42, 2.42, True)]),
    ("METAL3", 30, False, 0.21, spaced + [(4.0, 1.0, 4.42, 1.42, True), (2.0, 1.0, 2.42, 1.42, True)]),
    ("METAL4", 50, False, 0.21, spaced + [(1.0, 4.0, 1.42, 4.42, True)]),
    ("METAL5", 67, False, 0.0, squares + [(4.0, 1.0, 4.44, 1.44, False)]),
]
for name, number, into_pads, margin, sizes in metals:
    kept = [index for index in (memories if into_pads else macros)
            if not layout.cell(index).bbox_per_layer(layer(number)).empty()]
    area = db.Region()
    for instance in chip.each_inst():
        if instance.cell_index in kept:
            for transform in instance.cell_inst.each_cplx_trans():
                area.insert(macro_boxes[instance.cell_index].transformed(transform))
    remaining = free_region([
        (area, 1.0 - margin),
        (keepout, 0.0),
        ((number, 0, kept), 0.42 - margin),
        ((number, 2, kept), 0.42 - margin),
        ((26, 0), 1.0 - margin),
        ((number, 23), 0.0),
        ((number, 24), 0.0),
        ((160, 0), 0.0),
    ])
    free = remaining.area()
    for step, (width, height, pitch_x, pitch_y, *local) in enumerate(sizes):
        x = (pitch_x - width) / 2
        y = (pitch_y - height) / 2
        cell = pattern(f"FILL_{name}_{step + 1}", [((number, 22), (x, y, x + width, y + height))])
        remaining = fill(remaining, cell, pitch_x, pitch_y, None if local and local[0] else db.Point(0, 0))
        note(f"{name.capitalize()} {width} x {height} um, {remaining.area() / free:.0%} of the free area left")

# TopMetal1 and TopMetal2
# These follow the kit's own fill, 5 x 10 um at 3.05 um, and 3 um from drawn metal.
for name, number in (("TOPMETAL1", 126), ("TOPMETAL2", 134)):
    region = free_region([
        (macro_area, 3.0),
        ((number, 0, macros), 3.0),
        ((26, 0), 4.9),
        ((number, 23), 0.0),
        ((number, 24), 0.0),
        ((160, 0), 0.0),
    ])
    cell = pattern(f"FILL_{name}", [((number, 22), (1.525, 1.525, 6.525, 11.525))])
    fill(region, cell, 8.05, 13.05)
    note(f"{name.capitalize()} filled")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
note(f"wrote {output}")

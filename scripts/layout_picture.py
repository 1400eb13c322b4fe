"""Draws a placed or routed database as a PNG, with standard cells coloured by unit.

Run in two steps, since the database reader and the renderer live in different Pythons:
    openroad -python -exit scripts/layout_picture.py boxes DB BOXES [ECO_PREFIX [SPARE_PREFIX]]
    $PYTHON_EXE scripts/layout_picture.py draw BOXES PNG

Cells whose names begin with ECO_PREFIX, fillers aside, are drawn in red with a margin of 2 um, so
that an ECO's few cells show at the picture's scale. Cells whose names begin with SPARE_PREFIX are
drawn in cyan with a margin of 1 um, under the ECO's cells.
"""

import sys

# UNIT COLOURS
UNITS = [
    ("u_intake", 0x4e79a7), ("u_gold_seq", 0x59a14f), ("u_dmrs_est", 0xf28e2b), ("u_cordic_vec", 0xe15759),
    ("u_phase_loop", 0xb07aa1), ("u_cordic_rot", 0xff9da7), ("u_weight_gen", 0xedc948), ("g_lane", 0x76b7b2),
    ("u_drain_seq", 0x9c755f), ("u_llr_pack", 0x86bcb6), ("u_re_buffer", 0xbab0ac), ("u_est_mem", 0xd37295),
    ("u_wgt_mem", 0xa0cbe8), ("u_ctrl_regs", 0x8cd17d), ("u_host_port", 0xf1ce63), ("u_occasion_seq", 0x499894),
]
OTHER = 0x555555
MACRO = 0xffffff
ECO = 0xff2020
ECO_MARGIN = 2.0
SPARE = 0x00e5ff
SPARE_MARGIN = 1.0


def unit_of(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix):
            return prefix
    return "other"


def write_boxes(database, boxes, eco_prefix=None, spare_prefix=None):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    with open(boxes, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
                continue
            box = inst.getBBox()
            kind = "macro" if master.isBlock() else unit_of(inst.getName())
            out.write(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
        # Spares first, so that the ECO's cells are drawn over them
        for kind, prefix, margin in (("spare", spare_prefix, SPARE_MARGIN), ("eco", eco_prefix, ECO_MARGIN)):
            if not prefix:
                continue
            marked = 0
            for inst in block.getInsts():
                if not inst.getName().startswith(prefix) or inst.getMaster().isFiller():
                    continue
                box = inst.getBBox()
                out.write(f"{kind} {box.xMin() / scale - margin} {box.yMin() / scale - margin} "
                          f"{box.xMax() / scale + margin} {box.yMax() / scale + margin}\n")
                marked += 1
            if marked == 0:
                sys.exit(f"layout_picture.py: no cell of {database} begins with {prefix}")


def draw(boxes, png):
    import klayout.db as kdb
    import klayout.lay as klay
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    colours = dict(UNITS, other=OTHER, macro=MACRO, die=0x888888, spare=SPARE, eco=ECO)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
    with open(boxes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (float(number) for number in numbers)
            shape = kdb.DBox(x0, y0, x1, y1)
            if kind == "die":
                top.shapes(layers[kind]).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1),
                                                          kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)], 0.5))
            else:
                top.shapes(layers[kind]).insert(shape)
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    view.max_hier()
    for name, layer in layers.items():
        properties = klay.LayerProperties()
        properties.source = f"{layer + 1}/0" if False else f"{list(layers).index(name) + 1}/0"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(png, 900, 580)


if __name__ == "__main__":
    if sys.argv[1] == "boxes":
        write_boxes(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else None,
                    sys.argv[5] if len(sys.argv) > 5 else None)
    else:
        draw(sys.argv[2], sys.argv[3])

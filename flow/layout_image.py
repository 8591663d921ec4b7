# Layout picture

# Run as: klayout -zz -r flow/layout_image.py -rd design=X.def -rd lefs="A.lef B.lef" -rd png=OUT.png
# Draws cell and macro outlines over the Metal5 and TopMetal1 straps of the grid, and with
# -rd spares=1 marks every spare cell in red. -rd change=TABLE marks the spare cells that the
# change table uses in green and draws its new nets in black.
import pya

mark_spares = globals().get("spares", "0") == "1"
change_table = globals().get("change", "")
used_cells = set()
new_nets = set()
if change_table:
    with open(change_table) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "net":
                new_nets.add(fields[1])
            elif len(fields) == 3 and fields[0] == "connect":
                used_cells.add(fields[1].rsplit("/", 1)[0])
    if not used_cells or not new_nets:
        raise RuntimeError(f"layout image: {change_table} names no spare cell or no new net")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.macro_resolution_mode = 1
if mark_spares or change_table:
    config.produce_inst_names = True
if change_table:
    config.produce_net_names = True

print(f"layout image: reading {design}")
view = pya.LayoutView()
view.load_layout(design, options, True)
layout = view.cellview(0).layout()
view.clear_layers()

# Mark the spare cells on a layer of their own, each grown by 8 um so that an island shows.
if mark_spares:
    top = layout.top_cell()
    marks = layout.layer(pya.LayerInfo(1000, 0, "SPARES"))
    grow = int(8.0 / layout.dbu)
    count = 0
    for instance in top.each_inst():
        names = [str(value) for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
        if any(name.startswith("spare_") for name in names):
            top.shapes(marks).insert(instance.bbox().enlarged(grow, grow))
            count += 1
    print(f"layout image: marked {count} spare cells")

# Mark the change's cells, grown by 12 um, and copy its new nets' wires to a layer of their own.
if change_table:
    top = layout.top_cell()
    cells_layer = layout.layer(pya.LayerInfo(1001, 0, "CHANGE_CELLS"))
    nets_layer = layout.layer(pya.LayerInfo(1002, 0, "CHANGE_NETS"))
    grow = int(12.0 / layout.dbu)
    marked = 0
    for instance in top.each_inst():
        names = [str(value) for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
        if used_cells.intersection(names):
            top.shapes(cells_layer).insert(instance.bbox().enlarged(grow, grow))
            marked += 1
    wires = 0
    widen = int(1.5 / layout.dbu)
    for index in layout.layer_indexes():
        if index in (cells_layer, nets_layer):
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id and new_nets.intersection(str(value) for _, value in layout.properties(shape.prop_id)):
                top.shapes(nets_layer).insert(shape.bbox().enlarged(widen, widen))
                wires += 1
    print(f"layout image: marked {marked} changed cells and {wires} wire shapes of {len(new_nets)} new nets")
    if marked != len(used_cells) or wires == 0:
        raise RuntimeError(f"layout image: found {marked} of {len(used_cells)} changed cells and {wires} wire shapes")

# name, frame and fill colour, dither pattern (0 solid, 1 hollow)
styles = [
    ("Metal5", 0x3060c0, 0x3060c0, 0),
    ("TopMetal1", 0xd08020, 0xd08020, 0),
    ("OUTLINE", 0x303030, 0xa0a0a0, 1),
    ("SPARES", 0xff0000, 0xff2020, 0),
    ("CHANGE_CELLS", 0x00a000, 0x20c020, 0),
    ("CHANGE_NETS", 0x000000, 0x000000, 0),
]
for name, frame, fill, dither in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source_layer_index = index
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"layout image: wrote {png}")

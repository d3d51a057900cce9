#!/usr/bin/env python3
"""Render a placed or routed DEF of the reduced kit to a PNG."""

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


# cell colours by the unit prefix of the instance name, and by the names that the back end's tools give
KINDS = [
    ("fft_engine", r"^u_fft_engine\.", "#1f77b4"),
    ("corner_turn", r"^u_corner_turn\.", "#2ca02c"),
    ("ingress", r"^u_ingress\.", "#ff7f0e"),
    ("egress", r"^u_egress\.", "#d62728"),
    ("sequencer", r"^u_sequencer\.", "#9467bd"),
    ("ring_node", r"^u_ring_node\.", "#8c564b"),
    ("feedthrough", r"^u_feedthrough\.", "#e377c2"),
    ("clock", r"^(clkbuf_|delaybuf_)", "#000000"),
    ("back_end", r"", "#17becf"),
]


def kind_of(name):
    for kind, pattern, _ in KINDS[:-1]:
        if re.match(pattern, name):
            return kind
    return KINDS[-1][0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: image.py DESIGN.def OUTPUT.png")
    design, output = Path(sys.argv[1]), Path(sys.argv[2])
    kit = Path("build/kit")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in [
        kit / "lef/asap7_tech_1x_201209.lef",
        kit / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        kit / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        kit / "lef/fakeram_256x64.lef",
        kit / "lef/fakeram7_64x256.lef",
        kit / "lef/fakeregfile_32x46.lef",
    ]]
    config.produce_cell_outlines = True
    config.instance_property_name = 1
    config.produce_regions = True
    config.read_lef_with_def = False

    sizes = {}
    for lef in config.lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))

    source = db.Layout()
    source.read(str(design), options)
    top = source.top_cell()

    # a picture of boxes: the cells of each unit and those that the back end adds, macros, fences and M9 straps.
    # Taps, filler and decap cells are left out, so that the cells' density shows.
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("ksp_slice")
    names = ["die"] + [name for name, _, _ in KINDS] + ["macros", "fences", "straps"]
    layers = {name: picture.layer(index, 0, name) for index, name in enumerate(names, 1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        child = source.cell(instance.cell_index)
        if child.name.startswith("fake"):
            kind = "macros"
        elif "_ASAP7_75t_" in child.name and not child.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = kind_of(str(instance.property(1) or ""))
        else:
            continue
        width, height = sizes[child.name]
        outline = db.DBox(0, 0, width, height).to_itype(source.dbu)
        canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))
    for info in source.layer_infos():
        index = source.find_layer(info)
        if info.name == "REGIONS":
            canvas.shapes(layers["fences"]).insert(top.shapes(index))
        if info.name == "M9" or (info.layer == 90 and info.datatype == 0):
            canvas.shapes(layers["straps"]).insert(top.shapes(index))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    styles = {"die": ("#000000", 1), **{name: (colour, 0) for name, _, colour in KINDS}, "macros": ("#7f7f7f", 0),
              "fences": ("#000000", 1), "straps": ("#f1c40f", 1)}
    for name, (colour, pattern) in styles.items():
        node = lay.LayerProperties()
        node.source = f"{name} {picture.get_info(layers[name]).layer}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.transparent = name == "straps"
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(output), 1600, 1000)
    print(f"image: wrote {output}")


if __name__ == "__main__":
    main()

"""Small PNG of a placed DEF: cell outlines, SRAMs and the top supply layers."""

import argparse

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "OUTLINE": (0x2e7d32, 1),
    "TopMetal1": (0xe57373, 1),
    "TopMetal2": (0x64b5f6, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    options.lefdef_config.produce_pins = False
    options.lefdef_config.produce_lef_pins = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or ""
        style = STYLE.get(name.split(".")[0]) if not name.endswith(("PIN", "LABEL")) else None
        if name == "OUTLINE" or (style and "." not in name):
            color, pattern = style
            props = lay.LayerPropertiesNode()
            props.source_layer_index = layer_index
            props.source_cellview = index
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)


if __name__ == "__main__":
    main()

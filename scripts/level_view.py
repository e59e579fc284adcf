"""KLayout view of a level's DEF with the ASAP7 LEFs, for the layout pictures."""
import glob
import os

import klayout.db as db
import klayout.lay as lay


def open_level(def_file, hardened_lefs, net_property=None):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = ([platform + "/lef/asap7_tech_1x_201209.lef"]
                        + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                        + sorted(glob.glob(platform + "/lef/fakeram*.lef"))
                        + sorted(glob.glob(os.path.join(os.path.dirname(def_file), "*.lef")))
                        + [os.path.abspath(lef) for lef in hardened_lefs])
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/0)"
    if net_property:
        config.net_property_name = net_property

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    return view, view.cellview(index).layout(), view.cellview(index).cell

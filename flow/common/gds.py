"""Stream a layout out of its DEF, with the cells' drawn layouts in place of their LEF views."""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="drawn layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = kdb.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.gds
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"gds.py: no cell {arguments.top} in {arguments.def_file}")

    # Every placed cell must have come with shapes, or the stream would hide an empty view.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        print("gds.py: cells without shapes:", " ".join(empty))

    # Without time stamps the stream depends on its inputs alone, so that a layout
    # written again matches the one that sign-off judged.
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f"gds.py: wrote {arguments.output} ({layout.cells()} cells)")


if __name__ == "__main__":
    main()

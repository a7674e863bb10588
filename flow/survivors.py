#!/usr/bin/env python3
"""Write the RTL of a sign-off mutant survivor: a copy of the sources with the mutant
on in the one instance that sign-off named, and the unmutated sources, both inside the
same legal environment, for an equivalence check of the two."""

import argparse
import json
import pathlib
import sys

TILE_FILES = [
    "rtl/am_pkg.sv", "rtl/sram_256x128.sv", "rtl/regfile_64x64.sv", "rtl/tile_arbiter.sv",
    "rtl/tile_queue.sv", "rtl/tile_lookup.sv", "rtl/tile_bank.sv", "rtl/tile_road.sv",
    "rtl/tile_config.sv", "rtl/am_tile.sv",
]

BANK_PARAMETER = (
    "module tile_bank\n  import am_pkg::*;\n(",
    "module tile_bank\n  import am_pkg::*;\n#(\n  parameter bit MUTATED = 1'b0\n) (",
)

# The legal environment, written into both sides: every core reset lasts the 48 cycles
# that the specification asks for, however short the pulse on rst_n. Without it the
# check may pulse rst_n for one cycle after the first reset.
STRETCH = """  logic [5:0] reset_stretch;
  logic       rst_n_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_stretch <= 6'd47;
    end else if (reset_stretch != 6'd0) begin
      reset_stretch <= reset_stretch - 6'd1;
    end
  end

  assign rst_n_held = rst_n && reset_stretch == 6'd0;

"""

ENVIRONMENT = {
    "am_tile": {
        "rtl/am_tile.sv": [
            ("  // reset register\n", STRETCH + "  // reset register\n"),
            ("    reset <= !rst_n;", "    reset <= !rst_n_held;"),
        ],
    },
    "am_engine": {
        "rtl/am_engine.sv": [
            ("  logic         core_reset_n;\n", STRETCH + "  logic         core_reset_n;\n"),
            ("    .reset_in_n (rst_n),\n    .reset_out_n(core_reset_n)",
             "    .reset_in_n (rst_n_held),\n    .reset_out_n(core_reset_n)"),
            ("    .reset_in_n (rst_n),\n    .reset_out_n(hit_port_reset_n)",
             "    .reset_in_n (rst_n_held),\n    .reset_out_n(hit_port_reset_n)"),
            ("    .reset_in_n (rst_n),\n    .reset_out_n(track_port_reset_n)",
             "    .reset_in_n (rst_n_held),\n    .reset_out_n(track_port_reset_n)"),
        ],
    },
}

# Each survivor: the level it is checked at, and text edits (old, new) per file. The
# old text must occur exactly once. A MUTATED parameter carries the mutant down to the
# instance that sign-off named and leaves the other instances as they are.
SURVIVORS = {
    # tile: g_bitmap[1].u_bank.u_arbiter.above_last resets to 6'b111110
    "5": {
        "top": "am_tile",
        "edits": {
            "rtl/tile_arbiter.sv": [
                ("  parameter int WIDTH = 4\n)",
                 "  parameter int WIDTH = 4,\n  parameter bit MUTATED = 1'b0\n)"),
                ("      above_last <= '1;",
                 "      above_last <= {WIDTH{1'b1}} ^ WIDTH'(MUTATED);"),
            ],
            "rtl/tile_bank.sv": [
                BANK_PARAMETER,
                ("    .WIDTH (LAYERS)\n  ) u_arbiter",
                 "    .WIDTH (LAYERS),\n    .MUTATED (MUTATED)\n  ) u_arbiter"),
            ],
            "rtl/am_tile.sv": [
                ("    tile_bank u_bank (", "    tile_bank #(.MUTATED (b == 1)) u_bank ("),
            ],
        },
    },
    # top, checked in the tile: u_tile7.g_bitmap[0].u_bank.modify_valid is set in reset
    "108": {
        "top": "am_tile",
        "edits": {
            "rtl/tile_bank.sv": [
                BANK_PARAMETER,
                ("      modify_valid <= 1'b0;", "      modify_valid <= MUTATED;"),
            ],
            "rtl/am_tile.sv": [
                ("    tile_bank u_bank (", "    tile_bank #(.MUTATED (b == 0)) u_bank ("),
            ],
        },
    },
    # tile: chip enable of the road definition memory of bank 1 stuck at 1. The memory
    # is read through its simulation model, since a box would show every extra read.
    "7": {
        "top": "am_tile",
        "models": ["tb/models/fakeram_256x128.sv"],
        "edits": {
            "rtl/tile_road.sv": [
                ("      .enable     (definition_enable[b]),",
                 "      .enable     (b == 1 ? 1'b1 : definition_enable[b]),"),
            ],
        },
    },
    # top: u_ingress.g_layer[5].u_layer.ready loses its reset
    "15": {
        "top": "am_engine",
        "edits": {
            "rtl/ingress_layer.sv": [
                ("module ingress_layer (", "module ingress_layer #(\n  parameter bit MUTATED = 1'b0\n) ("),
                ("      ready <= 1'b0;\n    end else begin",
                 "      ready <= MUTATED ? enable && (count_next != 2'd2) : 1'b0;\n    end else begin"),
            ],
            "rtl/ingress.sv": [
                ("    ingress_layer u_layer (", "    ingress_layer #(.MUTATED (layer == 5)) u_layer ("),
            ],
        },
    },
    # bad input of the check: bank 0 of the tile sends every road with its parity inverted
    "visible": {
        "top": "am_tile",
        "edits": {
            "rtl/tile_bank.sv": [
                BANK_PARAMETER,
                ("  assign road_parity = queue_head[15];",
                 "  assign road_parity = queue_head[15] ^ MUTATED;"),
            ],
            "rtl/am_tile.sv": [
                ("    tile_bank u_bank (", "    tile_bank #(.MUTATED (b == 0)) u_bank ("),
            ],
        },
    },
}


def sources(top):
    if top == "am_tile":
        return TILE_FILES
    return json.loads(pathlib.Path("design.json").read_text())["files"]


def write_side(name, files, edits, folder, label):
    """Copy the sources with the edits applied; return the list of files to read."""
    paths = []
    for file_name in files:
        changes = edits.get(file_name)
        if not changes:
            paths.append(str(pathlib.Path(file_name).resolve()))
            continue
        text = pathlib.Path(file_name).read_text()
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"survivor {name}: {file_name} holds {text.count(old)} copies of {old!r}")
            text = text.replace(old, new)
        copy = folder / pathlib.Path(file_name).name
        copy.write_text(f"// Generated by flow/survivors.py ({label}, survivor {name}) from {file_name}\n" + text)
        paths.append(str(copy.resolve()))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survivor", choices=sorted(SURVIVORS))
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--list", required=True, help="file that gets the mutated source list, one a line")
    parser.add_argument("--golden-list", required=True, help="file that gets the unmutated source list")
    parser.add_argument("--models", required=True,
                        help="file that gets the macros read through their simulation models, one a line")
    arguments = parser.parse_args()

    survivor = SURVIVORS[arguments.survivor]
    top = survivor["top"]
    models = survivor.get("models", [])
    files = sources(top)
    environment = ENVIRONMENT[top]
    unknown = (set(survivor["edits"]) | set(environment)) - set(files)
    if unknown:
        sys.exit(f"survivor {arguments.survivor}: {sorted(unknown)} not among the sources of {top}")

    mutant_edits = {name: list(environment.get(name, [])) + list(survivor["edits"].get(name, []))
                    for name in set(environment) | set(survivor["edits"])}
    sides = {"golden": (environment, arguments.golden_list), "mutant": (mutant_edits, arguments.list)}
    for label, (edits, list_file) in sides.items():
        folder = pathlib.Path(arguments.out) / label
        folder.mkdir(parents=True, exist_ok=True)
        paths = write_side(arguments.survivor, files, edits, folder, label)
        paths = [str(pathlib.Path(model).resolve()) for model in models] + paths
        pathlib.Path(list_file).write_text("\n".join(paths) + "\n")
    pathlib.Path(arguments.models).write_text("".join(pathlib.Path(model).stem + "\n" for model in models))
    print(top)


if __name__ == "__main__":
    main()

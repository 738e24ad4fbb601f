# ============================================================================
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ============================================================================
"""Usage: python merge_gds.py FINAL.def OUT.gds

Reads the layer map, LEF files and cell GDS named by the flow settings. The
tables have no GDS of their own and are written from their LEF (outline,
pins and obstructions) as black boxes.
"""

import os
import re
import sys

import klayout.db as db


def flow_settings():
    """Reads the paths that the layout settings give, by evaluating them in Tcl."""
    import subprocess

    script = (
        "source flow/config.tcl\n"
        "puts [list $tech_lef]\n"
        "puts [list {*}$cell_lefs $macro_lef]\n"
        "puts [list {*}$cell_gds]\n"
        "puts [list $klayout_tech]\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lines = output.stdout.strip().splitlines()
    if len(lines) != 4:
        raise SystemExit("merge_gds: cannot read flow/config.tcl: " + output.stderr)
    return lines[0].split(), lines[1].split(), lines[2].split(), lines[3].strip()


def layer_map(technology_file):
    """The LEF/DEF layer map of the KLayout technology."""
    text = open(technology_file).read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise SystemExit("merge_gds: no LEF/DEF layer map in " + technology_file)
    return db.LayerMap.from_string(re.sub(r"^layer_map\(|\)$", "", block.group(1)).replace("';'", "\n").strip("'"))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_file, gds_file = sys.argv[1], sys.argv[2]
    if not os.path.isfile(def_file):
        raise SystemExit("merge_gds: cannot read " + def_file)

    tech_lefs, lefs, cell_gds, technology_file = flow_settings()

    cells = db.Layout()
    for path in cell_gds:
        cells.read(path)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = tech_lefs + lefs
    config.read_lef_with_def = False
    config.layer_map = layer_map(technology_file)
    config.produce_via_geometry = True
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit("merge_gds: %d top cells in %s" % (len(top), def_file))

    missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if missing:
        print("merge_gds: cells left as ghosts:", ", ".join(sorted(missing)[:10]))

    # Without dates in the records, a rebuild of the same layout gives the
    # same file, which the release manifest's checksum relies on
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print("merge_gds: wrote %s, top cell %s, %d cells" % (gds_file, top[0].name, layout.cells()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gds.py: stream a routed level to GDS with KLayout
# ============================================================================
"""Stream a level's final.def to final.gds with its cells and macros."""

import os
import subprocess
import sys
from pathlib import Path

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04

# Macro views of each level besides the platform's cells. The register-file
# macros have no layout in the kit and are the only cells allowed to stay
# empty.
MACROS = {
    "mlse_tile": {"lefs": [], "streams": [], "empty": None},
    "mlse_top": {
        "lefs": ["$LEF/fakeregfile_64x64.lef", "$LEF/fakeregfile_128x64.lef", "$TILE_VIEWS/mlse_tile.lef"],
        "streams": ["build/mlse_tile/final.gds"],
        "empty": "fake.*",
    },
}


def main():
    flow_home = Path(os.environ["FLOW_HOME"])
    platform = flow_home / "platforms" / "asap7"
    build = Path(os.environ["BUILD_DIR"]).resolve()
    design = build.name
    macros = MACROS[design]
    places = {"$LEF": str(platform / "lef"), "$TILE_VIEWS": os.environ.get("TILE_VIEWS", "")}

    def expand(name):
        for key, value in places.items():
            name = name.replace(key, value)
        return Path(name).resolve()

    layout = build / "final.def"
    stream = build / "final.gds"
    macro_lefs = [expand(name) for name in macros["lefs"]]
    macro_streams = [expand(name) for name in macros["streams"]]
    for needed in [layout, *macro_lefs, *macro_streams]:
        if not needed.is_file():
            sys.exit(f"gds: {needed} is missing")

    # ------------------------------------------------------------ technology
    # KLayout finds the LEF files of a .lyt relative to the DEF's folder, and
    # a DEF read with wrong paths loses its vias with only a warning. The
    # run-time copy is therefore written beside the DEF.
    lefs = [platform / "lef" / name for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + macro_lefs
    technology = build / "klayout.lyt"
    subprocess.run([sys.executable, str(flow_home / "util" / "generate_klayout_tech.py"),
                    "--template", str(platform / "KLayout" / "asap7.lyt"),
                    "--output", str(technology),
                    "--lef-files", *map(str, lefs),
                    "--reference-dir", str(build)], check=True)

    # ---------------------------------------------------------------- stream
    # The flow's merge script returns the count of cells without layout and of
    # orphan cells, and fails unless GDS_ALLOW_EMPTY matches each empty cell.
    cells = [platform / "gds" / name for name in (
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds")] + macro_streams
    environment = dict(os.environ)
    environment.pop("GDS_ALLOW_EMPTY", None)
    if macros["empty"]:
        environment["GDS_ALLOW_EMPTY"] = macros["empty"]
    stream.unlink(missing_ok=True)
    status = subprocess.run(["klayout", "-zz",
                             "-rd", f"design_name={design}",
                             "-rd", f"in_def={layout}",
                             "-rd", f"in_files={' '.join(map(str, cells))}",
                             "-rd", "seal_file=",
                             "-rd", f"out_file={stream}",
                             "-rd", f"tech_file={technology}",
                             "-rd", "layer_map=",
                             "-r", str(flow_home / "util" / "def2stream.py")],
                            env=environment).returncode
    if status != 0 or not stream.is_file():
        stream.unlink(missing_ok=True)
        sys.exit(f"gds: KLayout stopped with status {status}")
    stamps = clear_dates(stream)
    print(f"gds: {stream} written, {stream.stat().st_size} bytes, {stamps} dates cleared")


# KLayout dates the library and every cell with the time of writing. The
# dates are set to zero, so that a rebuild of the same layout streams the
# same bytes.
def clear_dates(stream):
    data = bytearray(stream.read_bytes())
    position, cleared = 0, 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds: {stream} has a bad record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"gds: {stream} has no end of library")
    stream.write_bytes(data)
    return cleared


if __name__ == "__main__":
    main()

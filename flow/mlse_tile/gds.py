#!/usr/bin/env python3
# ============================================================================
# gds.py: stream the routed tile to GDS with KLayout
# ============================================================================
"""Stream build/mlse_tile/final.def to final.gds with the platform's cells."""

import os
import subprocess
import sys
from pathlib import Path

DESIGN = "mlse_tile"


def main():
    flow_home = Path(os.environ["FLOW_HOME"])
    platform = flow_home / "platforms" / "asap7"
    build = Path(os.environ.get("BUILD_DIR", f"build/{DESIGN}")).resolve()
    layout = build / "final.def"
    stream = build / "final.gds"
    if not layout.is_file():
        sys.exit(f"gds: {layout} is missing")

    # ------------------------------------------------------------ technology
    # KLayout finds the LEF files of a .lyt relative to the DEF's folder, and
    # a DEF read with wrong paths loses its vias with only a warning. The
    # run-time copy is therefore written beside the DEF.
    lefs = [platform / "lef" / name for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")]
    technology = build / "klayout.lyt"
    subprocess.run([sys.executable, str(flow_home / "util" / "generate_klayout_tech.py"),
                    "--template", str(platform / "KLayout" / "asap7.lyt"),
                    "--output", str(technology),
                    "--lef-files", *map(str, lefs),
                    "--reference-dir", str(build)], check=True)

    # ---------------------------------------------------------------- stream
    # The flow's merge script returns the count of cells without layout and of
    # orphan cells, and no cell of the tile may be empty.
    cells = [platform / "gds" / name for name in (
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds")]
    environment = dict(os.environ)
    environment.pop("GDS_ALLOW_EMPTY", None)
    stream.unlink(missing_ok=True)
    status = subprocess.run(["klayout", "-zz",
                             "-rd", f"design_name={DESIGN}",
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
    print(f"gds: {stream} written, {stream.stat().st_size} bytes")


if __name__ == "__main__":
    main()

# ============================================================================
# pin_table.py: pin and supply-strap tables of a routed level
# ============================================================================
"""Write the pin and M9 supply tables of the integration notes from a routed database.

    openroad -no_init -exit -threads 2 -python scripts/pin_table.py \\
        build/mlse_top/final.odb doc/integration_pins.rst --run 09
"""

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

import odb

BUS = re.compile(r"^(\w+)\[(\d+)\]$")
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}


# ------------------------------------------------------------------ database
def open_block(path):
    if not Path(path).is_file():
        sys.exit(f"pin_table: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


# ---------------------------------------------------------------------- pins
def signal_pins(block):
    """One row per pin shape: name, direction, edge, layer, centre x and y, width and depth in um."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sys.exit(f"pin_table: {bterm.getName()} has no pin shape")
        for box in boxes:
            edge = edge_of(box, die)
            across = box.getDX() if edge in ("south", "north") else box.getDY()
            depth = box.getDY() if edge in ("south", "north") else box.getDX()
            rows.append({
                "name": bterm.getName(),
                "direction": bterm.getIoType().lower(),
                "edge": edge,
                "layer": box.getTechLayer().getName(),
                "x": (box.xMin() + box.xMax()) / 2 / scale,
                "y": (box.yMin() + box.yMax()) / 2 / scale,
                "width": across / scale,
                "depth": depth / scale,
            })
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], along(row), row["name"]))
    return rows


def along(row):
    return row["x"] if row["edge"] in ("south", "north") else row["y"]


def bus_of(name):
    match = BUS.match(name)
    return (match[1], int(match[2])) if match else (name, None)


def bus_rows(pins):
    """Group the pins by port: edge, layers, count, span along the edge and the bit order."""
    groups = defaultdict(list)
    for pin in pins:
        groups[bus_of(pin["name"])[0]].append(pin)
    rows = []
    for name, members in groups.items():
        bits = [bus_of(pin["name"])[1] for pin in members]
        edges = sorted({pin["edge"] for pin in members}, key=EDGE_ORDER.get)
        positions = [along(pin) for pin in members]
        if None in bits:
            port, order = name, ""
        else:
            port = f"{name}[{max(bits)}:{min(bits)}]"
            placed = sorted(members, key=along)
            ranked = [bus_of(pin["name"])[1] for pin in placed]
            names = [pin["name"] for pin in placed]
            if ranked == sorted(ranked):
                order = "ascending"
            elif ranked == sorted(ranked, reverse=True):
                order = "descending"
            elif names == sorted(names):
                order = "by name"
            else:
                order = "mixed"
        rows.append({
            "port": port,
            "direction": members[0]["direction"],
            "edge": "/".join(edges),
            "layers": " ".join(sorted({pin["layer"] for pin in members})),
            "count": len(members),
            "low": min(positions),
            "high": max(positions),
            "order": order,
        })
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"].split("/")[0]], row["low"]))
    return rows


# -------------------------------------------------------------------- straps
def supply_straps(block):
    """Each supply pin shape: net, layer, centre across the strap, width and extent along it in um."""
    scale = block.getDbUnitsPerMicron()
    straps = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                straps.append({
                    "net": bterm.getName(),
                    "layer": box.getTechLayer().getName(),
                    "vertical": box.getDY() > box.getDX(),
                    "centre": ((box.xMin() + box.xMax()) if box.getDY() > box.getDX() else (box.yMin() + box.yMax())) / 2 / scale,
                    "width": min(box.getDX(), box.getDY()) / scale,
                    "low": (box.yMin() if box.getDY() > box.getDX() else box.xMin()) / scale,
                    "high": (box.yMax() if box.getDY() > box.getDX() else box.xMax()) / scale,
                })
    straps.sort(key=lambda strap: (strap["net"], strap["layer"], strap["centre"]))
    return straps


def strap_pattern(straps):
    """Summarize straps of one net and layer as a regular row, or return None."""
    centres = [strap["centre"] for strap in straps]
    steps = {round(right - left, 3) for left, right in zip(centres, centres[1:])}
    shapes = {(strap["vertical"], round(strap["width"], 3), round(strap["low"], 3), round(strap["high"], 3)) for strap in straps}
    if len(steps) > 1 or len(shapes) > 1:
        return None
    vertical, width, low, high = shapes.pop()
    return {
        "net": straps[0]["net"],
        "layer": straps[0]["layer"],
        "direction": "vertical" if vertical else "horizontal",
        "count": len(straps),
        "first": centres[0],
        "last": centres[-1],
        "pitch": steps.pop() if steps else 0.0,
        "width": width,
        "low": low,
        "high": high,
    }


# -------------------------------------------------------------------- output
def paragraph(text):
    return textwrap.wrap(text, width=79) + [""]


def csv_table(header, widths, rows):
    lines = [".. csv-table::", f"   :header: {', '.join(header)}", f"   :widths: {' '.join(map(str, widths))}", ""]
    lines += [("   " + ", ".join(row)).rstrip() for row in rows]
    return lines + [""]


def write(args, block, pins, straps):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    name = Path(args.output).name
    run = f"run {args.run}" if args.run else "the build"

    lines = [
        ".. " + "=" * 75,
        f".. {name}: pins and supply straps of {block.getName()}",
        ".. " + "=" * 75,
        f".. Generated by scripts/pin_table.py from {args.database}",
        f".. (sha256 {digest(args.database)[:16]}); do not edit.",
        "",
    ]

    buses = bus_rows(pins)
    lines += paragraph(
        f"The ports of the routed ``{block.getName()}`` ({run}) lie on its edges as given in the table below. "
        f"Positions are pin centres in um from the lower-left corner of the {width:.3f} x {height:.3f} um "
        "outline in R0, measured along the edge (y on the west and east edges, x on the south and north edges).")
    lines += csv_table(
        ["Port", "Dir", "Edge", "Layers", "Pins", "From", "To", "Bit order"],
        [22, 8, 8, 10, 7, 10, 10, 12],
        [[f"``{row['port']}``", row["direction"], row["edge"], row["layers"], str(row["count"]),
          f"{row['low']:.3f}", f"{row['high']:.3f}", row["order"]] for row in buses])

    shapes = sorted({(pin["layer"], round(pin["width"], 3), round(pin["depth"], 3)) for pin in pins})
    lines += paragraph(
        "A bus marked by name is placed in the string order of its pin names, and one marked mixed in "
        "neither that nor bit order. The pin shapes are "
        + ", ".join(f"{across:.3f} x {depth:.3f} um on {layer}" for layer, across, depth in shapes)
        + ", given as width along the edge and depth into the block.")
    lines += paragraph(f"Every one of the {len(pins)} signal pins is listed in the table below, in order along each edge.")
    lines += csv_table(
        ["Pin", "Dir", "Edge", "Layer", "x (um)", "y (um)"],
        [30, 10, 10, 10, 20, 20],
        [[f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
         for pin in pins])

    groups = defaultdict(list)
    for strap in straps:
        groups[(strap["net"], strap["layer"])].append(strap)
    patterns = [strap_pattern(members) for members in groups.values()]
    if all(patterns):
        lines += paragraph(
            "The supply pins are straps, listed by net in the table below. Centres count from the west edge "
            "for vertical straps and from the south edge for horizontal ones.")
        lines += csv_table(
            ["Net", "Layer", "Direction", "Straps", "First centre", "Last centre", "Pitch", "Width", "From", "To"],
            [8, 7, 11, 8, 12, 12, 8, 8, 9, 9],
            [[f"``{row['net']}``", row["layer"], row["direction"], str(row["count"]), f"{row['first']:.3f}",
              f"{row['last']:.3f}", f"{row['pitch']:.3f}", f"{row['width']:.3f}", f"{row['low']:.3f}",
              f"{row['high']:.3f}"] for row in patterns])
    else:
        lines += paragraph("The supply pins are the straps listed in the table below.")
        lines += csv_table(
            ["Net", "Layer", "Direction", "Centre", "Width", "From", "To"],
            [10, 10, 14, 14, 12, 14, 14],
            [[f"``{strap['net']}``", strap["layer"], "vertical" if strap["vertical"] else "horizontal",
              f"{strap['centre']:.3f}", f"{strap['width']:.3f}", f"{strap['low']:.3f}", f"{strap['high']:.3f}"]
             for strap in straps])

    Path(args.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_table: {len(pins)} signal pins, {len(straps)} supply straps -> {args.output}")


# ---------------------------------------------------------------------- main
def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="routed database, e.g. build/mlse_top/final.odb")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--run", help="run that built the database, named in the text")
    args = parser.parse_args(argv)

    block = open_block(args.database)
    write(args, block, signal_pins(block), supply_straps(block))


if __name__ == "__main__":
    main(sys.argv[1:])

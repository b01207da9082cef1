#!/usr/bin/env python3
"""Picture of a routed level from its GDS, with macros, regions and power domains outlined."""

import argparse
import fnmatch
import math
import re

import numpy as np
import klayout.db as db
import klayout.lay as lay

# routing layers, lowest first, drawn on a dark background
METAL_COLORS = {
    "M1": (0.35, 0.50, 1.00),
    "M2": (1.00, 0.30, 0.30),
    "M3": (0.30, 0.85, 0.30),
    "M4": (1.00, 0.70, 0.15),
    "M5": (0.80, 0.40, 1.00),
    "M6": (0.20, 0.85, 0.90),
    "M7": (1.00, 0.55, 0.75),
}
BACKGROUND = (0.063, 0.063, 0.078)
BLOCK_GREY = 0.40
SUPPLY_GREY = 0.55

# outline styles: colour, width in pixels, line style (0 solid, 2 dashed)
DIE = (0x808080, 1, 0)
MACRO = (0xf0f0f0, 1, 0)
BLOCK = (0xffffff, 2, 0)
REGION = (0x40e0ff, 2, 2)
DOMAIN = (0xffd21f, 3, 2)
PIN = (0xffffff, 1, 0)
TEXT = (0xe8e8e8, 1, 0)


def hex_color(color):
    red, green, blue = (int(round(255 * value)) for value in color)
    return red << 16 | green << 8 | blue


def read_layer_map(lyt_path):
    """Layer names to (layer, datatype), from the LEF/DEF reader's map in a KLayout technology."""
    text = open(lyt_path).read()
    layers = {}
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", body):
            layers[name] = (int(layer), int(datatype))
    if not layers:
        raise SystemExit(f"{lyt_path}: no layer map")
    return layers


def layer_range(spec):
    first, _, last = spec.partition("-")
    prefix = re.match(r"[A-Za-z]+", first).group(0)
    low = int(first[len(prefix):])
    high = int(last[len(prefix):]) if last else low
    return [f"{prefix}{index}" for index in range(low, high + 1)]


def read_lef_blocks(paths):
    """Sizes in um of the LEF macros of class BLOCK."""
    sizes = {}
    for path in paths:
        name = size = block = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, block = words[1], None, False
            elif name and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if block and size:
                    sizes[name] = size
                name = None
    return sizes


def def_statements(lines):
    """Statements of a DEF section, joined across lines, up to its END line."""
    statement = []
    for line in lines:
        if line.startswith("END "):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


class Floorplan:
    """What a DEF says about a level beyond its wires: die, regions, macros and supply wires, in um."""

    def __init__(self, path, block_masters):
        self.units = 1000.0
        self.die = None
        self.regions = {}
        self.macros = []
        self.supply = {}
        number = r"(-?\d+)"
        point = re.compile(rf"\(\s*{number}\s+{number}\s*\)")
        place = re.compile(rf"\+\s*(?:FIXED|PLACED)\s*\(\s*{number}\s+{number}\s*\)\s*(\w+)")
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)")
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [self.point(x, y) for x, y in point.findall(line)]
                    xs, ys = zip(*corners)
                    self.die = db.DBox(min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "REGIONS":
                    for statement in def_statements(lines):
                        corners = [self.point(x, y) for x, y in point.findall(statement)]
                        self.regions[statement.split()[1]] = [db.DBox(*corners[index], *corners[index + 1])
                                                              for index in range(0, len(corners), 2)]
                elif words[0] == "COMPONENTS":
                    for statement in def_statements(lines):
                        fields = statement.split()
                        found = place.search(statement) if fields[2] in block_masters else None
                        if found:
                            x, y = self.point(found.group(1), found.group(2))
                            self.macros.append((fields[1], fields[2], x, y, found.group(3)))
                elif words[0] == "SPECIALNETS":
                    # Wires of width 0 are vias, which are left out.
                    for line in lines:
                        if line.startswith("END SPECIALNETS"):
                            break
                        found = wire.search(line)
                        if not found or found.group(2) == "0":
                            continue
                        layer, width, x1, y1, x2, y2 = found.groups()
                        x1, y1 = int(x1), int(y1)
                        x2 = x1 if x2 == "*" else int(x2)
                        y2 = y1 if y2 == "*" else int(y2)
                        half = int(width) / 2
                        if x1 == x2:
                            box = db.DBox(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        else:
                            box = db.DBox(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                        self.supply.setdefault(layer, []).append(box * (1 / self.units))
                elif words[0] == "NETS":
                    break
        if self.die is None:
            raise SystemExit(f"{path}: no DIEAREA")

    def point(self, x, y):
        return int(x) / self.units, int(y) / self.units


def placed_box(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def coverage(region, origin, pixel, columns, rows):
    """Share of each pixel that the region covers, rows from the bottom.

    The raster adds up overlapping shapes, and the GDS holds the pins twice
    (on their pin layer and, copied, on the drawn metal), so the region is
    merged first.
    """
    if region.is_empty():
        return np.zeros((rows, columns))
    area = region.merged().rasterize(origin, db.Vector(pixel, pixel), db.Vector(pixel, pixel), columns, rows)
    return np.clip(np.array(area) / float(pixel) ** 2, 0.0, 1.0)


def blend(picture, color, alpha, window=np.s_[:, :]):
    for channel in range(3):
        part = picture[channel][window]
        picture[channel][window] = part * (1.0 - alpha) + color[channel] * alpha


def paste_instance(picture, master_cover, master_box, trans, origin, pixel):
    """Grey content of one block instance, sampled from its master's raster."""
    placed = master_box.transformed(trans)
    rows, columns = picture.shape[1], picture.shape[2]
    x0 = max(0, int((placed.left - origin.x) // pixel))
    x1 = min(columns, int(math.ceil((placed.right - origin.x) / pixel)))
    y0 = max(0, int((placed.bottom - origin.y) // pixel))
    y1 = min(rows, int(math.ceil((placed.top - origin.y) / pixel)))
    if x1 <= x0 or y1 <= y0:
        return
    grid_x, grid_y = np.meshgrid(origin.x + (np.arange(x0, x1) + 0.5) * pixel,
                                 origin.y + (np.arange(y0, y1) + 0.5) * pixel)

    # pixel centres back into the master's frame
    inverse = trans.inverted()
    unit_x = inverse * db.Vector(1000, 0)
    unit_y = inverse * db.Vector(0, 1000)
    shift = inverse * db.Point(0, 0)
    master_x = shift.x + (grid_x * unit_x.x + grid_y * unit_y.x) / 1000.0
    master_y = shift.y + (grid_x * unit_x.y + grid_y * unit_y.y) / 1000.0
    column = np.floor((master_x - master_box.left) / pixel).astype(int)
    row = np.floor((master_y - master_box.bottom) / pixel).astype(int)
    inside = (column >= 0) & (column < master_cover.shape[1]) & (row >= 0) & (row < master_cover.shape[0])
    alpha = np.zeros(grid_x.shape)
    alpha[inside] = master_cover[row[inside], column[inside]]
    blend(picture, (BLOCK_GREY,) * 3, alpha, np.s_[y0:y1, x0:x1])


def edge_pins(cell, pin_layers, margin, frame=None):
    """Pin shapes of a cell that reach its boundary, each with the side that it faces."""
    frame = frame or cell.bbox()
    pins = []
    for layer in pin_layers:
        for polygon in db.Region(cell.begin_shapes_rec(layer)).each():
            box = polygon.bbox()
            if box.right >= frame.right - margin:
                pins.append((box, "east"))
            elif box.left <= frame.left + margin:
                pins.append((box, "west"))
            elif box.top >= frame.top - margin:
                pins.append((box, "north"))
            elif box.bottom <= frame.bottom + margin:
                pins.append((box, "south"))
    return pins


def pin_mark(box, side, length, thickness):
    """A tick out of the boundary, at least one pixel thick."""
    centre = box.center()
    if side in ("east", "west"):
        half = max(box.height() / 2, thickness / 2)
        if side == "east":
            return db.DBox(box.right - thickness, centre.y - half, box.right + length, centre.y + half)
        return db.DBox(box.left - length, centre.y - half, box.left + thickness, centre.y + half)
    half = max(box.width() / 2, thickness / 2)
    if side == "north":
        return db.DBox(centre.x - half, box.top - thickness, centre.x + half, box.top + length)
    return db.DBox(centre.x - half, box.bottom - length, centre.x + half, box.bottom + thickness)


class Overlay:
    """Outlines, marks and texts in um, drawn by a layout view over a raster of the die.

    Lengths given to its methods in pixels are turned into um through the
    picture's scale, so that texts and marks keep their size on any die.
    """

    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("overlay")
        self.scale = scale
        self.layers = {}
        self.legend_entries = []
        self.backdrops = []

    def shapes(self, style, kind):
        key = (style, kind)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0))
        return self.cell.shapes(self.layers[key])

    def box(self, style, box, filled=False):
        self.shapes(style, "fill" if filled else "frame").insert(box)

    def text(self, string, x, y, pixels, vertical=False, halign=0, valign=0):
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = pixels * self.scale
        text.halign = halign
        text.valign = valign
        self.shapes(TEXT, "text").insert(text)

        # a darker patch behind the text, from an estimate of its extent
        width = self.text_width(string, pixels)
        height = pixels * self.scale
        left = -width * halign / 2
        bottom = -height * (2 - valign) / 2
        pad = 3 * self.scale
        extent = db.DBox(left - pad, bottom - pad, left + width + pad, bottom + height + pad)
        self.backdrops.append(extent.transformed(db.DTrans(rotation, db.DVector(x, y))))

    def text_width(self, string, pixels):
        """Width in um of a text in the view's font, near enough for a backdrop or a margin."""
        wide = sum(1 for character in string if character.isupper() or character.isdigit() or character in "_mw")
        return (1.05 * wide + 0.8 * (len(string) - wide)) * pixels * self.scale

    def legend(self, style, label, filled=False, thin=False):
        self.legend_entries.append((style, label, filled, thin))

    def draw_legend(self, left, top):
        """Legend entries downwards from (left, top), and a scale bar below them."""
        line = self.scale
        y = top
        for style, label, filled, thin in self.legend_entries:
            swatch = db.DBox(left, y - 18 * line, left + 28 * line, y)
            if thin:
                swatch = db.DBox(left, y - 11 * line, left + 28 * line, y - 7 * line)
            self.box(style, swatch, filled)
            self.text(label, left + 38 * line, y - 9 * line, 16, valign=1)
            y -= 28 * line

        # scale bar of a round length near 100 pixels
        length = 10 ** math.floor(math.log10(100 * line))
        for factor in (1, 2, 5):
            if length * factor <= 120 * line:
                bar = length * factor
        y -= 12 * line
        self.box(TEXT, db.DBox(left, y - 4 * line, left + bar, y), filled=True)
        self.text(f"{bar:g} um", left, y - 10 * line, 16, valign=0)
        widest = max([self.text_width(label, 16) for _, label, _, _ in self.legend_entries] + [100 * line])
        return left + 58 * line + widest

    def render(self, path, picture, origin, pixel_um, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#%06x" % hex_color(BACKGROUND))
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#%06x" % TEXT[0])
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Every text takes the view's text colour. A text layer also draws a
        # dot at each text's origin in its frame colour, so that frame is
        # given the background's colour.
        for ((color, width, line_style), kind), index in self.layers.items():
            properties = lay.LayerProperties()
            properties.source = f"{index + 1}/0@1"
            properties.frame_color = hex_color(BACKGROUND) if kind == "text" else color
            properties.fill_color = hex_color(BACKGROUND) if kind == "text" else color
            properties.dither_pattern = 0 if kind == "fill" else 1
            properties.width = width
            properties.line_style = line_style if kind == "frame" else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        rows, columns = picture.shape[1], picture.shape[2]
        for box in self.backdrops:
            x0 = max(0, int((box.left - origin.x) / pixel_um))
            x1 = min(columns, int(math.ceil((box.right - origin.x) / pixel_um)))
            y0 = max(0, int((box.bottom - origin.y) / pixel_um))
            y1 = min(rows, int(math.ceil((box.top - origin.y) / pixel_um)))
            if x1 > x0 and y1 > y0:
                blend(picture, BACKGROUND, 0.7, np.s_[y0:y1, x0:x1])
        channels = [picture[channel].ravel().tolist() for channel in range(3)]
        view.insert_image(lay.Image(columns, rows, db.DCplxTrans(pixel_um, 0, False, db.DVector(origin.x, origin.y)),
                                    *channels))

        width = int(round(frame.width() / pixel_um))
        height = int(round(frame.height() / pixel_um))
        view.zoom_box(frame)
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
        return width, height


def draw_floorplan(overlay, floorplan, block_sizes, domains, sram_pattern):
    """Die, macros, placement regions and power domains, with their labels and legend entries.

    SRAMs are many and small, so they get an outline without a label.
    """
    line = overlay.scale
    overlay.box(DIE, floorplan.die)
    srams = 0
    for name, master, x, y, orientation in floorplan.macros:
        box = placed_box(block_sizes[master], x, y, orientation)
        if fnmatch.fnmatchcase(master, sram_pattern):
            overlay.box(MACRO, box)
            srams += 1
        else:
            overlay.box(BLOCK, box)
            overlay.text(name, box.center().x, box.center().y, 22, halign=1, valign=1)
    if srams:
        overlay.legend(MACRO, f"SRAM macros ({srams})")

    # A region too narrow for its label gets it across its upper part, clear
    # of the labels at the middle of the blocks beside it.
    for name, boxes in floorplan.regions.items():
        style = DOMAIN if name in domains else REGION
        for box in boxes:
            overlay.box(style, box)
        box = boxes[0]
        if name in domains:
            overlay.text(name, box.left + 6 * line, box.top - 6 * line, 14)
            overlay.text(f"({domains[name]})", box.left + 6 * line, box.top - 24 * line, 14)
        elif box.width() < overlay.text_width(name, 14) + 12 * line:
            overlay.text(name, box.center().x, box.bottom + 0.75 * box.height(), 12, halign=1, valign=1)
        else:
            overlay.text(name, box.left + 6 * line, box.top - 6 * line, 14)
    if any(name not in domains for name in floorplan.regions):
        overlay.legend(REGION, "placement regions")
    if domains:
        overlay.legend(DOMAIN, "power domain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="final GDS of the level")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF: die, regions, macro placements and supply wires")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros, for their outlines")
    parser.add_argument("--layers", default="M1-M7", help="signal layers drawn, such as M2-M7")
    parser.add_argument("--power-domain", action="append", default=[], metavar="REGION=SUPPLY",
                        help="a DEF region that is a power domain, with its supply")
    parser.add_argument("--sram", default="fakeregfile_*", help="pattern of the SRAM macros' names")
    parser.add_argument("--title", help="title line")
    parser.add_argument("--size", type=int, default=900, help="longer side of the die in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layer_map = read_layer_map(args.lyt)
    block_sizes = read_lef_blocks(args.lef)
    floorplan = Floorplan(args.def_file, set(block_sizes))
    die = floorplan.die
    domains = dict(entry.split("=", 1) for entry in args.power_domain)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def layer_index(name):
        return layout.find_layer(*layer_map[name]) if name in layer_map else None

    # pixel grid over the die, in database units
    die_dbu = die.to_itype(dbu)
    pixel = int(math.ceil(max(die_dbu.width(), die_dbu.height()) / args.size))
    pixel_um = pixel * dbu
    columns = int(math.ceil(die_dbu.width() / pixel))
    rows = int(math.ceil(die_dbu.height() / pixel))
    origin = die_dbu.p1
    picture = np.empty((3, rows, columns))
    for channel in range(3):
        picture[channel] = BACKGROUND[channel]

    # Blocks with a layout of their own go in grey, under the level's own
    # wires. The SRAMs are empty abstracts and get their outline only.
    metals = layer_range(args.layers)
    blocks = {}
    block_legend = []
    for name in block_sizes:
        if layout.has_cell(name) and not layout.cell(name).bbox().empty():
            blocks[name] = layout.cell(name).cell_index()
    for index in blocks.values():
        master = layout.cell(index)
        master_box = master.bbox()
        master_columns = int(math.ceil(master_box.width() / pixel))
        master_rows = int(math.ceil(master_box.height() / pixel))
        merged = np.zeros((master_rows, master_columns))
        for name in metals:
            layer = layer_index(name)
            if layer is not None:
                region = db.Region(master.begin_shapes_rec(layer))
                merged = np.maximum(merged, coverage(region, master_box.p1, pixel, master_columns, master_rows))
        placed = [instance for instance in top.each_inst() if instance.cell_index == index]
        for instance in placed:
            paste_instance(picture, merged, master_box, instance.cplx_trans, origin, pixel)
        block_legend.append(f"{master.name} ({len(placed)}), in grey")

    # The supply wires of the signal layers go in as one dim grey, and the
    # signal wires in colour, lowest layer first. The GDS does not tell the
    # two apart, so the DEF's special wires are taken off each layer. The via
    # stacks under the straps are not in the DEF's wires, so a shape that lies
    # wholly under a strap of a higher drawn layer counts as supply too, and
    # that misplaces at most a short signal segment under a strap.
    overlay = Overlay(pixel_um)
    line = pixel_um
    supply = np.zeros((rows, columns))
    signal = {}
    straps_above = db.Region()
    for name in reversed(metals):
        layer = layer_index(name)
        if layer is None:
            continue
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_cells(list(blocks.values()))
        region = db.Region(shapes)
        special = db.Region([box.to_itype(dbu) for box in floorplan.supply.get(name, [])])
        if region.is_empty():
            straps_above += special
            continue
        total = coverage(region, origin, pixel, columns, rows)
        stacks = region.inside(straps_above) if not straps_above.is_empty() else db.Region()
        power = coverage(special, origin, pixel, columns, rows) + coverage(stacks, origin, pixel, columns, rows)
        power = np.minimum(power, total)
        supply = np.maximum(supply, power)
        signal[name] = total - power
        straps_above += special
    signal = {name: signal[name] for name in metals if name in signal}
    for label in block_legend:
        overlay.legend((hex_color((BLOCK_GREY,) * 3), 1, 0), label, filled=True)
    if supply.any():
        blend(picture, (SUPPLY_GREY,) * 3, np.clip(1.2 * supply, 0.0, 0.6))
        overlay.legend((hex_color((SUPPLY_GREY,) * 3), 1, 0), "supply wires", filled=True)
    for name, cover in signal.items():
        color = METAL_COLORS.get(name, (0.8, 0.8, 0.8))
        blend(picture, color, np.clip(1.6 * cover, 0.0, 0.85))
        overlay.legend((hex_color(color), 1, 0), name, filled=True)
    drawn = list(signal)

    # the level's pins outside its edge, the blocks' pins outside theirs
    pin_layers = [layer_index(f"{name}.PIN") for name in metals if layer_index(f"{name}.PIN") is not None]
    pins = edge_pins(top, pin_layers, 2, die_dbu)
    for box, side in pins:
        overlay.box(PIN, pin_mark(box.to_dtype(dbu), side, 8 * line, line), filled=True)
    for index in blocks.values():
        block_pins = edge_pins(layout.cell(index), pin_layers, 2)
        master_box = layout.cell(index).dbbox()
        for instance in top.each_inst():
            if instance.cell_index != index:
                continue
            placed_block = master_box.transformed(instance.dcplx_trans)
            for box, _ in block_pins:
                placed = box.to_dtype(dbu).transformed(instance.dcplx_trans)
                distances = {"east": placed_block.right - placed.right, "west": placed.left - placed_block.left,
                             "north": placed_block.top - placed.top, "south": placed.bottom - placed_block.bottom}
                overlay.box(PIN, pin_mark(placed, min(distances, key=distances.get), 4 * line, line), filled=True)
    overlay.legend(PIN, f"pins ({len(pins)})" if pins else "pins", filled=True, thin=True)

    draw_floorplan(overlay, floorplan, block_sizes, domains, args.sram)

    empty = [name for name in metals if name not in signal]
    title = args.title or f"{top.name}, routed: {drawn[0]} to {drawn[-1]}"
    if empty:
        title += f" ({', '.join(empty)} {'is' if len(empty) == 1 else 'are'} empty)"
    overlay.text(title, die.left, die.top + 26 * line, 24, valign=1)
    right = overlay.draw_legend(die.right + 40 * line, die.top)
    frame = db.DBox(die.left - 20 * line, die.bottom - 20 * line, right, die.top + 50 * line)
    width, height = overlay.render(args.output, picture, origin.to_dtype(dbu), pixel_um, frame)
    sides = ", ".join(sorted({side for _, side in pins}))
    print(f"{args.output}: {width} x {height} px, {pixel_um * 1000:.0f} nm a pixel, layers {' '.join(drawn)}, "
          f"{len(pins)} pins ({sides}), {len(floorplan.macros)} macros, {len(floorplan.regions)} regions")


if __name__ == "__main__":
    main()

"""Draw the routed top level's floorplan as a PNG for the README."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path
from xml.sax.saxutils import escape

PARTITIONS = "u_chan0 u_chan1 u_chan2 u_chan3"
OPENROAD = os.environ.get("OPENROAD", "openroad")
CONVERT = os.environ.get("CONVERT", "convert")
SHAPES = Path(__file__).with_name("floorplan_shapes.py")

WIDTH = 1800
MARGIN = 24
PIN_LENGTH = 16
BIN = 6
LEGEND_ROW = 20
FONT = "DejaVu Sans"

BACKGROUND = "#ffffff"
DIE = "#fbfbf8"
FRAME = "#303030"
PARTITION = "#ecebe4"
SRAM = "#e0b040"
SRAM_FRAME = "#7a5a10"
CELLS = (0x0b, 0x5d, 0x57)

# pin interfaces: label, colour, tick length in px, name pattern; the first match wins; drawn in this order
INTERFACES = [
    ("VDD, VSS stripe ends (TopMetal1)", "#b8b8b8", 5, r"V(DD|SS)$"),
    ("supply taps VDD_tapN, VSS_tapN (TopMetal2)", "#000000", PIN_LENGTH, r"V(DD|SS)_tap\d+$"),
    ("DFI dfi0_ to dfi3_", "#1f78b4", 10, r"dfi\d_"),
    ("AXI4 axi_", "#e31a1c", 10, r"axi_"),
    ("AXI-Lite axil_, irq", "#33a02c", 10, r"axil_|irq$"),
    ("scan, test_mode", "#6a3d9a", 10, r"scan_|test_mode$"),
    ("clk, rst_n, cfg_clk, cfg_rst_n", "#ff7f00", 10, r"(cfg_)?(clk|rst_n)$"),
    ("other pins", "#8c8c8c", 10, r""),
]


def fail(text):
    print(f"FAIL floorplan picture: {text}", file=sys.stderr)
    sys.exit(1)


def read_shapes(top, partition, partitions, folder):
    path = Path(folder) / "shapes.json"
    command = [OPENROAD, "-no_init", "-no_splash", "-exit", "-python", str(SHAPES), top, partition, partitions, str(path)]
    try:
        run = subprocess.run(command)
    except OSError as error:
        fail(f"can't run {OPENROAD}: {error}")
    if run.returncode < 0:
        fail(f"reading the databases failed, {OPENROAD} died of signal {-run.returncode}")
    if run.returncode != 0 or not path.is_file():
        fail(f"reading the databases failed, {OPENROAD} exited {run.returncode}")
    return json.loads(path.read_text())


def blend(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    return "#" + "".join(f"{round(255 + (ink - 255) * fraction):02x}" for ink in CELLS)


class Picture:
    def __init__(self, die):
        self.die = die
        self.scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
        self.left = MARGIN
        self.bottom = PIN_LENGTH + 6 + round((die[3] - die[1]) * self.scale)
        self.height = self.bottom + PIN_LENGTH + 2 * LEGEND_ROW + 6
        self.items = []

    def x(self, microns):
        return self.left + (microns - self.die[0]) * self.scale

    def y(self, microns):
        return self.bottom - (microns - self.die[1]) * self.scale

    def rect(self, left, top, width, height, colour):
        self.items.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{width:.2f}" height="{height:.2f}" fill="{colour}"/>')

    def box(self, box, colour):
        self.rect(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale, colour)

    def frame(self, box, colour, line):
        left, right, top, bottom = self.x(box[0]), self.x(box[2]), self.y(box[3]), self.y(box[1])
        self.rect(left, top, right - left, line, colour)
        self.rect(left, bottom - line, right - left, line, colour)
        self.rect(left, top, line, bottom - top, colour)
        self.rect(right - line, top, line, bottom - top, colour)

    def text(self, left, baseline, words, size=13, anchor="start", weight="normal", colour="#202020"):
        self.items.append(f'<text x="{left:.2f}" y="{baseline:.2f}" font-family="{FONT}" font-size="{size}" '
                          f'font-weight="{weight}" text-anchor="{anchor}" fill="{colour}">{escape(words)}</text>')

    def svg(self):
        # MSVG, ImageMagick's own renderer, drops most strokes: frames are filled boxes
        return "\n".join([f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{self.height}" '
                          f'viewBox="0 0 {WIDTH} {self.height}">',
                          f'<rect x="0" y="0" width="{WIDTH}" height="{self.height}" fill="{BACKGROUND}"/>',
                          *self.items, "</svg>", ""])


def draw_cells(picture, cells):
    side = BIN / picture.scale
    areas = {}
    for x_min, y_min, x_max, y_max in cells:
        left, right = (x_min - picture.die[0]) / side, (x_max - picture.die[0]) / side
        low, high = (y_min - picture.die[1]) / side, (y_max - picture.die[1]) / side

        # a cell's area shared among the squares it overlaps
        for column in range(int(left), int(right) + 1):
            width = min(right, column + 1) - max(left, column)
            for row in range(int(low), int(high) + 1):
                height = min(high, row + 1) - max(low, row)
                if width > 0 and height > 0:
                    areas[column, row] = areas.get((column, row), 0.0) + width * height
    for (column, row), area in areas.items():
        picture.rect(picture.left + column * BIN, picture.bottom - (row + 1) * BIN, BIN, BIN, blend(area))
    return side


def draw_blocks(picture, shapes):
    # die, top cells, partitions
    picture.box(shapes["die"], DIE)
    bin_microns = draw_cells(picture, shapes["cells"])
    picture.frame(shapes["die"], FRAME, 1)
    for partition in shapes["partitions"]:
        picture.box(partition["box"], PARTITION)
        picture.frame(partition["box"], FRAME, 2)

    # SRAMs, labelled with their queue and words x bits
    for macro in shapes["macros"]:
        picture.box(macro["box"], SRAM)
        picture.frame(macro["box"], SRAM_FRAME, 1.5)
        queue = macro["name"].split(".")[0].removeprefix("u_")
        size = re.search(r"\d+x\d+", macro["master"])
        x_min, y_min, x_max, y_max = macro["box"]
        picture.text(picture.x((x_min + x_max) / 2), picture.y((y_min + y_max) / 2) + 4,
                     f"{queue} {size.group(0) if size else macro['master']}", size=11, anchor="middle", colour="#3a2a00")

    # partition labels, low in the partition
    for partition in shapes["partitions"]:
        x_min, y_min, x_max, y_max = partition["box"]
        middle, baseline = picture.x((x_min + x_max) / 2), picture.y(y_min + (y_max - y_min) * 0.22)
        picture.text(middle, baseline, partition["name"], size=26, anchor="middle", weight="bold")
        picture.text(middle, baseline + 20, f"{shapes['partition']}, {partition['orient']}",
                     size=13, anchor="middle", colour="#505050")
    return bin_microns


def interface(name):
    return next(index for index, (*_, pattern) in enumerate(INTERFACES) if re.match(pattern, name))


def draw_pins(picture, pins):
    die = picture.die
    groups = [[] for _ in INTERFACES]
    for pin in pins:
        groups[interface(pin["name"])].append(pin)

    # a tick outward from the nearest edge, at least 1.5 px wide
    for (_, colour, length, _), group in zip(INTERFACES, groups):
        for pin in group:
            x_min, y_min, x_max, y_max = pin["box"]
            distances = [y_min - die[1], die[3] - y_max, x_min - die[0], die[2] - x_max]
            edge = distances.index(min(distances))
            if edge < 2:
                middle, span = picture.x((x_min + x_max) / 2), max((x_max - x_min) * picture.scale, 1.5)
                top = picture.bottom if edge == 0 else picture.y(die[3]) - length
                picture.rect(middle - span / 2, top, span, length, colour)
            else:
                middle, span = picture.y((y_min + y_max) / 2), max((y_max - y_min) * picture.scale, 1.5)
                left = picture.x(die[0]) - length if edge == 2 else picture.x(die[2])
                picture.rect(left, middle - span / 2, length, span, colour)
    return [(label, colour) for (label, colour, *_), group in zip(INTERFACES, groups) if group]


def draw_legend(picture, shapes, interfaces, bin_microns):
    def swatch(left, baseline, colour, label, frame=None):
        if frame:
            picture.rect(left, baseline - 11, 22, 12, frame)
            picture.rect(left + 1.5, baseline - 9.5, 19, 9, colour)
        else:
            picture.rect(left, baseline - 11, 22, 12, colour)
        picture.text(left + 28, baseline, label)

        # DejaVu Sans at 13 px runs about 7.4 px a character
        return left + 28 + 7.4 * len(label) + 26

    # first row: blocks, cell density and the title
    baseline = picture.bottom + PIN_LENGTH + LEGEND_ROW - 2
    left = swatch(MARGIN, baseline, PARTITION, f"partition {shapes['partition']}", FRAME)
    left = swatch(left, baseline, SRAM, "SRAM macro", SRAM_FRAME)
    for step in range(11):
        picture.rect(left + step * 6, baseline - 11, 6, 12, blend(step / 10))
    picture.text(left + 72, baseline, f"top's standard cells, share of each {bin_microns:.0f} um square, 0 to 100%")
    width, height = shapes["die"][2] - shapes["die"][0], shapes["die"][3] - shapes["die"][1]
    picture.text(WIDTH - MARGIN, baseline, f"{shapes['top']} routed, die {width:,.2f} x {height:,.2f} um", anchor="end")

    # second row: pins by interface
    baseline += LEGEND_ROW
    left = MARGIN
    for label, colour in interfaces:
        left = swatch(left, baseline, colour, label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the routed top level's database, 6_final.odb")
    parser.add_argument("partition", help="the partition's database, 6_final.odb")
    parser.add_argument("picture", help="the PNG to write")
    parser.add_argument("--partitions", default=PARTITIONS, help="the partitions' instance names")
    args = parser.parse_args()
    for path in (args.top, args.partition):
        if not Path(path).is_file():
            fail(f"no database {path}")

    with tempfile.TemporaryDirectory() as folder:
        shapes = read_shapes(args.top, args.partition, args.partitions, folder)

        # blocks, pins, legend
        picture = Picture(shapes["die"])
        bin_microns = draw_blocks(picture, shapes)
        interfaces = draw_pins(picture, shapes["pins"])
        draw_legend(picture, shapes, interfaces, bin_microns)

        # SVG to PNG, without date chunks so a rerun gives the same file
        svg = Path(folder) / "floorplan.svg"
        svg.write_text(picture.svg())
        Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
        run = subprocess.run([CONVERT, str(svg), "-alpha", "off", "-depth", "8",
                              "-define", "png:exclude-chunks=date,time", args.picture])
        if run.returncode != 0:
            fail(f"{CONVERT} exited {run.returncode}")
    print(f"wrote {args.picture}, {WIDTH} x {picture.height} px: {len(shapes['partitions'])} partitions, "
          f"{len(shapes['macros'])} SRAMs, {len(shapes['cells'])} top cells, {len(shapes['pins'])} pin shapes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock net picture of a routed level"""

import argparse
import re
import subprocess
import sys

import numpy

# Net kinds by name, tried in this order. The delay chains go first because their names also begin like the
# branch, leaf and slice nets they sit in front of, and every clock net that matches none is taken as a leaf tree.
KINDS = [
    ("delay chains", re.compile(r"^(clock_\w*delay|slice_clock_eco)")),
    ("mgmt_clk tree", re.compile(r"mgmt_clk")),
    ("trunk", re.compile(r"^(clk|clock_trunk_\w+)$")),
    ("legs", re.compile(r"^clock_leg_")),
    ("branches", re.compile(r"^clock_branch_")),
    ("slice feeds", re.compile(r"^clock_slice_u")),
    ("leaf trees", re.compile(r"")),
]

# colour and width in pixels, in legend order
STYLES = {
    "trunk": ((210, 20, 20), 4),
    "legs": ((110, 40, 180), 4),
    "branches": ((140, 86, 75), 4),
    "slice feeds": ((0, 150, 70), 4),
    "delay chains": ((245, 150, 0), 3),
    "leaf trees": ((125, 170, 230), 1),
    "mgmt_clk tree": ((215, 95, 180), 1),
}
DRAW_ORDER = ["leaf trees", "mgmt_clk tree", "slice feeds", "branches", "legs", "trunk", "delay chains"]

WHITE = (255, 255, 255)
BLOCK_FILL = (222, 222, 222)
BLOCK_EDGE = (150, 150, 150)
DIE_EDGE = (0, 0, 0)
FONT = "DejaVu-Sans"


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind


def read_def(path, block_size):
    # Return the die, the named block outlines and the wire segments of every clock net with its kind.
    die = None
    blocks = []
    segments = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "COMPONENTS" and block_size:
                found = re.match(r"- (\S+) qm_slice .*\( (-?\d+) (-?\d+) \) (\w+)", joined)
                if found:
                    name, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
                    width, height = block_size if orient in ("N", "S", "FN", "FS") else block_size[::-1]
                    blocks.append((name, (x, y, x + width, y + height)))
            elif section == "NETS" and "+ USE CLOCK" in joined and "ROUTED" in joined:
                kind = kind_of(joined.split()[1])
                for piece in re.split(r"\+ ROUTED|NEW", joined)[1:]:
                    points = []
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    for first, second in zip(points, points[1:]):
                        if first != second:
                            segments.append((kind, first, second))
    if die is None or not segments:
        raise ValueError(f"{path} holds no die area or no routed clock net")
    return die, blocks, segments


class Canvas:
    def __init__(self, die, width, margin, legend_height):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.die_height = round((die[3] - die[1]) * self.scale)
        self.width = width
        self.height = self.die_height + 2 * margin + legend_height
        self.pixels = numpy.full((self.height, width, 3), WHITE, dtype=numpy.uint8)

    def place(self, xy):
        # Return the pixel column and row of a DEF point, with y growing downwards.
        column = self.margin + (xy[0] - self.die[0]) * self.scale
        row = self.margin + self.die_height - (xy[1] - self.die[1]) * self.scale
        return column, row

    def fill(self, left, top, right, bottom, colour):
        left, top = max(int(round(left)), 0), max(int(round(top)), 0)
        right, bottom = min(int(round(right)), self.width), min(int(round(bottom)), self.height)
        if right > left and bottom > top:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def box(self, corner, far_corner):
        # Return the pixel box of two DEF corners as left, top, right, bottom.
        (x0, y0), (x1, y1) = self.place(corner), self.place(far_corner)
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def line(self, first, second, colour, width):
        (x0, y0), (x1, y1) = self.place(first), self.place(second)
        half = width / 2.0 - 0.5
        if x0 == x1 or y0 == y1:
            self.fill(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half + 1, max(y0, y1) + half + 1, colour)
            return

        # Stamp a line that is neither level nor upright every half pixel.
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * 2) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.fill(x - half, y - half, x + half + 1, y + half + 1, colour)

    def ppm(self):
        return f"P6 {self.width} {self.height} 255\n".encode() + self.pixels.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline of each qm_slice instance in um")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    size = [round(value * args.units) for value in args.block_size] if args.block_size else None
    print(f"clock_picture: reading {args.def_file}")
    try:
        die, blocks, segments = read_def(args.def_file, size)
    except (OSError, ValueError) as error:
        print(f"clock_picture: FAIL {error}")
        return 1
    canvas = Canvas(die, args.width, margin=12, legend_height=30)

    # Fill the block outlines and mark their names.
    labels = []
    for name, outline in blocks:
        left, top, right, bottom = canvas.box(outline[:2], outline[2:])
        canvas.fill(left, top, right, bottom, BLOCK_FILL)
        canvas.frame(left, top, right, bottom, BLOCK_EDGE)
        labels.append((left + 6, top + 18, name))

    # Draw the nets, the heavy ones last.
    counts = dict.fromkeys(STYLES, 0)
    for kind in DRAW_ORDER:
        colour, width = STYLES[kind]
        for what, first, second in segments:
            if what == kind:
                canvas.line(first, second, colour, width)
                counts[kind] += 1
    canvas.frame(*canvas.box(die[:2], die[2:]), DIE_EDGE)

    # Lay the legend out in one row under the die.
    row = canvas.margin + canvas.die_height + 10
    step = (args.width - 2 * canvas.margin) // len(STYLES)
    for index, (kind, (colour, _)) in enumerate(STYLES.items()):
        left = canvas.margin + index * step
        canvas.fill(left, row + 4, left + 22, row + 10, colour)
        labels.append((left + 28, row + 13, kind))

    # Write the names with ImageMagick, which takes the raw picture on its input. The text goes in without
    # antialiasing, so that the picture keeps to its eleven colours and the Makefile's 16-colour palette changes none.
    command = ["convert", "ppm:-", "+antialias", "-font", FONT, "-pointsize", "13", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{round(x)}+{round(y)}", text]
    subprocess.run(command + [args.out], input=canvas.ppm(), check=True)
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in STYLES)
    print(f"clock_picture: {len(blocks)} blocks and {sum(counts.values())} clock segments drawn to {args.out}: "
          f"{summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import math

import klayout.db as kdb
import klayout.lay as klay

# Hershey sans font of the layout viewer, whose strokes are a pixel wide at any size
FONT = 2
CHARACTER_WIDTH = 0.93

CELL = 0x9fb3cf
CELL_EDGE = 0x7d93b3
CORE = 0xf4f4f4
MACRO = (0xfbefd5, 0xa0522d)
PARTITION = (0xe3efd9, 0x2e6b30)
METAL = {
    "M1": 0xe4e4f0, "M2": 0xcfe0f0, "M3": 0xd6e8c8, "M4": 0xf8d9c2, "M5": 0xe2d4ef,
    "M6": 0xf6d2df, "M7": 0xc9ebe5, "M8": 0xece1b6, "M9": 0xdcdcdc,
}


# boxes and labels in microns, drawn by the layout viewer to a PNG of a given width
class Canvas:
    def __init__(self, extent, width):
        self.extent = extent
        self.width = width
        self.micron = extent.width() / width
        self.height = math.ceil(extent.height() / self.micron)
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def pixels(self, count):
        return count * self.micron

    # Layers are drawn in the order they are made, so a later one covers an earlier one.
    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return index

    # The viewer marks a text's origin with a dot in the frame colour, which is hidden here.
    def text_layer(self):
        return self.layer(0x000000, 0xffffff)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    # outlines are four thin boxes, since the viewer's hollow fill pattern does not come out hollow here
    def outline(self, layer, x0, y0, x1, y1, width=1):
        line = self.pixels(width)
        self.box(layer, x0, y0, x1, y0 + line)
        self.box(layer, x0, y1 - line, x1, y1)
        self.box(layer, x0, y0, x0 + line, y1)
        self.box(layer, x1 - line, y0, x1, y1)

    def text_width(self, string, size):
        return self.pixels(size) * CHARACTER_WIDTH * len(string)

    # a label is written three times a pixel apart, which makes the thin strokes readable
    def text(self, layer, string, x, y, size, halign="left", valign="bottom", rotate=False):
        height = self.pixels(size)
        align = {"left": kdb.Text.HAlignLeft, "center": kdb.Text.HAlignCenter, "right": kdb.Text.HAlignRight}[halign]
        vertical = {"bottom": kdb.Text.VAlignBottom, "center": kdb.Text.VAlignCenter, "top": kdb.Text.VAlignTop}[valign]
        step = self.pixels(0.5)
        for dx, dy in ((0, 0), (step, 0), (0, step)):
            place = kdb.DTrans(kdb.DTrans.R90 if rotate else kdb.DTrans.R0, kdb.DVector(x + dx, y + dy))
            shape = kdb.DText(string, place, height, FONT)
            shape.halign = align
            shape.valign = vertical
            self.cell.shapes(layer).insert(shape)

    def save(self, path, background="#ffffff", text="#000000"):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", background)
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", text)
        for index, fill, frame, width in self.styles:
            info = self.layout.get_info(index)
            style = klay.LayerPropertiesNode()
            style.source = f"{info.layer}/{info.datatype}@1"
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = 0
            style.width = width
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        view.save_image_with_options(str(path), self.width, self.height, 0, 2, 0, self.extent, False)

    # name over detail in the middle of an outline, turned when only a tall narrow box holds it
    def label(self, background, text, area, name, detail, size):
        x0, y0, x1, y1 = area
        across = x1 - x0
        up = y1 - y0
        small = size * 0.7
        pad = self.pixels(4)

        def fits(width, height, scale):
            return (max(self.text_width(name, size * scale), self.text_width(detail, small * scale)) + 2 * pad <= width
                    and self.pixels((size + small) * scale * 1.4) + 2 * pad <= height)

        rotate = False
        scale = 1.0
        while scale > 0.6 and not fits(across, up, scale):
            if fits(up, across, scale):
                rotate = True
                break
            scale -= 0.1
        big = size * scale
        little = small * scale
        wide = max(self.text_width(name, big), self.text_width(detail, little)) + 2 * pad
        tall = self.pixels((big + little) * 1.4) + 2 * pad
        middle_x = (x0 + x1) / 2
        middle_y = (y0 + y1) / 2
        gap = self.pixels(big * 0.2)
        if background is not None and rotate:
            self.box(background, middle_x - tall / 2, middle_y - wide / 2, middle_x + tall / 2, middle_y + wide / 2)
        elif background is not None:
            self.box(background, middle_x - wide / 2, middle_y - tall / 2, middle_x + wide / 2, middle_y + tall / 2)
        if rotate:
            self.text(text, name, middle_x - gap, middle_y, big, "center", "bottom", rotate=True)
            self.text(text, detail, middle_x + gap, middle_y, little, "center", "top", rotate=True)
        else:
            self.text(text, name, middle_x, middle_y + gap, big, "center", "bottom")
            self.text(text, detail, middle_x, middle_y - gap, little, "center", "top")


def extent(x0, y0, x1, y1):
    return kdb.DBox(x0, y0, x1, y1)


# two lines, shrunk to the image width when long
def draw_titles(canvas, die, title, top):
    text = canvas.text_layer()
    room = canvas.extent.right - die[0] - canvas.pixels(10)
    for line, size, drop in ((title[0], 26, 10), (title[1], 18, 52)):
        size = min(size, room / canvas.text_width(line, 1))
        canvas.text(text, line, die[0], top - canvas.pixels(drop), size, valign="top")


# die, core and block outlines with the blocks' names, for one panel or several
def draw_blocks(canvas, panels, size, background=True):
    die_layer = canvas.layer(0x000000)
    core_layer = canvas.layer(0x808080)
    frames = {"macro": canvas.layer(MACRO[1]), "partition": canvas.layer(PARTITION[1])}
    backing = canvas.layer(0xffffff) if background else None
    text = canvas.text_layer()
    for die, core, found in panels:
        canvas.outline(die_layer, *die, 2)
        canvas.outline(core_layer, *core, 1)
        for area, name, detail, kind in found:
            canvas.outline(frames[kind], *area, 3)
            canvas.label(backing, text, area, name, detail, size)


def draw_legend(canvas, die, keys):
    y = die[1] - canvas.pixels(24)
    x = draw_length_scale(canvas, die, y)
    text = canvas.text_layer()
    swatch = canvas.pixels(16)
    for name, fill, edge in keys:
        layer = canvas.layer(fill, edge, 2)
        canvas.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(text, name, x + swatch + canvas.pixels(6), y, 16, valign="center")
        x += swatch + canvas.text_width(name, 16) + canvas.pixels(30)


def draw_length_scale(canvas, die, y):
    wanted = (die[2] - die[0]) / 8
    length = max(step * 10 ** exponent for exponent in range(-1, 4) for step in (1, 2, 5) if step * 10 ** exponent <= wanted)
    bar = canvas.layer(0x000000)
    x = die[0]
    canvas.box(bar, x, y - canvas.pixels(2), x + length, y + canvas.pixels(2))
    canvas.box(bar, x, y - canvas.pixels(7), x + canvas.pixels(2), y + canvas.pixels(7))
    canvas.box(bar, x + length - canvas.pixels(2), y - canvas.pixels(7), x + length, y + canvas.pixels(7))
    label = f"{length:g} um"
    canvas.text(canvas.text_layer(), label, x + length + canvas.pixels(8), y, 16, valign="center")
    return x + length + canvas.text_width(label, 16) + canvas.pixels(50)

# Used by floorplan_image.py and trunk_image.py, in openroad's Python
import struct

import klayout.db as kdb
import klayout.lay as klay

# KLayout's own fonts are a fixed-size bitmap one and an upper-case stroke one, neither readable
# for instance names at 1600 px, so the text is drawn as polygons from a TrueType font
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
DBU = 0.001
CURVE_STEPS = 4


# FONT
class Font:
    def __init__(self, path):
        data = open(path, "rb").read()
        self.data = data
        self.tables = {}
        for index in range(struct.unpack_from(">H", data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            self.tables[tag.decode()] = offset
        head = self.tables["head"]
        self.em = struct.unpack_from(">H", data, head + 18)[0]
        self.long_offsets = struct.unpack_from(">h", data, head + 50)[0] == 1
        self.metrics = struct.unpack_from(">H", data, self.tables["hhea"] + 34)[0]
        self.glyphs = self.character_map()
        self.shapes = {}

    # Format 4 subtable of the Windows Unicode map, printable ASCII only
    def character_map(self):
        data, base = self.data, self.tables["cmap"]
        for index in range(struct.unpack_from(">H", data, base + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, base + 4 + 8 * index)
            if (platform, encoding) == (3, 1):
                break
        table = base + offset
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = table + 14
        starts = ends + 2 * segments + 2
        deltas = starts + 2 * segments
        ranges = deltas + 2 * segments
        mapping = {}
        for segment in range(segments):
            end = struct.unpack_from(">H", data, ends + 2 * segment)[0]
            start = struct.unpack_from(">H", data, starts + 2 * segment)[0]
            delta = struct.unpack_from(">h", data, deltas + 2 * segment)[0]
            range_offset = struct.unpack_from(">H", data, ranges + 2 * segment)[0]
            for code in range(max(start, 32), min(end, 126) + 1):
                if range_offset:
                    at = ranges + 2 * segment + range_offset + 2 * (code - start)
                    glyph = struct.unpack_from(">H", data, at)[0]
                    glyph = (glyph + delta) & 0xFFFF if glyph else 0
                else:
                    glyph = (code + delta) & 0xFFFF
                mapping[chr(code)] = glyph
        return mapping

    def advance(self, glyph):
        return struct.unpack_from(">H", self.data, self.tables["hmtx"] + 4 * min(glyph, self.metrics - 1))[0]

    # Contours of a glyph as lists of (x, y, on curve) in font units
    def contours(self, glyph):
        data = self.data
        loca = self.tables["loca"]
        if self.long_offsets:
            start, end = struct.unpack_from(">II", data, loca + 4 * glyph)
        else:
            start, end = (2 * value for value in struct.unpack_from(">HH", data, loca + 2 * glyph))
        if start == end:
            return []
        at = self.tables["glyf"] + start
        count = struct.unpack_from(">h", data, at)[0]
        at += 10

        if count < 0:
            contours = []
            while True:
                flags, component = struct.unpack_from(">HH", data, at)
                at += 4
                if flags & 0x1:
                    dx, dy = struct.unpack_from(">hh", data, at)
                    at += 4
                else:
                    dx, dy = struct.unpack_from(">bb", data, at)
                    at += 2
                at += 2 if flags & 0x8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
                contours += [[(x + dx, y + dy, on) for x, y, on in contour] for contour in self.contours(component)]
                if not flags & 0x20:
                    return contours

        ends = struct.unpack_from(f">{count}H", data, at)
        at += 2 * count
        at += 2 + struct.unpack_from(">H", data, at)[0]
        flags = []
        while len(flags) < ends[-1] + 1:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 0x8:
                flags += [flag] * data[at]
                at += 1

        axes = []
        for short, same in ((0x2, 0x10), (0x4, 0x20)):
            value = 0
            values = []
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", data, at)[0]
                    at += 2
                values.append(value)
            axes.append(values)

        contours = []
        first = 0
        for last in ends:
            contours.append([(axes[0][i], axes[1][i], bool(flags[i] & 0x1)) for i in range(first, last + 1)])
            first = last + 1
        return contours

    # A glyph as a region in font units, contours taken even-odd
    def shape(self, character):
        glyph = self.glyphs.get(character, 0)
        if glyph in self.shapes:
            return self.shapes[glyph]
        region = kdb.Region()
        for contour in self.contours(glyph):
            points = []
            for index, (x, y, on) in enumerate(contour):
                next_x, next_y, next_on = contour[(index + 1) % len(contour)]
                if not on and not next_on:
                    points.append((x, y, False))
                    points.append(((x + next_x) / 2, (y + next_y) / 2, True))
                else:
                    points.append((x, y, on))
            start = next(index for index, point in enumerate(points) if point[2])
            points = points[start:] + points[:start]
            outline = []
            for index, (x, y, on) in enumerate(points):
                if on:
                    outline.append(kdb.Point(round(x), round(y)))
                    continue
                x0, y0, _ = points[index - 1]
                x2, y2, _ = points[(index + 1) % len(points)]
                for step in range(1, CURVE_STEPS):
                    t = step / CURVE_STEPS
                    outline.append(kdb.Point(round((1 - t) ** 2 * x0 + 2 * t * (1 - t) * x + t * t * x2),
                                             round((1 - t) ** 2 * y0 + 2 * t * (1 - t) * y + t * t * y2)))
            if len(outline) >= 3:
                region ^= kdb.Region(kdb.Polygon(outline))
        self.shapes[glyph] = (region, self.advance(glyph))
        return self.shapes[glyph]

    def width(self, string, size):
        return sum(self.shape(character)[1] for character in string) * size / self.em


# PICTURE
# Solid shapes on numbered layers of a KLayout layout, drawn to PNG by a LayoutView
class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = Font(FONT)

    # Layers are drawn in the order they are made, the last on top
    def layer(self, colour):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append(colour)
        return self.top.shapes(index)

    def box(self, shapes, x1, y1, x2, y2):
        shapes.insert(kdb.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # Outlines are drawn as shapes of their own, width in um: the stand-alone view draws no
    # hollow fill, its pattern 1 comes out hatched
    def outline(self, shapes, x1, y1, x2, y2, width, dash=None):
        corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2), (x1, y1)]
        for (start_x, start_y), (end_x, end_y) in zip(corners, corners[1:]):
            length = abs(end_x - start_x) + abs(end_y - start_y)
            step = dash or length
            position = 0.0
            while position < length:
                stop = min(position + step, length)
                ax = start_x + (end_x - start_x) * position / length
                ay = start_y + (end_y - start_y) * position / length
                bx = start_x + (end_x - start_x) * stop / length
                by = start_y + (end_y - start_y) * stop / length
                self.box(shapes, ax - width / 2, ay - width / 2, bx + width / 2, by + width / 2)
                position += 2 * step

    def line(self, shapes, points, width):
        shapes.insert(kdb.DPath([kdb.DPoint(x, y) for x, y in points], width))

    def text_width(self, string, size):
        return self.font.width(string, size)

    # Text of em size `size` um centred on y (cap height), aligned on x by align; vertical text
    # reads upwards with x as its middle and y as its align point
    def text(self, shapes, string, x, y, size, align="left", vertical=False):
        scale = size / self.font.em
        width = self.font.width(string, size)
        start = {"left": 0, "centre": -width / 2, "right": -width}[align]
        region = kdb.Region()
        advance = 0
        for character in string:
            glyph, step = self.font.shape(character)
            region += glyph.moved(advance, 0)
            advance += step
        lift = -0.36 * size
        if vertical:
            transform = kdb.DCplxTrans(1, 90, False, x - lift, y + start)
        else:
            transform = kdb.DCplxTrans(1, 0, False, x + start, y + lift)
        to_dbu = kdb.ICplxTrans(scale / DBU)
        for polygon in region.transformed(to_dbu).each():
            shapes.insert(polygon.to_dtype(DBU).transformed(transform))
        return width

    def save(self, path, box, width, oversampling=3):
        height = round(width * box.height() / box.width())
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        for number, colour in enumerate(self.styles, 1):
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.dither_pattern = 0
            node.fill_color = colour
            node.frame_color = colour
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.save_image_with_options(path, width, height, 0, oversampling, 0, box, False)
        return height


def rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue

"""Makes OpenROAD's picture of the congestion map small: its PNG in, a palette PNG of at most 256 colours out.

The heat map has tens of thousands of shades, which keep a plain PNG of 900 pixels at about 650 KB; 256 of
them keep it under 200 KB. Given the die's box in pixels, as the view foretells it, a white frame marks the
die, whose outline the heat map covers in OpenROAD's picture. Standard library only.

    python3 flow/congestion_png.py IN.png OUT.png [X0,Y0,X1,Y1]
"""

import struct
import sys
import zlib

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_png(path):
    """Width, height and rows of (r, g, b) tuples of an 8-bit RGB or RGBA PNG, alpha laid over black."""
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        fail(f"no picture to shrink: {error}")
    if not data.startswith(PNG_SIGNATURE):
        fail(f"{path} is no PNG")
    position, header, compressed = len(PNG_SIGNATURE), None, []
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed.append(body)
        elif kind == b"IEND":
            break
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in (2, 6) or interlace:
        fail(f"{path} is not an 8-bit RGB or RGBA PNG without interlace")
    channels = 3 if colour_type == 2 else 4
    raw = zlib.decompress(b"".join(compressed))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 0xFF
            elif kind == 4:
                upper_left = previous[i - channels] if i >= channels else 0
                guess = left + up - upper_left
                far_left, far_up, far_corner = abs(guess - left), abs(guess - up), abs(guess - upper_left)
                if far_left <= far_up and far_left <= far_corner:
                    nearest = left
                elif far_up <= far_corner:
                    nearest = up
                else:
                    nearest = upper_left
                line[i] = (line[i] + nearest) & 0xFF
        previous = line
        if channels == 3:
            rows.append([tuple(line[i:i + 3]) for i in range(0, stride, 3)])
        else:
            rows.append([(line[i] * line[i + 3] // 255, line[i + 1] * line[i + 3] // 255,
                          line[i + 2] * line[i + 3] // 255) for i in range(0, stride, 4)])
    return width, height, rows


def palette_of(rows):
    """The palette and the index of each pixel's colour in it.

    Colours are binned to 5 bits a channel. Each next palette entry is the bin with the most pixels times the
    square of its distance to the nearest entry so far, so that the few pixels of each shade of the legend keep
    a colour of their own beside the many of the map.
    """
    counts, sums = {}, {}
    for row in rows:
        for red, green, blue in row:
            key = (red >> 3, green >> 3, blue >> 3)
            counts[key] = counts.get(key, 0) + 1
            total = sums.setdefault(key, [0, 0, 0])
            total[0] += red
            total[1] += green
            total[2] += blue
    keys = sorted(counts, key=lambda key: (-counts[key], key))
    colours = [tuple(value // counts[key] for value in sums[key]) for key in keys]
    weights = [counts[key] for key in keys]

    def distance(a, b):
        return (a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 + (a[2] - b[2]) ** 2

    palette, nearest = [colours[0]], [distance(colour, colours[0]) for colour in colours]
    while len(palette) < min(256, len(colours)):
        best = max(range(len(colours)), key=lambda i: weights[i] * nearest[i])
        if nearest[best] == 0:
            break
        palette.append(colours[best])
        nearest = [min(old, distance(colour, colours[best])) for old, colour in zip(nearest, colours)]
    index_of = {key: min(range(len(palette)), key=lambda i: distance(palette[i], colour))
                for key, colour in zip(keys, colours)}
    indices = [bytearray(index_of[(r >> 3, g >> 3, b >> 3)] for r, g, b in row) for row in rows]
    return palette, indices


def die_box(rows, box):
    """The die's box in pixels: the box that the view's area and width foretell, each edge moved to where the
    black margin ends on the middle row or column, within a few pixels, as OpenROAD's rounding puts it"""
    height, width = len(rows), len(rows[0])
    x0, y0, x1, y1 = (int(round(float(value))) for value in box)
    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2

    def lit(x, y):
        return 0 <= x < width and 0 <= y < height and sum(rows[y][x]) > 30

    def edge(start, step, at):
        for offset in range(-4, 5):
            if lit(*at(start + step * offset)) and not lit(*at(start + step * (offset - 1))):
                return start + step * offset
        return start

    x0 = edge(x0, 1, lambda x: (x, middle_y))
    x1 = edge(x1, -1, lambda x: (x, middle_y))
    y0 = edge(y0, 1, lambda y: (middle_x, y))
    y1 = edge(y1, -1, lambda y: (middle_x, y))
    return x0, y0, x1, y1


def outline(palette, indices, box):
    """A one-pixel white frame just outside the box (x0, y0, x1, y1) of pixels"""
    if (255, 255, 255) in palette:
        white = palette.index((255, 255, 255))
    elif len(palette) < 256:
        palette.append((255, 255, 255))
        white = len(palette) - 1
    else:
        white = max(range(len(palette)), key=lambda i: sum(palette[i]))
    height, width = len(indices), len(indices[0])
    x0, y0, x1, y1 = box
    x0, y0, x1, y1 = max(0, x0 - 1), max(0, y0 - 1), min(width - 1, x1 + 1), min(height - 1, y1 + 1)
    for x in range(x0, x1 + 1):
        indices[y0][x] = indices[y1][x] = white
    for y in range(y0, y1 + 1):
        indices[y][x0] = indices[y][x1] = white


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, width, height, palette, indices):
    raw = b"".join(b"\x00" + row for row in indices)
    data = (PNG_SIGNATURE
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    with open(path, "wb") as file:
        file.write(data)
    return len(data)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: congestion_png.py IN.png OUT.png [X0,Y0,X1,Y1]")
    width, height, rows = read_png(sys.argv[1])
    palette, indices = palette_of(rows)
    if len(sys.argv) == 4:
        outline(palette, indices, die_box(rows, sys.argv[3].split(",")))
    size = write_png(sys.argv[2], width, height, palette, indices)
    print(f"CONGESTION picture {sys.argv[2]}: {width} x {height} pixels, {len(palette)} colours, "
          f"{size // 1024} KB")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Layout picture

import argparse
import struct
import zlib

UNIT_COLOURS = {
    "stream_in": (230, 159, 0),
    "frame_buffer": (230, 159, 0),
    "configuration": (240, 228, 66),
    "unpacker": (213, 94, 0),
    "side_info": (204, 121, 167),
    "exponent": (240, 228, 66),
    "bit_alloc": (0, 158, 115),
    "dequant": (86, 180, 233),
    "sweep": (0, 114, 178),
    "transform": (120, 200, 120),
    "frame_ctrl": (200, 200, 200),
}
ROW_COLOUR = (40, 40, 48)
BACKGROUND = (255, 255, 255)
MACRO_COLOUR = (90, 90, 90)
OTHER_COLOUR = (150, 150, 150)


def read_boxes(path):
    die, rows, items = None, [], []
    with open(path) as text:
        for line in text:
            words = line.split()
            box = [float(value) for value in words[1:5]]
            if words[0] == "die":
                die = box
            elif words[0] == "row":
                rows.append(box)
            else:
                items.append((words[0], box, words[5] if len(words) > 5 else ""))
    return die, rows, items


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw rows, macros and cells coloured by unit.")
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()

    die, rows, items = read_boxes(options.boxes)
    scale = options.width / (die[2] - die[0])
    width = options.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                at = (y * width + x) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    # Draw the rows, then the cells, then the macros on top
    print("picture: %d rows, %d instances" % (len(rows), len(items)))
    for box in rows:
        fill(box, ROW_COLOUR)
    for kind, box, unit in items:
        if kind == "cell":
            fill(box, UNIT_COLOURS.get(unit, OTHER_COLOUR), 0.6)
    for kind, box, unit in items:
        if kind == "macro":
            fill(box, MACRO_COLOUR)
    write_png(options.png, width, height, pixels)
    print("picture: wrote %s, %d x %d" % (options.png, width, height))


if __name__ == "__main__":
    main()

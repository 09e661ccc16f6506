import struct
import sys
import zlib

rects = [line.split() for line in open(sys.argv[1])]
width = int(sys.argv[3])
die = [int(value) for value in rects[0][2:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = bytearray(b"\xff" * width * height * 3)

colours = [(47, 111, 223), (223, 79, 47), (63, 175, 63), (207, 159, 31), (159, 63, 207),
           (31, 175, 175), (223, 63, 143)]
rest = (200, 200, 200)


def fill(box, colour, grow=0):
    x0 = max(0, int((box[0] - die[0]) * scale) - grow)
    x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)) + grow)
    y1 = min(height, height - int((box[1] - die[1]) * scale) + grow)
    y0 = max(0, min(y1 - 1, height - int((box[3] - die[1]) * scale)) - grow)
    row = bytes(colour) * (x1 - x0)
    for y in range(y0, y1):
        start = (y * width + x0) * 3
        pixels[start:start + len(row)] = row


# macros dark with their group colour inside, unmatched cells grey under
# the matched ones, pins black
groups = int(rects[0][1])
for matched in (False, True):
    for kind, group, *box in rects[1:]:
        box = [int(value) for value in box]
        colour = colours[int(group)] if int(group) < groups else rest
        if kind == "macro" and matched:
            fill(box, (40, 40, 40))
            inner = [box[0] + 150, box[1] + 150, box[2] - 150, box[3] - 150]
            fill(inner, tuple(value // 2 + 127 for value in colour))
        elif kind == "cell" and matched == (int(group) < groups):
            fill(box, colour)
for kind, group, *box in rects[1:]:
    if kind == "pin":
        fill([int(value) for value in box], (0, 0, 0), 1)
frame = [(0, 0, width, 2), (0, height - 2, width, height), (0, 0, 2, height), (width - 2, 0, width, height)]
for x0, y0, x1, y1 in frame:
    for y in range(y0, y1):
        pixels[(y * width + x0) * 3:(y * width + x1) * 3] = b"\x00" * 3 * (x1 - x0)

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    png.write(chunk(b"IEND", b""))

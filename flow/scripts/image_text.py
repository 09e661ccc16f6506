import os
import struct
import zlib

# 5 x 7 glyphs with descenders in an eighth row, five columns from the
# left, bit 0 at the top
GLYPHS = {
    " ": "0000000000", "%": "2313086462", "(": "001c224100", ")": "0041221c00", "+": "08083e0808",
    ",": "0050300000", "-": "0808080808", ".": "0060600000", "/": "2010080402", ":": "0036360000",
    "=": "1414141414", "_": "4040404040", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946",
    "3": "2141454b31", "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503",
    "8": "3649494936", "9": "064949291e", "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122",
    "D": "7f4141221c", "E": "7f49494941", "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f",
    "I": "00417f4100", "J": "2040413f01", "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f",
    "N": "7f0408107f", "O": "3e4141413e", "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946",
    "S": "4649494931", "T": "01017f0101", "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f",
    "X": "6314081463", "Y": "0708700807", "Z": "6151494543", "a": "2054545478", "b": "7f48444438",
    "c": "3844444420", "d": "384444487f", "e": "3854545418", "f": "087e090102", "g": "18a4a4a47c",
    "h": "7f08040478", "i": "00447d4000", "j": "4080847d00", "k": "007f102844", "l": "00417f4000",
    "m": "7c04180478", "n": "7c08040478", "o": "3844444438", "p": "fc24242418", "q": "18242418fc",
    "r": "7c08040408", "s": "4854545420", "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c",
    "w": "3c4030403c", "x": "4428102844", "y": "1ca0a0a07c", "z": "4464544c44",
}
GLYPH_HEIGHT = 8
ADVANCE = 6


def text_width(text, scale):
    return max(0, len(text) * ADVANCE - 1) * scale


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x0 >= x1:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, text, colour, scale):
        for char in text:
            if char not in GLYPHS:
                raise ValueError(f"no glyph for {char!r} in {text!r}")
            columns = bytes.fromhex(GLYPHS[char])
            for column, bits in enumerate(columns):
                for row in range(GLYPH_HEIGHT):
                    if bits >> row & 1:
                        left = x + column * scale
                        top = y + row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += ADVANCE * scale
        return x

    # the picture appears under its name only once it is complete, so a
    # failed run never leaves a truncated file behind
    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + self.pixels[y * stride:(y + 1) * stride] for y in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        partial = path + ".partial"
        with open(partial, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 6)), (b"IEND", b"")):
                png.write(struct.pack(">I", len(data)) + kind + data)
                png.write(struct.pack(">I", zlib.crc32(kind + data)))
        os.replace(partial, path)

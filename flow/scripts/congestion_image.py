import bisect
import sys

from image_text import GLYPH_HEIGHT, GLYPHS, Picture, text_width

if len(sys.argv) != 4 or not sys.argv[3].isdigit() or int(sys.argv[3]) < 800:
    sys.exit("usage: congestion_image.py CONGESTION_DUMP PICTURE WIDTH (800 pixels or more)")
source, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])


def malformed(number, message):
    sys.exit(f"{source}:{number}: {message}")


def numbers(number, fields, kind=int):
    try:
        return [kind(value) for value in fields]
    except ValueError:
        malformed(number, f"expected numbers, found {' '.join(fields)}")


# dump
try:
    with open(source) as dump:
        lines = [line.split() for line in dump]
except (OSError, UnicodeDecodeError) as error:
    sys.exit(f"congestion_image.py: {error}")
header = {}
macros = []
gcells = {}
for number, fields in enumerate(lines, 1):
    kind = fields[0] if fields else ""
    if kind in ("die", "columns", "rows", "horizontal", "vertical"):
        if kind in header:
            malformed(number, f"second {kind} line")
        header[kind] = (number, fields[1:])
    elif kind == "macro" and len(fields) == 6:
        if not set(fields[1]) <= set(GLYPHS):
            malformed(number, f"label {fields[1]} has a character without a glyph")
        macros.append((fields[1].replace("_", " "), numbers(number, fields[2:])))
    elif kind == "gcell" and len(fields) == 7:
        x, y = numbers(number, fields[1:3])
        percents = [None if value == "-" else numbers(number, [value], float)[0] for value in fields[3:5]]
        overflows = numbers(number, fields[5:7], float)
        if (x, y) in gcells:
            malformed(number, f"second line for GCell {x} {y}")
        if any(value is not None and not value >= 0 for value in percents + overflows):
            malformed(number, "usage or overflow below zero")
        gcells[x, y] = (percents, overflows)
    else:
        malformed(number, "expected a die, columns, rows, horizontal, vertical, macro or gcell line")
for kind in ("die", "columns", "rows", "horizontal", "vertical"):
    if kind not in header:
        malformed(len(lines), f"no {kind} line")
die = numbers(header["die"][0], header["die"][1])
columns = numbers(header["columns"][0], header["columns"][1])
rows = numbers(header["rows"][0], header["rows"][1])
if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
    malformed(header["die"][0], "expected 'die XMIN YMIN XMAX YMAX' with a positive area")
for kind, edges, low, high in (("columns", columns, die[0], die[2]), ("rows", rows, die[1], die[3])):
    if not edges or edges != sorted(set(edges)) or edges[0] != low or edges[-1] >= high:
        malformed(header[kind][0], f"{kind} must rise from the die edge and stay inside the die")
missing = len(columns) * len(rows) - len(gcells)
if missing or any(not (0 <= x < len(columns) and 0 <= y < len(rows)) for x, y in gcells):
    malformed(len(lines), f"GCells do not match the {len(columns)} x {len(rows)} grid ({missing} missing)")

# colour scale by tenths of a percent
stops = [(0, (255, 255, 255)), (25, (110, 160, 230)), (50, (250, 215, 50)), (75, (245, 135, 35)),
         (90, (215, 30, 30)), (100, (150, 0, 0))]
scale_colours = []
for tenth in range(1001):
    percent = tenth / 10
    index = max(1, bisect.bisect_left([stop for stop, colour in stops], percent))
    (low, low_colour), (high, high_colour) = stops[index - 1], stops[index]
    weight = (percent - low) / (high - low)
    scale_colours.append(bytes(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour)))
overflow_colour = (230, 0, 230)
untracked_colour = (190, 190, 190)

# GCells with their centre inside a macro, which counts its obstructions as
# usage, stay out of the peak and the count from 90%
centres_x = [(low + high) / 2 for low, high in zip(columns, columns[1:] + [die[2]])]
centres_y = [(low + high) / 2 for low, high in zip(rows, rows[1:] + [die[3]])]
covered = set()
for label, box in macros:
    inside_x = range(bisect.bisect_left(centres_x, box[0]), bisect.bisect_right(centres_x, box[2]))
    inside_y = range(bisect.bisect_left(centres_y, box[1]), bisect.bisect_right(centres_y, box[3]))
    covered.update((x, y) for x in inside_x for y in inside_y)

# per direction: colours by GCell, peak, GCells from 90% and overflow
panels = []
for direction, name in enumerate(("horizontal", "vertical")):
    colours = {}
    overflowing = []
    peak = 0.0
    crowded = 0
    overflow = 0.0
    untracked = 0
    for cell, (percents, overflows) in gcells.items():
        if overflows[direction] > 0:
            colours[cell] = bytes(overflow_colour)
            overflowing.append(cell)
            overflow += overflows[direction]
        if percents[direction] is None:
            colours.setdefault(cell, bytes(untracked_colour))
            untracked += 1
            continue
        percent = percents[direction]
        if cell not in covered:
            peak = max(peak, percent)
            crowded += percent >= 90
        colours.setdefault(cell, scale_colours[min(1000, round(percent * 10))])
    layers = " ".join(header[name][1])
    title = f"{name} {layers}:{' outside macros' if macros else ''} peak {peak:.1f}%"
    title += f" and {crowded} GCells from 90%, "
    title += f"overflow {overflow:g} in {len(overflowing)} GCells" if overflowing else "no overflow"
    panels.append((title, colours, overflowing, untracked))

# geometry
text_scale = max(1, width // 800)
spacing = 12 * text_scale
text_height = GLYPH_HEIGHT * text_scale
scale = width / (die[2] - die[0])
panel_height = int((die[3] - die[1]) * scale)
title_height = text_height + spacing
swatch = 8 * text_scale
bar_width = 200 * text_scale
legend_height = swatch + 3 * text_scale + text_height + spacing
picture = Picture(width, 2 * (title_height + panel_height) + legend_height + spacing // 2)

column_of = [min(len(columns) - 1, bisect.bisect_right(columns, die[0] + (x + 0.5) / scale) - 1)
             for x in range(width)]
row_of = [min(len(rows) - 1, bisect.bisect_right(rows, die[3] - (y + 0.5) / scale) - 1)
          for y in range(panel_height)]


def to_pixels(box, top):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y1 = top + panel_height - int((box[1] - die[1]) * scale)
    y0 = min(y1 - 1, top + panel_height - int((box[3] - die[1]) * scale))
    return x0, y0, x1, y1


# heat maps with the macro outlines over them
stride = width * 3
for index, (title, colours, overflowing, untracked) in enumerate(panels):
    top = index * (title_height + panel_height) + title_height
    picture.text(spacing // 2, top - text_height - spacing // 3, title, (0, 0, 0), text_scale)
    built = {}
    for y, row in enumerate(row_of):
        if row not in built:
            built[row] = b"".join(colours[column, row] for column in column_of)
        start = (top + y) * stride
        picture.pixels[start:start + stride] = built[row]

    # overflow drawn larger than its GCell, which is a pixel or two wide
    for x, y in overflowing:
        box = [columns[x], rows[y], (columns + [die[2]])[x + 1], (rows + [die[3]])[y + 1]]
        x0, y0, x1, y1 = to_pixels(box, top)
        grow = 2 * text_scale
        y0, y1 = max(top, y0 - grow), min(top + panel_height, y1 + grow)
        picture.fill(x0 - grow, y0, x1 + grow, y1, overflow_colour)
    for label, box in macros:
        picture.frame(*to_pixels(box, top), (0, 0, 0), 2)
    picture.frame(0, top, width, top + panel_height, (0, 0, 0), 2)

# legend: colour scale, overflow, outlines
top = 2 * (title_height + panel_height) + spacing // 2
left = spacing
for x in range(bar_width):
    picture.fill(left + x, top, left + x + 1, top + swatch, scale_colours[x * 1000 // (bar_width - 1)])
picture.frame(left, top, left + bar_width, top + swatch, (40, 40, 40))
for percent in (0, 25, 50, 75, 100):
    x = left + percent * (bar_width - 1) // 100
    picture.fill(x, top + swatch, x + 1, top + swatch + 3 * text_scale, (40, 40, 40))
    label = f"{percent}%"
    label_width = text_width(label, text_scale)
    label_left = min(max(left, x - label_width // 2), left + bar_width - label_width)
    picture.text(label_left, top + swatch + 3 * text_scale, label, (0, 0, 0), text_scale)
x = left + bar_width + 2 * spacing
items = [(overflow_colour, "overflow")]
if any(untracked for title, colours, overflowing, untracked in panels):
    items.append((untracked_colour, "no tracks"))
for colour, label in items:
    picture.fill(x, top, x + swatch, top + swatch, colour)
    picture.frame(x, top, x + swatch, top + swatch, (40, 40, 40))
    x = picture.text(x + swatch + spacing // 2, top, label, (0, 0, 0), text_scale) + spacing
if macros:
    picture.frame(x, top, x + swatch, top + swatch, (0, 0, 0), 2)
    names = list(dict.fromkeys(label for label, box in macros))
    picture.text(x + swatch + spacing // 2, top, ", ".join(names), (0, 0, 0), text_scale)
note = "usage over capacity of the global routing GCells, blockages count as usage"
picture.text(left + bar_width + 2 * spacing, top + swatch + 3 * text_scale, note, (0, 0, 0), text_scale)

picture.save(picture_path)

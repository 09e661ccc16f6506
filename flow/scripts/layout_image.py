import sys

from image_text import GLYPH_HEIGHT, GLYPHS, Picture, text_width

if len(sys.argv) != 4 or not sys.argv[3].isdigit() or int(sys.argv[3]) < 200:
    sys.exit("usage: layout_image.py LAYOUT_DUMP PICTURE WIDTH (200 pixels or more)")
source, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])


def malformed(number, message):
    sys.exit(f"{source}:{number}: {message}")


# dump
try:
    with open(source) as dump:
        lines = [line.split() for line in dump]
except (OSError, UnicodeDecodeError) as error:
    sys.exit(f"layout_image.py: {error}")
if not lines or len(lines[0]) != 6 or lines[0][0] != "die":
    malformed(1, "expected 'die GROUPS XMIN YMIN XMAX YMAX'")
try:
    groups, *die = [int(value) for value in lines[0][1:]]
except ValueError:
    malformed(1, "die line holds a value that is not an integer")
if groups < 0 or die[2] <= die[0] or die[3] <= die[1]:
    malformed(1, "die area or group count out of range")

# dumps without label lines name the groups by number
labels = [f"group {index + 1}" for index in range(groups)]
shapes = []
for number, fields in enumerate(lines[1:], 2):
    if len(fields) == 3 and fields[0] == "label":
        if not fields[1].isdigit() or int(fields[1]) >= groups:
            malformed(number, f"label of an unknown group {fields[1]}")
        if not set(fields[2]) <= set(GLYPHS):
            malformed(number, f"label {fields[2]} has a character without a glyph")
        labels[int(fields[1])] = fields[2].replace("_", " ")
        continue
    if len(fields) != 6 or fields[0] not in ("cell", "macro", "pin"):
        malformed(number, "expected 'label GROUP WORD' or 'cell|macro|pin GROUP XMIN YMIN XMAX YMAX'")
    try:
        group, *box = [int(value) for value in fields[1:]]
    except ValueError:
        malformed(number, "value that is not an integer")
    if not 0 <= group <= groups or box[2] < box[0] or box[3] < box[1]:
        malformed(number, "group or box out of range")
    shapes.append((fields[0], group, box))
if not any(kind != "pin" for kind, group, box in shapes):
    malformed(len(lines), "no cell or macro in the dump")

colours = [(47, 111, 223), (223, 79, 47), (63, 175, 63), (207, 159, 31), (159, 63, 207),
           (31, 175, 175), (223, 63, 143)]
if groups > len(colours):
    malformed(1, f"{groups} groups, but only {len(colours)} colours")
colours = colours[:groups] + [(200, 200, 200)]
shades = [tuple(value // 2 + 127 for value in colour) for colour in colours]
labels.append("other cells")

# legend items, where a group of macros alone shows their lighter shade
cell_groups = {group for kind, group, box in shapes if kind == "cell"}
macro_groups = {group for kind, group, box in shapes if kind == "macro"}
items = [(shades[group] if group in macro_groups - cell_groups else colours[group], labels[group])
         for group in range(groups + 1)]
items.append(((0, 0, 0), "pins"))

# legend rows under the layout
text_scale = max(1, width // 800)
swatch = 8 * text_scale
spacing = 12 * text_scale
rows = [[]]
x = spacing
for colour, label in items:
    item_width = swatch + spacing // 2 + text_width(label, text_scale)
    if rows[-1] and x + item_width > width - spacing:
        rows.append([])
        x = spacing
    rows[-1].append((x, colour, label))
    x += item_width + spacing

scale = width / (die[2] - die[0])
layout_height = int((die[3] - die[1]) * scale)
row_height = GLYPH_HEIGHT * text_scale + spacing
picture = Picture(width, layout_height + len(rows) * row_height + spacing // 2)


def fill(box, colour, grow=0):
    x0 = max(0, int((box[0] - die[0]) * scale) - grow)
    x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)) + grow)
    y1 = min(layout_height, layout_height - int((box[1] - die[1]) * scale) + grow)
    y0 = max(0, min(y1 - 1, layout_height - int((box[3] - die[1]) * scale)) - grow)
    picture.fill(x0, y0, x1, y1, colour)


# macros dark with their group colour inside, unmatched cells grey under
# the matched ones, pins black
for matched in (False, True):
    for kind, group, box in shapes:
        if kind == "macro" and matched:
            fill(box, (40, 40, 40))
            inner = [box[0] + 150, box[1] + 150, box[2] - 150, box[3] - 150]
            fill(inner, shades[group])
        elif kind == "cell" and matched == (group < groups):
            fill(box, colours[group])
for kind, group, box in shapes:
    if kind == "pin":
        fill(box, (0, 0, 0), 1)
picture.frame(0, 0, width, layout_height, (0, 0, 0), 2)

# legend
for index, row in enumerate(rows):
    top = layout_height + spacing // 2 + index * row_height + spacing // 2
    for x, colour, label in row:
        picture.fill(x, top, x + swatch, top + swatch, colour)
        picture.frame(x, top, x + swatch, top + swatch, (40, 40, 40))
        picture.text(x + swatch + spacing // 2, top, label, (0, 0, 0), text_scale)

picture.save(picture_path)

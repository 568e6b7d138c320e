# Names on a layout picture: an outline and a label on each block, and a label
# on each region, that picture.tcl wrote out. Run by KLayout, whose Qt draws
# the text:
#   QT_QPA_PLATFORM=offscreen klayout -z -r picture_labels.py \
#     -rd picture=PNG -rd labels=TXT -rd output=PNG [-rd size=PIXELS] \
#     [-rd note=TEXT]
# (note is kept in the PNG as its comment).
# A label lies along its box where it fits, else across it, and shrinks only
# where it fits neither way. It is drawn in black with a white edge on a light
# background and in white with a black edge on a dark one. A strip under the
# picture names the colours of the cells and holds a scale bar.
import sys
import pya

# Letter size (em) in pixels.
font_size = float(globals().get("size", "16"))
# Share of a box that a label may take, along it and across it.
along_limit = 0.9
across_limit = 0.7

image = pya.QImage(picture)
if image.isNull():
    print("picture_labels: cannot read " + picture)
    sys.exit(1)
image = image.convertToFormat(pya.QImage.Format_ARGB32)
width = image.width()
height = image.height()

die = None
blocks = []
regions = []
legend = []
with open(labels) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "legend":
            legend.append((fields[1], int(fields[2], 16)))
            continue
        box = [float(value) for value in fields[1:5]]
        if fields[0] == "die":
            die = box
        elif fields[0] in ("spine", "hub", "notch"):
            regions.append((fields[0], box))
        else:
            blocks.append((fields[0], box))
if die is None:
    print("picture_labels: no die line in " + labels)
    sys.exit(1)

scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])


def to_pixels(box):
    # Pixel box x0 y0 x1 y1 with y down from the picture's top edge.
    return [(box[0] - die[0]) * scale_x, (die[3] - box[3]) * scale_y,
            (box[2] - die[0]) * scale_x, (die[3] - box[1]) * scale_y]


font = pya.QFont("DejaVu Sans")
font.setBold(True)


def text_path(text, size):
    font.setPixelSize(max(1, int(round(size))))
    path = pya.QPainterPath()
    path.addText(0.0, 0.0, font, text)
    return path


def luminance(x0, y0, x1, y1):
    # Mean luminance of the picture in a pixel box, on a grid of samples.
    total = 0.0
    count = 0
    for x in range(max(0, int(x0)), min(width, int(x1) + 1), 2):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1), 2):
            color = image.pixel(x, y)
            total += (0.299 * ((color >> 16) & 0xff) + 0.587 * ((color >> 8) & 0xff)
                      + 0.114 * (color & 0xff))
            count += 1
    return total / count if count else 0.0


painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
black = pya.QColor(0, 0, 0)
white = pya.QColor(255, 255, 255)


def place(text, box):
    # Draws `text` centred on the pixel box.
    box_width = box[2] - box[0]
    box_height = box[3] - box[1]
    probe = text_path(text, font_size).boundingRect()
    along = min(font_size, font_size * along_limit * box_width / probe.width,
                font_size * across_limit * box_height / probe.height)
    across = min(font_size, font_size * along_limit * box_height / probe.width,
                 font_size * across_limit * box_width / probe.height)
    rotate = across > along
    size = across if rotate else along
    path = text_path(text, size)
    shape = path.boundingRect()
    center_x = (box[0] + box[2]) / 2
    center_y = (box[1] + box[3]) / 2
    if rotate:
        extent = (shape.height / 2, shape.width / 2)
    else:
        extent = (shape.width / 2, shape.height / 2)
    light = luminance(center_x - extent[0], center_y - extent[1],
                      center_x + extent[0], center_y + extent[1]) > 128
    painter.save()
    painter.translate(center_x, center_y)
    if rotate:
        painter.rotate(-90)
    painter.translate(-shape.center().x, -shape.center().y)
    edge = pya.QPen(pya.QBrush(white if light else black), max(2.0, 0.2 * size))
    edge.setJoinStyle(pya.Qt.RoundJoin)
    painter.strokePath(path, edge)
    painter.fillPath(path, pya.QBrush(black if light else white))
    painter.restore()
    print("picture_labels: %s %s, %.1f px" % (text, "across" if rotate else "along", size))


# BLOCKS
# Outlines first, so that abutting blocks show apart. A memory inside its
# wrapper takes the wrapper's name.
painter.setPen(pya.QPen(pya.QBrush(black), 1.0))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
for name, box in blocks:
    pixels = to_pixels(box)
    painter.drawRect(pya.QRectF(pixels[0], pixels[1], pixels[2] - pixels[0], pixels[3] - pixels[1]))
for name, box in blocks:
    place(name.rsplit(".", 1)[0], to_pixels(box))

# REGIONS
# A region's label stands in its part above the blocks that it holds.
for name, box in regions:
    floor = box[1]
    for _, block in blocks:
        if block[0] >= box[0] and block[2] <= box[2] and block[1] >= box[1] and block[3] <= box[3]:
            floor = max(floor, block[3])
    place(name, to_pixels([box[0], floor, box[2], box[3]]))

painter.end()

# LEGEND
# A strip under the picture names the colours of the cells and holds a scale
# bar, the largest round length up to a fifth of the width, on the right or,
# where the names leave no room, on a second line.
if legend:
    legend_size = 0.85 * font_size
    font.setPixelSize(int(round(legend_size)))
    metrics = pya.QFontMetricsF(font)
    items = []
    for name, color in legend:
        path = pya.QPainterPath()
        path.addText(0.0, 0.0, font, name)
        items.append((path.boundingRect().width, name, color))
    wanted = sum(item[0] for item in items) + len(items) * 1.9 * legend_size + 0.4 * legend_size
    fifth = 0.2 * (die[2] - die[0])
    scale = max([1] + [length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000) if length <= fifth])
    scale_width = scale * scale_x
    scale_text = "%g um" % scale
    scale_path = pya.QPainterPath()
    scale_path.addText(0.0, 0.0, font, scale_text)
    scale_text_width = scale_path.boundingRect().width
    line = 1.8 * legend_size
    lines = 1 if wanted + scale_width + scale_text_width + 1.2 * legend_size <= width else 2
    strip = int(round(lines * line))
    framed = pya.QImage(width, height + strip, pya.QImage.Format_ARGB32)
    framed.fill(black)
    painter = pya.QPainter(framed)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.drawImage(pya.QPointF(0, 0), image)
    middle = height + line / 2.0
    baseline = middle + (metrics.ascent() - metrics.descent()) / 2
    swatch = 0.8 * legend_size
    x = 0.4 * legend_size
    for text_width, name, color in items:
        painter.fillRect(pya.QRectF(x, middle - swatch / 2, swatch, swatch),
                         pya.QColor((color >> 16) & 0xff, (color >> 8) & 0xff, color & 0xff))
        x += swatch + 0.3 * legend_size
        path = pya.QPainterPath()
        path.addText(x, baseline, font, name)
        painter.fillPath(path, pya.QBrush(white))
        x += text_width + 0.8 * legend_size
    if lines == 2:
        middle += line
        baseline += line
        right = 0.4 * legend_size + scale_width + 0.4 * legend_size + scale_text_width
    else:
        right = width - 0.4 * legend_size
    path = pya.QPainterPath()
    path.addText(right - scale_text_width, baseline, font, scale_text)
    painter.fillPath(path, pya.QBrush(white))
    bar_right = right - scale_text_width - 0.4 * legend_size
    painter.fillRect(pya.QRectF(bar_right - scale_width, middle - 1.5, scale_width, 3.0), white)
    painter.end()
    image = framed

# COLOURS
# The picture is kept in its 256 most frequent colours, each other pixel
# taking the nearest of them, which keeps the file small.
counts = {}
for y in range(image.height()):
    for x in range(image.width()):
        color = image.pixel(x, y)
        counts[color] = counts.get(color, 0) + 1
table = sorted(counts, key=lambda color: -counts[color])[:256]
image = image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither)

# The picture says what made it.
if "note" in globals():
    image.setText("Comment", note)

if not image.save(output):
    print("picture_labels: cannot write " + output)
    sys.exit(1)

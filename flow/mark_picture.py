# ==============================================================================
# mark_picture.py - circles on a layout picture at listed cells
# ==============================================================================

import pya

image = pya.QImage(src)
width = image.width()
height = image.height()

# The die is where most of a row or column is not background
def covered(count, along):
    return [index for index in range(count) if along(index) > 0.5]

def share_column(x):
    return sum(1 for y in range(0, height, 4) if image.pixel(x, y) & 0xFFFFFF) / (height / 4)

def share_row(y):
    return sum(1 for x in range(0, width, 4) if image.pixel(x, y) & 0xFFFFFF) / (width / 4)

columns = covered(width, share_column)
rows = covered(height, share_row)
left, right = columns[0], columns[-1]
top, bottom = rows[0], rows[-1]

area = None
cells = []
with open(marks) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "area":
            area = [float(value) for value in fields[1:5]]
        elif fields[0] == "cell":
            cells.append((float(fields[1]), float(fields[2])))
if area is None:
    raise RuntimeError(f"{marks} has no area line")

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
outline = pya.QPen(pya.QColor(255, 255, 255))
outline.setWidth(3)
mark = pya.QPen(pya.QColor(230, 0, 0))
mark.setWidth(2)
for x, y in cells:
    px = left + (x - area[0]) / (area[2] - area[0]) * (right - left)
    py = bottom - (y - area[1]) / (area[3] - area[1]) * (bottom - top)
    for pen in (outline, mark):
        painter.setPen(pen)
        painter.drawEllipse(pya.QPointF(px, py), 5, 5)
painter.end()
small = image.scaledToWidth(int(out_width), pya.Qt.SmoothTransformation)
if not small.save(dst):
    raise RuntimeError(f"cannot write {dst}")
print(f"mark_picture.py: {len(cells)} cells marked, die at pixels {left}-{right} x {top}-{bottom}")

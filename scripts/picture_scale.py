import pya

# Variables come from klayout -rd: source, width, out
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"picture: cannot read {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
# Marked cells, one centre a line as fractions of the picture, each drawn as a ring
if "marks" in globals() and marks:
    small = small.convertToFormat(pya.QImage.Format_ARGB32)
    painter = pya.QPainter(small)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 255, 255)), 2))
    count = 0
    with open(marks) as stream:
        for line in stream:
            x, y = (float(value) for value in line.split())
            painter.drawEllipse(pya.QPoint(round(x * small.width()), round(y * small.height())), 5, 5)
            count += 1
    painter.end()
    print(f"picture: {count} cells marked")
# A palette of 256 colours keeps the committed file small.
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(out, "PNG"):
    raise RuntimeError(f"picture: cannot write {out}")
print(f"picture: {out}, {small.width()} x {small.height()} px")

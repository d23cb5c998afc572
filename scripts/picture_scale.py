import pya

# Variables come from klayout -rd: source, width, out
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"picture: cannot read {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
# A palette of 256 colours keeps the committed file small.
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(out, "PNG"):
    raise RuntimeError(f"picture: cannot write {out}")
print(f"picture: {out}, {small.width()} x {small.height()} px")

import pya

width = int(globals().get("width", "800"))
image = pya.QImage(src)
if image.isNull():
    raise RuntimeError("picture: cannot read " + src)
small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst, "PNG", 0):
    raise RuntimeError("picture: cannot write " + dst)

# Scales a PNG to a given width, for the README: klayout -zz -rd source=IN -rd target=OUT -rd width=N -r THIS
# The layout viewer leaves out cells smaller than a pixel, so the small picture is scaled from the full one.

import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"{target}: {small.width()} x {small.height()}")

# ==============================================================================
# scale_picture.py - small copy of a layout picture
# ==============================================================================

import pya

source = pya.QImage(src)
small = source.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(dst):
    raise RuntimeError(f"cannot write {dst}")

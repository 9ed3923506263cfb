# SCALE A LAYOUT PICTURE
# Run with klayout -zz -rd src=... -rd dst=... -rd width=... -rd height=...
import pya

image = pya.QImage(src)
small = image.scaled(int(width), int(height), pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst, "PNG"):
    raise RuntimeError(f"cannot write {dst}")

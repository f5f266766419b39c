# ----------------------------------------------------------------------------
# shrink_image.py
# Scales a layout picture down to a palette PNG
# ----------------------------------------------------------------------------

# Runs inside KLayout (klayout -zz -r), whose Qt classes read and write PNG.
# The picture is drawn large enough for the cells to show, then scaled and
# stored with a 256-colour palette, which keeps it small enough to commit.

import os

import pya

image = pya.QImage(os.environ["IMAGE"])
width = int(os.environ["WIDTH"])
if image.isNull():
    raise RuntimeError("cannot read " + os.environ["IMAGE"])
scaled = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
if not scaled.convertToFormat(pya.QImage.Format_Indexed8).save(os.environ["IMAGE"], "PNG"):
    raise RuntimeError("cannot write " + os.environ["IMAGE"])

# Both tops' overview pictures side by side, for klayout -zz -r with
# -rd compact=, strip= and out=: two pictures drawn by handoff_overview.py
# at one scale (px_per_um), set on one white canvas with their bottoms level.
import pya

pictures = []
for path in (compact, strip):
    image = pya.QImage(path)
    if image.isNull():
        raise RuntimeError("cannot read %s" % path)
    pictures.append(image)
gap = 16
width = sum(image.width() for image in pictures) + gap * (len(pictures) + 1)
height = max(image.height() for image in pictures) + gap * 2
canvas = pya.QImage(width, height, pya.QImage.Format_RGB32)
canvas.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(canvas)
x = gap
for image in pictures:
    painter.drawImage(x, height - gap - image.height(), image)
    x += image.width() + gap
painter.end()
if not canvas.save(out, "PNG"):
    raise RuntimeError("cannot write %s" % out)
print("wrote %s, %d x %d" % (out, width, height))

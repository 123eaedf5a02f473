import struct
import zlib

import numpy
import pya

# reader settings
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_blockages = True
config.blockages_suffix = ".BLK"
config.blockages_datatype = 4
config.instance_property_name = "name"
layout = pya.Layout()
layout.read(in_file, options)
top = layout.top_cell()
outline = layout.find_layer("DIEAREA")

# Cells and macros come from the outlines in their LEF. Fill and tap cells are left out to show where the logic
# sits.
cells = pya.Region()
macros = pya.Region()
spares = pya.Region()
macro_height = round(2.0 / layout.dbu)
for inst in top.each_inst():
    master = inst.cell
    box = master.bbox_per_layer(outline)
    if box.empty() or master.name.startswith(("FILLER", "TAPCELL")):
        continue
    box = box.transformed(inst.trans)
    if box.height() > macro_height:
        macros.insert(box)
    elif str(inst.property("name")).startswith("spare_"):
        spares.insert(box)
    else:
        cells.insert(box)
cells.merge()

# keep-out from the routing blockages of the block
keepout = pya.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).name.endswith(".BLK"):
        keepout.insert(top.begin_shapes_rec(index))
keepout.merge()

# signal wires by layer, colour, gain and largest opacity
wires = {
    "M1": ("#707070", 1.2, 0.35),
    "M2": ("#2f6fd0", 1.2, 0.35),
    "M3": ("#1f9a48", 1.2, 0.35),
    "M4": ("#e07a10", 1.2, 0.35),
    "M5": ("#8040c0", 2.5, 0.6),
    "M6": ("#d02890", 2.5, 0.6),
    "M7": ("#0a9a9a", 2.5, 0.6),
    "M8": ("#a07800", 2.5, 0.6),
    "M9": ("#404040", 2.5, 0.6),
}
wire_shapes = {}
for name in wires:
    index = layout.find_layer(name)
    if index is not None and not top.shapes(index).is_empty():
        wire_shapes[name] = pya.Region(top.shapes(index))

# pixel grid over the die and a legend strip below it, 1,200 pixels wide
die = pya.Region(top.shapes(outline)).bbox()
margin = round(2.0 / layout.dbu)
legend_height = round(8.0 / layout.dbu)
area = pya.Box(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
width = 1200
pixel = (area.width() + width - 1) // width
height = (area.height() + pixel - 1) // pixel
rows, columns = numpy.indices((height, width))
hatch = (rows + columns) % 6 == 0


def coverage(region):
    grid = region.rasterize(area.p1, pya.Vector(pixel, pixel), width, height)
    return numpy.clip(numpy.array(grid)[::-1] / pixel**2, 0.0, 1.0)


def ring(region, pixels):
    return region - region.sized(-round(pixels * pixel))


colors = {"#ffffff"}
image = numpy.full((height, width, 3), 255.0)


def paint(alpha, color):
    colors.add(color)
    rgb = numpy.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)
    image[:] = image * (1.0 - alpha[..., None]) + rgb * alpha[..., None]


# legend, a swatch drawn with the design shapes of each entry
font = pya.TextGenerator.default_generator()
swatch_size = round(3.0 / layout.dbu)
legend_x = die.left
legend_y = die.bottom - margin - legend_height + round(2.0 / layout.dbu)
legend_text = pya.Region()
swatches = {}
for label in ["cells", *(["spares"] if not spares.is_empty() else []), "macros", "keep-out", *wire_shapes]:
    swatches[label] = pya.Region(pya.Box(legend_x, legend_y, legend_x + swatch_size, legend_y + swatch_size))
    text = font.text(label, layout.dbu, 4.0).moved(legend_x + swatch_size * 3 // 2, legend_y)
    legend_text += text
    legend_x = text.bbox().right + swatch_size * 2

macros += swatches["macros"]
cells += swatches["cells"]
keepout += swatches["keep-out"]
paint(coverage(macros), "#dfe5ef")
paint(coverage(cells), "#bdb29c")

# Wires are far narrower than a pixel, so each layer is blended by the share of the pixel it covers, and the cells
# and lower layers show through. The long wires of the upper layers are drawn stronger. The supply straps and
# rails are not in the DEF.
for name, shapes in wire_shapes.items():
    color, gain, limit = wires[name]
    paint(numpy.minimum(gain * coverage(shapes), limit), color)
    paint(coverage(swatches[name]), color)

# outlines on top, the keep-out hatched
paint(coverage(keepout) * hatch * 0.8, "#d01010")
paint(coverage(ring(keepout, 3)), "#d01010")
paint(coverage(ring(macros, 2)), "#183a8c")
paint(coverage(ring(pya.Region(die), 1)), "#404040")

# Spare cells are smaller than two pixels, so each is drawn 0.6 um larger on every side.
if not spares.is_empty():
    spares = spares.sized(round(0.6 / layout.dbu)) + swatches["spares"]
    paint(coverage(spares), "#10b010")
paint(coverage(legend_text), "#202020")

# An indexed PNG keeps the file small. The palette holds the plain colours of the picture and then the most
# frequent blends, and every other colour takes the nearest entry.
pixels = numpy.round(image).astype(numpy.int64).reshape(-1, 3)
codes = (pixels // 8) @ numpy.array([1024, 32, 1])
buckets, bucket_of_pixel, counts = numpy.unique(codes, return_inverse=True, return_counts=True)
means = numpy.zeros((len(buckets), 3))
numpy.add.at(means, bucket_of_pixel, pixels)
means /= counts[:, None]
plain = [[int(color[i:i + 2], 16) for i in (1, 3, 5)] for color in sorted(colors)]
palette = numpy.vstack([plain, means[numpy.argsort(-counts)[:256 - len(plain)]]])
nearest = ((means[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
indices = nearest[bucket_of_pixel].astype(numpy.uint8).reshape(height, width)
data = b"".join(b"\0" + row.tobytes() for row in indices)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(out_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", numpy.round(palette).astype(numpy.uint8).tobytes()))
    png.write(chunk(b"IDAT", zlib.compress(data, 9)))
    png.write(chunk(b"IEND", b""))

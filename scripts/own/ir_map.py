# ==========================================================================
# ir_map.py : per-rail static drop maps as PNG pictures
# ==========================================================================

import argparse
import array
import csv
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_FOLDER"))
parser.add_argument("--rails", nargs="+", required=True, metavar="NET=VOLTS")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(reason):
    print("FAIL own-ir-maps: %s" % reason)
    sys.exit(1)


# --------------------------------------------------------------------------
# Voltage files
# --------------------------------------------------------------------------

COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")


class Layer:
    def __init__(self):
        self.x = array.array("d")
        self.y = array.array("d")
        self.volts = array.array("d")
        self.instances = []


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail("cannot open %s (%s)" % (path, error.strerror))
    layers = {}
    fractional = False
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            fail("%s is empty" % path)
        position = {name.strip(): index for index, name in enumerate(header)}
        missing = [name for name in COLUMNS if name not in position]
        if missing:
            fail("%s has no column %s in its header" % (path, ", ".join(repr(name) for name in missing)))
        instance, layer, x, y, volts = (position[name] for name in COLUMNS)

        for row in reader:
            if len(row) != len(header):
                fail("%s line %d has %d fields, the header %d" % (path, reader.line_num, len(row), len(header)))
            try:
                values = [float(row[index]) for index in (x, y, volts)]
            except ValueError:
                fail("%s line %d is not numeric where it must be: %s" % (path, reader.line_num, ",".join(row)))
            if not all(math.isfinite(value) for value in values) or not row[layer]:
                fail("%s line %d cannot be drawn: %s" % (path, reader.line_num, ",".join(row)))
            fractional = fractional or not (values[0].is_integer() and values[1].is_integer())
            entry = layers.setdefault(row[layer], Layer())
            entry.x.append(values[0])
            entry.y.append(values[1])
            entry.volts.append(values[2])
            entry.instances.append(row[instance])

    if not layers:
        fail("%s holds a header and no nodes" % path)

    # The solver writes microns with decimals. Whole numbers alone would be
    # database units, whose scale the file does not give.
    if not fractional:
        fail("%s gives whole-number coordinates only, so its units are not known" % path)
    return layers


def shown(path):
    try:
        return Path(os.path.abspath(path)).relative_to(Path.cwd())
    except ValueError:
        return path


def layer_level(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Viridis anchors, dark blue for the least drop to yellow for the most
ANCHORS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY, FRAME, FIRST = 0, 1, 2
SHADES = 256 - FIRST
WIDTH = 800
FILL_UM = 1.0
LEGEND_GAP, LEGEND_HEIGHT = 6, 12


def palette():
    steps = numpy.linspace(0, len(ANCHORS) - 1, SHADES)
    shades = numpy.array([numpy.interp(steps, numpy.arange(len(ANCHORS)), ANCHORS[:, channel]) for channel in range(3)]).T
    colours = numpy.vstack([[(255, 255, 255), (90, 90, 90)], shades])
    return numpy.rint(colours).astype(numpy.uint8)


def write_png(path, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = pixels.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), pixels]).tobytes()
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette().tobytes()) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def raster(x, y, drops, extent, step):
    left, bottom, right, top = extent
    width = max(1, math.ceil(round((right - left) / step, 6)))
    height = max(1, math.ceil(round((top - bottom) / step, 6)))
    columns = numpy.minimum(((x - left) / step).astype(int), width - 1)
    rows = height - 1 - numpy.minimum(((y - bottom) / step).astype(int), height - 1)
    worst = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(worst, (rows, columns), drops)

    # Gaps between the nodes of a rail are filled from their neighbours for a
    # short distance only, so that macros and keep-outs stay blank.
    for _ in range(math.ceil(FILL_UM / step)):
        padded = numpy.pad(worst, 1, constant_values=-numpy.inf)
        near = numpy.max([padded[1 + down:1 + down + height, 1 + right:1 + right + width]
                          for down in (-1, 0, 1) for right in (-1, 0, 1)], axis=0)
        worst = numpy.where(numpy.isfinite(worst), worst, near)
    return worst


def picture(worst, least, most):
    height, width = worst.shape
    span = most - least if most > least else 1.0
    pixels = numpy.full((height + LEGEND_GAP + LEGEND_HEIGHT, width + 2), EMPTY, numpy.uint8)
    shades = FIRST + numpy.rint((worst - least) / span * (SHADES - 1)).clip(0, SHADES - 1)
    pixels[1:height + 1, 1:width + 1] = numpy.where(numpy.isfinite(worst), shades, EMPTY).astype(numpy.uint8)

    # Frame
    pixels[0, :] = pixels[height + 1, :] = FRAME
    pixels[:height + 2, 0] = pixels[:height + 2, -1] = FRAME

    # Legend strip
    strip = FIRST + numpy.rint(numpy.linspace(0, SHADES - 1, width + 2)).astype(numpy.uint8)
    pixels[height + LEGEND_GAP:, :] = strip
    return pixels


# --------------------------------------------------------------------------
# Levels and rails
# --------------------------------------------------------------------------

rails = {}
for entry in arguments.rails:
    net, _, volts = entry.partition("=")
    try:
        rails[net] = float(volts)
    except ValueError:
        fail("rail %s has no nominal voltage" % entry)
supply = max(rails.values())

maps = []
for level, folder in arguments.level:
    voltages = {net: read_voltages(Path(folder) / "ir" / ("%s.voltage.csv" % net)) for net in rails}
    every = [layer for layers in voltages.values() for layer in layers.values()]
    extent = (min(min(layer.x) for layer in every), min(min(layer.y) for layer in every),
              max(max(layer.x) for layer in every), max(max(layer.y) for layer in every))
    step = max(extent[2] - extent[0], extent[3] - extent[1]) / WIDTH
    if step <= 0:
        fail("the nodes of %s lie on one point" % level)

    for net, layers in voltages.items():
        path = Path(folder) / "ir" / ("%s.voltage.csv" % net)
        numbered = sorted((layer_level(name), name) for name in layers if layer_level(name) is not None)
        if not numbered:
            fail("%s names no numbered metal layer among %s" % (path, ", ".join(sorted(layers))))
        lowest = numbered[0][1]

        # Macros have no rails, so their supply pins on other layers are drawn
        # too, being where they see the drop.
        pins = {name: layer for name, layer in layers.items()
                if name != lowest and any(layer.instances)}
        drawn = [(lowest, layers[lowest], numpy.ones(len(layers[lowest].x), bool))]
        drawn += [(name, layer, numpy.array([bool(instance) for instance in layer.instances])) for name, layer in pins.items()]
        x = numpy.concatenate([numpy.frombuffer(layer.x)[chosen] for _, layer, chosen in drawn])
        y = numpy.concatenate([numpy.frombuffer(layer.y)[chosen] for _, layer, chosen in drawn])
        volts = numpy.concatenate([numpy.frombuffer(layer.volts)[chosen] for _, layer, chosen in drawn])
        labels = [(name, instance) for name, layer, chosen in drawn
                  for instance, keep in zip(layer.instances, chosen) if keep]

        if rails[net] > 0 and volts.max() > rails[net] + 1e-6:
            fail("%s reaches %.4f V, above the nominal %g V given for %s" % (path, volts.max(), rails[net], net))
        if rails[net] == 0 and volts.min() < -1e-6:
            fail("%s reaches %.4f V, below ground" % (path, volts.min()))
        drops = numpy.abs(volts - rails[net]) * 1e3

        worst = raster(x, y, drops, extent, step)
        least, most = float(drops.min()), float(drops.max())
        image = Path(arguments.out) / ("ir_%s_%s.png" % (level, net))
        pixels = picture(worst, least, most)
        index = int(drops.argmax())
        where = "instance %s" % labels[index][1] if labels[index][1] else "a wire node"
        pin_layers = sorted(pins, key=layer_level)
        maps.append({
            "image": image, "pixels": pixels,
            "lines": [
                "%s %s static drop under the power-virus workload" % (level, net),
                "  layer    %s rails%s" % (lowest, ", with instance supply pins on %s" % ", ".join(pin_layers) if pins else ""),
                "  worst    %.3f mV (%.3f%% of %g V) at (%.3f, %.3f) um on %s, %s" % (
                    most, most / (supply * 1e3) * 100, supply, x[index], y[index], labels[index][0], where),
                "  scale    %.3f to %.3f mV, dark blue to yellow, left to right in the strip below the map" % (least, most),
                "  picture  %s, %d x %d px, %.3f um per px, %d nodes, blank where none lies within %g um" % (
                    image.name, pixels.shape[1], pixels.shape[0], step, len(drops), FILL_UM),
                "  source   %s" % shown(path),
            ],
        })

# --------------------------------------------------------------------------
# Pictures and figures
# --------------------------------------------------------------------------

# Every file is read before anything is written, so a bad input leaves no
# picture behind.
Path(arguments.out).mkdir(parents=True, exist_ok=True)
text = []
for entry in maps:
    write_png(entry["image"], entry["pixels"])
    text += entry["lines"] + [""]
    print("\n".join(entry["lines"]))
with open(Path(arguments.out) / "ir_maps.txt", "w") as handle:
    handle.write("\n".join(text))

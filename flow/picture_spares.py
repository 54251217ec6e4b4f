# ==============================================================================
# picture_spares.py : spare groups and clock leaves on a placed DEF
# ==============================================================================
import os
import re
import struct
import sys
import zlib

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1800"))

# Cell sizes from the LEF files
sizes = {}
lefs = [f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
for lef in lefs:
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

# Placed components and the die
units = 1000
die = None
cells = []
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[2] / units, numbers[3] / units)
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
if die is None or not cells:
    sys.exit("picture_spares: no die area or no components in " + def_path)

# Raster, north up; spares and tree buffers are drawn last and at least
# three pixels wide so that they stand out
scale = width / die[0]
height = int(die[1] * scale) + 1
white, grey, light, red, blue = (255, 255, 255), (150, 150, 150), (215, 215, 215), (220, 0, 0), (0, 70, 230)
image = [bytearray(bytes(white) * width) for _ in range(height)]


def fill(x, y, w, h, colour, least=1):
    x0 = int(x * scale)
    y0 = int(y * scale)
    x1 = max(x0 + least, int((x + w) * scale))
    y1 = max(y0 + least, int((y + h) * scale))
    for row in range(max(0, y0), min(height, y1)):
        line = image[height - 1 - row]
        for column in range(max(0, x0), min(width, x1)):
            line[3 * column:3 * column + 3] = bytes(colour)


layers = ([], [], [], [])
for name, master, x, y, orient in cells:
    w, h = sizes.get(master, (1.0, 1.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if name.startswith("spare_"):
        layers[3].append((x, y, w, h, red, 3))
    elif (name.startswith("clkbuf_") and "rst_n" not in name) or name.startswith("sram_clock_"):
        layers[2].append((x, y, w, h, blue, 3))
    elif master.startswith("RM_"):
        layers[0].append((x, y, w, h, grey, 1))
    elif not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
        layers[1].append((x, y, w, h, light, 1))
for layer in layers:
    for entry in layer:
        fill(*entry)

raw = b"".join(b"\x00" + bytes(line) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture_spares: {len(layers[3])} spare cells, {len(layers[2])} tree buffers, {png_path}")

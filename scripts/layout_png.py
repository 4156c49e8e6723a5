"""Layout picture: python3 scripts/layout_png.py BOXES.tsv OUT.png"""
import struct
import sys
import zlib

UNITS = [
    ("u_aligner", (214, 39, 40)),
    ("u_tone_engine/lane[0]", (31, 119, 180)),
    ("u_tone_engine/lane[1]", (23, 190, 207)),
    ("u_tone_engine/lane[2]", (44, 160, 44)),
    ("u_tone_engine/lane[3]", (188, 189, 34)),
    ("u_tone_engine/scalar", (148, 103, 189)),
    ("u_tone_engine", (255, 127, 14)),
    ("u_input_writer", (140, 86, 75)),
    ("u_group_store", (140, 86, 75)),
    ("u_", (127, 127, 127)),
]
MACRO = (40, 40, 40)
OTHER = (200, 200, 200)
SIZE = 800


def colour(name, master):
    if master.startswith("fakeram"):
        return MACRO
    plain = name.replace("\\", "")
    for prefix, rgb in UNITS:
        if plain.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    boxes, out = sys.argv[1], sys.argv[2]
    with open(boxes) as handle:
        first = handle.readline().split("\t")
        die_x, die_y = float(first[1]), float(first[2])
        scale = SIZE / max(die_x, die_y)
        width, height = int(die_x * scale) + 1, int(die_y * scale) + 1
        pixels = bytearray([255] * (width * height * 3))
        macros = []
        for line in handle:
            name, master, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            box = [float(v) * scale for v in (x0, y0, x1, y1)]
            rgb = colour(name, master)
            if rgb is MACRO:
                macros.append(box)
                continue
            x, y = int((box[0] + box[2]) / 2), height - 1 - int((box[1] + box[3]) / 2)
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)
    for x0, y0, x1, y1 in macros:
        for y in range(height - 1 - int(y1), height - int(y0)):
            for x in range(int(x0), int(x1) + 1):
                if 0 <= x < width and 0 <= y < height:
                    offset = (y * width + x) * 3
                    pixels[offset:offset + 3] = bytes(MACRO)
    write_png(out, width, height, pixels)


main()

import argparse
import struct
import sys
import zlib

# GLYPHS
# Five columns by seven rows, one string a row, for the bar's label
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    " ": ["00000"] * 7,
}


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"scale_bar: {path} is not a PNG file")
    at = 8
    header = None
    compressed = b""
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        at += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"scale_bar: {path} is not 8-bit RGB or RGBA without interlace")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    up if distances[1] <= distances[2] else corner
                line[i] = (line[i] + nearest) & 0xFF
        rows.append(line)
        previous = line
    return width, height, color, channels, rows


def write_png(path, width, height, color, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a scale bar with its length in um at the lower left of a layout picture")
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, required=True, help="the resolution the picture was saved at")
    parser.add_argument("--length-um", type=int, default=100)
    arguments = parser.parse_args()

    width, height, color, channels, rows = read_png(arguments.png)
    length = round(arguments.length_um / arguments.um_per_pixel)
    dot = max(1, height // 300)
    label = f"{arguments.length_um} um"
    margin = 4 * dot
    if length + 2 * margin > width or 20 * dot > height:
        sys.exit(f"scale_bar: a bar of {length} pixels does not fit a picture of {width} x {height}")

    def paint(x, y):
        if 0 <= x < width and 0 <= y < height:
            rows[y][x * channels:x * channels + 3] = b"\xff\xff\xff"
            if channels == 4:
                rows[y][x * channels + 3] = 255

    # Bar with end ticks, then the label above its left end
    bottom = height - margin
    for x in range(margin, margin + length):
        for y in range(bottom - 2 * dot, bottom):
            paint(x, y)
    for x in list(range(margin, margin + dot)) + list(range(margin + length - dot, margin + length)):
        for y in range(bottom - 5 * dot, bottom):
            paint(x, y)
    top = bottom - 15 * dot
    for index, character in enumerate(label):
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dx in range(dot):
                        for dy in range(dot):
                            paint(margin + (index * 6 + column) * dot + dx, top + row * dot + dy)
    write_png(arguments.png, width, height, color, rows)
    print(f"scale bar: {arguments.length_um} um = {length} pixels in {arguments.png}")


if __name__ == "__main__":
    main()

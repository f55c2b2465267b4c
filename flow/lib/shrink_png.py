#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures are read")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = numpy.frombuffer(zlib.decompress(idat), dtype=numpy.uint8)
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = raw[start + 1:start + 1 + stride].astype(numpy.int32)
        # PNG row filters: none, sub, up, average, Paeth.
        if kind == 2:
            line = (line + previous) & 255
        elif kind in (1, 3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for i in range(stride):
                left = out[i - channels] if i >= channels else 0
                up = previous[i]
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    corner = previous[i - channels] if i >= channels else 0
                    estimate = left + up - corner
                    choices = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[choices.index(min(choices))]
                out[i] = (line[i] + predictor) & 255
            line = out
        rows[row] = line
        previous = line
    return rows.reshape(height, width, channels)[:, :, :3]


def write_grey_png(path, image):
    height, width = image.shape
    body = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, payload):
        return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(body, 9)))
        handle.write(chunk(b"IEND", b""))


# Half the size in each direction, in 16 grey levels, which keeps the picture to some 100 kB.
def main(source, target):
    colour = read_png(source)
    grey = colour.mean(axis=2)
    height, width = grey.shape
    grey = grey[:height // 2 * 2, :width // 2 * 2]
    half = grey.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    levels = numpy.round(half / 17) * 17
    write_grey_png(target, levels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

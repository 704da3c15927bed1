#!/usr/bin/env python3
"""A layout picture scaled down by a whole factor, each pixel the mean of a block, for the README."""

import argparse
import struct
import sys

import klayout.lay as lay
import numpy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=int, default=3)
    arguments = parser.parse_args()

    source = lay.PixelBuffer.read_png(arguments.input)
    factor = arguments.factor
    width, height = source.width() // factor, source.height() // factor
    if not width or not height:
        sys.exit(f"picture_small: {arguments.input} is smaller than {factor} pixels")
    pixels = numpy.frombuffer(source.to_bytes(), numpy.uint8, offset=8).reshape(source.height(), source.width(), 4)
    blocks = pixels[:factor * height, :factor * width].reshape(height, factor, width, factor, 4).astype(numpy.uint32)
    small = ((blocks.sum(axis=(1, 3)) + factor * factor // 2) // (factor * factor)).astype(numpy.uint8)
    picture = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + small.tobytes())
    picture.transparent = False
    picture.write_png(arguments.output)
    print(f"picture_small: {arguments.output}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The ECO's new cells in red over the released placement, as a PNG."""

import argparse
import re
import struct
import zlib


def png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--released', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with the macros sizes')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1400)
    args = parser.parse_args()

    released = {line.split(' ', 1)[0].strip('{}') for line in open(args.released)}
    sizes = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

    units = 1000.0
    die = None
    cells = []
    with open(args.def_file) as handle:
        for line in handle:
            found = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if found:
                units = float(found.group(1))
            found = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if found:
                die = [int(value) / units for value in found.groups()]
            found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
            if found:
                name, master, x, y = found.groups()
                cells.append((name, master, int(x) / units, int(y) / units))

    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def box(x0, y0, x1, y1, colour):
        for y in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for x in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour

    for name, master, x, y in cells:
        if master in sizes and sizes[master][0] > 5:
            box(x, y, x + sizes[master][0], y + sizes[master][1], bytes((70, 90, 120)))
    added = 0
    for name, master, x, y in cells:
        if master.startswith(('FILLER', 'TAPCELL')) or (master in sizes and sizes[master][0] > 5):
            continue
        if name in released:
            box(x, y, x + 0.5, y + 0.27, bytes((110, 110, 110)))
    for name, master, x, y in cells:
        if name not in released and not master.startswith(('FILLER', 'TAPCELL')):
            box(x - 1.0, y - 1.0, x + 1.5, y + 1.3, bytes((255, 40, 40)))
            added += 1
    png(args.out, width, height, pixels)
    print(f'{added} added cells drawn')


if __name__ == '__main__':
    main()

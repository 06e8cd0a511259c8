#!/usr/bin/env python3
"""The spares that the ECO used, in red, and the nets that it rewired, as yellow lines from
each net's first pin to its others, over the released placement, as a PNG."""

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
    parser.add_argument('--def', dest='def_file', required=True, help="the ECO's final DEF")
    parser.add_argument('--patch', required=True, help="the ECO's patch.tcl")
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with the macros sizes')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1400)
    args = parser.parse_args()

    used = set()
    rewired = set()
    for line in open(args.patch):
        words = line.replace('{', ' ').replace('}', ' ').split()
        if words and words[0] in ('eco_gate', 'eco_flop'):
            used.add(words[1])
        rewired.update(word for word in words[1:] if word.startswith(('eco_ctrl_', '_', 'net', 'clknet')))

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
    cells = {}
    nets = {}
    section = None
    current = None
    with open(args.def_file) as handle:
        for line in handle:
            found = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if found:
                units = float(found.group(1))
            found = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if found:
                die = [int(value) / units for value in found.groups()]
            if re.match(r'(COMPONENTS|NETS|SPECIALNETS) ', line):
                section = line.split()[0]
            elif line.startswith('END '):
                section = None
            if section == 'COMPONENTS':
                found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    name, master, x, y = found.groups()
                    cells[name.replace('\\', '')] = (master, int(x) / units, int(y) / units)
            elif section == 'NETS':
                found = re.match(r'\s*- (\S+)', line)
                if found:
                    current = found.group(1).replace('\\', '')
                    current = current if current in rewired else None
                if current:
                    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                        nets.setdefault(current, []).append((inst.replace('\\', ''), pin))
    if die is None or not cells:
        raise SystemExit(f'picture: no die or components in {args.def_file}')

    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def point(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    def box(x0, y0, x1, y1, colour):
        for y in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for x in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour

    def line(start, end, colour):
        (x0, y0), (x1, y1) = point(*start), point(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            if 0 <= x < width and 0 <= y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour

    for name, (master, x, y) in cells.items():
        if master in sizes and sizes[master][0] > 5:
            box(x, y, x + sizes[master][0], y + sizes[master][1], bytes((70, 90, 120)))
    for name, (master, x, y) in cells.items():
        if not master.startswith(('FILLER', 'TAPCELL')) and not (master in sizes and sizes[master][0] > 5):
            box(x, y, x + 0.5, y + 0.27, bytes((110, 110, 110)))
    drawn = 0
    for net, pins in nets.items():
        places = [cells[inst][1:] for inst, pin in pins if inst in cells]
        if places and not net.startswith('clknet'):
            for place in places[1:]:
                line(places[0], place, bytes((250, 220, 60)))
            drawn += 1
    for name in used:
        master, x, y = cells[name]
        box(x - 1.0, y - 1.0, x + 1.5, y + 1.3, bytes((255, 40, 40)))
    png(args.out, width, height, pixels)
    print(f'picture: {len(used)} used spares and {drawn} rewired nets drawn')


if __name__ == '__main__':
    main()

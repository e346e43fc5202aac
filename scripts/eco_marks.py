#!/usr/bin/env python3
# ============================================================================
# eco_marks.py : red marks on a layout picture at the ECO's new cells
# ============================================================================
"""usage: eco_marks.py PICTURE MARKS OUTPUT

MARKS starts with the die's size and lists each cell's centre in microns.
The picture shows the die centred with an equal margin on every side, as
the layout viewer draws it, 2,400 pixels across its longer side.
"""

import subprocess
import sys


def main():
    picture, marks, output = sys.argv[1:4]
    with open(marks) as handle:
        lines = handle.read().split('\n')
    head = lines[0].split()
    if len(head) != 3 or head[0] != 'die':
        sys.exit('eco_marks: %s does not start with the die size' % marks)
    width = float(head[1])
    height = float(head[2])
    size = subprocess.run(['identify', '-format', '%w %h', picture],
                          capture_output=True, text=True, check=True).stdout.split()
    pixels_x, pixels_y = int(size[0]), int(size[1])
    scale = 2400.0 / max(width, height)
    margin_x = (pixels_x - width * scale) / 2
    margin_y = (pixels_y - height * scale) / 2
    radius = max(pixels_x, pixels_y) / 250.0

    draws = []
    for line in lines[1:]:
        if not line.strip():
            continue
        x, y = (float(value) for value in line.split())
        column = margin_x + x * scale
        row = pixels_y - margin_y - y * scale
        draws.append('circle %.1f,%.1f %.1f,%.1f' % (column, row, column + radius, row))
    if not draws:
        sys.exit('eco_marks: %s holds no cell' % marks)
    command = ['convert', picture, '-fill', 'red', '-stroke', 'red']
    for draw in draws:
        command += ['-draw', draw]
    command.append(output)
    subprocess.run(command, check=True)
    print('eco_marks: %d cells marked on %s' % (len(draws), output))


if __name__ == '__main__':
    main()

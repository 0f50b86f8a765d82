#!/usr/bin/env python3
"""Supply-layer obstructions of an abstract"""

import argparse
import sys

from views import read_lef


def number(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def carve(die, holes):
    """Cover the die less the holes with rectangles. The die is cut into
    columns at every hole edge, and neighbouring columns with the same free
    stretches are joined."""
    width, height = die
    edges = sorted({0.0, width} | {x for box in holes for x in (box[0], box[2]) if 0.0 < x < width})
    columns = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right)
        free = []
        bottom = 0.0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('abstract')
    parser.add_argument('out')
    parser.add_argument('--layer', required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument('--drop', action='store_true')
    action.add_argument('--carve', action='store_true')
    args = parser.parse_args()

    macros = read_lef(args.abstract)
    if len(macros) != 1:
        print(f'FAIL  {args.abstract} holds {len(macros)} macros, not one')
        return 1
    macro = next(iter(macros.values()))
    holes = [box for pin in macro.pins.values() for layer, box in pin.shapes if layer == args.layer]
    replacement = [] if args.drop else carve(macro.size, holes)

    # Replace the layer's obstruction. The abstract blocks it over the whole
    # die, straps included, so it is either left out for the parent's straps
    # to cross, or kept with the pin shapes cut out.
    with open(args.abstract) as file:
        lines = file.read().split('\n')
    kept = []
    in_obstruction = False
    skipping = False
    for line in lines:
        words = line.split()
        if words == ['OBS']:
            in_obstruction = True
        elif in_obstruction and words == ['END']:
            in_obstruction = False
            skipping = False
        elif in_obstruction and words[:1] == ['LAYER']:
            skipping = words[1] == args.layer
            if skipping and replacement:
                kept.append(line)
                kept.extend(f'     RECT  {" ".join(number(value) for value in box)} ;' for box in replacement)
                continue
        if not skipping:
            kept.append(line)
    with open(args.out, 'w') as file:
        file.write('\n'.join(kept))

    if args.drop:
        print(f'abstract: {macro.name}, {args.layer} obstruction left out, {len(holes)} supply pin shapes')
    else:
        print(f'abstract: {macro.name}, {args.layer} obstructed in {len(replacement)} rectangles '
              f'around {len(holes)} pin shapes')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""GDS read-back of a hand-off level"""

import argparse
import re
import sys

import klayout.db as db


def kit_layers(path):
    """Return {(layer, datatype): name} from the kit's layer properties"""
    with open(path) as file:
        text = file.read()
    names = {}
    for block in re.findall(r'<properties>(.*?)</properties>', text, re.S):
        name = re.search(r'<name>([^<]*)</name>', block)
        source = re.search(r'<source>(\d+)/(\d+)', block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def netlist_masters(path, design):
    """Return the cell types that the design's module instantiates"""
    with open(path) as file:
        text = file.read()
    start = re.search(r'^\s*module\s+' + re.escape(design) + r'\b', text, re.M)
    if not start:
        raise ValueError(f'{path}: no module {design}')
    body = text[start.end():text.find('endmodule', start.end())]
    return set(re.findall(r'^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(', body, re.M)) - {'input', 'output', 'inout', 'wire'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True, help='LVS netlist, for the cells that must be in the GDS')
    parser.add_argument('--layers', required=True, help='the kit\'s KLayout layer properties (.lyp)')
    parser.add_argument('--free-layer', action='append', default=[], help='layer name that must hold no shape')
    parser.add_argument('--source-gds', action='append', default=[],
                        help='GDS merged into this one; a cell that is empty there may be empty here')
    args = parser.parse_args()

    failures = []

    def report(ok, text):
        print(f'  {"pass" if ok else "FAIL"}  {text}')
        if not ok:
            failures.append(text)

    print(f'GDS of {args.design}: {args.gds}')
    layout = db.Layout()
    layout.read(args.gds)
    print(f'  read {layout.cells()} cells, database unit {layout.dbu} um')

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [args.design], f'top cells {", ".join(tops) or "none"}, {args.design} expected')
    top = layout.cell(args.design)
    if top is None and len(tops) == 1:
        top = layout.top_cell()
        print(f'  no cell {args.design}; the checks go on from {top.name}')
    if top is None:
        print(f'GDS CHECK FAIL: {args.design}, no cell {args.design} and {len(tops)} top cells')
        return 1
    box = top.dbbox()
    print(f'  top cell {top.name}: {box.width():.2f} x {box.height():.2f} um')

    # Check the cells under the top
    used = [layout.cell(index) for index in top.called_cells()] + [top]
    ghosts = sorted(cell.name for cell in used if cell.is_ghost_cell())
    empty = sorted(cell.name for cell in used if cell.is_empty() and not cell.is_ghost_cell())
    report(not ghosts, f'{len(used)} cells under the top, {len(ghosts)} referenced but not defined'
                       f'{" (" + ", ".join(ghosts[:4]) + ")" if ghosts else ""}')
    inherited = set()
    for path in args.source_gds:
        source = db.Layout()
        source.read(path)
        inherited |= {cell.name for cell in source.each_cell() if cell.is_empty()}
    kept = sorted(set(empty) & inherited)
    empty = sorted(set(empty) - inherited)
    report(not empty, f'{len(empty)} empty cells{" (" + ", ".join(empty[:4]) + ")" if empty else ""}'
                      f'{f", and {len(kept)} empty as in the merged GDS files" if kept else ""}')

    # Find every cell type of the LVS netlist
    masters = netlist_masters(args.netlist, args.design)
    names = {cell.name for cell in used} | {args.design}
    missing = sorted(masters - names)
    report(not missing, f'{len(masters)} cell types of the LVS netlist, {len(missing)} missing from the GDS'
                        f'{" (" + ", ".join(missing[:4]) + ")" if missing else ""}')

    # Check the layers against the kit's table
    known = kit_layers(args.layers)
    present = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        present.append((info.layer, info.datatype, known.get((info.layer, info.datatype))))
    present.sort()
    print('  layers: ' + ', '.join(f'{layer}/{datatype} {name or "?"}' for layer, datatype, name in present))
    unknown = [f'{layer}/{datatype}' for layer, datatype, name in present if name is None]
    report(not unknown, f'{len(present)} layers with shapes, {len(unknown)} not in the kit\'s layer table'
                        f'{" (" + ", ".join(unknown[:6]) + ")" if unknown else ""}')
    for free in args.free_layer:
        used_there = [f'{layer}/{datatype}' for layer, datatype, name in present
                      if name and name.split('.')[0] == free]
        report(not used_there, f'{free} free ({", ".join(used_there) or "no shape"})')
    for needed in ('Metal1', 'Metal5', 'TopMetal1'):
        report(any(name == f'{needed}.drawing' for _, _, name in present), f'{needed}.drawing present')

    if failures:
        print(f'GDS CHECK FAIL: {args.design}, {len(failures)} failures')
        return 1
    print(f'GDS CHECK PASS: {args.design}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_window_cover.py  changed wiring inside the drawn DRC windows
# ------------------------------------------------------------------
"""Counts the routing points of a list of nets that lie inside the DRC
windows of one or more sign-off runs, each window taken as the box of its
clipped V2 shapes."""

import argparse
import glob
import re
import sys

import klayout.db as db

WINDOW_LAYER = (25, 0)


def routing_points(def_path, nets):
    text = open(def_path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('END NETS')]
    points = set()
    found = set()
    for block in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)', block)
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        if name not in nets:
            continue
        found.add(name)
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)', block):
            if x != '*' and y != '*':
                points.add((int(x) / dbu, int(y) / dbu))
    missing = nets - found
    if missing:
        sys.exit(f'drc_window_cover: {len(missing)} nets not in {def_path}, first {sorted(missing)[0]}')
    return points


def window_boxes(run_dir):
    boxes = []
    for path in sorted(glob.glob(f'{run_dir}/drc/window*.gds')):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*WINDOW_LAYER)
        region = db.Region(layout.top_cell().begin_shapes_rec(layer))
        if region.is_empty():
            sys.exit(f'drc_window_cover: {path} has no shape on {WINDOW_LAYER}')
        boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        sys.exit(f'drc_window_cover: no window in {run_dir}/drc')
    return boxes


def inside(points, boxes):
    return {p for p in points if any(b.left <= p[0] <= b.right and b.bottom <= p[1] <= b.top for b in boxes)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('runs', nargs='+', help='sign-off output folders with drc/window*.gds')
    args = parser.parse_args()

    nets = {line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith('#')}
    points = routing_points(args.def_path, nets)

    every = []
    for run in args.runs:
        boxes = window_boxes(run)
        every.extend(boxes)
        print(f'{run}: {len(boxes)} windows, {len(inside(points, boxes))} of {len(points)} routing points inside')
    print(f'all runs: {len(every)} windows, {len(inside(points, every))} of {len(points)} routing points inside')


if __name__ == '__main__':
    main()

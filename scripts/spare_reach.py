#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_reach.py : farthest row site from any spare cell
# ----------------------------------------------------------------

import sys

import numpy as np


def read_layout(path):
    rows, cells = [], []
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "row":
                rows.append([int(value) for value in fields[1:6]])
            elif fields[0] == "cell":
                cells.append([int(value) for value in fields[1:6]])
            else:
                raise ValueError(f"cannot parse '{line.strip()}'")
    return rows, cells


def merge_abutting(cells):
    """Cells of one cluster that abut in a row become one span."""
    spans = []
    for cluster, x0, y0, x1, y1 in sorted(cells, key=lambda cell: (cell[0], cell[2], cell[1])):
        last = spans[-1] if spans else None
        if last and last[0] == cluster and last[2] == y0 and last[4] == y1 and last[3] >= x0:
            last[3] = max(last[3], x1)
        else:
            spans.append([cluster, x0, y0, x1, y1])
    return np.array(spans, dtype=np.int64)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_reach.py LAYOUT_FILE")
    rows, cells = read_layout(sys.argv[1])
    if not rows or not cells:
        sys.exit("no rows or no spare cells in the layout file")
    spans = merge_abutting(cells)
    clusters, left, bottom, right, top = (spans[:, i].astype(float) for i in range(5))

    # Every site centre of every row against every span, row by row
    worst = (-1.0, 0.0, 0.0, -1)
    for x0, y0, step, count, height in rows:
        xs = x0 + step / 2.0 + step * np.arange(count)
        y = y0 + height / 2.0
        dy = np.maximum(np.maximum(bottom - y, y - top), 0.0)
        dx = np.maximum(np.maximum(left[None, :] - xs[:, None], xs[:, None] - right[None, :]), 0.0)
        distance = np.hypot(dx, dy[None, :])
        nearest = distance.argmin(axis=1)
        reach = distance[np.arange(count), nearest]
        site = int(reach.argmax())
        if reach[site] > worst[0]:
            worst = (float(reach[site]), float(xs[site]), y, int(clusters[nearest[site]]))
    print("farthest %.0f %.0f %.3f %d" % (worst[1], worst[2], worst[0], worst[3]))


if __name__ == "__main__":
    main()

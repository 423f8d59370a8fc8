#!/usr/bin/env python3
# ===========================================================================
# abacus.py  Minimal-movement legalization of cells into free rows
# ===========================================================================
# Follows "Abacus: fast legalization of standard cell circuits with minimal
# movement", chapter 3 (Clusters and dynamic programming): every free row
# segment keeps its cells in clusters that abut, a cluster sits at the
# weighted mean of its cells' wishes clamped to the segment, and a cell is
# put where its trial move in the nearby rows costs least.
#
# Usage: abacus.py INPUT OUTPUT
#
# INPUT lines, all lengths in database units:
#   site WIDTH HEIGHT
#   row Y X0 X1 ORIENT        one per row piece, pieces of a row share Y
#   block Y X0 X1             sites taken in the row at Y
#   cell NAME WIDTH X Y       a cell to place, lower-left wish
# OUTPUT lines: NAME X Y ORIENT
import bisect
import sys


class Segment:
    def __init__(self, x0, x1):
        self.x0 = x0
        self.x1 = x1
        self.used = 0
        self.cells = []
        # Clusters as lists [weight, q, width, x, first cell index]
        self.clusters = []

    def trial(self, wish, width):
        """Cell position after adding a cell at the right end, no change made."""
        clusters = self.clusters
        weight, q, total = 1, wish, width
        index = len(clusters)
        if clusters and clusters[-1][3] + clusters[-1][2] > wish:
            weight, q, total, _, _ = clusters[-1]
            weight += 1
            q += wish - total
            total += width
            index -= 1
        while True:
            x = min(max(q / weight, self.x0), self.x1 - total)
            if index > 0 and clusters[index - 1][3] + clusters[index - 1][2] > x:
                before = clusters[index - 1]
                q = before[1] + q - weight * before[2]
                weight += before[0]
                total += before[2]
                index -= 1
                continue
            return x + total - width

    def add(self, name, wish, width):
        clusters = self.clusters
        self.cells.append((name, width))
        self.used += width
        if clusters and clusters[-1][3] + clusters[-1][2] > wish:
            cluster = clusters[-1]
            cluster[0] += 1
            cluster[1] += wish - cluster[2]
            cluster[2] += width
        else:
            cluster = [1, wish, width, wish, len(self.cells) - 1]
            clusters.append(cluster)
        while True:
            cluster[3] = min(max(cluster[1] / cluster[0], self.x0), self.x1 - cluster[2])
            if len(clusters) > 1 and clusters[-2][3] + clusters[-2][2] > cluster[3]:
                before = clusters[-2]
                before[1] += cluster[1] - cluster[0] * before[2]
                before[0] += cluster[0]
                before[2] += cluster[2]
                clusters.pop()
                cluster = before
                continue
            return

    def positions(self):
        """Cell positions in sites, each cluster snapped to the site grid."""
        placed = []
        bounds = [c[4] for c in self.clusters] + [len(self.cells)]
        for k, cluster in enumerate(self.clusters):
            x = min(max(round(cluster[3]), self.x0), self.x1 - cluster[2])
            for name, width in self.cells[bounds[k]:bounds[k + 1]]:
                placed.append((name, x))
                x += width
        return placed


def free_segments(pieces, blocks):
    """Row pieces minus the blocked intervals, in whole sites."""
    segments = []
    blocks = sorted(blocks)
    for x0, x1 in sorted(pieces):
        start = x0
        for b0, b1 in blocks:
            if b1 <= start or b0 >= x1:
                continue
            if b0 > start:
                segments.append((start, b0))
            start = max(start, b1)
        if x1 > start:
            segments.append((start, x1))
    return [s for s in segments if s[1] > s[0]]


def main(source, target):
    rows = {}
    orients = {}
    blocks = {}
    cells = []
    with open(source) as stream:
        for line in stream:
            field = line.split()
            if not field:
                continue
            if field[0] == 'site':
                site_w, site_h = int(field[1]), int(field[2])
            elif field[0] == 'row':
                y = int(field[1])
                rows.setdefault(y, []).append((int(field[2]), int(field[3])))
                orients[y] = field[4]
            elif field[0] == 'block':
                blocks.setdefault(int(field[1]), []).append((int(field[2]), int(field[3])))
            elif field[0] == 'cell':
                cells.append((field[1], int(field[2]), int(field[3]), int(field[4])))

    # Sites are counted from the left end of the lowest row.
    origin = min(piece[0] for pieces in rows.values() for piece in pieces)
    levels = sorted(rows)
    segments = []
    starts = []
    for y in levels:
        pieces = [((x0 - origin) // site_w, (x1 - origin) // site_w) for x0, x1 in rows[y]]
        taken = [((b0 - origin) // site_w, -((origin - b1) // site_w))
                 for b0, b1 in blocks.get(y, [])]
        row_segments = [Segment(x0, x1) for x0, x1 in free_segments(pieces, taken)]
        segments.append(row_segments)
        starts.append([s.x0 for s in row_segments])

    # Cells in order of their wish, left to right. The cost of a trial is
    # the squared distance of the cell, in sites across and rows up.
    cells.sort(key=lambda cell: (cell[2], cell[0]))
    ratio = site_h / site_w
    placed_in = {}
    for name, width_dbu, x_dbu, y_dbu in cells:
        width = -(-width_dbu // site_w)
        wish = (x_dbu - origin) / site_w
        row_wish = (y_dbu - levels[0]) / site_h
        home = min(max(round(row_wish), 0), len(levels) - 1)
        best = None
        for step in range(len(levels)):
            tried = False
            for row in {home - step, home + step}:
                if row < 0 or row >= len(levels):
                    continue
                tried = True
                rise = ((row - row_wish) * ratio) ** 2
                if best is not None and rise >= best[0]:
                    continue
                row_segments = segments[row]
                index = bisect.bisect_right(starts[row], wish) - 1
                # Nearest segments with room, outward from the wish
                for direction in (-1, 1):
                    k = index if direction < 0 else index + 1
                    while 0 <= k < len(row_segments):
                        segment = row_segments[k]
                        gap = max(segment.x0 - wish, wish + width - segment.x1, 0.0)
                        if best is not None and rise + gap * gap >= best[0]:
                            break
                        if segment.x1 - segment.x0 - segment.used >= width:
                            x = segment.trial(wish, width)
                            cost = rise + (x - wish) ** 2
                            if best is None or cost < best[0]:
                                best = (cost, row, k)
                            break
                        k += direction
            if not tried or (best is not None and ((step - 0.5) * ratio) ** 2 >= best[0]):
                break
        if best is None:
            sys.exit(f'abacus: no room for {name} ({width} sites)')
        _, row, k = best
        segments[row][k].add(name, wish, width)
        placed_in[name] = row

    with open(target, 'w') as stream:
        for row, row_segments in enumerate(segments):
            y = levels[row]
            for segment in row_segments:
                for name, x in segment.positions():
                    stream.write(f'{name} {origin + x * site_w} {y} {orients[y]}\n')
    print(f'abacus: {len(cells)} cells placed in {sum(len(s) for s in segments)} free segments')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: abacus.py INPUT OUTPUT')
    main(sys.argv[1], sys.argv[2])

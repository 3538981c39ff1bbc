#!/usr/bin/env python3
# spare cluster slots over a global placement, for flow/scripts/spares.tcl

import heapq
import math
import sys

# cluster layout in sites: lower row, then upper row
LOWER = [("inv", 3), ("buf", 5), ("nand2", 6), ("nor2", 6), ("aoi21", 8), ("oai21", 8),
         ("aoi22", 10), ("oai22", 10), ("tielo", 3)]
UPPER = [("xor2", 12), ("xnor2", 12), ("flop0", 25), ("flop1", 25), ("tiehi", 3)]
PAIR_SITES = 6
SLOT_SITES = max(sum(w for _, w in LOWER), sum(w for _, w in UPPER))


def read(path):
    data = {"row": [], "block": [], "cell": [], "dense": [], "pair": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "param":
                data[words[1]] = float(words[2])
            elif kind == "row":
                data["row"].append((int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif kind in ("block", "dense"):
                data[kind].append(tuple(int(w) for w in words[1:5]))
            elif kind == "pair":
                data["pair"].append((words[1], int(words[2]), int(words[3])))
            elif kind == "cell":
                data["cell"].append((int(words[1]), int(words[2])))
            else:
                raise SystemExit(f"spare_sites: unknown line '{line.strip()}'")
    return data


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - x, 0, x - x1)
    dy = max(y0 - y, 0, y - y1)
    return math.hypot(dx, dy)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def project(x, y, blocks, margin):
    """Where legalization takes a point that global placement left over a macro or a hard
    blockage: the nearest point just outside the boxes that hold it, itself outside every box."""
    holders = [box for box in blocks if inside(x, y, box)]
    if not holders:
        return x, y
    candidates = []
    for x0, y0, x1, y1 in holders:
        candidates += [(x0 - margin, y), (x1 + margin, y), (x, y0 - margin), (x, y1 + margin)]
    free = [point for point in candidates if not any(inside(*point, box) for box in blocks)]
    if not free:
        return x, y
    return min(free, key=lambda point: math.hypot(point[0] - x, point[1] - y))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Floor:
    def __init__(self, data):
        self.site = int(data["site_width"])
        self.height = int(data["row_height"])
        self.rows = {}
        for y, x0, x1, orient in data["row"]:
            self.rows.setdefault(y, []).append((x0, x1, orient))
        self.blocks = list(data["block"])
        self.width = SLOT_SITES * self.site
        # obstacles by bucket of 20 um
        self.bucket = 20000
        self.grid = {}
        for box in self.blocks:
            self.add(box)

    def add(self, box):
        for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                self.grid.setdefault((bx, by), []).append(box)

    def free(self, box):
        for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                for other in self.grid.get((bx, by), ()):
                    if overlaps(box, other):
                        return False
        return True

    def row_at(self, y, x0, x1):
        for rx0, rx1, orient in self.rows.get(y, ()):
            if rx0 <= x0 and x1 <= rx1:
                return rx0, orient
        return None

    def slot_near(self, x, y, sites=SLOT_SITES, rows=2):
        """Lower-left corner of the nearest free slot of the given sites and rows."""
        width = sites * self.site
        best = None
        for row_y in sorted(self.rows, key=lambda r: abs(r + rows * self.height / 2 - y)):
            if best is not None and abs(row_y + rows * self.height / 2 - y) >= best[0]:
                break
            if rows == 2 and row_y + self.height not in self.rows:
                continue
            for rx0, rx1, _ in self.rows[row_y]:
                last = rx1 - width
                if last < rx0:
                    continue
                target = min(max(x - width // 2, rx0), last)
                target = rx0 + (target - rx0) // self.site * self.site
                for step in range(0, (rx1 - rx0) // self.site + 1):
                    if best is not None and step * self.site >= best[0]:
                        break
                    for sx in ((target,) if step == 0 else (target + step * self.site, target - step * self.site)):
                        if sx < rx0 or sx > last:
                            continue
                        cost = math.hypot(sx + width / 2 - x, row_y + rows * self.height / 2 - y)
                        if best is not None and cost >= best[0]:
                            continue
                        if rows == 2 and self.row_at(row_y + self.height, sx, sx + width) is None:
                            continue
                        box = (sx, row_y, sx + width, row_y + rows * self.height)
                        if self.free(box):
                            best = (cost, box)
        return None if best is None else best[1]


def cover(points, radii, floor, core, step, given):
    """Greedy cover: slots until every point lies within its radius of one."""
    slots = list(given)
    uncovered = [i for i in range(len(points))
                 if not any(box_distance(*points[i], s) <= radii[i] for s in slots)]
    rounds = 0
    while uncovered and rounds < 20:
        rounds += 1
        bucket = 10000
        grid = {}
        for i in uncovered:
            x, y = points[i]
            grid.setdefault((x // bucket, y // bucket), []).append(i)
        reach = int(max(radii[i] for i in uncovered))
        span = reach // bucket + 1
        candidates = []
        for cx in range(core[0], core[2] + 1, step):
            for cy in range(core[1], core[3] + 1, step):
                members = []
                for bx in range(cx // bucket - span, cx // bucket + span + 1):
                    for by in range(cy // bucket - span, cy // bucket + span + 1):
                        for i in grid.get((bx, by), ()):
                            x, y = points[i]
                            if math.hypot(x - cx, y - cy) <= radii[i]:
                                members.append(i)
                if members:
                    candidates.append((cx, cy, members))
        heap = [(-len(m), k) for k, (_, _, m) in enumerate(candidates)]
        heapq.heapify(heap)
        done = set()
        chosen = []
        while heap and len(done) < len(uncovered):
            count, k = heapq.heappop(heap)
            members = [i for i in candidates[k][2] if i not in done]
            if len(members) < -count:
                if members:
                    heapq.heappush(heap, (-len(members), k))
                continue
            chosen.append(k)
            done.update(members)
        for k in chosen:
            cx, cy, _ = candidates[k]
            box = floor.slot_near(cx, cy)
            if box is None:
                raise SystemExit(f"spare_sites: no free slot near ({cx}, {cy})")
            floor.add(box)
            slots.append(box)
        uncovered = [i for i in uncovered
                     if not any(box_distance(*points[i], s) <= radii[i] for s in slots)]
    if uncovered:
        examples = ", ".join(f"({points[i][0] / 1000:.2f}, {points[i][1] / 1000:.2f}) at "
                             f"{min(box_distance(*points[i], s) for s in slots) / 1000:.2f} um"
                             for i in uncovered[:5])
        raise SystemExit(f"spare_sites: {len(uncovered)} cells left uncovered, such as {examples}")
    return slots


def lattice(points, radii, floor):
    """Cluster centres on a staggered lattice over the points' box: the fewest that cover every
    point, over one to six lattice rows, each row's pitch the largest that still covers."""
    x0 = min(x for x, _ in points)
    x1 = max(x for x, _ in points)
    y0 = min(y for _, y in points)
    y1 = max(y for _, y in points)
    half_w = floor.width // 2
    half_h = floor.height
    sample = points[::3]
    sample_radii = radii[::3]

    def centres(rows, pitch):
        result = []
        for k in range(rows):
            cy = y0 + (y1 - y0) * (2 * k + 1) // (2 * rows)
            offset = (pitch // 2) if k % 2 else 0
            cx = x0 + offset
            while cx <= x1 + pitch:
                result.append((cx, cy))
                cx += pitch
        return result

    def covers(rows, pitch, pts, rads):
        for (x, y), r in zip(pts, rads):
            ok = False
            for k in range(rows):
                cy = y0 + (y1 - y0) * (2 * k + 1) // (2 * rows)
                offset = (pitch // 2) if k % 2 else 0
                base = round((x - x0 - offset) / pitch)
                for n in (base - 1, base, base + 1):
                    cx = x0 + offset + n * pitch
                    if box_distance(x, y, (cx - half_w, cy - half_h, cx + half_w, cy + half_h)) <= r:
                        ok = True
                        break
                if ok:
                    break
            if not ok:
                return False
        return True

    best = None
    for rows in range(1, 7):
        low, high = 1000, int(4 * max(radii))
        if not covers(rows, low, sample, sample_radii):
            continue
        while high - low > 250:
            middle = (low + high) // 2
            if covers(rows, middle, sample, sample_radii):
                low = middle
            else:
                high = middle
        found = centres(rows, low)
        if best is None or len(found) < len(best):
            best = found
    return best or []


def main():
    data = read(sys.argv[1])
    floor = Floor(data)
    core = tuple(int(v) for v in (data["core_x0"], data["core_y0"], data["core_x1"], data["core_y1"]))
    # cells that global placement left over a macro or blockage are covered where legalization takes them
    margin = int(data["row_height"]) // 2
    large = [box for box in data["block"] if (box[2] - box[0]) * (box[3] - box[1]) > 4 * margin * margin * 100]
    points = [project(x, y, large, margin) for x, y in data["cell"]]
    moved = sum(1 for a, b in zip(points, data["cell"]) if a != b)
    # with cover_rows, every row site counts as a cell, every 2 um along each second row, so that
    # the cells that the tree and the repairs add anywhere later are covered too
    if data.get("cover_rows", 0):
        pitch = 2000
        rows = sorted(data["row"])
        for number, (y, x0, x1, _) in enumerate(rows):
            if number % 2:
                continue
            for x in range(x0 + pitch // 2, x1, pitch):
                point = (x, y + int(data["row_height"]) // 2)
                if not any(inside(*point, box) for box in large):
                    points.append(point)
    dense = data["dense"]
    radius = data["radius"] * 1000
    dense_radius = data["dense_radius"] * 1000
    radii = [dense_radius if any(inside(x, y, b) for b in dense) else radius for x, y in points]
    minimum = int(data["min_clusters"])
    step = int(data["step"] * 1000)

    # revision pairs first, each next to the cell that its driving tie feeds
    pairs = []
    for name, x, y in data["pair"]:
        box = floor.slot_near(x, y, PAIR_SITES, 1)
        if box is None:
            raise SystemExit(f"spare_sites: no free slot for {name}")
        floor.add(box)
        data["block"].append(box)
        pairs.append((name, box))

    if data.get("cover_rows", 0):
        # a lattice first, snapped to free slots, then the greedy cover for what it leaves
        given = []
        for cx, cy in lattice(points, radii, floor):
            box = floor.slot_near(cx, cy)
            if box is not None:
                floor.add(box)
                given.append(box)
        slots = cover(points, radii, floor, core, step, given)
    else:
        slots = cover(points, radii, floor, core, step, [])
    # too few for the count: shrink the radius and cover again
    scale = 1.0
    while len(slots) < minimum:
        scale *= 0.9
        floor = Floor(data)
        slots = cover(points, [r * scale for r in radii], floor, core, step, [])

    with open(sys.argv[2], "w") as out:
        for name, box in pairs:
            orient = floor.row_at(box[1], box[0], box[2])[1]
            out.write(f"pair {name} {box[0]} {box[1]} {orient}\n")
        for index, box in enumerate(sorted(slots, key=lambda b: (b[1], b[0]))):
            x0, y0 = box[0], box[1]
            out.write(f"cluster {index} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            for row, kinds in ((0, LOWER), (1, UPPER)):
                y = y0 + row * floor.height
                found = floor.row_at(y, x0, box[2])
                orient = found[1]
                x = x0
                for kind, sites in kinds:
                    out.write(f"cell {index} {kind} {x} {y} {orient}\n")
                    x += sites * floor.site
    print(f"spare_sites: {len(slots)} clusters for {len(points)} cells and row points, {moved} cells taken off a macro or blockage first")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Places the spare-cell groups of a floorplan: the fixed groups at the channels and strips, the rest by weighted k-means."""

import argparse
import csv
import sys

import numpy as np

REGIONS = ("nc", "mb", "sc")


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != columns:
        fail(f"{path} does not have the columns {', '.join(columns)}")
    return rows


def read_boxes(path):
    boxes = {"core": [], "region": {}, "forbidden": [], "target": []}
    for row in read_rows(path, ["kind", "name", "region", "x1", "y1", "x2", "y2", "direction"]):
        try:
            box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            direction = int(row["direction"])
        except ValueError:
            fail(f"{path}: unreadable row {row}")
        kind = row["kind"]
        if kind == "core":
            boxes["core"].append(box)
        elif kind == "region":
            boxes["region"][row["name"]] = box
        elif kind == "forbidden":
            boxes["forbidden"].append(box)
        elif kind in ("mouth", "strip"):
            boxes["target"].append((kind, row["name"], row["region"], box, direction))
        else:
            fail(f"{path}: unknown kind {kind}")
    if len(boxes["core"]) != 1 or set(boxes["region"]) != set(REGIONS):
        fail(f"{path} needs one core and the regions {', '.join(REGIONS)}")
    return boxes


def read_cells(path):
    rows = read_rows(path, ["x", "y", "weight", "region", "register"])
    try:
        points = np.array([[float(row["x"]), float(row["y"])] for row in rows])
        weights = np.array([float(row["weight"]) for row in rows])
        registers = np.array([row["register"] == "1" for row in rows])
    except ValueError:
        fail(f"{path}: unreadable coordinates or weights")
    regions = np.array([row["region"] for row in rows])
    return points, weights, regions, registers


# legal places
# A place is valid when the group's starting block, grown by the clearance, stays inside its region and
# the core and clear of every forbidden box.
def valid_grid(boxes, region, block, clearance, step):
    x1, y1, x2, y2 = boxes["region"][region]
    cx1, cy1, cx2, cy2 = boxes["core"][0]
    half_width = block[0] / 2 + clearance
    half_height = block[1] / 2 + clearance
    xs = np.arange(max(x1, cx1) + half_width, min(x2, cx2) - half_width + 1e-9, step)
    ys = np.arange(max(y1, cy1) + half_height, min(y2, cy2) - half_height + 1e-9, step)
    grid = np.array(np.meshgrid(xs, ys)).reshape(2, -1).T
    keep = np.ones(len(grid), dtype=bool)
    for fx1, fy1, fx2, fy2 in boxes["forbidden"]:
        inside = ((grid[:, 0] + half_width > fx1) & (grid[:, 0] - half_width < fx2) &
                  (grid[:, 1] + half_height > fy1) & (grid[:, 1] - half_height < fy2))
        keep &= ~inside
    if not keep.any():
        fail(f"region {region} has no valid place for a group")
    return grid[keep]


def nearest(grid, point):
    distance = np.abs(grid - point).sum(axis=1)
    return grid[int(np.argmin(distance))]


def fixed_targets(boxes, block, clearance):
    targets = []
    for kind, name, region, (x1, y1, x2, y2), direction in boxes["target"]:
        # just inside the core's centre column from the channel's inner end or the strip's inner edge
        x = (x2 if direction > 0 else x1) + direction * (clearance + block[0] / 2)
        y = (y1 + y2) / 2
        targets.append((kind, name, region, np.array([x, y])))
    return targets


# weighted k-means with fixed centres
# The free centres start where the weighted squared distance to the nearest centre is largest, one at a
# time, so the result does not depend on a seed.
def place_free(points, weights, fixed, count, iterations):
    centres = [centre for centre in fixed]
    free = []
    for _ in range(count):
        if centres:
            distance = np.min([((points - centre) ** 2).sum(axis=1) for centre in centres], axis=0)
        else:
            distance = np.ones(len(points))
        pick = int(np.argmax(weights * distance))
        free.append(points[pick].copy())
        centres.append(points[pick].copy())
    free = np.array(free) if free else np.zeros((0, 2))
    fixed = np.array(fixed) if fixed else np.zeros((0, 2))
    for _ in range(iterations):
        if not len(free):
            break
        every = np.vstack([fixed, free])
        distance = ((points[:, None, :] - every[None, :, :]) ** 2).sum(axis=2)
        owner = np.argmin(distance, axis=1)
        moved = 0.0
        for index in range(len(free)):
            members = owner == len(fixed) + index
            if not members.any():
                continue
            centre = (points[members] * weights[members, None]).sum(axis=0) / weights[members].sum()
            moved = max(moved, float(np.abs(centre - free[index]).sum()))
            free[index] = centre
        if moved < 0.01:
            break
    return free


def quotas(total, counts):
    share = {region: total * counts[region] / sum(counts.values()) for region in REGIONS}
    result = {region: int(np.floor(share[region])) for region in REGIONS}
    order = sorted(REGIONS, key=lambda region: (result[region] - share[region], REGIONS.index(region)))
    for region in order[: total - sum(result.values())]:
        result[region] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--block", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--clearance", type=float, required=True)
    parser.add_argument("--step", type=float, default=0.46)
    parser.add_argument("--iterations", type=int, default=200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    boxes = read_boxes(arguments.boxes)
    points, weights, regions, registers = read_cells(arguments.cells)
    counts = {region: int((regions == region).sum()) for region in REGIONS}
    if min(counts.values()) == 0:
        fail(f"a region holds no cells: {counts}")
    quota = quotas(arguments.groups, counts)

    grids = {region: valid_grid(boxes, region, arguments.block, arguments.clearance, arguments.step) for region in REGIONS}
    fixed = {region: [] for region in REGIONS}
    for kind, name, region, target in fixed_targets(boxes, arguments.block, arguments.clearance):
        fixed[region].append((kind, name, nearest(grids[region], target)))

    groups = []
    for region in REGIONS:
        free_count = quota[region] - len(fixed[region])
        if free_count < 0:
            fail(f"region {region} needs {len(fixed[region])} fixed groups but its share is {quota[region]}")
        members = regions == region
        free = place_free(points[members], weights[members], [place for _, _, place in fixed[region]], free_count,
                          arguments.iterations)
        for kind, name, place in fixed[region]:
            groups.append((region, kind, name, place))
        for centre in free:
            groups.append((region, "weighted", "-", nearest(grids[region], centre)))

    # numbering: by region, then north to south and west to east
    groups.sort(key=lambda group: (REGIONS.index(group[0]), -round(group[3][1], 2), round(group[3][0], 2)))
    places = np.array([group[3] for group in groups])
    logic = np.isin(regions, REGIONS)
    distance = np.abs(points[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
    worst = float(distance[logic & registers].max()) if (logic & registers).any() else 0.0

    with open(arguments.out, "w") as handle:
        handle.write("group\tregion\tkind\ttarget\tx\ty\n")
        for number, (region, kind, name, place) in enumerate(groups, start=1):
            handle.write(f"g{number:02d}\t{region}\t{kind}\t{name}\t{place[0]:.3f}\t{place[1]:.3f}\n")
    print("cells by region: " + ", ".join(f"{region} {counts[region]}" for region in REGIONS))
    print("groups by region: " + ", ".join(f"{region} {quota[region]} ({len(fixed[region])} fixed)" for region in REGIONS))
    print(f"planned places: worst register of the logic regions {worst:.1f} um from a group (Manhattan)")


if __name__ == "__main__":
    main()

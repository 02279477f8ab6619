#!/usr/bin/env python3
"""Plans the spare-cell groups of a routed floorplan on the places where the group's flop fits.

The fixed groups take the flop's fitting place nearest to each channel's inner mouth and to each SRAM's
port-0 strip. The rest are shared among the logic regions by their cells and placed by a weighted
k-means whose centres stand on fitting places, so groups gather where the control registers are. A last
pass moves single groups to other fitting places while that lowers the largest distance from a register
of the logic regions to its nearest group.
"""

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


def numbers(path, row, keys):
    try:
        return tuple(float(row[key]) for key in keys)
    except (TypeError, ValueError):
        fail(f"{path}: unreadable row {row}")


def read_boxes(path):
    boxes = {"core": [], "region": {}, "forbidden": [], "target": []}
    for row in read_rows(path, ["kind", "name", "region", "x1", "y1", "x2", "y2", "direction"]):
        box = numbers(path, row, ("x1", "y1", "x2", "y2"))
        kind = row["kind"]
        if kind == "core":
            boxes["core"].append(box)
        elif kind == "region":
            boxes["region"][row["name"]] = box
        elif kind == "forbidden":
            boxes["forbidden"].append(box)
        elif kind in ("mouth", "strip"):
            direction = numbers(path, row, ("direction",))[0]
            boxes["target"].append((kind, row["name"], box, int(direction)))
        else:
            fail(f"{path}: unknown kind {kind}")
    if len(boxes["core"]) != 1 or set(boxes["region"]) != set(REGIONS):
        fail(f"{path} needs one core and the regions {', '.join(REGIONS)}")
    if not boxes["target"]:
        fail(f"{path} lists no channel mouth or strip")
    return boxes


def read_cells(path):
    rows = read_rows(path, ["x", "y", "weight", "region", "register"])
    points = np.array([numbers(path, row, ("x", "y")) for row in rows])
    weights = np.array([numbers(path, row, ("weight",))[0] for row in rows])
    registers = np.array([row["register"] == "1" for row in rows])
    regions = np.array([row["region"] for row in rows])
    return points, weights, regions, registers


# fitting places
# Each place is the flop's box. It belongs to the logic region that holds the whole box; the site search
# has already kept it clear of channels, fences and halos.
def read_places(path, boxes):
    rows = read_rows(path, ["x1", "y1", "x2", "y2", "row", "site", "orient"])
    box = np.array([numbers(path, row, ("x1", "y1", "x2", "y2")) for row in rows])
    centres = np.column_stack([(box[:, 0] + box[:, 2]) / 2, (box[:, 1] + box[:, 3]) / 2])
    region = np.full(len(rows), "-", dtype=object)
    for code, (x1, y1, x2, y2) in boxes["region"].items():
        inside = (box[:, 0] >= x1 - 1e-6) & (box[:, 2] <= x2 + 1e-6) & (box[:, 1] >= y1 - 1e-6) & (box[:, 3] <= y2 + 1e-6)
        region[inside & (region == "-")] = code
    keep = region != "-"
    if not keep.any():
        fail(f"{path}: no place lies in a logic region")
    return centres[keep], region[keep]


# The floorplan check measures a mouth to the middle of the channel's inner end, and a strip to the
# nearest point of its part beside the macro.
def target_distance(kind, box, direction, points):
    x1, y1, x2, y2 = box
    if kind == "mouth":
        x = x2 if direction > 0 else x1
        return np.abs(points[:, 0] - x) + np.abs(points[:, 1] - (y1 + y2) / 2)
    return (np.maximum(np.maximum(x1 - points[:, 0], 0), points[:, 0] - x2) +
            np.maximum(np.maximum(y1 - points[:, 1], 0), points[:, 1] - y2))


def apart(places, index, chosen, separation):
    if not chosen:
        return True
    return bool(np.abs(places[chosen] - places[index]).sum(axis=1).min() >= separation)


def nearest_free(places, candidates, point, chosen, separation):
    order = candidates[np.argsort(np.abs(places[candidates] - point).sum(axis=1), kind="stable")]
    for index in order:
        if apart(places, int(index), chosen, separation):
            return int(index)
    return None


# weighted k-means, centres on fitting places
# The free centres start where the weighted squared distance to the nearest centre is largest, one at a
# time, so the result does not depend on a seed. Each round moves every free centre to the fitting place
# nearest to the weighted mean of its cells.
def place_free(points, weights, places, candidates, fixed, taken, count, separation, rounds):
    centres = [places[index] for index in fixed]
    seeds = []
    for _ in range(count):
        if centres:
            distance = np.min([((points - centre) ** 2).sum(axis=1) for centre in centres], axis=0)
        else:
            distance = np.ones(len(points))
        seed = points[int(np.argmax(weights * distance))]
        seeds.append(seed)
        centres.append(seed)
    chosen = []
    for _ in range(rounds):
        snapped = []
        for seed in seeds:
            index = nearest_free(places, candidates, seed, taken + snapped, separation)
            if index is None:
                fail(f"no fitting place left for a group of {len(candidates)}")
            snapped.append(index)
        if snapped == chosen:
            break
        chosen = snapped
        every = places[fixed + chosen]
        owner = np.argmin(((points[:, None, :] - every[None, :, :]) ** 2).sum(axis=2), axis=1)
        seeds = []
        for number, index in enumerate(chosen):
            members = owner == len(fixed) + number
            seeds.append((points[members] * weights[members, None]).sum(axis=0) / weights[members].sum()
                         if members.any() else places[index])
    return chosen


# minimax pass
# While the farthest register is above the goal, try each fitting place near it for each free group of
# that place's region, and take the move that lowers the largest distance most (then the mean).
def lower_worst(registers, places, place_region, fixed, free, goal, separation, near_places, steps):
    moves = 0
    for _ in range(steps):
        groups = fixed + [index for region in REGIONS for index in free[region]]
        distance = np.abs(registers[:, None, :] - places[groups][None, :, :]).sum(axis=2)
        order = np.argsort(distance, axis=1)[:, :2]
        first = distance[np.arange(len(registers)), order[:, 0]]
        second = distance[np.arange(len(registers)), order[:, 1]]
        worst = float(first.max())
        if worst <= goal:
            break
        farthest = registers[int(np.argmax(first))]
        best = (worst, float(first.mean()), None)
        for candidate in np.argsort(np.abs(places - farthest).sum(axis=1), kind="stable")[:near_places]:
            region = place_region[candidate]
            to_candidate = np.abs(registers - places[candidate]).sum(axis=1)
            for group in free[region]:
                column = groups.index(group)
                others = [index for index in groups if index != group]
                if not apart(places, int(candidate), others, separation):
                    continue
                after = np.minimum(np.where(order[:, 0] == column, second, first), to_candidate)
                key = (float(after.max()), float(after.mean()))
                if key < best[:2]:
                    best = (key[0], key[1], (region, group, int(candidate)))
        if best[2] is None:
            break
        region, group, candidate = best[2]
        free[region][free[region].index(group)] = candidate
        moves += 1
    return moves


def quotas(total, counts):
    share = {region: total * counts[region] / sum(counts.values()) for region in REGIONS}
    result = {region: int(np.floor(share[region])) for region in REGIONS}
    order = sorted(REGIONS, key=lambda region: (result[region] - share[region], REGIONS.index(region)))
    for region in order[: total - sum(result.values())]:
        result[region] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--places", required=True, help="the group flop's fitting places, from the site search")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--separation", type=float, required=True, help="least distance between two groups' flops, um")
    parser.add_argument("--goal", type=float, required=True, help="the minimax pass stops at this distance, um")
    parser.add_argument("--near-places", type=int, default=200)
    parser.add_argument("--steps", type=int, default=200)
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    boxes = read_boxes(arguments.boxes)
    points, weights, regions, registers = read_cells(arguments.cells)
    places, place_region = read_places(arguments.places, boxes)
    counts = {region: int((regions == region).sum()) for region in REGIONS}
    if min(counts.values()) == 0:
        fail(f"a region holds no cells: {counts}")
    quota = quotas(arguments.groups, counts)
    logic_registers = points[np.isin(regions, REGIONS) & registers]
    if not len(logic_registers):
        fail("the logic regions hold no registers")

    # fixed groups, in any logic region, each on the fitting place nearest to its target
    every = np.arange(len(places))
    fixed = []
    fixed_rows = []
    for kind, name, box, direction in boxes["target"]:
        distance = target_distance(kind, box, direction, places)
        for index in np.argsort(distance, kind="stable"):
            if apart(places, int(index), fixed, arguments.separation):
                fixed.append(int(index))
                fixed_rows.append((kind, name, float(distance[index]), float(distance.min())))
                break
        else:
            fail(f"no fitting place left for the group at the {kind} {name}")

    free = {}
    for region in REGIONS:
        here = [index for index in fixed if place_region[index] == region]
        count = quota[region] - len(here)
        if count < 0:
            fail(f"region {region} holds {len(here)} fixed groups but its share is {quota[region]}")
        candidates = every[place_region == region]
        if len(candidates) < count:
            fail(f"region {region} has {len(candidates)} fitting places for {count} groups")
        taken = fixed + [index for other in free.values() for index in other]
        members = regions == region
        free[region] = place_free(points[members], weights[members], places, candidates, here, taken, count,
                                  arguments.separation, arguments.rounds)

    def worst_register():
        groups = fixed + [index for region in REGIONS for index in free[region]]
        return float(np.abs(logic_registers[:, None, :] - places[groups][None, :, :]).sum(axis=2).min(axis=1).max())

    before = worst_register()
    moves = lower_worst(logic_registers, places, place_region, fixed, free, arguments.goal, arguments.separation,
                        arguments.near_places, arguments.steps)
    after = worst_register()
    bound = float(np.abs(logic_registers[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1).max())

    groups = [(place_region[index], kind, name, places[index]) for index, (kind, name, _, _) in zip(fixed, fixed_rows)]
    groups += [(region, "weighted", "-", places[index]) for region in REGIONS for index in free[region]]
    # numbering: by region, then north to south and west to east
    groups.sort(key=lambda group: (REGIONS.index(group[0]), -round(group[3][1], 2), round(group[3][0], 2)))
    with open(arguments.out, "w") as handle:
        handle.write("group\tregion\tkind\ttarget\tx\ty\n")
        for number, (region, kind, name, place) in enumerate(groups, start=1):
            handle.write(f"g{number:02d}\t{region}\t{kind}\t{name}\t{place[0]:.3f}\t{place[1]:.3f}\n")

    found = {region: int((place_region == region).sum()) for region in REGIONS}
    print("cells by region: " + ", ".join(f"{region} {counts[region]}" for region in REGIONS))
    print("fitting places by region: " + ", ".join(f"{region} {found[region]}" for region in REGIONS))
    print("groups by region: " + ", ".join(
        f"{region} {quota[region]} ({sum(1 for index in fixed if place_region[index] == region)} fixed)" for region in REGIONS))
    for (kind, name, distance, least), index in zip(fixed_rows, fixed):
        print(f"fixed group at the {kind} {name}: flop place in {place_region[index]} {distance:.1f} um away "
              f"(nearest fitting place {least:.1f} um)")
    print(f"planned flops: worst register of the logic regions {before:.1f} um from a group after the k-means, "
          f"{after:.1f} um after {moves} moves (goal {arguments.goal:.1f}); its nearest fitting place is at most {bound:.1f} um away")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Assign the gate slots of an ECO to free spare cells."""

import argparse
import sys

INF = float("inf")


def read_rows(path, width):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {width}")
            rows.append(fields)
    return rows


# Match every slot within a distance, by augmenting paths
def matches_within(slots, spares, cost, limit):
    owner = {}

    def augment(slot, seen):
        for spare in range(len(spares)):
            if cost[slot][spare] <= limit and spare not in seen:
                seen.add(spare)
                if spare not in owner or augment(owner[spare], seen):
                    owner[spare] = slot
                    return True
        return False

    return all(augment(slot, set()) for slot in range(len(slots)))


# Find the least total distance under the bound (Hungarian method, rows <= columns)
def least_total(cost, limit):
    rows, columns = len(cost), len(cost[0])
    big = 1e9
    weight = [[cost[r][c] if cost[r][c] <= limit else big for c in range(columns)] for r in range(rows)]
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [INF] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = INF
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = weight[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
    assigned = {}
    for column in range(1, columns + 1):
        if match[column]:
            assigned[match[column] - 1] = column - 1
    return assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", required=True, help="slot, functions, x, y (database units)")
    parser.add_argument("--spares", required=True, help="instance, function, x, y, group")
    parser.add_argument("--units", type=float, required=True, help="database units per um")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        slots = read_rows(args.slots, 4)
        spares = read_rows(args.spares, 5)
    except (OSError, ValueError) as error:
        print(f"FAIL spare map: {error}")
        return 1
    if not slots or not spares:
        print(f"FAIL spare map: {len(slots)} slots and {len(spares)} free spares")
        return 1
    print(f"spare map: {len(slots)} slots, {len(spares)} free spares")

    # Price every pair that the function allows
    cost = []
    for name, functions, x, y in slots:
        allowed = set(functions.split(","))
        row = []
        for instance, function, spare_x, spare_y, group in spares:
            if function in allowed:
                row.append((abs(int(x) - int(spare_x)) + abs(int(y) - int(spare_y))) / args.units)
            else:
                row.append(INF)
        if all(value == INF for value in row):
            print(f"FAIL spare map: no free spare can serve {name} ({functions})")
            return 1
        cost.append(row)

    # Find the least worst distance, then the least total within it
    bounds = sorted({value for row in cost for value in row if value < INF})
    low, high = 0, len(bounds) - 1
    if not matches_within(slots, spares, cost, bounds[high]):
        print("FAIL spare map: the free spares cannot serve every slot at any distance")
        return 1
    while low < high:
        middle = (low + high) // 2
        if matches_within(slots, spares, cost, bounds[middle]):
            high = middle
        else:
            low = middle + 1
    worst = bounds[low]
    assigned = least_total(cost, worst)
    if len(assigned) != len(slots) or any(cost[s][assigned[s]] > worst for s in assigned):
        print("FAIL spare map: no assignment within the least worst distance")
        return 1

    # Write the map
    total = 0.0
    with open(args.out, "w") as stream:
        stream.write("# Generated by eco/spare_map.py: slot, spare, function, group, distance in um\n")
        for index, (name, functions, x, y) in enumerate(slots):
            instance, function, spare_x, spare_y, group = spares[assigned[index]]
            distance = cost[index][assigned[index]]
            total += distance
            stream.write(f"{name}\t{instance}\t{function}\t{group}\t{distance:.2f}\n")
    print(f"spare map: worst distance {worst:.2f} um, total {total:.1f} um, limit {args.max_distance:.1f} um")
    if worst > args.max_distance:
        print(f"FAIL spare map: worst distance {worst:.2f} um is beyond the limit of {args.max_distance:.1f} um")
        return 1
    print(f"spare map: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

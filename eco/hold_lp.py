#!/usr/bin/env python3
# Hold delay program

import argparse
import json
import sys
import time

import numpy as np
from scipy.optimize import linprog
from scipy.sparse import coo_matrix


def main():
    parser = argparse.ArgumentParser(description="Choose the delay to add on each segment of the short paths.")
    parser.add_argument("problem", help="JSON written by eco/hme_eco.tcl")
    parser.add_argument("solution", help="text file of the delay chosen per segment")
    args = parser.parse_args()

    with open(args.problem) as file:
        problem = json.load(file)
    segments = problem["segments"]
    paths = problem["paths"]
    factors = problem["factors"]
    costs = problem["costs"]
    count = len(segments)
    print(f"Hold program: {count} segments, {len(paths)} short paths")

    # Drop the paths that no choice within the setup bounds can reach
    # Every coefficient is positive, so all segments at their bounds satisfy every path that can be met at all.
    rows = []
    dropped = []
    for path in paths:
        factor = factors[path["corner"]]
        reach = sum(factor * segments[index]["bound"] for index in path["segments"])
        if reach < path["required"]:
            dropped.append((path, reach))
        else:
            rows.append(path)
    for path, reach in dropped:
        print(f"Hold program: infeasible at {path['corner']}: {path['endpoint']} needs {path['required']:.3f} ns, "
              f"its segments allow {reach:.3f} ns")

    # Variables: resize delay of every segment, then delay cell delay of every segment
    cell_costs = [costs["net_cell"] if segment["kind"] == "pin" else costs["cell"] for segment in segments]
    cost = np.array([costs["resize"]] * count + cell_costs)
    bounds = [(0.0, min(segment["resize"], segment["bound"])) for segment in segments]
    bounds += [(0.0, segment["bound"] if segment["cell"] else 0.0) for segment in segments]

    # Write each path as -sum(k * (r + b)) <= -required, and each segment as r + b <= bound
    row_index = []
    column_index = []
    values = []
    limits = []
    for row, path in enumerate(rows):
        factor = factors[path["corner"]]
        for index in path["segments"]:
            for column in (index, count + index):
                row_index.append(row)
                column_index.append(column)
                values.append(-factor)
        limits.append(-path["required"])
    for index, segment in enumerate(segments):
        row = len(rows) + index
        for column in (index, count + index):
            row_index.append(row)
            column_index.append(column)
            values.append(1.0)
        limits.append(segment["bound"])
    matrix = coo_matrix((values, (row_index, column_index)), shape=(len(limits), 2 * count)).tocsr()
    print(f"Hold program: {2 * count} variables, {len(rows)} path rows and {count} bound rows, "
          f"{len(dropped)} paths left to the tool's repair")

    # Write an empty solution when no path is short
    if count == 0:
        with open(args.solution, "w") as file:
            file.write(f"# status 0 objective 0.000000 seconds 0.000 rows 0 dropped {len(dropped)}\n")
        print("Hold program: no short path, so nothing to solve")
        return 0

    # Solve
    start = time.perf_counter()
    result = linprog(cost, A_ub=matrix, b_ub=np.array(limits), bounds=bounds, method="highs")
    elapsed = time.perf_counter() - start
    print(f"Hold program: {result.message} ({elapsed:.3f} s)")
    if result.status != 0:
        print(f"Hold program FAIL: solver status {result.status}", file=sys.stderr)
        return 1

    # Write the delay of every segment that takes one
    resize = result.x[:count]
    cell = result.x[count:]
    chosen = 0
    with open(args.solution, "w") as file:
        file.write(f"# status {result.status} objective {result.fun:.6f} seconds {elapsed:.3f} "
                   f"rows {len(rows)} dropped {len(dropped)}\n")
        for index in range(count):
            if resize[index] < 1e-4 and cell[index] < 1e-4:
                continue
            chosen += 1
            file.write(f"{segments[index]['id']} {resize[index]:.4f} {cell[index]:.4f}\n")
    print(f"Hold program: {chosen} segments take delay, {resize.sum():.3f} ns by resizing and "
          f"{cell.sum():.3f} ns by delay cells, cost {result.fun:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

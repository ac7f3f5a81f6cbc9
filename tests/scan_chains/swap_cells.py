#!/usr/bin/env python3
# level: tte_cluster
# input: description
# expect: order
# Swap the 10th and 11th cells of the first chain, keeping their positions.

import re
import sys

lines = sys.stdin.read().split("\n")
cells = [index for index, line in enumerate(lines) if re.match(r"cell (10|11) ", line)][:2]
if len(cells) != 2:
    sys.exit("swap_cells: no 10th and 11th cell")
first, second = (lines[index].split(" ", 2) for index in cells)
lines[cells[0]] = " ".join(first[:2] + second[2:])
lines[cells[1]] = " ".join(second[:2] + first[2:])
sys.stdout.write("\n".join(lines))

#!/usr/bin/env python3
# level: tte_cluster
# input: description
# expect: length
# Drop the last cell of the first chain and shorten its length to match.

import re
import sys

lines = sys.stdin.read().split("\n")
head = next((index for index, line in enumerate(lines) if line.startswith("chain ")), None)
end = next((index for index, line in enumerate(lines) if line.startswith("end ")), None)
if head is None or end is None or not lines[end - 1].startswith("cell "):
    sys.exit("drop_cell: no chain ending in a cell")
length = int(re.search(r" length (\d+) ", lines[head]).group(1))
lines[head] = re.sub(r" length \d+ ", f" length {length - 1} ", lines[head])
del lines[end - 1]
sys.stdout.write("\n".join(lines))

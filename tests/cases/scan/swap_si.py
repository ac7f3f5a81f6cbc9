#!/usr/bin/env python3
# level: tte_cluster
# expect: shift:
# Swap the scan inputs of the 10th and the 100th scan flop of the netlist,
# which reorders the chains.

import re
import sys

text = sys.stdin.read()
scan_inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(scan_inputs) < 101:
    sys.exit("swap_si: fewer than 101 scan flops")
low, high = scan_inputs[10], scan_inputs[100]
sys.stdout.write(text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
                 + low.group(1) + text[high.end(1):])

#!/usr/bin/env python3
# level: tte_cluster
# input: netlist
# expect: stops at
# Tie low the scan input of the 100th scan flop, which cuts its chain.

import re
import sys

text = sys.stdin.read()
scan_inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(scan_inputs) < 100:
    sys.exit("cut_chain: fewer than 100 scan flops")
cut = scan_inputs[99]
sys.stdout.write(text[:cut.start(1)] + "1'b0" + text[cut.end(1):])

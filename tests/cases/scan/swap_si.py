#!/usr/bin/env python3
# level: tte_cluster
# expect: chain 0 shift
# Swap the scan inputs of the first flop on scan_in[0] and of the 100th scan
# flop of the netlist, which reorders the chains.

import re
import sys

text = sys.stdin.read()
scan_inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
first = next(pin for pin in scan_inputs if pin.group(1).strip() == "scan_in[0]")
other = scan_inputs[100] if scan_inputs[100] is not first else scan_inputs[101]
low, high = sorted([first, other], key=lambda pin: pin.start())
sys.stdout.write(text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
                 + low.group(1) + text[high.end(1):])

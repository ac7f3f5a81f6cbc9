#!/usr/bin/env python3
# level: tte_cluster
# input: netlist
# expect: clock
# Clock the 50th scan flop from the reset input, so that its chain has two clocks.

import re
import sys

text = sys.stdin.read()
flops = list(re.finditer(r"SDFH\w+ [^;]*?\.CLK\(([^()]*)\)", text))
if len(flops) < 50:
    sys.exit("split_clock: fewer than 50 scan flops")
clock = flops[49]
sys.stdout.write(text[:clock.start(1)] + "rst" + text[clock.end(1):])

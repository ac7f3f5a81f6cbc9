#!/usr/bin/env python3
# level: lazulite_tte
# expect: chain 2 shift
# Tie the scan input of the first flop on scan_in[2] low, which cuts the chain
# off its input.

import re
import sys

text = sys.stdin.read()
changed, count = re.subn(r"\.SI\(\s*scan_in\[2\]\s*\)", ".SI(1'b0)", text)
if count != 1:
    sys.exit(f"break_chain: {count} flops on scan_in[2], expected 1")
sys.stdout.write(changed)

#!/usr/bin/env python3
# level: lazulite_tte
# expect: chain 2 shift
# Tie low the scan input of the first register-port flop, which is on the
# ck_reg chain, and so cut that chain in two.

import re
import sys

text = sys.stdin.read()
pattern = r"(SDFH\w+ \\u_reg_front\.[^(]*\([^;]*?\.SI\()([^)]*)(\))"
changed, count = re.subn(pattern, r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit("break_chain: no register-port scan flop found")
sys.stdout.write(changed)

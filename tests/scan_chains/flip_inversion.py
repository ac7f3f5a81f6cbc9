#!/usr/bin/env python3
# level: tte_cluster
# input: description
# expect: inversion
# Flip the inversion flag of the second chain.

import re
import sys

text = sys.stdin.read()
chains = list(re.finditer(r"^chain .* inverted ([01])$", text, flags=re.M))
if len(chains) < 2:
    sys.exit("flip_inversion: fewer than two chains")
flag = chains[1]
sys.stdout.write(text[:flag.start(1)] + str(1 - int(flag.group(1))) + text[flag.end(1):])

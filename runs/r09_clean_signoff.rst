r09: sign-off of both steppings from a clean checkout
=====================================================

A fresh clone of commit dd5e739, with an empty build folder, ran ``make
signoff`` and then ``make b-stepping-signoff``. The first rebuilt both levels
from the RTL to GDS, wrote the hand-off views, ran the sign-off command's
whole run on the cluster and the top, and ran the project's own checks on the
final netlists. It took 56 minutes, while continuous integration ran beside
it, and ended::

    SIGNOFF PASS tte_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lazulite_tte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and every own check passed

The record check compared each level's main figures with those of r07 in
``runs/signoff.csv`` and passed, and every figure equals the one of r07:
setup +83.5 ps and hold +5.8 ps in the cluster, setup +351.5 ps and hold
+6.6 ps at the top, 35.45 and 165.49 mW on the workload, IR drop 0.45% and
1.82%. The own checks gave the same figures as in r07: flat timing +100.6 ps
setup at SS and +5.9 ps hold at FF, the clock check at most 68.1 ps of skew,
the C0 reserve 547.5 and 335.0 ps, SLVT share 1.35%, and the scan, reset and
floorplan checks passed.

``make b-stepping-signoff`` then built the stepping's RTL and ECO on that
build, proved the ECO's netlist equal to the changed RTL, wrote its hand-off
views, ran the sign-off command on its cluster and top, and ran its own
checks. It took 56 minutes and ended::

    SIGNOFF PASS tte_cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte_b: 31 passed; not applicable: antenna, rebuilt, faults
    eco: B stepping signed off

Its figures equal those of r08 (cluster setup +81.8 ps, hold +5.8 ps, 60
cells added and 18 moved, 74.88 cycles per sample), the record check passed
at both levels, and the top's frozen table, which r08 had to change, passed
in the whole run. The frozen-parts check, scan shift, the reset check, SLVT
share, flat timing and the clock check passed on the stepping's final
netlists.

Not checked here: the deck check samples a part of each die's windows, and
paths through the SRAMs rest on typical-only views.

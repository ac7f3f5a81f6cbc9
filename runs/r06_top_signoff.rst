r06: the top's second whole sign-off run
========================================

The top's clock slew and IR drop were mended in its own layout (r05), the
clusters' scan inputs are held in its comparison, its crossings and constant
output are listed, and the cluster's staging assertion is gone from the RTL.
The cluster's whole run was repeated on that RTL and passed again. The top's
second whole run then gave::

    SIGNOFF PASS lazulite_tte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +320 ps, hold +6.5 ps, 164.9 mW on the workload (each cluster
counted with the 35.33 mW of its own run) and its figures recorded in
``runs/signoff.csv``. On the same build, the project's own checks passed on
the final netlists: flat timing (setup +78.8 ps at SS, hold +5.3 ps at FF,
worst boundary path +363.7 ps setup and +61.0 ps hold), the clock check (at
most 89.2 of the 300 ps kept for boundary clock arrival, skew at most
55.2 ps), scan shift through all five chains, the reset check, SLVT share
(1.47%) and the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - before (r05)
     - after
   * - clock-pin slew at TT
     - 70.0 ps, 204 pins over 60 ps
     - 40.0 ps
   * - ``ck_core`` skew at TT
     - 31.3 ps
     - 22.6 ps
   * - worst hold, SS and FF
     - 19.4 ps, 6.1 ps
     - 21.8 ps, 6.5 ps
   * - worst setup at SS
     - 307 ps
     - 320 ps
   * - IR drop, VDD and VSS, with 35.33 mW a cluster
     - 2.41%, 2.45%
     - 1.61%, 1.82%

The slew came from the fences: the tree builder put the fenced registers'
leaf buffers outside their fences, up to 100 um of wire from their sinks.
Each buffer whose sinks lie in one fence now joins that fence at its sinks'
centre. The drop came from the clusters' current, which the command feeds at
each cluster's centre line, up to 4.2 um of M6 away from the nearest M7
strap. The M7 pitch is now a tenth of the cluster pitch (10.28 um), with a
supply pair across every cluster's centre line. VSS keeps about 1.2 mV of
margin.

Not checked here: the B stepping. The deck check samples 136 of the die's
676 windows.

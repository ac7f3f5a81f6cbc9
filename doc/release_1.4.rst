Lazulite-TTE release 1.4
========================

Release 1.4 adds a 1 GHz speed grade of the B stepping to the two 800 MHz
steppings of release 1.3. The grade has the B stepping's function, ports,
pins, outline, modes and scan chains, and runs ``ck_core`` at 1.0 ns. Its RTL
is the B stepping's, unchanged, and its layout is its own, on all layers, on
release 1.3's die. The 800 MHz steppings are release 1.3's: they rebuild to
its final layouts and masks. All three were built from commit 35635ba, and all
six sign-off configurations end in ``SIGNOFF PASS`` at the release bars. How
to place and connect the block is in Lazulite-TTE integration notes.

What changed
------------

- The grade is built under ``build/grade_1g`` with its own constraints
  (``ck_core`` at 1,000 ps, the cluster's ports at 750 ps outside, every
  crossing and reset bound at 1,000 ps), its own settings and its own
  sign-off configurations (``tte_cluster_1g``, ``lazulite_tte_1g``).
- Its budgets are derived for 1.0 ns (Lazulite-TTE specification, 1 GHz
  speed grade), and the clock check, the floorplan check and the C0 check
  take their bounds per level.
- The top's tree balances each cluster pin to a target measured on the
  grade's own routed wires, aimed 5 ps late.
- The grade's top has its M8 and M9 straps at half the pitch: 47 M9 straps of
  each net instead of 24, every other one where the 800 MHz steppings have
  one.

Contents
--------

.. list-table::
   :header-rows: 1

   * - stepping
     - folder
     - make target
   * - base, 800 MHz
     - ``build/handoff/lazulite_tte/``, ``build/handoff/tte_cluster/``
     - ``make signoff``
   * - B stepping, 800 MHz
     - ``build/b_stepping/handoff/lazulite_tte/``,
       ``build/b_stepping/handoff/tte_cluster/``
     - ``make b-stepping-signoff``, after the base
   * - B stepping, 1 GHz grade
     - ``build/grade_1g/handoff/lazulite_tte/``,
       ``build/grade_1g/handoff/tte_cluster/``
     - ``make grade-1g-signoff``

Each folder holds the same 15 files as in release 1.3 (GDS, routed database
and DEF, LEF, Liberty at SS, TT and FF, netlist, parasitics, resolved
constraints of each mode, scan chain description, spare list) with their
checksums in ``SHA256SUMS``, and the B stepping's also its mask list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1 GHz grade
     - B stepping at 800 MHz
   * - ``ck_core`` setup at SS, cluster and top
     - +36.0 ps, +140.6 ps at 1.0 ns
     - +88.3 ps, +361.8 ps at 1.25 ns
   * - hold at FF, cluster and top
     - +3.5 ps, +3.4 ps
     - +5.1 ps, +3.1 ps
   * - static IR drop, cluster and top
     - 0.56%, 1.21%
     - 0.45%, 1.82%
   * - power on the workload at TT
     - 205.1 mW
     - 165.35 mW
   * - cycles per sample at 4 lanes
     - 74.88
     - 74.88
   * - samples per second
     - 13.35 million
     - 10.68 million
   * - SLVT share of the whole block
     - 1.18%
     - 1.44%

Release 1.3 stays buildable from commit f91530f, release 1.2 from commit
07fd8e1, release 1.1 from commit ec708ed and release 1.0 from commit 5535a90.
Do not mix views of the grade with those of the 800 MHz steppings.

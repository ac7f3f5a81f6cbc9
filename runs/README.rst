Runs
====

Each row is a run that decided something. Its record, in this folder, gives
the reports it rests on, the cause of what it found, and the fix that
followed. Slacks are at the slow corner (SS, 0.63 V, 100 C) with the
specification's uncertainty and 5% OCV. Until the clock tree is built they use
ideal clocks, so hold is not judged and is shown as a dash, as are overflow
and DRC before routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - 79e3510
     - tte_cluster
     - synthesis, LANES 3, 4, 5
     - +19.1, +27.4, +36.7
     - 0
     - --
     - --
     - --
     - --
   * - r02
     - 79e3510
     - lazulite_tte
     - RTL simulation (workload)
     - --
     - --
     - --
     - --
     - --
     - --
   * - r03
     - 5c6fcc6
     - tte_cluster
     - detailed placement
     - +139.7
     - 0
     - --
     - --
     - --
     - 2,965
   * - r03
     - 5c6fcc6
     - lazulite_tte
     - detailed placement
     - +247.3
     - 0
     - --
     - --
     - --
     - 4,184
   * - r04
     - db31f85
     - tte_cluster
     - sign-off, SIGNOFF PASS
     - +60.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,164
   * - r05
     - b3b9aad
     - lazulite_tte
     - whole sign-off run, SIGNOFF FAIL
     - +299.3
     - 0
     - +6.5
     - 58
     - 0
     - 3,997
   * - r06
     - 17b4364
     - lazulite_tte
     - sign-off, SIGNOFF PASS
     - +320
     - 0
     - +6.5
     - 58
     - 0
     - 3,997
   * - r07
     - 64b41dc
     - tte_cluster
     - sign-off, SIGNOFF PASS
     - +83.5
     - 0
     - +5.8
     - 0
     - 0
     - 3,218
   * - r07
     - 64b41dc
     - lazulite_tte
     - sign-off, SIGNOFF PASS
     - +351.5
     - 0
     - +6.6
     - 31
     - 0
     - 3,992
   * - r08
     - 650b731
     - tte_cluster_b
     - sign-off, SIGNOFF PASS
     - +81.8
     - 0
     - +5.8
     - --
     - 0
     - 3,225
   * - r08
     - 650b731
     - lazulite_tte_b
     - sign-off, every check but frozen
     - +351.5
     - 0
     - +6.6
     - 31
     - 0
     - 3,992
   * - r09
     - dd5e739
     - both levels, both steppings
     - ``make signoff`` and ``make b-stepping-signoff`` from a clean
       checkout, SIGNOFF PASS
     - as r07, r08
     - 0
     - as r07, r08
     - 31
     - 0
     - as r07, r08
   * - r10
     - 5535a90
     - both levels, both steppings
     - release 1.0: ``make signoff`` and ``make b-stepping-signoff`` at the
       release bars from a clean checkout, SIGNOFF PASS
     - as r07, r08
     - 0
     - as r07, r08
     - 31
     - 0
     - as r07, r08
   * - r11
     - ec708ed
     - both levels, both steppings
     - release 1.1, chains stitched again by clock leaf: ``make signoff`` and
       ``make b-stepping-signoff`` at the release bars from a clean
       checkout, SIGNOFF PASS
     - +86.4 (cluster), +390.8 (top)
     - 0
     - +8.8 (cluster), +7.8 (top)
     - 40
     - 0
     - 3,090.0 (cluster), 3,914.9 (top)
   * - r12
     - 07fd8e1
     - both levels, both steppings
     - release 1.2, spare cells and a metal-only B stepping: ``make signoff``
       and ``make b-stepping-signoff`` at the release bars from a clean
       checkout, SIGNOFF PASS
     - +85.5 (cluster), +402.4 (top)
     - 0
     - +8.5 (cluster), +8.4 (top)
     - 27
     - 0
     - 3,160.8 (cluster), 4,032.2 (top), spares included
   * - r13
     - f91530f
     - both levels, both steppings
     - release 1.3, hold delay cells fixed at their causes: census of r12,
       four attempts, then ``make signoff`` and ``make b-stepping-signoff``
       at the release bars from a clean checkout, SIGNOFF PASS
     - +88.3 (cluster), +361.8 (top)
     - 0
     - +5.1 (cluster), +3.1 (top)
     - 18
     - 0
     - 3,128.1 (cluster), 3,964.4 (top), spares included
   * - r14
     - 35635ba (closure runs 81de6bc)
     - 1 GHz grade, both levels
     - release 1.4, the B stepping at 1.0 ns: trial at placement, four
       closure runs, whole ``--record`` runs, then ``make grade-1g-signoff``
       at the release bars from a clean checkout beside both 800 MHz
       steppings, SIGNOFF PASS at all six
     - +36.0 (cluster), +140.6 (top)
     - 0
     - +3.5 (cluster), +3.4 (top)
     - 25
     - 0
     - 3,153.3 (cluster), 3,985.6 (top), spares included
   * - r15
     - d0d8bf0 (floorplan check and the checks after it 1847c9d)
     - top, all three configurations
     - release 1.5, two mends of the top's RTL: the top laid out again four
       times for the scan enable's slew, the released die and the pins'
       targets, the record of the three tops renewed, then ``make signoff``,
       ``make b-stepping-signoff`` and ``make grade-1g-signoff`` at the
       release bars from a clean checkout, SIGNOFF PASS at all six
     - +423.9 (top), +61.0 (grade's top)
     - 0
     - +1.4 (top), +2.5 (grade's top)
     - 38, 31
     - 0
     - 3,971.6 (top), 3,971.3 (grade's top), spares included

The records are r01 (trial synthesis and the lane count), r02 (sustained
throughput of the workload), r03 (first placement of both levels), r04
(the cluster routed and signed off), r05 (the top routed, and its first
whole sign-off run), r06 (the top's second whole sign-off run), r07 (the
second review's cases, and both levels signed off again), r08 (the B
stepping), r09 (both steppings signed off from a clean checkout), r10
(release 1.0 at the release bars) and r11 (release 1.1, with the scan chains
stitched again by clock leaf), r12 (release 1.2, with spare cells and a
metal-only B stepping), r13 (release 1.3, with the hold delay cells fixed
at their causes), r14 (release 1.4, a 1 GHz speed grade of the B
stepping) and r15 (release 1.5, two mends of the top's RTL and the top laid
out again). ``signoff.csv`` holds the figures of the
last whole sign-off run of each level and stepping, written by the command's
``--record``, with the workload's latency figures added before r10. For
r11, whole runs of both base levels and runs of the B stepping's changed
checks renewed it before the release run. For r12 and r13, whole runs of
all four renewed it before the release run. For r14, whole runs of the two
grade levels added their rows, and the rows of the 800 MHz steppings stand,
since their layouts are release 1.3's; the release run's comparison with the
record passed at all six. For r15, ``--record`` runs renewed the rows of
the three tops before the release run: a whole run of the grade's, and runs
of every group that carries a recorded figure but power at the 800 MHz
tops, whose power rows stand from r13.

The layout pictures in this folder are made by ``make picture-LEVEL`` (placed)
and ``make picture-final-LEVEL`` (routed) with ``PICTURE_WIDTH`` set to 500
(cluster) or 1200 (top). ``tte_cluster_b_spares.png`` is made by ``make
picture-b-spares PICTURE_WIDTH=500`` (``scripts/spare_picture.py``) and
shows the B stepping's cluster with its macros in grey, its free spare gates
in blue and the 60 that the B stepping uses in red. ``lazulite_tte_clock.png``
is made by ``make picture-clock-boundary`` and shows the top at
``u_cluster1``'s clock pin (the cluster above, the band stage below) with the
clock nets as the only wires. ``tte_cluster_1g_final.png`` and
``lazulite_tte_1g_final.png`` are the 1 GHz grade's routed levels, made by
``make grade-1g-picture-final-LEVEL`` at the same widths.

r07: the second review's cases, and both levels signed off again
=================================================================

A second review of the plan gave five cases (DR-18 to DR-22 in the design
review). Each got a directed test, an assertion or a timing check first, which
was run on the design as it stood:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - on the design before
     - fix
   * - DR-18, a cut or wrong-length node image
     - ``test=packets``, ``test=loop``, the cluster bench's ``limit`` run,
       the stream-input unit bench
     - the loop run hung ("13 results missing after 226208 cycles"), and
       samples were walked on a half-written image
     - ``incomplete`` flags without reset, samples dropped with
       ``ERRORS.IMAGE``, walk limit of 16,384 reads with ``walk_error``
   * - DR-19, the reset's asynchronous assertion
     - a check in every testbench run that outputs move only at clock edges,
       and the reset unit bench's phase sweep
     - "moved 0.526 ns after a rising edge"; 145 errors in the sweep
     - two plain flops behind each synchronizer
   * - DR-20, C0 reserve for the B-stepping mask
     - the layout's stage check and ``make c0-reserve`` (100 ps at SS)
     - grant return 413.1 ps, request to bank 613.6 ps
     - none needed
   * - DR-21, a core reset under a register access
     - the crossing unit bench's sweep of the reset over two ``ck_reg``
       periods
     - passed (the answer registers had no reset, and the request
       synchronizer resets to 1)
     - none needed
   * - DR-22, one command beat for lanes that differ by cluster
     - ``test=lanes`` in the fullcluster run, the cluster bench's ``order``
       run with a lane-credit bound in every run
     - passed (beats name no lane, and a lane is free only once its sums
       are held)
     - none needed

The testbench also showed an older mismatch: a node image out of range with a
short or long payload, or with ``tlast`` on its header, set ``LENGTH`` where
the order of the packet checks gives ``RANGE``. The range check now comes at
the header.

The new reset flops hide the reset from synthesis, which folds the resets
that pass them into the data logic and no longer marks those registers as
reset ones. The top's scan chains therefore end on registers named from the
RTL. For the B stepping, synthesis now keeps each bank arbiter whole, which
cost C0 about 70 ps of slack (grant return 413.1 to 335.0 ps) and left the
cluster's worst setup path unchanged in kind.

Both levels were then built again and passed the sign-off command's whole
run, on one build of commit 64b41dc::

    SIGNOFF PASS tte_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lazulite_tte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks passed on the same final netlists: flat timing, the
clock check, the C0 reserve, scan shift, the reset check, SLVT share and the
floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - before (r04, r06)
     - after
   * - cluster cells, final netlist
     - 18,885
     - 18,949
   * - cluster setup at SS, hold at FF
     - +60.7 ps, +5.1 ps
     - +83.5 ps, +5.8 ps
   * - top setup at SS, hold at FF
     - +320 ps, +6.5 ps
     - +351.5 ps, +6.6 ps
   * - flat timing, setup at SS and hold at FF
     - +78.8 ps, +5.3 ps
     - +100.6 ps, +5.9 ps
   * - C0 at SS, request to bank and grant return
     - not measured
     - 547.5 ps, 335.0 ps
   * - IR drop, cluster and top
     - 0.47%, 1.82%
     - 0.45%, 1.82%
   * - power on the workload
     - 164.9 mW
     - 165.5 mW
   * - workload rate
     - 74.45 cycles per sample
     - 74.37 cycles per sample
   * - mutants caught, all and control, cluster
     - passed the bars
     - 93.3%, 85.0%

Five cluster mutants survived that run; two of them (lane 3's read counter
held by every leaf, and the counter restarting at 2 after a leaf) got a
sharper cluster bench afterwards, which both now fail. The other three change
only power (a clock gate's scan enable, an SRAM enable), or load an empty
request (the picker's ready term held at 1). At the top, a walk-error latch that reads
any class of a marked vector survives and cannot differ from the design.

Not checked here: the B stepping (r08). The deck check samples a part of
each die's windows.

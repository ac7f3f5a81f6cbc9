Lazulite-TTE release 1.5
========================

Release 1.5 corrects two faults of the top level's RTL, which both 800 MHz
steppings and the 1 GHz grade share, and hands all three to chip integration
again. The clusters are those of release 1.4: their RTL, layouts and views
are unchanged, and the B stepping is still the metal-only ECO of the base
cluster. The top is laid out again on all layers in each configuration. All
three were built from commit d0d8bf0, and all six sign-off configurations
end in ``SIGNOFF PASS`` at the release bars (run r15). The project's own
checks passed on the same builds, the floorplan check of the 800 MHz top
with the chain tracer of commit 1847c9d. How to place and
connect the block is in Lazulite-TTE integration notes.

What changed
------------

Two rules of Lazulite-TTE interface now hold at the block's ports:

- A register request that was answered before a ``ck_reg`` reset is not
  served again after it, however long the controller holds ``reg_req``. A
  request that was still waiting for its answer is served after the
  release, as a new access (Registers, Resets). Release 1.4 served an
  answered request again, so a write of 1 to ``ERRORS`` could clear an
  error that arrived after the completed clear.
- While the result queue is full, only a sample header waits. A node image
  header waits only until no sample is in the engine, and a header with a
  bad marker or type is dropped at once (Samples and results). Release 1.4
  held ``s_axis_tready`` at 0 ahead of every header while the queue was
  full, so a host that sent 128 samples and then an image, and read the
  results only after that, hung.

A sample header that waits at a full engine or result queue is now taken
into the input buffer with at most one beat behind it before
``s_axis_tready`` falls, as a node image header behind samples already was.
After power-up and after scan test, keep ``reg_req`` at 0 through the next
``ck_reg`` reset (Lazulite-TTE integration notes, Clocks and resets).

The top's scan chains change with its registers. The ``ck_core`` chains 0
and 1 hold 13,308 flops each, one fewer in the top, and no longer invert,
and the ``ck_reg`` chain 2 holds 90, one more, and no longer inverts. The
scan chain description in each top folder gives the order (Lazulite-TTE
integration notes, Scan).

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

Each folder holds the same 15 files as in release 1.4, with their checksums
in ``SHA256SUMS``, and the B stepping's also its mask list. The clusters'
layouts are those of release 1.4, and the base cluster's folder is release
1.4's file for file. The top's LEF is release 1.4's file for file, so its
outline and pins are unchanged; its other files are new.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B stepping at 800 MHz
     - 1 GHz grade
   * - ``ck_core`` setup at SS, cluster and top
     - +88.3 ps, +423.9 ps at 1.25 ns
     - +36.0 ps, +61.0 ps at 1.0 ns
   * - hold at FF, cluster and top
     - +5.1 ps, +1.4 ps
     - +3.5 ps, +2.5 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.56%, 1.21%
   * - power on the workload at TT
     - 165.35 mW
     - 205.1 mW
   * - cycles per sample at 4 lanes
     - 74.88
     - 74.88
   * - samples per second
     - 10.68 million
     - 13.35 million
   * - SLVT share of the whole block
     - 1.54%
     - 1.07%

The base stepping's top is the B stepping's, and its figures are the same
but for the cluster's function: 74.37 cycles per sample and 165.33 mW.

Release 1.4 stays buildable from commit 35635ba, release 1.3 from commit
f91530f, release 1.2 from commit 07fd8e1, release 1.1 from commit ec708ed and
release 1.0 from commit 5535a90. Do not mix top views of release 1.5 with
those of earlier releases, and do not mix views of the grade with those of
the 800 MHz steppings.

Cluster boundary
================

Each of the four ``tte_cluster`` copies talks to the top over the band along
the strip's south edge. Every cluster input goes to a register right at the
cluster's edge, and every output comes from one, so a boundary path is a
register in one level, the band wire, and a register in the other. The cluster
has no parameters: its lane count is ``tte_pkg::LANES``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ck_core``
     - in
     - 1
     - engine clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, held for at least 16 cycles
   * - ``cmd_valid``
     - in
     - 1
     - a command for this cluster
   * - ``cmd_op``
     - in
     - 2
     - 0 sample beat, 1 node write
   * - ``cmd_addr``
     - in
     - 10
     - sample beat: beat number in bits 1:0; node write: pair address
   * - ``cmd_data``
     - in
     - 64
     - sample beat: eight features; node write: pair word
   * - ``cfg_trees``
     - in
     - 12
     - trees in this cluster, 1 to 2,048
   * - ``cfg_forest``
     - in
     - 1
     - comparison kind, as ``MODE.forest``
   * - ``credit_valid``
     - out
     - 1
     - one-cycle pulse that returns one lane credit
   * - ``res_valid``
     - out
     - 1
     - a result beat
   * - ``res_sum``
     - out
     - 28
     - one class sum, signed
   * - ``res_credit``
     - in
     - 1
     - one-cycle pulse: the top has freed room for one sum vector
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, 0 in the RTL

Commands
--------

A sample is four commands with ``cmd_op`` 0 and beat numbers 0 to 3, in that
order. No other command for the cluster comes between beat 0 and beat 3 of a
sample, though cycles without a command may. The top sends a sample only while
it holds a lane credit for the cluster.

The cluster assembles every sample in a staging register and copies it whole
into its lowest-numbered free lane in the cycle after beat 3 has been taken.
If no lane is free then, the sample waits in the staging register until one
is. The lane starts its walks in the cycle after the copy. A cluster can
therefore hold ``LANES`` + 1 samples, and no beat may arrive while a full
sample is still waiting in the staging register.

A node write carries one pair word for one pair address. The top sends node
writes only while the cluster holds no sample, at most one a cycle. A write
reaches its bank within four cycles, so a sample whose beat 0 follows it reads
the new word.

``cfg_trees`` and ``cfg_forest`` pass through as many band registers as the
commands, and change only while no sample is in the engine, so they are
stable from a sample's beat 0 to its last result beat.

Results and credits
-------------------

For every sample, the cluster sends a sum vector: eight beats with
``res_valid`` at 1 in eight consecutive cycles, holding the class sums of
classes 0 to 7 in that order. Vectors leave in the order in which their
samples' beat 0 arrived. The cluster starts a vector only while it holds a
result credit. It holds two after ``rst``, spends one for each vector, and
gets one back with each ``res_credit`` pulse.

A lane that has finished its walks copies its eight class sums into its own
holding registers and is free in the next cycle. The vector is sent from the
holding registers, so a lane waits only while they still hold an older vector
of its own. Up to 2 x ``LANES`` vectors can wait in a cluster.

A lane that ends its sample's walks at the walk limit sends a vector in
which every class sum is -2^27 (``0x8000000``), a value that no sample's
walks can sum to, in the vector's usual place in the order. The top reads
such a vector as a walk error.

The command bus names no lane. A sample's beats carry their beat number in
``cmd_addr`` bits 1:0, and the cluster copies the whole sample into its own
lowest free lane. A lane credit is owed only once the lane's sums are in its
holding registers, so a credit never makes the top send a sample that would
overwrite sums still waiting to leave.

Each ``credit_valid`` pulse returns one lane credit, and at most one pulse is
sent a cycle. The cluster owes a credit for every lane that becomes free, and
one more for the staging register while it holds any sample. That extra
credit is sent when a sample reaches an empty cluster. It is taken back when
the cluster empties, because no pulse is sent for the lane whose release
leaves every lane free and the staging register empty. The top's credit
counter for each cluster starts at ``LANES`` after reset, reaches at most
``LANES`` + 1, and is back at ``LANES`` whenever the cluster is empty. A
credit pulse is never sent for a lane that was free at reset.

While ``rst`` is 1, ``credit_valid`` and ``res_valid`` are 0, every lane is
free, the staging and holding registers are empty, and the result credit
count returns to two. The top releases ``rst`` 4 cycles before its own
reset, and both ``rst`` and the commands pass k + 1 band stages to reach
cluster k, so ``cmd_valid`` and ``res_credit`` stay 0 for at least 5 cycles
after ``rst`` falls. The order in which the levels leave reset, and why no
pulse from before a reset reaches the top after it, are given in
Lazulite-TTE specification, Resets.

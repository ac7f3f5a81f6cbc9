Lazulite-TTE interface
======================

Lazulite-TTE takes samples and node images on one 64-bit AXI4-Stream
(``s_axis``), returns one result beat per sample on another (``m_axis``), and
is configured through a 32-bit request/acknowledge register port (``reg_``).
This page gives everything that can be seen at those ports. The numbers and
rules in it are the ones that the testbench and the reference model check.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``ck_core``
     - in
     - 1
     -
     - engine clock, 800 MHz (1 GHz in the 1 GHz speed grade)
   * - ``ck_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``ck_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the ``ck_core`` domain, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - reset of the ``ck_reg`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``ck_core``
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``ck_core``
     - input stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``ck_core``
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``ck_core``
     - input stream ready
   * - ``m_axis_tdata``
     - out
     - 64
     - ``ck_core``
     - result beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``ck_core``
     - result valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``ck_core``
     - always 1 with ``m_axis_tvalid``
   * - ``m_axis_tready``
     - in
     - 1
     - ``ck_core``
     - result ready
   * - ``reg_req``
     - in
     - 1
     - ``ck_reg``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``ck_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10 (``[11:2]``)
     - ``ck_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``ck_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``ck_reg``
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``ck_reg``
     - acknowledge
   * - ``reg_err``
     - out
     - 1
     - ``ck_reg``
     - error, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 3
     - both
     - chain inputs (0 and 1 on ``ck_core``, 2 on ``ck_reg``)
   * - ``scan_out``
     - out
     - 3
     - both
     - chain outputs, 0 in the RTL

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``ck_core``
where ``tvalid`` and ``tready`` are both 1. Once ``m_axis_tvalid`` is 1, it
stays 1 and ``m_axis_tdata`` stays stable until the beat moves.
``s_axis_tready`` can be 0 in any cycle, and the source must hold its beat
until it is taken.

Input packets
-------------

Every packet on ``s_axis`` starts with a header beat and ends with the beat
that carries ``s_axis_tlast``. The header gives the packet's type and the
number of payload beats that follow it.

.. list-table:: Header beat, both types
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:48
     - marker
     - ``0x4C5A``
   * - 47:44
     - type
     - 1 sample, 2 node image; others are errors
   * - 43:32
     - length
     - payload beats: 4 for a sample, 1 to 1,024 for a node image

.. list-table:: Header beat, bits 31:0
   :header-rows: 1

   * - type
     - bits
     - field
   * - sample
     - 15:0
     - tag, returned with the result
   * - node image
     - 17:16
     - cluster whose banks the image writes
   * - node image
     - 9:0
     - start, the pair address of the first payload beat

Other bits of 31:0 are reserved and ignored.

A sample carries 32 signed 8-bit features in four payload beats. Beat ``j``
(0 to 3) holds features ``8j`` to ``8j+7``, feature ``8j+i`` in bits
``8i+7:8i``. The value -128 (``0x80``) means that the feature is missing.

A node image packet carries pair words (see `Node memory`_). Payload beat
``n`` is written to pair address ``start + n`` of the named cluster.

Packet checks
~~~~~~~~~~~~~

A packet is dropped, from its header up to and including the beat that
carries ``tlast``, when any of these holds. The matching bit of ``ERRORS`` is
set and ``DROPPED`` counts the packet.

.. list-table::
   :header-rows: 1

   * - case
     - ``ERRORS`` bit
   * - the marker is not ``0x4C5A``, or the type is not 1 or 2
     - 0 (``MARKER``)
   * - a sample whose length is not 4, or a node image whose length is 0 or
       over 1,024
     - 1 (``LENGTH``)
   * - a node image with ``start + length`` over 1,024
     - 2 (``RANGE``)
   * - ``tlast`` on the header beat
     - 1 (``LENGTH``)
   * - a sample while the image of any cluster is incomplete (see `Node
       image state`_)
     - 3 (``IMAGE``)
   * - ``tlast`` on a payload beat before the last one (a short packet)
     - 1 (``LENGTH``)
   * - no ``tlast`` on the last payload beat (a long packet)
     - 1 (``LENGTH``)

The checks are made in the order of the table, and only the first that
holds sets its bit. The first five are decided by the header beat alone, and
a packet that fails one of them writes nothing. A sample dropped for
``IMAGE`` is dropped up to its ``tlast`` whatever its length. A dropped sample writes nothing and
gives no result. A node image is written beat by beat as it arrives, and no
buffer holds it until its end, so a dropped node image may already have
written part of its payload, and those pair words stay written. A short node
image has written the payload beats ahead of the one that carries ``tlast``,
and that beat is not written. A long node image has written all of its
``length`` beats, and the beats after them up to ``tlast`` are dropped.

Node image state
~~~~~~~~~~~~~~~~

Each cluster has an ``incomplete`` flag, which ``STATUS`` shows. It is set
when a node image for that cluster passes the header checks, before its first
payload beat is written, and cleared when a node image for that cluster ends
with ``tlast`` on exactly its last payload beat. A short or long node image,
or one cut off by a ``ck_core`` reset, therefore leaves the flag set. A node
image with ``tlast`` on its header fails a header check, writes nothing and
leaves the flag as it was. A whole node image whose last beat is taken in the
eight ``ck_core`` cycles before a ``ck_core`` reset takes effect, at the third
``ck_core`` edge after ``rst_core_n`` falls, may leave its flag set, since its
last writes may not reach the banks. Neither reset changes the flags
otherwise, which keep the state of node memory, and like node memory they are
unknown after power-up.

While any flag is set, every sample that passes the other checks is dropped
with ``ERRORS.IMAGE``. Node images are still taken, since no sample is then
in the engine. A whole image clears its cluster's flag whatever pairs it
covers, so send a cut image again whole. After power-up, load each cluster
with a whole image before the first sample.

Note that a payload beat whose bits 63:32 look like a valid header is taken
as one when the parser expects a header, after a reset in mid-packet for
example. Such a beat and what follows it are then checked like any other
packet, so its damage is limited to one wrong packet.

Samples and results
-------------------

A sample is accepted at the beat that carries its ``tlast``, once the packet
has passed every check. Each accepted sample gives exactly one result beat on
``m_axis``. Results leave in the order in which their samples were accepted.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - tag of the sample
   * - 47:36
     - 0
   * - 35
     - ``walk_error``: a walk of this sample was ended by the walk limit
       (see `Ensemble evaluation`_); class and score are then 0
   * - 34:32
     - class
   * - 31:0
     - score, a signed 30-bit value sign-extended to 32 bits

The engine holds at most 128 samples between their acceptance and their
result's entry into the result queue, and the result queue holds 128
results. A sample header waits while either is full. The header and at most
one beat after it are taken, and then ``s_axis_tready`` stays 0 until neither
is full. A node image header waits in the same way until no sample is in the
engine, and never for room in the result queue (see `Concurrent requests`_). A
header with a wrong marker or type never waits and is dropped at once.

Ensemble evaluation
-------------------

The four clusters each hold their own trees, numbered 0 to ``TREES{k} - 1``
within cluster ``k``. For a sample ``x``, every tree gives one leaf, and the
leaf's score is added to its class. The final score of class ``c`` is the sum
over the four clusters of that cluster's class sum. The result is the class
with the largest final score among classes 0 to ``CLASSES - 1``, the lowest
such class on a tie, with its score. Classes at or above ``CLASSES`` are never
chosen, whatever their sums.

A walk starts at the tree's root record. Tree ``t`` has its root in pair word
``t >> 1``: the left record for an even ``t``, the right record for an odd
``t``. At a leaf, the walk ends. At a node, the walk reads the pair word at
the node's child pointer and goes on with the left record of that pair when
the direction is left, and with the right record otherwise. The direction is:

.. list-table::
   :header-rows: 1

   * - condition
     - direction
   * - ``x[feature] == -128``
     - the node's default direction bit (0 left, 1 right)
   * - ``MODE.forest == 0`` and ``x[feature] < threshold``
     - left
   * - ``MODE.forest == 1`` and ``x[feature] <= threshold``
     - left
   * - otherwise
     - right

Feature values and thresholds compare as signed 8-bit numbers. A cluster's
class sums are 28-bit signed and final scores are 30-bit signed. With at most
2,048 leaves per cluster and per sample, neither can overflow.

A walk that reads the same record twice repeats itself and never ends. An
image left mixed by a cut node image can hold such a walk. The engine bounds
every walk: once a lane has read 16,384 pair words for its sample without
reaching a leaf, it ends that sample's walks. The sample then gives a result
beat with ``walk_error`` set, class 0 and score 0, in its place in the result
order, and ``ERRORS.WALK`` is set. The engine goes on with the next sample.

An image is well formed when no record can reach itself by child pointers,
taking both records of each child pair. A walk in a well-formed image reads no
pair word twice and reaches a leaf within 1,024 reads, so the eight threads of
a lane read at most 8,192 pair words between two of its leaves, half the
limit. In an image that is not well formed, a walk that ends reads no record
twice, within 2,048 reads. Eight such walks side by side come closer to the
limit. The worst case that the reference model's check builds stays 28 reads
below it, but the limit is not proved out of reach there.

Node memory
-----------

Each cluster has 1,024 pair words in eight banks of 128 words. Pair address
``p`` (10 bits) is word ``p >> 3`` of bank ``p & 7``, so consecutive pair
words, and the roots of consecutive trees, lie in different banks. A pair word
holds two 32-bit records: the left record in bits 31:0 and the right record
in bits 63:32.

.. list-table:: Record, node (bit 31 is 0)
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 0 (node)
   * - 30:26
     - feature index, 0 to 31
   * - 25:18
     - threshold, signed 8-bit
   * - 17
     - default direction for a missing feature, 0 left, 1 right
   * - 16:7
     - child pointer, the pair address of the node's two children
   * - 6:0
     - 0

.. list-table:: Record, leaf (bit 31 is 1)
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (leaf)
   * - 30:19
     - 0
   * - 18:16
     - class, 0 to 7
   * - 15:0
     - score, signed 16-bit

Bits listed as 0 are ignored on reading. Node memory is not cleared by either
reset, and its contents after power-up are unknown, so you must load an image
before the first sample.

Registers
---------

Every access is a four-phase handshake on ``ck_reg``. The controller raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid, and holds them
until the controller drops ``reg_req``, after which it drops ``reg_ack`` at the
second ``ck_reg`` edge. The controller raises ``reg_req`` again only once
``reg_ack`` is 0. The block answers within 16 ``ck_reg`` cycles of the request,
or of the release of a ``ck_reg`` reset that came while the request waited.
``reg_rdata`` is 0 on a write and on any access that completes with
``reg_err``.

Addresses below are byte addresses (``reg_addr`` carries bits 11:2). ``ID``
and ``RESET_STATUS`` are in the ``ck_reg`` domain, all others in the
``ck_core`` domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C5A01LL``
     - 31:8 ``0x4C5A01``, 7:0 lanes per cluster (``LL``, 4 in this release)
   * - ``0x004``
     - ``RESET_STATUS``
     - RO
     - see text
     - 0 ``core_in_reset``: the ``ck_core`` domain is in reset
   * - ``0x100``
     - ``MODE``
     - RW, idle only
     - 0
     - 0 ``forest``: left on ``x <= t`` when 1, on ``x < t`` when 0
   * - ``0x104``
     - ``CLASSES``
     - RW, idle only
     - 8
     - 3:0 number of classes in use, 1 to 8
   * - ``0x110``, ``0x114``, ``0x118``, ``0x11C``
     - ``TREES0`` to ``TREES3``
     - RW, idle only
     - 1
     - 11:0 number of trees in cluster 0 to 3, 1 to 2,048
   * - ``0x120``
     - ``STATUS``
     - RO
     - 0
     - 0 ``busy``, 1 ``results_waiting``, 15:8 samples in the engine,
       19:16 ``incomplete`` of clusters 0 to 3 (see `Node image state`_)
   * - ``0x124``
     - ``ERRORS``
     - W1C
     - 0
     - 0 ``MARKER``, 1 ``LENGTH``, 2 ``RANGE``, 3 ``IMAGE``, 4 ``WALK``
   * - ``0x130``
     - ``SAMPLES``
     - RO
     - 0
     - samples accepted, wraps at 2^32
   * - ``0x134``
     - ``RESULTS``
     - RO
     - 0
     - result beats sent on ``m_axis``, wraps at 2^32
   * - ``0x138``
     - ``DROPPED``
     - RO
     - 0
     - packets dropped, wraps at 2^32

``busy`` is 1 while any sample is in the engine (accepted, with its result not
yet in the result queue) or a node image is being written. ``results_waiting``
is 1 while the result queue holds a result. The sample count in ``STATUS``
saturates at 255. The ``incomplete`` bits keep their value over a reset, so
the reset value of ``STATUS`` applies to its other fields.

``STATUS``, ``ERRORS`` and the counters show an event within 8 ``ck_core``
cycles of the beat or result that causes it. For a header that waits (see
`Samples and results`_), and for the beat taken behind it, the 8 cycles count
from the end of the wait.

An access completes with ``reg_err`` and changes nothing when:

- its address is not in the table
- it writes ``ID``, ``RESET_STATUS``, ``STATUS`` or a counter
- it writes ``MODE``, ``CLASSES`` or a ``TREES`` register while ``busy`` is 1
- it writes ``CLASSES`` with a value outside 1 to 8, or a ``TREES`` register
  with a value outside 1 to 2,048 (bits above the field must be 0)
- it reads or writes a ``ck_core`` register while the ``ck_core`` domain is
  in reset

Writing 1 to a bit of ``ERRORS`` clears it. Reserved bits of ``MODE`` and
``ERRORS`` are ignored on writing and read as 0.

A configuration write takes effect for every sample accepted after its
``reg_ack``.

Resets
------

The two resets are asynchronous, active low, and independent. Inside the
block each acts on its own clock only. The domain's reset is asserted at the
second edge of that clock after the pin falls, so that it takes effect at the
third, and is released at the fourth edge after the pin rises. No output
changes between the edges of its clock, whenever a reset pin moves.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after release
   * - ``rst_core_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 after the second
       ``ck_core`` edge that follows the fall of the pin. Register accesses to
       ``ck_core`` registers complete with ``reg_err``.
       ``RESET_STATUS.core_in_reset`` reads 1.
     - Samples in the engine and results in the result queue are gone.
       Configuration registers hold their reset values, and ``ERRORS`` and the
       counters are 0. Node memory and the ``incomplete`` flags keep their
       contents. ``s_axis_tready`` rises no earlier than 16 ``ck_core`` cycles
       after the release.
   * - ``rst_reg_n``
     - ``reg_ack`` is 0 after the third ``ck_reg`` edge that follows the fall
       of the pin, and requests wait. The engine goes on, and no sample,
       result or configuration is lost. After power-up and after scan test,
       ``reg_req`` must stay 0 until this reset has been released, or a
       request may never be answered.
     - A request that was waiting for its answer when the reset came is
       served after the release, as a new access. A request that was answered
       before the reset is not served again. A write to a ``ck_core``
       register that was waiting when the reset came may also have taken
       effect before it.

A ``ck_core`` reset of any length, down to one cycle, is stretched inside the
block to at least 16 cycles. A register access to a ``ck_core`` register that
is in progress when ``rst_core_n`` falls completes in one of two ways. If the
``ck_core`` domain had answered it before the reset, it completes without
``reg_err``: a read returns the value read then, and a write took effect then
and is undone by the reset. Otherwise it completes with ``reg_err`` and has no
effect. An access that starts before the domain has left reset completes with
``reg_err`` and has no effect. No access is served by the ``ck_core`` domain
after a reset that it saw raised before the reset, and no read returns a
value that it did not read. ``RESET_STATUS.core_in_reset`` tells you when the
domain is out of reset. Sample beats can still be taken at the first two ``ck_core`` edges
after ``rst_core_n`` falls, and result beats can still leave there. A packet
cut off by a ``ck_core`` reset is lost, and the source must send whole packets
after it. A node image cut off this way leaves its cluster's ``incomplete``
flag set (see `Node image state`_).

Concurrent requests
-------------------

Where two requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes ask for one bank in one cycle
     - the bank's owner for that cycle goes first, then the others round
       robin. The order changes only the timing, never a result.
   * - a sample buffer write and a dispatch read meet on one SRAM
     - the write goes first and the read follows in the next cycle
   * - a node image header behind samples
     - the header and at most one beat after it are taken, and then
       ``s_axis_tready`` stays 0 until no sample is in the engine, so the new
       image serves every sample behind it and none ahead. The header is
       checked only then, and only then sets its cluster's flag, its
       ``ERRORS`` bit or its ``DROPPED`` count.
   * - a sample header behind a node image
     - it is accepted once the image's last beat is written, and is walked
       on the new image
   * - a configuration write while ``busy`` is 1
     - ``reg_err``, and the register keeps its value
   * - a register access while ``ck_core`` is in reset
     - ``reg_err`` for a ``ck_core`` register. ``ID`` and ``RESET_STATUS``
       answer normally.
   * - ``m_axis_tready`` held at 0
     - results stay in the queue. Once it is full, the engine takes no
       further sample but still takes node images, and nothing is lost.
   * - lane credits across a ``ck_core`` reset
     - the clusters and the top are reset together, and every lane starts
       free. No credit from before the reset reaches the top after it.

Throughput
----------

With 128 trees of 8 records on average and four lanes in each cluster, the
engine sustains at least one sample every 80 ``ck_core`` cycles while
``m_axis_tready`` is 1. With one sample offered every 80 cycles, a result
beat leaves about 360 cycles after its sample's last beat. That figure is a
typical mean for such an image, not a bound. Samples offered faster than that
wait in the sample buffer, which holds 128, and their latency grows with the
queue ahead of them.

Flatbill-OTB interface specification
=====================================

Flatbill-OTB takes buckets of particle records from the north port, sorts each
bucket by Morton key in one of its slices, and sends the sorted particles and
one record for every octree node of the bucket to the south ports. This
document gives everything that is seen at the ports and registers, and is the
reference for the testbench and the reference model. The slice ports at the
end are internal to the block but fixed, because the slice is hardened once
and placed SLICES times. SLICES is a parameter of the top, from 4 to 8, and
the block is built with eight.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.35 GHz (740.7 ps); also the scan shift clock in test
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion is allowed
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low

Every flop resets synchronously. Each reset enters its own domain through a
two-stage synchronizer and is then distributed by a register pipeline.
``apb_pready`` is low from the fourth ``pclk`` edge after ``presetn`` falls
until the fourth after it rises. ``in_ready`` and both south valids are low
from the tenth ``clk`` edge after ``rst_n`` falls, and records accepted
before then are lost with the reset.

An edge count from a change of ``rst_n`` or ``presetn`` starts at the first
edge that samples the new level. Bounds given in ``pclk`` and ``clk`` cycles
allow one more cycle at each synchronizer on the way, for a change that
arrives close to an edge.

The minimum assertion lengths are:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 64 ``clk`` cycles and 6 ``pclk`` cycles, whichever is longer (60 ns)
     - the core reset pipeline is 8 cycles deep, and the APB side must see
       the core reset through its synchronizer to clear BIST and
       level-transfer state
   * - ``presetn``
     - 16 ``pclk`` cycles (160 ns)
     - the core side must see the APB reset through its synchronizer

Both clocks must run while either reset is asserted. The resets may be
asserted and released in any order and at any time, together or alone.

While a domain is in reset, no port of that domain accepts a transfer:
``in_ready`` is low during a core reset and for the cycles of the reset
pipeline after it, ``out_node_valid`` and ``out_part_valid`` are low, and
``apb_pready`` is low during an APB reset. ``in_ready`` is high from the
tenth ``clk`` edge after ``rst_n`` rises unless another condition under
Particle input holds it low, and a record offered at that edge is accepted.

A core reset alone clears every bucket in the block. Records in flight are
lost, and a partly sent bucket is not finished. Its APB-side effects are
described under BIST and ``BUCKET_LEVEL`` below. An APB reset alone returns
every APB register to its reset value and leaves the buckets in the core
untouched. ``BUCKETS_IN`` and ``BUCKETS_OUT`` are kept in the core, so an APB
reset does not clear them.

Particle input (north)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``in_valid``
     - 1
     - in
     - a record is offered
   * - ``in_ready``
     - 1
     - out
     - the block accepts the offered record in this cycle; driven by a flop
   * - ``in_data``
     - 128
     - in
     - particle record
   * - ``in_last``
     - 1
     - in
     - last record of the bucket

A record is accepted in a cycle where ``in_valid`` and ``in_ready`` are both
high. ``in_valid`` may be raised at any time and need not stay high.

Particle record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 20:0
     - x, unsigned lattice coordinate
   * - 41:21
     - y
   * - 62:42
     - z
   * - 78:63
     - mass, unsigned
   * - 110:79
     - particle ID
   * - 126:111
     - tag
   * - 127
     - reserved, ignored at the input and 0 at the output

A bucket is the run of records up to and including one with ``in_last``,
with at most 1,024 records. If the 1,024th record of a bucket arrives without
``in_last``, the bucket is closed there, bit 0 of ``ERROR`` is set, and the
next record starts a new bucket. A bucket stays open for as long as its
source takes. ``in_last`` on the first record gives a bucket of one record.

``in_ready`` is low when no slice can take a new bucket at its first record,
when the order FIFO (16 buckets) is full, during a core reset, while a BIST
request is pending or running (from the next bucket boundary on, so that the
bucket being loaded always completes), and for one cycle after a bucket of
one record. It is high otherwise. Within a bucket ``in_ready`` stays high,
because a slice takes its bucket at one record a cycle.

Morton key and sort order
-------------------------

The key of a record is the 63-bit interleave of its coordinates, with key bit
3i+2 equal to x bit i, key bit 3i+1 equal to y bit i and key bit 3i equal to z
bit i, for i from 0 to 20.

The cell at level l (0 to 21) of a key is given by its top 3l bits. Level 0
is the whole domain and level 21 a single lattice point. Its origin has, on
each axis, the top l bits of the coordinate and zeros below. Its centre is
the origin plus 2^(20-l) on each axis for l up to 20, and the origin itself
at level 21. The half-width is h = 2^(20-l).

Each bucket is sorted by key in ascending order, stably: records with equal
keys leave in the order in which they arrived.

The bucket level L is the value of ``BUCKET_LEVEL`` that applies to the
bucket. The bucket cell is the level-L cell of its records. Records are not
checked against it. If a bucket's keys fall into several level-L cells, the
rules below make each of those cells a node of its own, in key order, and
the last of them ends the bucket.

Octree nodes
------------

Let the sorted keys be k(0) to k(n-1). Two keys share level l when their top
3l bits are equal. cp(i, j) is the deepest level that keys i and j share
(21 for equal keys).

- A cell holds more than 8 particles exactly when some pair k(j), k(j+8) lies
  inside it.
- A cell is a node if it is the bucket cell, or if its parent holds more than
  8 particles of the bucket.
- A node is a leaf if it holds at most 8 particles or lies at level 21.
  Otherwise it is an internal node.

For particle i, let D(i) be the deepest level shared by some pair k(j),
k(j+8) with j ≤ i ≤ j+8 (none if there is no such pair). Its leaf is at
level λ(i) = min(21, max(L, D(i)+1)), or L when there is no pair. The nodes
that contain particle i are the cells of i at levels L to λ(i).

Between particles i and i+1, the cells of particle i at levels from λ(i)
down to max(L, cp(i, i+1)+1) close, deepest first. After the last particle,
its cells from its leaf down to L close. Every closed cell is sent as one
node record, in the order of closing. This is post-order with the children in
key order, and the bucket cell is the last node of its bucket.

Node sums
---------

Each node carries exact integer sums relative to its centre c: the mass
M = Σm, the first moments S1a = Σ m (xa - ca) for the three axes, and the
second moments S2ab = Σ m (xa - ca)(xb - cb) for ab in xx, yy, zz, xy, xz, yz.

A leaf sums its particles directly and exactly. An internal node at level l
sums the contributions of its child nodes. A child with centre c' adds, with
δ = c' - c on each axis:

- M += Mc
- S1a += S1c,a + Mc δa
- S2ab += trunc_l(S2c,ab + δa S1c,b + δb S1c,a + Mc δa δb)

δ is ±2^(19-l) per axis for a child at level 20 or above, and -1 or 0 for a
child at level 21. trunc_l clears the low k = 10 - 2l bits of a two's
complement value (rounding towards minus infinity) when l is below 5, and
does nothing from level 5 on. This lets a shallow node's second moments fit
the 57-bit fields of the slice's moment stack exactly. The second moments of
a node at level l are therefore below the exact sums by less than:

.. list-table::
   :header-rows: 1

   * - level
     - bound, in mass units times lattice units squared
   * - 5 to 21
     - 0 (exact)
   * - 4
     - 32
   * - 3
     - 384
   * - 2
     - 3,584
   * - 1
     - 30,720
   * - 0
     - 253,952

The bound at level l is 8 (2^(10-2l) + bound at l+1), because a node has at
most eight children. First moments and masses are always exact.

Field ranges, for the 16-bit masses of at most 1,024 particles: M is below
2^26, |S1a| at most 2^(46-l), and |S2ab| below 2^(66-2l).

Node output (south)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``out_node_valid``
     - 1
     - out
     - a node record is offered; driven by a flop
   * - ``out_node_ready``
     - 1
     - in
     - the sink takes the record; goes only into flops
   * - ``out_node_data``
     - 512
     - out
     - node record
   * - ``out_node_last``
     - 1
     - out
     - last node record of the bucket (the bucket cell)

Node record. FP32 values are IEEE 754 binary32.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - mass, FP32
   * - 63:32
     - centre of mass x, FP32, in lattice units
   * - 95:64
     - centre of mass y
   * - 127:96
     - centre of mass z
   * - 159:128
     - Qxx, FP32, Σ m (x - x̄)²
   * - 191:160
     - Qyy
   * - 223:192
     - Qzz
   * - 255:224
     - Qxy, Σ m (x - x̄)(y - ȳ)
   * - 287:256
     - Qxz
   * - 319:288
     - Qyz
   * - 382:320
     - cell key: the key of the cell's origin (key bits below 3(21-l) are 0)
   * - 387:383
     - level l
   * - 388
     - leaf flag
   * - 398:389
     - index of the cell's first particle in the sorted bucket
   * - 409:399
     - number of particles in the cell (1 to 1,024)
   * - 511:410
     - 0

FP32 node values
----------------

The node values are computed from the integer sums by this fixed sequence of
operations. Every conversion and every arithmetic operation rounds to
nearest, ties to even. Results are never subnormal, and an exact zero is +0.
Let x0 be the coordinates of the cell's first particle.

1. ga = x0a - ca, an integer (0 at level 21).
2. ra = S1a - M ga, exactly. This is Σ m (xa - x0a).
3. Tab = S2ab - ga rb - gb S1a, exactly. This is Σ m (xa - x0a)(xb - x0b)
   apart from the truncation above.
4. mass = fp32(M).
5. inv = fp32(1 / M), the correctly rounded reciprocal of the integer M, or
   +0 when M is 0.
6. fa = fp32(ra); ta = fp32(fa × inv).
7. centre of mass a = fp32(fp32(x0a) + ta).
8. Qab = fp32(fp32(Tab) - fp32(fa × tb)).

Taking the sums about the first particle before rounding keeps the
cancellation in step 8 to the spread of the cell's own particles, not its
distance from the cell centre. For a diagonal component, the result lies
within 2^-21 (Taa + ra²/M) of the exact central moment, and Taa equals that
moment plus ra²/M. Off-diagonal components lie within
2^-21 (|Tab| + |ra rb|/M). The truncation bound above is added for levels
below 5.

Example: a level-3 leaf with two particles of mass 1 at x = 99,980 and
100,020 (same y and z) has x0 = 99,980, r = 40, Txx = 1,600 and
Qxx = 1,600 - 40 × 20 = 800, exactly.

Particle output (south)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``out_part_valid``
     - 1
     - out
     - a particle record is offered; driven by a flop
   * - ``out_part_ready``
     - 1
     - in
     - the sink takes the record; goes only into flops
   * - ``out_part_data``
     - 128
     - out
     - particle record, in the input layout, bit 127 is 0
   * - ``out_part_last``
     - 1
     - out
     - last particle of the bucket

Ordering and flow control
-------------------------

Buckets leave in the order in which they arrived, on each south port. Each
bucket sends all its particles in sorted order on the particle port and all
its nodes in closing order on the node port. The two ports are independent
streams: the particles of bucket b+1 may leave before the last node of bucket
b, and the other way round.

Both streams come from one walk over the sorted bucket, so a sink may not
wait for progress on the other port before it raises its own ready. A sink
that holds ``out_node_ready`` low until it has seen ``out_part_last``, or
``out_part_ready`` low until ``out_node_last``, can stop the block for good.
A long stall on either port stops both ports.

Each south port has a skid buffer, so a record offered with ``valid`` stays
offered, unchanged, until it is taken.

With both sinks always ready and the source always valid, the block accepts
at least 995 records per 1,000 cycles over any 24 consecutive full buckets of
uniformly random positions, and each bucket's last particle and its last
node leave within 8,192 cycles of its last record being accepted. Over the
same buckets the particle port sends at least 995 records per 1,000 cycles,
counted from the first particle of the first bucket to the last particle of
the last. The particle port carries one record a cycle with no margin, so
this rate needs the handover between buckets described below. Both rates are
for eight slices, and with fewer slices they scale in proportion to SLICES.

Slice choice and handover
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket goes to the highest-numbered idle slice below the slice that took
the bucket before it. When no slice below that one is idle, the bucket goes
to the highest-numbered idle slice, so the order wraps from slice 0 to slice
SLICES-1 (7). The first bucket after a core reset goes to slice SLICES-1 (7).
A slice is idle once the sort of its bucket has read the whole load buffer,
and in any case once every bucket given to it has left both south ports.
When every slice is idle, buckets go to slices SLICES-1 (7) down to 0 in turn
and then to slice SLICES-1 again.

The merge chain flows from slice 0 to slice SLICES-1 (7), so the next
bucket's slice normally lies upstream of the slice that is sending. Its first
records then wait in the chain stages between the two slices when its turn
comes. Only at the wrap does the turn pass downstream, from slice 0 to slice
SLICES-1 (7).

With both sinks always ready, the handover between two buckets on a south
port is bounded whenever the new bucket already waits in its slice. Idle
cycles are the cycles between the last record of one bucket and the first
record of the next on the same port.

.. list-table::
   :header-rows: 1

   * - handover
     - idle cycles, at most
   * - to the next lower-numbered slice (SLICES-1 to SLICES-2, and so on to
       1 to 0)
     - 1
   * - at the wrap from slice 0 to slice SLICES-1 (7)
     - 3

The wrap costs more because its turn opens downstream, where the next slice's
first record comes round on a four-cycle read loop.

A bucket waits on the particle port once its sort has finished. For
verification, a bucket of at most 64 records that goes to a slice whose
earlier buckets have all left both ports has finished its sort 2,000 cycles
after its last record is accepted. A pass over 64 records takes 32 cycles
plus at most 24, so the eleven passes take about 620 cycles, and the rest
leaves room for bank conflicts. The bucket also waits on the node port when
its first node is a leaf that holds only its first particle, because that
leaf closes before the walk needs its turn.

For example, in a block of eight slices, a bucket of 1,024 records after a
core reset goes to slice 7 and seven buckets of 40 records follow it to
slices 6 to 0. The short buckets have finished their sort long before the
first bucket leaves, so none of the seven handovers leaves the particle port
idle for more than one cycle. A ninth bucket of 40 records, sent once slice 7
is idle again, goes to slice 7, and its handover from slice 0 may leave the
particle port idle for three cycles.

APB slave (west)
----------------

The APB interface follows AMBA APB with zero wait states. ``apb_pready`` is
high except during an APB reset. Only word accesses are decoded, on
``apb_paddr[11:2]``; ``apb_paddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``apb_psel``
     - 1
     - in
   * - ``apb_penable``
     - 1
     - in
   * - ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``
     - 1
     - out
   * - ``apb_pslverr``
     - 1
     - out

Register map:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4F54_4201
     - block identifier
   * - 0x004
     - ``BUCKET_LEVEL``
     - RW
     - 0
     - bits 4:0, the bucket level L (0 to 20)
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - 0
     - bit 0 START: writing 1 requests a BIST run; reads 0
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``done``, bit 1 ``busy``, bit 2 ``fail`` (any bit of the fail
       registers)
   * - 0x010
     - ``BIST_FAIL0``
     - RO
     - 0
     - fail flags of macros 31 to 0
   * - 0x014
     - ``BIST_FAIL1``
     - RO
     - 0
     - fail flags of macros 63 to 32
   * - 0x018
     - ``BIST_FAIL2``
     - RO
     - 0
     - fail flags of macros 79 to 64 in bits 15:0
   * - 0x01C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0, sticky: a bucket reached 1,024 records without ``in_last``
   * - 0x020
     - ``BUCKETS_IN``
     - RO
     - 0
     - bits 15:0, buckets closed at the input since the core reset
   * - 0x024
     - ``BUCKETS_OUT``
     - RO
     - 0
     - bits 15:0, buckets whose last particle and last node have both left
       since the core reset

Reads of other offsets return 0 with ``apb_pslverr`` high, and writes to them
or to read-only registers are ignored with ``apb_pslverr`` high. A write of a
value above 20 to ``BUCKET_LEVEL`` is ignored with ``apb_pslverr`` high.
``apb_pslverr`` is low on every other access.

Macro m of slice s is fail bit 10s + m. Within a slice, macros 0 to 3 are
sort banks A0 to A3, 4 to 7 are B0 to B3, and 8 and 9 are the low and high
halves of the moment stack. Flags of slices that are not built read 0.

A bucket is counted within 2 ``clk`` cycles after its last record is accepted
(``BUCKETS_IN``), or within 4 ``clk`` cycles after the later of its last
particle and its last node has left (``BUCKETS_OUT``). The counters are
sampled across the clock boundary in Gray code, and a read returns a value
that the counter held at most 4 ``pclk`` cycles earlier.

Bit 0 of ``ERROR`` reads 1 within 6 ``pclk`` plus 2 ``clk`` cycles after the
1,024th record of an overlong bucket is accepted. An overlong bucket whose
1,024th record is accepted in that time before either reset, or during an
APB reset, may go unreported.

BUCKET_LEVEL
~~~~~~~~~~~~

The register lives in the APB domain, and dispatch uses a core-domain copy
that a request and acknowledge handshake loads. Dispatch reads the copy only
when a bucket starts, so a bucket never mixes two levels. After a write, the
copy follows within 4 ``pclk`` plus 8 ``clk`` cycles, or within 8 ``pclk``
plus 12 ``clk`` cycles when an earlier transfer is still in flight. A bucket
that starts in that window may use either the old or the new value; every
later bucket uses the new one. A write made while an earlier one is still in
transfer is sent when that transfer ends, so the copy always ends equal to
the register.

Whenever either domain leaves reset, the current register value is sent
again, so after an APB reset alone the copy returns to 0, and after a core
reset alone it returns to the register's value. The copy holds that value
within 8 ``pclk`` plus 20 ``clk`` cycles after the later of the two releases.
Buckets that start from the time either reset takes effect until then use
level 0, or, after a core reset, the value of a write whose transfer was
still in flight when the reset came.

BIST
~~~~

Writing 1 to START when ``busy`` is 0 sets ``busy``, clears ``done``, clears
the fail flags and sends a request to the core. A START while ``busy`` is 1 is
ignored. The core accepts the request at the next bucket boundary. From
1 ``pclk`` plus 9 ``clk`` cycles after the START is written, no new bucket is
accepted until the run has ended. The core waits until every slice, the
order FIFO and the merge are empty, runs March C- on all macros in parallel,
and then returns an end event. At that event the 80 flags are copied into
the fail registers, ``done`` is set and ``busy`` is cleared. ``in_ready``
rises again after the run.

A read of ``BIST_STATUS`` in the first cycles after START already returns
``busy`` = 1 and ``done`` = 0. Reads of the fail registers return 0 until
``done`` is set.

With the block empty, a run takes at most 4,000 ``clk`` cycles from the
request reaching the core to the end event, and 2,560 of them are March
operations. With buckets in the block, the run ends within 4,000 ``clk``
cycles after the last of them has left both south ports.

A core reset alone during a run (or while the request waits) ends it: ``busy``
returns to 0 within 6 ``pclk`` cycles of ``rst_n`` falling, and ``done`` and
the flags stay 0. A reset that comes as the run ends may instead let it end
as usual, with ``done`` set and the run's flags. An APB reset alone returns
``done``, ``busy`` and the flags to 0, and the core abandons a pending or
running test within 8 ``clk`` cycles of seeing it, so that ``in_ready``
rises again.

The APB side sees the core reset through its own two-stage synchronizer. A
START written from the third ``pclk`` edge after ``rst_n`` falls to the
second after it rises clears ``done`` and the fail flags and has no other
effect.

March C- with a 0 background on 256 addresses: ⇕(w0) ⇑(r0, w1) ⇑(r1, w0)
⇓(r0, w1) ⇓(r1, w0) ⇕(r0). A 64-word macro takes part only for addresses
below 64, in the same order. A macro fails if any read differs from the
expected word in any bit.

Test ports (west)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 0 in functional use; 1 during scan test (macro bypass, APB clock from
       ``clk``)
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - 32
     - in
     - scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - scan chain outputs

Chains 4s to 4s+3 run through slice s. In functional use ``test_mode`` and
``scan_en`` are 0.

Slice ports
-----------

The slice ``otb_slice`` is internal, but its ports are fixed by its
hardening. Every input goes into a flop inside the slice through at most a
select, and every output comes from a flop. All are in the core clock domain.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - north
     - core clock
   * - ``rst_n``
     - 1
     - in
     - north
     - synchronous reset, active low, from the top's reset pipeline
   * - ``ld_valid``
     - 1
     - in
     - north
     - a record of this slice's bucket
   * - ``ld_last``
     - 1
     - in
     - north
     - last record of the bucket
   * - ``ld_data``
     - 128
     - in
     - north
     - record with the key in bits 62:0 in place of x, y and z
   * - ``ld_level``
     - 5
     - in
     - north
     - bucket level, valid with every record of the bucket
   * - ``ld_free``
     - 1
     - out
     - north
     - the load buffer is free, so a new bucket may start
   * - ``up_start``
     - 1
     - in
     - north
     - a bucket has started on a lower-numbered slice, which lies upstream
   * - ``up_part_*``
     - 1, 128, 1, 1
     - valid, data, last in; ready out
     - west
     - particle chain from the upstream slice
   * - ``dn_part_*``
     - as above
     - valid, data, last out; ready in
     - east
     - particle chain to the downstream slice
   * - ``up_node_*``
     - 1, 659, 1, 1
     - valid, data, last in; ready out
     - west
     - node-sum chain from the upstream slice
   * - ``dn_node_*``
     - as above
     - valid, data, last out; ready in
     - east
     - node-sum chain to the downstream slice
   * - ``idle``
     - 1
     - out
     - north
     - no bucket is held and the chain stages are empty
   * - ``bist_en``
     - 1
     - in
     - north
     - the collars take their inputs from the BIST broadcast
   * - ``bist_clear``
     - 1
     - in
     - north
     - clears the fail flags
   * - ``bist_addr``
     - 8
     - in
     - north
     - March address
   * - ``bist_we``, ``bist_re``
     - 1, 1
     - in
     - north
     - write or read at ``bist_addr``
   * - ``bist_data``
     - 1
     - in
     - north
     - background bit, written to or expected in every bit of the word
   * - ``bist_fail``
     - 10
     - out
     - north
     - sticky fail flag of each macro, cleared only by ``bist_clear``
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - north
     - the slice's four chains

Every slice is placed in the same orientation, and each chain runs from a
slice's ``dn_*`` ports to the ``up_*`` ports of its east neighbour. The
``up_*`` inputs of slice 0 are tied to 0, and the ``dn_*`` ports of slice
SLICES-1 (7) feed the merge at the east end.

Node-sum record on the chain (659 bits, signed fields in two's complement):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - M
   * - 72:26, 119:73, 166:120
     - S1x, S1y, S1z (47 bits each)
   * - 233:167, 300:234, 367:301
     - S2xx, S2yy, S2zz (67 bits each)
   * - 434:368, 501:435, 568:502
     - S2xy, S2xz, S2yz
   * - 631:569
     - key of the cell's first particle
   * - 636:632
     - level
   * - 637
     - leaf flag
   * - 647:638
     - index of the first particle
   * - 658:648
     - particle count

Merge order on the chain
~~~~~~~~~~~~~~~~~~~~~~~~

The chain is a pipeline with one stage in each slice, flowing west to east
from slice 0 to slice SLICES-1 (7) and on into the merge. A stage forwards
upstream records, or on its turn injects its own bucket. Buckets pass every
stage in dispatch order, and the rule needs no global information:

- The stage counts the upstream buckets it still has to forward. ``up_start``
  adds one, and each upstream record with ``last`` that it forwards takes one
  away. The top sends ``up_start`` along the same register stages that carry
  the records, so a bucket dispatched upstream is counted before any later
  bucket of this slice arrives.
- When its own bucket arrives, the slice takes a copy of the count. Each
  forwarded upstream ``last`` lowers the copy as well.
- The stage injects its own bucket once the copy is zero. Until its own last
  record has gone, it forwards no further upstream records.

Each stream (particle, node) has its own count and copies, and a slice holds
at most two buckets, so it keeps two copies.

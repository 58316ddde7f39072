Flatbill-OTB design plan
========================

Flatbill-OTB is the octree builder of a tree-code gravity accelerator. It
takes buckets of up to 1,024 particles from the particle memory controller,
sorts each bucket by Morton key, and sends the sorted particles and one FP32
record for every octree node to the force-evaluation array. It is built in
ASAP7 at 1.35 GHz (740.7 ps) as eight identical hardened slices with shared
logic at the top. This plan is the specification of the block's structure.
What is seen at its ports and registers is in the interface specification.

Operation
---------

The top dispatches each whole bucket to one slice. The slice writes the bucket
into its load buffer, sorts it by key in eleven stable radix passes on 6-bit
digits, two records a cycle, and then walks the sorted keys once. The walk
sends every particle on a 128-bit stream and the exact integer moment sums of
every node on a second stream. Both streams travel along a merge chain that
runs through the slices from west to east, so they reach the east end in
bucket order. One shared unit at the top turns the node sums into
FP32 node records. Eight slices, each taking about 6,900 cycles a bucket,
sustain one particle a cycle.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, module and sign-off configuration
     - ``otb_top``
   * - hardened slice
     - ``otb_slice``, instances ``u_slice_0`` to ``u_slice_7`` from west to
       east
   * - slice count
     - parameter ``SLICES`` of ``otb_top``, 8, legal range 4 to 8
   * - timing modes
     - ``func``, ``shift``, ``mbist``
   * - clocks
     - ``core_clk`` on ``clk`` (func, mbist), ``apb_clk`` on ``pclk`` (func,
       mbist), ``scan_clk`` on ``clk`` (shift)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - SRAM wrappers
     - ``mem_256x128`` around ``fakeram_256x128``, ``mem_64x256`` around
       ``fakeram7_64x256``

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``otb_dispatch``
     - top
     - north skid buffer, Morton key, bucket framing, slice choice, bucket
       count, core copy of ``BUCKET_LEVEL``
   * - ``otb_dist``
     - top
     - register stages along the north band to the slices, and the BIST
       broadcast
   * - ``otb_merge``
     - top
     - takes both streams from slice 7, south skid buffers, bucket counters
   * - ``otb_node_fp``
     - top
     - node sums to FP32 node records, one a cycle
   * - ``otb_bist_ctrl``
     - top
     - BIST request handshake and the March C- sequence
   * - ``otb_apb``
     - top
     - the APB register file
   * - ``slc_load``
     - slice
     - writes the bucket into buffer A and counts the first digit
   * - ``slc_sort_ctrl``
     - slice
     - sequences the passes and turns histograms into start pointers
   * - ``slc_read``
     - slice
     - reads two consecutive records a cycle from the source buffer
   * - ``slc_ptr``
     - slice
     - digit stage, 64-entry pointer table and the next digit's histogram
   * - ``slc_scatter``
     - slice
     - crossbar from two lanes into four bank write queues
   * - ``slc_walk``
     - slice
     - reads the sorted bucket, finds leaves and closing cells, sends particles
   * - ``slc_moments``
     - slice
     - leaf and innermost accumulators, moment stack in two macros, node sums
   * - ``slc_chain``
     - slice
     - the slice's stage of the merge chain, one for each stream
   * - ``slc_collar``
     - slice
     - one per macro: input select, input flops, read capture, scan bypass,
       BIST compare

Sort
----

The two sort buffers A and B are four ``mem_256x128`` banks each, and record
i of a buffer lives in bank i mod 4 at word i div 4. Odd passes go from A to
B and even passes from B to A, so after pass 11 the sorted bucket is in B and
A is free for the next bucket while the walk reads B.

A pass is a pipeline. The read stage issues records 2j and 2j+1, which always
lie in different banks. Their words are captured in the collars, the digit
stage selects the pass's six key bits and registers them beside the pointer
table, and the pointer stage reads, increments and writes the table for both
lanes in one cycle. Lane 0 holds the earlier record. With equal digits it gets
pointer p and lane 1 gets p+1, so the sort is stable and the two destinations
lie in different banks. The scatter stage routes each record to the write
queue of its destination bank, or straight into the collar's input flop when
that queue is empty. A record is therefore written into its destination macro
5 cycles after its read at the source macro when banks don't conflict. The
read side stops only when a queue is really full, and the records already in
flight wait in skid storage after the capture flops.

The next pass's start pointers are counted during the current pass. Beside
the pointer table, one counter per digit value counts the records whose next
digit is smaller, which is exactly that digit's start pointer in the next
pass. A pass therefore begins by copying the 64 counters into the table, with
no histogram and no prefix sum, and a pass boundary costs the drain of the
write queues and a fixed lead-in of 12 cycles.

Walk and moments
----------------

The walk reads the sorted bucket at one record a cycle and compares key i
with key i+8 to find which cells hold more than eight particles. From these
comparisons and from the common prefix of neighbouring keys it finds each
particle's leaf and the cells that close after it. The particle itself goes
straight to the particle stream.

Moment sums are exact integers relative to each cell's centre. The leaf
accumulator and the accumulator of the innermost open internal level are
flops, so a closing leaf never touches the macros. When the walk moves to a
deeper or shallower internal level, an entry is pushed to or popped from the
stack in the two ``mem_64x256`` macros (address = level, 512 bits). A full
uniform bucket makes about 515 nodes and about 220 stack accesses. A child is
folded into its parent with shifts and adds only, because the centres differ
by a power of two. The entry's fields are M (26 bits), the three first moments
(47 bits each) and the six second moments (57 bits each). Below level 5 a
second moment needs up to 67 bits. We clear its low 10-2l bits whenever a
child is folded into a parent at level l, so the stored value is exact after
a shift and the error bound stated in the interface specification holds.

Each closed cell leaves at once as a 659-bit node-sum record into a FIFO of
two records, which the node chain drains. The walk waits only when that FIFO
or the particle chain input is full.

Each step leaves its leaf and close levels in a 16-entry event queue, which
the moments unit drains at one event a cycle at best. A read of a record not
yet stepped is issued only while the queue has room for it and for every
read in flight, so a record in its turn always finds room. The particle
stream then slows by exactly the cycles that the moments unit has fallen
behind, where a refused record would cost the four cycles of the read loop.
The second read of key and mass normally gives way to the first read in a
shared bank, but takes the bank while the key buffer runs dry or events wait
in the queue, because the two reads can otherwise settle on one bank at
three cycles in four. This costs about 130 flops a slice.

A slice whose bucket waits for its turn fills its particle chain stage with
two records, but the first particle's leaf is known only once key 8 has been
compared. So the walk does not stop there. While the particle stage is full
it steps on the keys alone, up to record 16 or until its event queue is full,
and then reads again from the first record not yet sent. A first leaf that
holds the first particle alone is then closed, and its record waits in the
node chain stage when the turn comes. After the turn the walk sends the
records it stepped over without steps of their own, and key steps go on once
the sends have caught up. The flush at the end of a bucket stops short of the
last event while records are still owed, so B is never let go early. This
costs 17 flops a slice.

Merge chain and node unit
-------------------------

Each slice holds one stage of each chain (particles and node sums). A stage
forwards its upstream neighbour's records or, on its turn, its own, and
registers them. The chain runs one way, west to east through all eight
slices, and slice 7's downstream ports feed ``otb_merge`` in the east end. A
slice's turn comes from a count of the buckets dispatched to lower-numbered
slices that it still has to forward. Dispatch marks those slices beside a
bucket's first record, and each mark reaches its slice through a delay line
as long as that slice's load path, so marks and the slice's own bucket
arrive in dispatch order. Forwarded last records lower the count, and no
global signal is needed. With eight slices the count reaches at most 29, so
five bits hold it.

Dispatch gives buckets to slices in falling order: the first bucket after a
core reset goes to slice 7, and each later one to the highest idle slice
below the last one used, wrapping from 0 to 7. The next bucket's slice is
then upstream of the current one, its records wait in the chain stages
between the two, and its stage takes over in the cycle after the current
bucket's last record. At the wrap the turn opens downstream, where the walk
offers its first record again only every four cycles (its read loop), so
the particle port can idle for up to three cycles there. Rising order had
that cost at every handover and took the particle output rate to 994
records per 1,000 cycles, against 995. The node port keeps to the same
bounds because the waiting slice's walk has already closed its first leaf
(see Walk and moments).

``otb_merge`` takes both streams already in bucket order, restores x, y and
z from the key, and passes node sums through ``otb_node_fp``. That unit
takes the sums about the cell's first particle in exact integers and only
then rounds to FP32, so a tight group far from its cell centre keeps its
second moments. Dispatch stops at 16 buckets in the block, counted until
both streams of a bucket have left the south ports.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - load, overlapped with the previous bucket's walk
     - 1,024
   * - 11 passes of 512 cycles plus about 24 each (drain and lead-in)
     - 5,896
   * - walk at one particle a cycle, last closes, chain and merge latency
     - about 1,060
   * - last record accepted to last record out (goal 8,192)
     - about 6,960

A slice is free for the next bucket as soon as pass 11 has read A. The next
bucket's pass 1 writes B, so it waits for the walk. The slice period is thus
the longer of load and walk plus the passes, about 6,940 cycles. Eight
slices then take 8 × 1,024 records in 6,940 cycles, 1.18 a cycle, which leaves
about 15% margin over the one record a cycle that the north port offers.

The particle output carries each bucket in 1,024 of every 1,024 cycles, so it
has no margin at all. The walk streams particles at one a cycle while the
node FIFO drains, and the next bucket's slice, upstream of the current one,
fills the chain stages before its turn, so a handover costs at most a cycle
on the particle port (three at the wrap, see Merge chain and node unit). The
testbench measures the output rate separately from the input rate.

Test
----

Each macro sits behind an ``slc_collar``. Read data goes from the macro pins
through the scan bypass mux into the capture flop and nothing else, and
compare, select and all other logic come after that flop. Macro inputs are
driven from collar flops placed within 20 um of the pins. In test the bypass
makes the capture flops observe the collar's input flops.

``otb_bist_ctrl`` sits at the west end. It runs March C- (10N) on 256
addresses at the core clock and broadcasts address, operation and background
through one register stage per slice along the north band. Each collar makes
its own expected word and keeps a sticky fail flag. A 64-word macro acts only
on addresses below 64. The run takes 2,560 March cycles plus the pipeline and
the handshakes, about 2,600 cycles against the 4,000 allowed.

Every flop is on one of 32 scan chains. Chains 4s to 4s+3 pass through slice
s and take the top flops near it, stitched in strip order from west to east,
as far as each has room under 3,000 flops. Most top flops sit in the east
end, more than the chains of slices 4 to 7 can take, so the rest go to
chains with room from the east end westwards: such a chain runs on east
after its slice and returns to the west edge on a plain wire.
A lockup latch sits wherever a chain leaves one clock-tree branch for another.
A synchronizer's second stage follows its first stage in the chain, so the
first stage drives only the second, in shift as in function. Clock gates have their test enable on ``scan_en``, and in test the APB domain
is clocked from ``clk``.

Clocks and resets
-----------------

``core_clk`` enters at the north centre. A top trunk along the strip carries
it to each slice's clock pin, and each slice builds its own tree with the
SRAM clock pins on the register tree. The top tree is balanced against the
slice's measured insertion delay. ``apb_clk`` serves only the APB register
file and the APB side of its synchronizers.

The trees are built of SLVT buffers, with at most 25 ps of skew and a
slew aim of 75 ps at the slow corner, which is about 55 ps at typical. In
the slice the latency is about 235 ps. An SRAM's clock pin is taken off the
net before the tree is built and joins the leaf that clocks its own collar
flops afterwards, so the SRAM and the flops that write it share their clock
path. The SRAM inputs need 50 ps of hold, and on a shared leaf the derates
of two branches do not add to it. Hold at the SRAM inputs and at the ports
is then repaired with the kit's hold buffers.

At the top, the tree builder sets each slice's clock pin early by the
slice's insertion delay but does not hold the slices to one another, and
the chain between neighbours is timed across two of those pins. After the
tree is built, every slice clock pin earlier than the latest by more than
10 ps gets clock buffers in front of it until none is.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - BIST request and its acknowledge
     - both
     - four-phase handshake, two-stage synchronizers
   * - BIST end event
     - core to APB
     - handshake
   * - BIST fail flags
     - core to APB
     - held stable, copied at the synchronized end event
   * - ``BUCKET_LEVEL`` request, acknowledge and data
     - both
     - four-phase handshake, data held stable under the request
   * - status counters and the overlong-bucket event count
     - core to APB
     - Gray code, two-stage synchronizer per bit
   * - each domain's reset state
     - both
     - two-stage synchronizer

Every flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` passes a two-stage synchronizer and a register
pipeline that reaches every slice, eight cycles in all. ``presetn`` passes a
two-stage synchronizer in the APB clock. The minimum lengths in the interface
specification follow from these depths. A core reset must be seen by the APB
side (two ``pclk`` synchronizer stages plus one to act), so it lasts at least 6
``pclk`` cycles. An APB reset must be seen by the core side and must clear the
APB side's handshake flops, so it lasts 16 ``pclk`` cycles.

Floorplan
---------

The die is a strip of 8.0:1, 1,745.28 by 218.16 um (380,750 um2), with the
particle input on the north edge at the centre, both outputs on the south
edge under the east end, and APB and test on the west edge. The width is the
west end (30.24 um), eight slices on a pitch of 198.72 um (190.08 um and a
channel of 8.64 um), and the east end (133.92 um). The height is a south
band of 8.64 um, a slice (197.1 um) and the north band (12.42 um). The
specification allows 7.5:1 to 8.5:1 and 400,000 um2.

The slice outline was fixed at RTL freeze from the routed slice of route-3.
Its core is 37,047.8 um2, of which the ten macros take 14,348.0 um2 (eight of
16.72 by 84 um and two of 33.25 by 46.8 um), and the routed cells take
14,164 um2. At 63% they would need 22,482.5 um2 beside the macros, a core of
36,830.5 um2, 0.6% less than now. The width is set by the four bank columns
and their two logic channels and the height by the two bank rows and the
row channel, and neither can give up 0.6% without narrowing a channel, so
the slice stays at 190.08 by 197.1 um and routes at 62.4%.

The first outline (1,630.8 by 270.0 um, 6.0:1) had a south band of 60.48 um
along the whole strip for a node unit at its centre, because the chain ran
in two halves that met there. The node unit came out at about 90,000 cells
(about 14,000 um2), and bands of 17 and 43.2 um either spread it over 1,000 um
or overflowed global routing at the centre. With the chain running one way,
the merge and the node unit move to the east end, beside slice 7's downstream
ports and the output ports, and the south band keeps only the rows that the
port and scan wiring need. The east end's width comes from the node unit and
the merge at 63%.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - slices
     - eight of 190.08 by 197.1 um, one row, channels of 8.64 um
     - all R0, the chain running west to east
   * - north band
     - 12.42 um
     - input port and dispatch at the centre, distribution and BIST stages,
       reset pipeline, scan routes
   * - south band
     - 8.64 um
     - port and scan wiring
   * - east end
     - 133.92 um, full height
     - ``otb_merge``, ``otb_node_fp`` and the output ports
   * - west end
     - 30.24 um
     - APB register file, BIST controller, reset synchronizers, APB clock mux,
       scan port buffers, and the ties of slice 0's upstream chain inputs

Inside a slice the eight banks stand in two rows of 84 um. The fakeram pins
all lie on one 84 um edge on M4, so each bank column faces a logic channel:
A0 and A1 (MY) and B0 and B1 (R0) face channel C1, A2 and A3 (MY) and B2 and
B3 (R0) face channel C2. Collars, capture flops and write queues of those
banks sit in those channels. East of the banks lie the digit and pointer
stages, then the walk and moments, and the two ``mem_64x256`` stand at the east
edge with their pins facing west. Load, BIST, scan and configuration pins are
on the north edge, and the chain's upstream and downstream ports on the west
and east edges.
About 800 chain wires cross each slice from west to east over the macros on
M6 and through the channel between the bank rows. With a row channel of
10.8 um the first global route overflowed by about 22,000 tracks, most of
them on M6 over the west bank columns, where the chain meets the lanes of
the banks in channel C1. The channel is now 26.88 um (a whole number of M4
tracks, so the north row's pins stay on the track grid), cells there are
held to 30% during global placement, and global routing keeps 10% of M6 in
reserve instead of 25%; the placed slice then overflows by a few hundred
tracks at most. The two stack macros stand 0.96 um apart.

The chain nets between neighbouring slices are plain wires across the
8.64 um channels. The channels keep no rows, so the top holds these nets
unbuffered; repair buffers had pulled them down into the south band.

Power
-----

Slices route signals on M1 to M6, the top on M1 to M7, and M8 and M9 carry
only power. The slice grid has M1 and M2 follow-pins and M5 and M6 straps,
with a macro grid on M5 over the fakerams' M4 rails. The slice's M6 straps
are its supply pins. The 3% static IR drop is split into 2% at the top and
1% inside a slice, using 5 mW per ``fakeram_256x128`` and 3 mW per
``fakeram7_64x256``.

The IR analysis draws each slice's whole current (about 186 mA) at the
slice's centre line, one point on each of its M6 VDD straps. On the first
top grid (M7 pairs at 10.8 um, M8 1.6 um at 25 um, M9 1.6 um at 50 um) that
gave 50.4 mV (7.2%), most of it along the slices' 0.288 um M6 straps and
along M8 (run IR-1). The slices stand on a pitch of 198.72 um, which is
23 times 8.64 um and 4 times 49.68 um, so the top's M7 pairs at 8.64 um and
its M9 pairs at 49.68 um are phased to straddle every slice's centre line,
and M8 is 2.0 um wide (the layer's widest) at 8.0 um. The M9 straps are the
supply pins and stand for the bump array over the whole area. On the route-3
top that grid read 7.4 mV on VDD and 9.0 mV on VSS in an own trial, and
sign-off read 1.36% on VDD and 1.25% on VSS on the routed top of route-4,
and 1.41% and 1.34% on route-6 (signoff-6).

Size
----

.. list-table::
   :header-rows: 1

   * - part
     - cells (estimate)
     - flops (budget)
     - measured at RTL freeze
   * - slice: sort (tables, lanes, queues)
     - 12,000
     - 3,300
     - slice in all: 81,856 cells, 12,799 flops
   * - slice: walk, moments, chain stages
     - 14,000
     - 4,300
     -
   * - slice: collars, BIST compare, clock gates
     - 9,000
     - 3,200
     -
   * - top: dispatch, distribution, merge, ports
     - 7,000
     - 2,500
     - about 10,500 cells outside the node unit
   * - top: ``otb_node_fp``
     - 18,000
     - 3,500
     - about 82,500 cells, about 13,000 flops
   * - top: APB, BIST controller, synchronizers
     - 5,000
     - 1,000
     - (in the 10,500 above)
   * - whole block with eight slices
     - about 310,000
     - about 93,000
     - about 754,000 cells, 118,570 flops

The flop budget follows from the scan plan. Every flop is on one of 32
chains of at most 3,000 flops, and 2% is kept for stitching by location, so
eight slices of S flops and a top of T flops must keep 8S + T at or below
about 94,000. A slice flop counts eight times, so the slice carries most of
the budget: with T at its present 14,099, S must come to about 9,990.

.. list-table:: Flop budget and census (synthesis, run flops-1)
   :header-rows: 1

   * - unit
     - budget
     - measured
   * - slice: moments unit
     - 2,700
     - 2,742
   * - slice: pointer table, read side, scatter, load, sort control
     - 2,700
     - 2,813
   * - slice: walk
     - 780
     - 778
   * - slice: chain stages (node sums and particles)
     - 1,650
     - 1,646
   * - slice: bank and stack collars
     - 2,730 (shared write data of banks A_i and B_i)
     - 3,238
   * - slice: own registers
     - 180
     - 175
   * - slice in all
     - about 10,000
     - 11,393
   * - top: ``otb_node_fp``
     - 11,650
     - 11,657
   * - top: merge, dispatch, distribution, APB, BIST
     - 2,450
     - 2,442
   * - top in all
     - about 14,100
     - 14,099

Each slice's own four chains come to 2,848 or 2,849 flops. The top's chains
take the top's flops beside them, and at 8 x 11,393 + 14,099 = 105,243 they
run to about 3,290 flops each; the collar sharing takes 512 flops a slice,
and the rest of the gap is listed with what limits each unit (run flops-1).
Later changes added 18 flops a slice (the walk's lead on keys and the
moments unit's queue flag) and 8 at the top (dispatch after a core reset):
route-5 has 11,411 and 14,107, 105,395 in all, and chains of 2,852 to 2,853
flops in a slice and 3,293 to 3,294 at the top.

The measured block is about 2.5 times the estimate. Most of the excess is in
two units. The moments unit keeps one close a cycle with exact 57-bit second
moments, and the node unit keeps one node a cycle with exact products of up
to 21 by 48 bits before rounding. ``SLICES`` stays at 8 even so: four slices
would come nearer 310,000 cells (about 430,000), but the block's 80 macros and
its rate of one particle a cycle need eight, and four would sustain about 585
records per 1,000 cycles.

RTL freeze
----------

The RTL is frozen at commit 75f6f80. From there on, a change to rtl/ needs
a reason from a report, a review finding or a failing test, and its commit
names that reason. The frozen RTL still misses the flop budget (12,799 flops
in a slice, 16,178 at the top), so no scan chain can meet 3,000 flops; that
and the top's cell count are open and listed in the sign-off's pending
items.

The revision's RTL changes each name their reason: the flop cuts and the
one-way chain (the chain-length and outline targets), the walk's lead on
keys (the node port's handover), the first bucket after a core reset (the
unit test of dispatch), the stack write data selected from flops (the
slice's setup paths), and the assertions that wait for a held reset (the
top's gate-level runs).

Closure
-------

Setup is repaired at every stage of the flow, and the last repair works on
the routed database. After detailed routing the routed repair
(``tools/routed_repair.tcl``, the hook after detailed routing) extracts the
wires, repairs setup, hold and slew in up to six rounds, routes each
round's changes incrementally, and takes back a round that loses. Two more
rounds follow: hold under the shift-mode constraints, and slew on the scan
enable's tree with the enable free of its case analysis. This is the flow's
ECO stage. It is part of the routing stage, so make runs it again whenever
its script, the routing stage's settings or anything before them changes.

Setup at SS is limited by the depth of the arithmetic that must finish in
one cycle: the moments unit's fold and leaf accumulation (a 3:1 select, a
shift, three carry-save rows and a 57-bit add, and a radix-4 product with
its accumulate) at the slice, and the node unit's reciprocal steps at the
top. The SLVT share of 25% decides how much of that depth can run on the
fastest cells. The slice is synthesized without the one-size full adder and
the three-high complex gates, which cost 50 to 134 ps a stage at SS; the
top keeps them, because its node unit would not fit the east end without
them.

The routed repair ends with a threshold ECO (``flow/vt_eco.tcl``): on a
full extraction of the routed wires, the cells of the failing setup paths,
worst path first, go to SLVT while the share stays under 24% of the
standard cells. An SLVT cell has the footprint of its LVT and RVT twins, so
no wire moves. Swapped cells on a path that then fails hold go back. After
placement every repair keeps each cell's threshold and chooses no new SLVT
cell, so the routed levels stood at 18 to 22% SLVT with setup still failing
on their deepest paths; the ECO spends the rest of the share there.

A slew ECO follows (``flow/routed_eco.tcl``), with its edits placed and
routed incrementally. Sign-off's timer reads the load slew of a net whose
loads sit together at the far end of a long wire well above the router's
timer (route-6: 14 pins of one repair buffer's net at 363 ps against 320,
where the flow read 256 ps), and it bounds the clock pins' slew at TT,
where the tree is built and repaired at SS. So a net of at least 8 loads,
over 100 um of wire and over 224 ps of load slew at SS gets a buffer at the
centre of its loads, and a clock leaf whose slew at TT, estimated from its
slews at SS and FF, is over 58 ps is split in two halves with a buffer
each. One hold round follows where the edits took hold under the routed
repair's margin.

In the shift-mode hold round the APB inputs' minimum delay is lowered by
20 ps. The port budgets count from a reference register nearest the mean
clock arrival, which the flow chooses with both corners loaded and
sign-off at each corner alone; on route-6 that put an APB input's hold in
shift at +11.2 ps in the flow and -4.1 ps at sign-off. Only the APB inputs
get the margin: they have the APB clock's 5 ns budget in functional mode,
where the hold round cannot see setup, and the same margin on every input
put hold buffers on the chain inputs and took functional setup to -202 ps
(run t9a).

Clock tree
----------

Each level's tree is built at SS. At the slice, a leaf drives at most 48
sinks: leaves of 64 flops read up to 67 ps of slew at TT against the 60 ps
limit once routed, since the routed leaf wires load more than the tree
builder's estimate, and leaves aimed at a lower slew took larger buffers,
one of which drew 1.34% of IR drop in a channel between bank columns. Each
SRAM clock pin gets a buffer of its own beside it, a sibling of
the buffer of the leaf that clocks the SRAM's collar flops: the SRAM and its
collar share every buffer but the last, and the leaf's flops do not carry
the wire to the SRAM's pin.

At the top the port registers must lie within 5% of the period (37.0 ps)
of their mean arrival at every corner. The tree is balanced at SS only, and
its branches differ in how much of their delay is wire, which is the same
at every corner, and how much is cells, which are faster at FF: the branch
to the east end is long wire between strong buffers, and the branch to the
input registers beside the clock port at the north centre is whatever the
tree builder makes of the delay it must add there (chains of small buffers
in one run, a detour of wire in another). The trials at that spread are recorded in route-6. Since route-7 the
arrivals are evened out after global routing (``flow/otb_top/port_balance.tcl``),
where the global routes show a branch's wire as the routed top has it: on
run t9a the placement estimate had the dispatch's 168 port registers within
18 ps of the mean at SS, and the global routes and the routed top had them
35 to 66 ps and 26 to 54 ps late. The step takes out stages of delay that
the tree builder added above a late group alone, or gives a buffer there
one size more, until no port register is over 20 ps late at SS. The
global routes do not rank every leaf as the routed wires do, and a register
that the tree builder put on a leaf of other registers can come out early
once routed (route-9: one bit of the dispatch's record counter, 44.8 ps
before the mean, where its nine neighbours' leaf was at -14 ps). A port ECO
on the routed top, before the final report, moves the clock pin of any
port register more than 20 ps before the mean at SS to the leaf of the
nearest port register near the mean within 10 um, and routes the two clock
nets again (``flow/otb_top/port_early.tcl``).

Route-5: closure by class on the one-way chain
==============================================

.. image:: otb_top_route5.png

Route-5 takes route-4's layout through a round of closure: setup at both
levels, the electrical misses at the top, the slice's scan_out port buffer,
the node port's handover and the stack's write data. Both levels were built
at 8 threads by ``make pnr-otb_top-final``; the final slice is run s7c (RTL
and flow of commit 5b338b0) and the final top is run e5 (commit 438f6e1,
which changes only the top's flow; the slice rebuilt under it came out
byte for byte the same). Timing is at SS on the flow's own
extraction unless a line says sign-off.

Slice setup
-----------

Route-4's slice missed by 72.3 ps with 1,196 failing endpoints, almost all
in the moments unit: a one-cycle fold (a 3:1 select, a shift, three
carry-save rows and a 57-bit add) and the leaf accumulation (a radix-4
product and its accumulate). The worst path held three ``FAx1`` in a row at
40 to 52 ps each, and 25 ps of its 72 ps came from the 5% derate on the two
clock branches below their common point. Synthesis read that the clock was
out of reach and aimed all paths at what it could reach (FLOW-042), so 1,196
endpoints came to layout short.

Three attempts were made at this miss. Route-4 holds the first (the prefix
adders of run i8: 30 ps better placed, 47 ps worse routed). The second let
the tree builder spend up to 50 ps of skew on the failing paths, within a
skew limit of 60 ps: it reported no skew that paid and built the
same tree, and the run ended identical to route-4's. The third changed the
cells that synthesis may use. ``FAx1`` comes in one weak size, so its rows
were slow however the layout sized the rest, and without it synthesis builds
the rows of XOR and majority gates that sizing can drive. The three-high
complex gates (``AO33*``, ``OA33*``) and the five-input ``AND5`` and ``OR5``
then led the pointer table's paths at 95 to 134 ps a gate. Both bars apply to
the slice alone (below for the top).

.. list-table:: Slice runs (routed, flow's extraction)
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
     - failing endpoints
   * - route-4 i10
     - (before)
     - -72.3 ps
     - -24.6 ns
     - 1,196
   * - e1 (trial)
     - tree with useful skew allowed
     - -72.3 ps
     - -24.6 ns
     - 1,196
   * - e2 (trial)
     - synthesis without ``FAx1``
     - -38.3 ps
     - -7.7 ns
     - 619
   * - s7a
     - e2 with the flow changes below, up ready registers freed
     - -66.0 ps
     - -5.2 ns
     - 320
   * - e3 (trial)
     - also without ``AO33*``, ``OA33*``, ``AND5``, ``OR5``
     - -59.7 ps
     - -3.7 ns
     - 180
   * - s7b
     - e3 with the walk's lead on keys, up ready registers held
     - -22.0 ps
     - -2.2 ns
     - 426
   * - s7c (final)
     - stack write data selected from flops, six routed repair rounds
     - -37.6 ps
     - -2.1 ns
     - 290

The worst figure moved by about 20 ps between runs whose changes did not
touch the worst paths (s7b to s7c moved the worst path from the stack's
write data to the fold), so the total is the better guide. Sign-off read
s7b at -15.7 ps (144 endpoints, -0.55 ns) and s7c at -28.4 ps (98 endpoints,
-0.81 ns), with the downstream node valid output at -14.7 ps on s7c. In s7a
the up ready register, freed from its pin for sizing, moved 27 um away and
its input path from the upstream slice missed by 44 ps, so those registers
stay held.

The stack's write data (98 endpoints at up to -22 ps in s7b) was selected
by the late write enables of the close queue's control. In s7c it is
selected by a flag from flops, the queue head is decoded for both candidates
and picked by the empty flag, and the empty flag has its own flop (one flop
more). Synthesis read the write data's worst path at -168.5 ps before and
+77.9 ps after; after routing no write-data endpoint fails.

Top setup
---------

With the slice's cell bars the top's node unit grew by 4,800 cells,
spilled 1,119 of its flops out of the east end into the south channel, and
global routing failed there (run s7a, GRT-0116), so the top keeps the full
cell set. The handover change alone then moved the top's netlist by 1,752
cells (synthesis remapped the node unit's adders), and the routed top
missed by 30.6 ps (s7b) and 34.7 ps (s7c) in the node unit's reciprocal
steps, against route-4's 5.7 ps at the chain crossing from slice 4 to 5.

The loss came after the clock tree: the top was -5 ps placed and -34 ps
after the tree, with 603 endpoints failing. The tree reaches the east end
through twelve levels (about 490 ps), and repairs after placement could not
choose SLVT cells, although the top used only 12.4% of them. In run e4 the
repair after the tree was let choose thresholds freely: it took the share to
57.6% and global routing then stopped (RSZ-0022), so that was undone. In run
e5 the repair after the tree chooses freely, the SLVT cells with most slack
then go back to LVT until the share is at 24% (the tree's own cells keep
theirs), and the repair runs again without SLVT, as at placement.

.. list-table:: Top runs (routed, flow's extraction)
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - failing endpoints
     - hold
     - SLVT share
   * - route-4 i10
     - -5.7 ps
     - -0.01 ns
     - not recorded
     - +8.9 ps
     - 15.8%
   * - s7b
     - -30.6 ps
     - -3.4 ns
     - 380
     - +1.6 ps
     - 12.4% placed
   * - s7c
     - -34.7 ps
     - -3.5 ns
     - 330
     - +10.0 ps
     - 12.4% placed
   * - e5 (final)
     - -20.9 ps
     - -0.17 ns
     - 26
     - +9.9 ps
     - 22.6%

What fails in e5 is the node unit's reciprocal steps (``remainder_q``, 23
endpoints) and the path from ``out_node_ready`` into the head record (2).
The clock report of e5 gives the slices' clock pins 20.1 ps apart and every
chain crossing positive: setup 9.7 to 59.8 ps, hold 28.4 to 68.2 ps.

Electrical and ports
--------------------

Sign-off read 9 pins over the 0.32 ns slew limit at the top of route-4.
The worst (0.583 ns) was a repair buffer driving 103 constant node-record
output ports, all tied from one tie cell: a constant does not switch, so the
timer gave its net no slew and no repair saw it. The flow now gives every
load of a tie cell its own tie (911 ties at the top, 9 at the slice). The
other eight were on the scan enable's tree, which the constraints hold by
case analysis in every mode, so its nets had no slew in the timer either;
hold repair had left ``HB1xp67`` cells on it, and with the case analysis
removed the timer read up to 0.45 ns. The tree is now repaired with the
enable free after global placement and once more after routing. The
slice's ``scan_out[0]`` was driven by its chain's last flop across the
slice; the scan stitch now gives a port that has no buffer one at its pin.
On s7b sign-off's electrical check passed at the slice; on s7c it read two
pins at 0.324 ns (limit 0.32 ns), the inputs of one gate.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice (s7c)
     - top (e5)
   * - routed hold (func and shift)
     - +8.5 ps
     - +9.9 ps
   * - router violations
     - 0
     - 0
   * - standard cells routed, synthesized (flops)
     - 99,347, 81,829 (11,411)
     - 111,346, 90,097 (14,107)
   * - SLVT share routed
     - 21.8%
     - 22.6%
   * - floorplan check, routed
     - pass (utilization 60.4%, collar 15.6 um, chains 2,852 to 2,853)
     - pass (8.00:1, 380,750 um2; chains 3,293 to 3,294 open)
   * - equivalence with the RTL (make equiv)
     - equivalent, 17 s
     - equivalent, 25 s
   * - flat timing (make flat-timing)
     - func and mbist setup at SS -37.6 ps (inside the slices); hold met in
       every mode at SS (+12.4 ps) and FF (+8.5 ps); shift met
     -

The netlist simulations (make netsim) pass on the final layouts: the scan
shift of the slice's 4 chains (2,852 to 2,853 flops, 5,770 cycles) and of the
top's 32 chains (3,293 to 3,294 flops with 3 or 4 lockup latches each, 6,654
cycles), and BIST over APB on the routed top (2,620 cycles, 2,716 with the
APB access). What sign-off ran is in the signoff-5 record.

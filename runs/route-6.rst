Route-6: the clock tree, the threshold ECO and the top's port registers
=====================================================================

.. image:: otb_top_route6.png

Route-6 takes route-5 through the clock-tree items of the closure round:
the slice's clock-pin slew at TT, the slice's setup at SS, and the spread of
the top's port registers across corners. Both levels were built at 8 threads
by ``make pnr-otb_top-final``; the final slice is run s8e and the final top
is run t8g, both from the flow of commit c6bb9f9. Timing is at SS on
the flow's own extraction unless a line says otherwise.

Between runs the layouts were compared on a second extraction: OpenROAD's
extraction of the routed DEF with the platform's rules and the via
resistances of the platform's RC settings, timed in the flow's own session.
On run s8b's slice it read setup at -8.7 ps with 11 failing endpoints where
sign-off's whole run read -8.6 ps with 10, and on route-5's top it gave the
same port-register arrivals as sign-off's parasitics to 0.1 ps; it takes two
minutes where a whole sign-off run takes an hour. These analysis scripts are
not part of the flow; the figures of the final layouts below are sign-off's.

Slice: clock-pin slew and setup
-------------------------------

Sign-off read 253 of the slice's 11,411 clock pins over the 60 ps slew limit
at TT on route-5 (408 on the flow's extraction). Two kinds of leaf had them:
leaves of 64 flops on a ``BUFx6f`` (56 to 67 ps), and the leaves that an
SRAM's clock pin had joined, whose wire then ran up to 86 um to the SRAM's
pin (up to 85 ps on the flow's extraction, even on a ``BUFx16f``). Each SRAM
clock pin now gets a buffer of its own beside it, a sibling of its collar
leaf's buffer on the same parent net, so that the SRAM and its collar still
share every buffer but the last (``flow/cts_post.tcl``).

The slice's setup paths lose most of their miss to the clock: on s8b's worst
path the launching flop sat on a leaf below the slowest level-3 buffer of
the tree (68.5 ps for that stage against 40.9 ps on the capturing side), 60
ps later than the capturing flop with the derates. The threshold ECO
(``flow/vt_eco.tcl``, run by the routed repair) lowers the failing paths'
cells to SLVT within the 24% share; on the slice most of those cells were
SLVT already, and it took s8b from -23.9 to -14.5 ps on the flow's
extraction. What closed the slice was the leaf size.

.. list-table:: Slice runs (routed)
   :header-rows: 1

   * - run
     - change
     - setup, flow's extraction
     - setup, second extraction
     - clock pins over 60 ps at TT
   * - route-5 s7c
     - (before)
     - -37.6 ps, -2.05 ns
     - sign-off -28.4 ps (98 endpoints)
     - 408 (sign-off 253)
   * - s8a
     - SRAM clock pins on buffers of their own, leaves aimed at 62 ps
     - -23.9 ps, -0.32 ns
     - not run
     - 0
   * - s8b
     - s8a with the threshold ECO
     - -12.6 ps, -0.08 ns
     - -8.7 ps (11 endpoints); sign-off -8.6 ps (10 endpoints)
     - not finished at sign-off (run stopped, superseded)
   * - s8c (trial)
     - s8b with the tree built on layers' resistance raised by a quarter
     - not recorded
     - -19.0 ps (17 endpoints)
     - not run
   * - s8d (trial)
     - s8b with M5 straps at 2.7 um in place of 5.4
     - not recorded
     - -158.0 ps (1,620 endpoints)
     - not run
   * - s8e (final)
     - s8b with leaves of at most 48 sinks, aimed at 75 ps
     - +0.2 ps, hold +8.6 ps
     - +2.5 ps, hold +3.1 ps at FF
     - 14 (worst 62.0 ps)

Sign-off's whole run of s8b read the slice's IR drop on VDD at 1.34%
against 1% (0.71% on route-5), worst at a leaf buffer in the channel between
bank columns 0A and 0B (x = 36.8 um). Aimed at 62 ps, the tree had taken
``BUFx12f`` cells for its leaves; the rails near that channel already read
the highest drop on route-5 (4.4 mV). Denser M5 straps (s8d) took the
routing room of M5 and cost 150 ps of setup. Leaves of at most 48 sinks on
the stock aim (s8e) took 332 leaf buffers in place of 183, mostly
``BUFx4``, and keep each leaf's current and slew down; the tree's latency
rose from about 230 to about 300 ps.

Sign-off's whole run of s8e (signoff-6) passed setup (+3.1 ps at SS, the
only failing item being the pending row that it no longer needs), hold
(+8.3 ps at FF) and IR drop (0.74% VDD, 0.58% VSS). Two items stay open,
each on one net: 14 clock pins of one leaf at up to 61.1 ps at TT (a
``BUFx8`` leaf of 44 flops whose wire spans 53 um), and 14 signal pins over
the 0.32 ns slew limit at SS (worst 0.363 ns), the loads of one ``BUFx3``
repair buffer whose net runs about 125 um from the north-west of the slice
to bank column 3. The flow's repair read that net under its 20% margin:
sign-off's extraction reads long nets slower than the flow's.

Top: the port registers across corners
--------------------------------------

Sign-off's clocks check read route-5's port registers 39.9 ps from their
mean at TT and 54.0 ps at FF against 37.0 ps (met at SS). The top has two
groups of port registers, the dispatch's input registers at the north
centre beside the clock port (about 170) and the node unit's and the
merge's output registers at the east end (about 620), whose mean sets the
mean. The tree is built and balanced at SS. On route-5 the east branch was
long wire between ``BUFx12f`` cells (198 ps of wire on the way to a node-unit
register) and the centre branch a chain of ``BUFx4`` cells that the tree
builder had added as delay (128 ps of wire): wire delay is the same at every
corner and cell delay is not, so at FF the centre came 47 ps early. In
t8b (the top built on s8b) the tree builder took the centre's branch east
to x = 1,257 um and back as wire instead, and the centre came 34 ps late at
SS and 40 ps at FF. The tree's choice of wire or cells for the delay it
adds near its root changes from run to run, so the spread needs a step
after the tree.

Three trials of such a step were made (branch ``x-s8b``, not merged). It
measured the port registers at the slow and fast corners after the tree,
with the layers' resistance raised by a quarter (with it raised by a third,
the placement estimate of route-5's centre read -19.9 ps at SS and -49.0 ps
at FF against sign-off's -16.1 and -47.3 ps), and put a buffer a round in
front of the leaves that were early:

.. list-table:: Top trials (routed)
   :header-rows: 1

   * - run
     - step
     - port registers about their mean, SS / TT / FF (second extraction)
     - setup, second extraction
   * - route-5 e5
     - none
     - 16.1 / 35.2 / 47.3 ps (sign-off 17.6 / 39.9 / 54.0)
     - sign-off -11.3 ps
   * - t8b
     - none
     - 33.6 / 37.5 / 40.1 ps
     - -21.2 ps (1 endpoint)
   * - t8c (trial)
     - 26 buffers on single leaves
     - 27.1 / 21.6 / 19.0 ps
     - -82.3 ps (51 endpoints)
   * - t8d (trial)
     - 3 buffers on branches
     - 27.3 / 36.8 / 42.6 ps
     - -16.3 ps

t8c met the limit at every corner, but delays on single leaves put up to
40 ps between the node unit's own registers, and a later hold repair then
put three hold buffers on a product-sum path, which missed by 82 ps. t8d
put the delays at the highest branch below which every port register was to
be delayed, so that registers inside a branch keep their skew; its second
round was undone by the step itself (its estimate came out worse), and after
routing the centre was 43 ps late at FF. The estimate of the centre's long
detour did not follow the routed wire. The step is therefore not in the
flow, and the spread stays open under its pending row.

The final top (t8g) is built on s8e without such a step. Its tree happened
to put the centre's and the east end's port registers close at every
corner: on the second extraction they lie within 22.4, 18.9 and 20.1 ps of
their mean at SS, TT and FF (sign-off: 23.7, 20.3 and 20.8 ps, signoff-6).
The spread therefore depends on the run, and the cause above is not
removed.

Top setup and the threshold ECO
-------------------------------

The first top on s8e (t8e) routed at +0.1 ps on the flow's extraction, and
the second extraction read one endpoint at -1.7 ps (the dispatch's overflow
register, 340 um west of the dispatch). The ECO was then given a setup
margin of 5 ps at the top (t8f): it swapped 500 cells and ended at
+5.2 ps, but it left hold at 1.9 ps on some paths, under the routed
repair's 5 ps hold margin. The shift-mode hold round that follows the ECO
mends hold up to that margin under the shift constraints, where functional
setup is not seen: it put 170 hold buffers on the top, one path of the
node unit's product sum got three of them, and functional setup fell to
-66.5 ps, of which the repair's last round got back to -26.3 ps. With swaps
that leave hold under the repair's margin taken back (t8g), the ECO ended at
+5.2 ps with hold at 8.3 ps, and the routed top reads +5.2 ps on the flow's
extraction, +5.3 ps on the second and +2.2 ps at sign-off (signoff-6).

.. list-table:: Top runs on s8e (routed)
   :header-rows: 1

   * - run
     - ECO
     - setup, flow's extraction
     - setup, second extraction
     - hold
   * - t8e
     - no margin
     - +0.1 ps
     - -1.7 ps (1 endpoint)
     - +9.7 ps
   * - t8f
     - setup margin 5 ps
     - -27.1 ps
     - -20.6 ps (35 endpoints)
     - +8.3 ps
   * - t8g (final)
     - setup margin 5 ps, hold kept over 5 ps
     - +5.2 ps
     - +5.3 ps
     - +8.3 ps

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice (s8e)
     - top (t8g)
   * - routed setup, hold (flow's extraction)
     - +0.2 ps, +8.6 ps
     - +5.2 ps, +8.3 ps
   * - router violations
     - 0
     - 0
   * - standard cells routed (floorplan check), synthesized
     - 97,707, 81,819
     - 113,186, 90,097
   * - SLVT share routed
     - 23.1%
     - 22.9%
   * - floorplan check, routed
     - pass (utilization 59.8%, collar 15.6 um, chains 2,852 to 2,853)
     - pass (8.00:1, 380,750 um2; chains 3,293 to 3,295 open)
   * - clock tree
     - latency about 300 ps, 332 leaf buffers
     - slice clock pins within 8.9 ps, chain crossings setup 36.7 to
       89.2 ps and hold 32.5 to 74.4 ps (``make clock-report``)

Flat timing (``make flat-timing``) passes in every mode at SS and FF: setup
+0.2 ps at SS in func and mbist, hold at least +5.7 ps. Both routed netlists
are proved equal to their RTL (``make equiv``), the netlist simulations pass
(``make netsim``: every chain shifts, 5,770 cycles at the slice and 6,654
at the top, BIST over APB in 2,620 cycles), and the handover check passes
(``make handover-node``). The routed check (``make routed-gate``) passes at
both levels with no pending row.

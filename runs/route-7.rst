Route-7: the slew ECO, the top's port registers and the shift-mode inputs
========================================================================

.. image:: otb_top_route7.png

Route-7 takes route-6 through its three open timing items: the slice's
load slew on one long net and clock slew on one leaf, and the top's hold in
shift at FF on one APB input. The slice's fix changed its timing views, so
the top was built again, and its port registers then needed a step of
their own. Both levels were built at 8 threads: the final slice is run s9a
and the final top is run t9c, both from the flow of commit cd0a7fb (the
slice's routing stage was run again on that commit and gave the same DEF,
byte for byte). Timing is at SS unless a line says otherwise. The "second
extraction" is the analysis extraction of route-6 (OpenROAD's extraction of
the routed DEF with the platform's rules), which is not part of the flow.

Slice: the slew ECO
-------------------

Sign-off read the 14 loads of ``net2683`` at 0.363 ns against 0.32 ns
(signoff-6), where the flow's routed repair read 0.256 ns. The two timers
read the same wires (the second extraction gives the flow's figure too):
sign-off's timer takes the slew at a load from the driver's edge and the
wire's Elmore delay, and on a net whose loads sit together at the far end
of a long wire that comes out far slower than the router's timer has it.
``net2683`` is a ``BUFx3`` at (32.1, 120.7) um driving 14 pins of 7 gates
along y = 37.5 um, 159 um of wire with about 60 ps of Elmore delay to its
far pins from the wire's own capacitance. Nets with few loads read alike
or lower at sign-off: after the ECO the worst load slew there is 0.278 ns.

Sign-off's clock-pin slew limit is 60 ps at TT, and the tree is built and
repaired at SS. A leaf whose slew is set by its driver reads about 0.72 of
its SS slew at TT; one whose slew is set by its wire keeps about 0.83.
``clknet_leaf_267`` is a ``BUFx8`` at one end of 44 flops spread over 42 um:
74.0 ps at SS and 61.1 ps at TT.

The slew ECO (``flow/routed_eco.tcl``) runs after the routed repair and
its threshold ECO: nets of at least 8 loads, over 100 um of wire and over
224 ps of load slew at SS get a buffer at the centre of their loads, and
leaves whose TT slew, estimated as 0.31 of the SS late rising slew plus 0.75
of the FF early one (a least-squares fit on the ten leaves of route-6 that
read over 51 ps at TT: within 1.9 ps), is over 58 ps are split in two,
the half of the flops farther from the buffer going to a new buffer of the
same cell on the same parent net. The edits are placed and routed
incrementally, and one hold round follows if they took hold under the
routed repair's 5 ps margin.

On s9a (the same database as route-6's s8e up to the ECO) it buffered
``net2683`` and split ``clknet_leaf_267`` (22 of 44 flops). The split leaf
clocks its flops a few ps earlier, which took hold on three scan inputs of
its neighbours from +8.6 to -2.4 ps; the hold round put three buffers on
them (+5.2 ps). Setup stayed at +0.4 ps on the flow's extraction.

Two forms were tried on the same database before (analysis runs, not kept):
a second slew repair of every net with a margin of 30% touched 108 cells
and took setup to -32.7 ps, and a threshold of 56 ps on the clock estimate
split five leaves and took setup to -4.5 ps and hold to -2.2 ps.

Sign-off's whole run of s9a (signoff-7) is SIGNOFF PASS: setup +3.1 ps,
hold +7.1 ps at FF, clock pins at most 57.1 ps at TT, worst load slew
0.278 ns at SS, IR drop 0.74% / 0.58%, power 125.3 mW.

Top: hold in shift on the APB inputs
------------------------------------

In shift mode at FF sign-off read the input ``apb_penable`` to
``u_apb.apb_pslverr`` at -4.1 ps, and the flow +11.2 ps. The port budgets
count from a reference register nearest the mean clock arrival. Sign-off
times one corner at a time and takes at FF the register nearest the FF
mean (``u_node_fp.slot_record[15]``, 0.402 ns at FF); the flow, with both
corners loaded, takes the one nearest the mean over both, and the two
readings of this path differ by 15.3 ps. The APB registers sit behind the clock mux that
shift mode passes ``clk`` through, about 73 ps after that reference at FF.

The shift-mode hold round now lowers the minimum delay of the APB inputs by
20 ps. A first form gave that margin to every input (t9a): the round put
453 hold buffers on input paths, among them the chain inputs, whose
functional budget is 300 ps, and functional setup on the second extraction
fell to -202.3 ps (``in_valid`` to the dispatch's ``count_q``, five hold
buffers deep). The APB inputs have the APB clock's 5 ns budget in
functional mode, where this round cannot see setup. On t9c the round added
111 hold buffers, and sign-off reads shift hold at FF at +4.6 ps
(``u_apb.g_gray[5].u_sync_out.meta``).

Top: the port registers on the global routes
--------------------------------------------

With the new slice views the top was built again from its synthesized
netlist, and
its tree came out differently: on t9a the dispatch's 168 port registers at
the north centre read 26 to 54 ps after the mean at SS on the second
extraction (161 registers over 37 ps at SS, 55 at TT, 1 at FF). After the
tree, on the placement estimate, the same registers had been within 18 ps
of the mean. The difference is the routed wire of the centre's branch: its
chain of delay stages (``clkbuf_1_0_0`` to ``clkbuf_13_3__f``, 15 levels)
lost 36 ps to its routed wires against the placement estimate, while the
east branch gained 12 ps. The global routes show it already (35 to 66 ps
late, run t9a's global-route database).

A tree-builder setting was tried first (t9b): a limit of 10 ps on the skew
that the tree builder may spend on purpose built the same tree, to the
picosecond, and was taken out.

The step now in the flow (``flow/otb_top/port_balance.tcl``, after global
routing) finds the clock buffers above every late port register with no
other port register and no slice clock pin below them, and changes the
slowest: a buffer that drives one other buffer alone is a delay stage and
is taken out, and any other gets one size more; the nets are routed again
and the registers measured before the next round. On t9c:

.. list-table:: Port balance on t9c's global routes (latest dispatch port
   register after the mean at SS)
   :header-rows: 1

   * - round
     - change
     - latest
   * - 0
     - (after global routing)
     - 74.2 ps
   * - 1
     - ``clkbuf_9_1_0`` BUFx4 to BUFx6f
     - 52.1 ps
   * - 2
     - ``clkbuf_9_1_0`` BUFx6f to BUFx8
     - 53.0 ps
   * - 3
     - ``clkbuf_9_1_0`` BUFx8 to BUFx12f
     - 33.7 ps
   * - 4
     - ``clkbuf_12_1_0`` BUFx16f to BUFx24
     - 34.4 ps
   * - 5
     - ``clkbuf_10_1_0`` taken out
     - 23.4 ps
   * - 6
     - ``clkbuf_leaf_17`` BUFx12f to BUFx16f
     - 23.6 ps (one register over 20 ps)
   * - 7
     - ``clkbuf_leaf_17`` BUFx16f to BUFx24, taken back
     - 27.6 ps

A first form of the step (not kept) took delay stages out before it grew
buffers, and stopped after a stage whose removal gained nothing; it left
the group at 66 ps.

.. list-table:: Top runs (routed)
   :header-rows: 1

   * - run
     - change
     - port registers about their mean, SS / TT / FF (second extraction)
     - setup, second extraction
     - hold, second extraction (func SS / FF)
   * - t9a
     - route-6's flow on the s9a slice, input hold margin on every input
     - 54.1 / 49.2 / 47.7 ps (161 / 55 / 1 over 37 ps)
     - -202.3 ps (490 endpoints)
     - +17.7 / +8.8 ps
   * - t9b (trial)
     - tree-builder skew limits
     - the same tree as t9a
     - not routed
     - not routed
   * - t9c (final)
     - port balance after global routing, margin on the APB inputs
     - 18.6 / 16.8 / 22.3 ps
     - +5.9 ps
     - +17.6 / +8.5 ps

Sign-off on t9c (signoff-7): setup +5.4 ps at SS, hold +4.6 ps in shift
at FF and +8.5 ps in functional mode at FF, every electrical item met, and
the port registers within 24.2, 18.1 and 20.6 ps of their mean at SS, TT
and FF.

Sizes
-----

Slice s9a: 97,712 placed cells, 23.1% SLVT, 1.03 m of wire. Top t9c:
107,691 placed cells (sign-off), 18.3% SLVT after the threshold ECO, 1.12 m
of wire. The top's scan chains hold 3,293 to 3,295 flops, as on route-6.

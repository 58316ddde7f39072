Route-9: the top of route-8 with the port ECO
=============================================

Route-9 is route-8 (slice run s10d, top run t10c, RTL of commit f5a1bd6)
with one more scripted stage on the routed top: the port ECO before the
final report (run t11a, flow of commit 1f1b710, 8 threads). The slice is
s10d unchanged; no stage of the slice ran again (every stage stamp of the
slice read as before). The layout picture is route-8's
(``otb_top_route8.png``): the ECO moves one clock pin.

Why
---

Sign-off's whole run on t10c (signoff-9) failed its clocks check at SS, in
``func`` and ``mbist``: the dispatch's ``count_q[1]`` arrived 37.3 ps before
the mean (0.617 ns) of the 791 port registers, against 5% of the period
(37.0 ps); every other port register was within the limit at every corner.
On the flow's extraction of the routed top:

.. list-table:: ``count_q`` of the dispatch on t10c, late arrival at SS
   :header-rows: 1

   * - register
     - leaf
     - from the mean (613.9 ps)
   * - ``count_q[1]``
     - ``clknet_leaf_111_clk`` (distribution stages, BUFx6f 8.5 um away)
     - -44.8 ps
   * - ``count_q[0]``, ``[2]`` to ``[9]``
     - ``clknet_leaf_192_clk`` (BUFx4, 23 sinks, 3 um away)
     - -13.9 to -15.0 ps

The tree builder had clustered the one bit onto its neighbours' next leaf.
The port balance after global routing could not see it: re-routing t10c's
global-route database and timing it there put ``count_q[1]`` 23 ps late
(mean 751.2 ps; the global routes read the clock about 140 ps later than
the routed wires), so the routed wires rank these two leaves the other way.
The earliest other port registers on the routed wires were at -18.5 ps.

The step
--------

The top's hook before the final report (``tools/final_otb_top.tcl``)
extracts the routed wires in full and runs ``flow/otb_top/port_early.tcl``:
a port register more than 20 ps (``PORT_ECO_EARLY``) before the mean at SS
moves its clock pin to the leaf of the nearest port register within 20 ps
of the mean, if that register lies within 10 um (``PORT_ECO_REACH``); the
two clock nets are routed again and extracted. On t10c's database:

.. code-block:: text

   [INFO FLW-0997] Port ECO: 791 port registers, mean 613.9 ps at the slow corner, 1 more than 20 ps before it.
   [INFO FLW-0999] Port ECO: u_dispatch.count_q\[1\]$_DFFE_PP_ (-44.8 ps) from clknet_leaf_111_clk to clknet_leaf_192_clk, the leaf of u_dispatch.count_q\[0\]$_DFFE_PP_ (-14.2 ps, 0.6 um away).
   [INFO FLW-0988] Port ECO routed: overflow 0.0 edges 0 violations 0 setup 2.259063720703125 hold 7.57379150390625 tns 0.0
   [INFO FLW-0989] Port ECO: u_dispatch.count_q\[1\]$_DFFE_PP_ now -13.7 ps from the mean of 613.9 ps.

The setup paths into ``count_q[1]`` gained (+6.7 to +35.0 ps), its hold
moved from +69.6 to +69.1 ps, and the worst paths of the top are those of
t10c: the routed check (``make routed-gate``) reads setup +2.3 ps, hold
+7.6 ps and no router violation. The project's clock report on t11a
(``make clock-report CLOCK_STAGE=6_final``, now over the same 791
registers, on the placement's wire estimate) puts the port registers within
-22.9 and +16.2 ps of their mean late arrival, and the eight slice clock
pins within 19.9 ps of one another.

Not checked here
----------------

The stage ran in a second checkout whose build was copied from route-8's
(the two constraint copies that name the checkout's path were rewritten
with their dates kept, and every stage stamp of both levels was made again
and read: only the top's final stage had changed). A first start of the
stage there, before the final stage's file list was stripped, also ran the
slice's final stage; it was stopped, and the copied slice build was
restored from route-8's before t11a ran. After commit 3c7847b, which
changes only the port ECO's comment, the top's final stage ran again in
that checkout and wrote t11a's DEF, netlist and SPEF byte for byte.

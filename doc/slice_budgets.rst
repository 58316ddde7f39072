Slice port budgets
==================

The slice ``otb_slice`` is hardened once and placed eight times, so each of
its ports has a fixed timing budget that the slice and the top close
against on their own. Every slice input goes into a flop inside the slice
through at most a select, and every output comes from a flop, so each port
lies on a path between a flop in the slice and a flop of the top or of the
neighbouring slice. The budget of a port is the part of that path that lies
outside the slice, written as an input or output delay in
``constraints/otb_slice.sdc``.

Both delays count from the mean clock arrival at the registers of their own
level. The top's clock tree reaches each slice's clock pin early by the
slice's insertion delay, so that, by intent, the registers on both sides of
a port share one mean arrival. How far the routed top meets that is
measured below.

Budgets
-------

A port delay of D leaves the slice 740.7 - 22 - D ps for its own part:
clock to output and wire for an output, or wire, select and setup for an
input. Across a port, the slice's part and the other side's part must fit
into the 718.7 ps between the two flops, less the wire between the pins.

North ports face the top's register stages in the north band, 12.42 um
high, which sit above the slice and within one slice pitch of its pins.
With 370 ps on both sides, each part gets 348.7 ps and the two add up to
697.4 ps, which leaves 21.3 ps for the wire across the band and for what
flat timing adds. At the slow corner a flop's clock to output is about
80 ps and a buffered wire about 60 ps per 100 um, so 348.7 ps covers a
register stage up to one slice pitch (198.72 um) along the band, with room
left for the select and setup.

The merge chain is split unevenly, because each stage's data register sits
at the downstream (east) edge of the slice. The forward signals cross the
whole slice (190 um) from the ``up_*`` pins to that register and leave it at
once through the ``dn_*`` pins. The readies run the other way: their
register sits at the west pins, and ``dn_*_ready`` crosses the slice from
the east pins to the chain's enables. The crossing side gets 528.7 ps
(delay 190) and the side at the register 168.7 ps (delay 550), which again
add up to 697.4 ps across a channel of 8.64 um. The port registers are held
at their pins by the layout flow (``flow/port_buffers.tcl``).

Test ports take 40% of the period, as at the top. In ``shift`` every port
takes 40% of the 10 ns shift period against ``scan_clk``. Every minimum
delay is 0, so each side meets hold on its own with the other side's
signal changing exactly at the mean clock edge.

.. list-table:: Budgets of every slice port, ps
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - ``func``, ``mbist`` max
     - ``shift`` max
     - group below
   * - ``clk``
     - 1
     - in
     - north
     - clock
     - clock
     -
   * - ``rst_n``
     - 1
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``ld_valid``
     - 1
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``ld_last``
     - 1
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``ld_data``
     - 128
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``ld_level``
     - 5
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``up_start``
     - 1
     - in
     - north
     - 370
     - 4,000
     - load
   * - ``ld_free``
     - 1
     - out
     - north
     - 370
     - 4,000
     - status
   * - ``idle``
     - 1
     - out
     - north
     - 370
     - 4,000
     - status
   * - ``bist_en``, ``bist_clear``, ``bist_we``, ``bist_re``,
       ``bist_data``
     - 1 each
     - in
     - north
     - 370
     - 4,000
     - BIST broadcast
   * - ``bist_addr``
     - 8
     - in
     - north
     - 370
     - 4,000
     - BIST broadcast
   * - ``bist_fail``
     - 10
     - out
     - north
     - 370
     - 4,000
     - fail flags
   * - ``up_part_valid``, ``up_part_last``
     - 1 each
     - in
     - west
     - 190
     - 4,000
     - chain data
   * - ``up_part_data``
     - 128
     - in
     - west
     - 190
     - 4,000
     - chain data
   * - ``up_node_valid``, ``up_node_last``
     - 1 each
     - in
     - west
     - 190
     - 4,000
     - chain data
   * - ``up_node_data``
     - 659
     - in
     - west
     - 190
     - 4,000
     - chain data
   * - ``up_part_ready``, ``up_node_ready``
     - 1 each
     - out
     - west
     - 550
     - 4,000
     - chain ready
   * - ``dn_part_valid``, ``dn_part_last``
     - 1 each
     - out
     - east
     - 550
     - 4,000
     - chain data
   * - ``dn_part_data``
     - 128
     - out
     - east
     - 550
     - 4,000
     - chain data
   * - ``dn_node_valid``, ``dn_node_last``
     - 1 each
     - out
     - east
     - 550
     - 4,000
     - chain data
   * - ``dn_node_data``
     - 659
     - out
     - east
     - 550
     - 4,000
     - chain data
   * - ``dn_part_ready``, ``dn_node_ready``
     - 1 each
     - in
     - east
     - 190
     - 4,000
     - chain ready
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - north
     - 296.28, held by case analysis
     - held by case analysis
     -
   * - ``scan_in``
     - 4
     - in
     - north
     - 296.28
     - 4,000
     - scan in
   * - ``scan_out``
     - 4
     - out
     - north
     - 296.28
     - 4,000
     - scan out

Every minimum delay is 0 ps. ``func`` and ``mbist`` differ only in
``bist_en``, which ``mbist`` holds at 1 by case analysis.

Measurement
-----------

``make slice-ports`` (``scripts/slice_ports.tcl``) reads the routed top in
each mode at each corner, twice: once with the slice's timing views, as the
top's own sign-off sees it, and once flat, with every slice copy from its
own routed netlist and extracted wires. For every
group of slice ports it reports the worst setup and hold slack of the paths
through the eight slices' pins. Flat, it also holds the part outside each
slice against that slice's budgets, taking the mean clock arrival of the
slice's own registers as the reference. An input must arrive at most D
after that mean (late) and not before it (early). An output must not be
needed before the period less 22 ps and D after that mean, and may change
8 ps after it (the hold uncertainty). A negative budget slack means that
the part outside the slice took more than its share. The figures below
were measured on route-6, the routed layouts of slice run s8e and top run
t8g built by the layout flow of commit c6bb9f9, and were not measured again
on route-7 (slice run s9a, top run t9c), where the slices' registers arrive
about 161 ps after the top's at SS in place of about 55 ps
(``doc/integration.rst``, section Clocks). On route-7 ``make slice-ports``
ran and every group met setup and hold with the timing views and flat; the
least budget slack there is -13.6 ps at SS, on the status outputs
(``ld_free`` of slice 4), whose setup is met by 19.7 ps flat.

The slices' registers do not share the top's mean clock arrival. Flat, the
mean arrival of a slice's registers lies between 633.8 and 646.9 ps late at
SS (387.7 to 404.4 ps early at FF), against 584.5 ps (366.4 ps) for the
top's own registers (``doc/integration.rst``, section Clocks). The slices
are thus about 55 ps late at SS and about 30 ps at FF. The chain between
slices does not see this, because both of its ends are slices. Paths from
the top into a slice gain setup margin and lose hold margin, and paths
from a slice into the top lose setup margin.

.. list-table:: ``func`` at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - group
     - budget
     - setup, views
     - setup, flat
     - budget slack, SS
     - hold, views
     - hold, flat
     - budget slack, FF
   * - load (``rst_n``, ``ld_*``, ``up_start``)
     - 370
     - +59.5
     - +59.2
     - -16.3
     - +44.5
     - +44.7
     - +27.8
   * - BIST broadcast
     - 370
     - +118.0
     - +117.8
     - +39.0
     - +50.0
     - +50.2
     - +36.4
   * - status (``ld_free``, ``idle``)
     - 370
     - +109.3
     - +110.3
     - +32.5
     - +63.8
     - +63.8
     - +36.5
   * - fail flags
     - 370
     - +216.6
     - +525.0
     - +495.2
     - no path
     - no path
     - no path
   * - chain data in (``up_*``)
     - 190
     - +73.0
     - +73.3
     - +36.1
     - +50.4
     - +50.5
     - +26.1
   * - chain data out (``dn_*``)
     - 550
     - +73.0
     - +73.3
     - +98.1
     - +39.5
     - +39.5
     - +53.5
   * - chain ready out (``up_*_ready``)
     - 550
     - +40.0
     - +40.9
     - +109.8
     - +57.5
     - +57.6
     - +64.3
   * - chain ready in (``dn_*_ready``)
     - 190
     - +40.0
     - +40.9
     - +20.4
     - +57.5
     - +57.6
     - +42.6
   * - scan in
     - 296.28
     - +9,589.2
     - +9,325.4
     - not applicable
     - +73.5
     - +69.4
     - +395.8
   * - scan out
     - 296.28
     - +9,262.0
     - +9,565.7
     - +9,367.5
     - +51.1
     - +51.0
     - +40.6

``mbist`` gave the same figures as ``func`` to 0.1 ps in every group and at
both corners. The hold slack at SS is larger than at FF in every group.

The worst paths, by group:

* Chain data: the node valid from slice 3 into slice 4
  (``g_slice_4.u_slice_4/up_node_valid``) meets setup by 73.3 ps flat, and
  its part outside slice 4 is within budget (+36.1 ps).
* Load: the top's part of the load paths takes up to 16.3 ps more than its
  370 ps, but every such path meets setup, by 59.2 ps at least
  (``ld_level[0]`` of slice 4), because the slice's part is short.
* Load and BIST broadcast at FF: the top's distribution stages reach the
  slice pins at least 27.8 ps (load) and 36.4 ps (broadcast) after the
  slice registers' mean early clock arrival, so the hold budgets are met.
  Hold is met flat by 44.7 ps at least (``ld_last`` of slice 3).
* Chain data in at FF: the part outside the slices leaves 26.1 ps of the
  hold budget, the least of any group.
* Fail flags: the path from a slice's ``bist_fail`` to the APB copy is
  bounded by three core periods, without clock latency, and has no hold
  check. With the timing views the slice's internal clock delay counts as
  data delay, so the views read 308 ps less slack than flat.
* Scan in: in ``func`` the scan paths are bounded only by the 10 ns shift
  period, so the 296.28 ps budget of ``scan_in`` is not applied at the top;
  they arrive at the slices about 5 ns after the clock edge. The slices do
  not use ``scan_in`` outside ``shift``.

.. list-table:: ``shift``, ps
   :header-rows: 1

   * - group
     - setup, flat, SS
     - budget slack, SS
     - hold, flat, FF
     - budget slack, FF
   * - load
     - +9,318.5
     - +3,613.7
     - +44.7
     - +27.8
   * - BIST broadcast
     - +9,377.1
     - +3,669.0
     - +50.2
     - +36.4
   * - status
     - +9,369.6
     - +3,662.5
     - +63.8
     - +36.5
   * - fail flags
     - +8,165.3
     - +2,506.2
     - +49.9
     - +34.7
   * - chain data in
     - +9,332.6
     - +3,846.1
     - +50.5
     - +26.1
   * - chain data out
     - +9,332.6
     - +3,548.1
     - +39.5
     - +53.5
   * - chain ready out
     - +9,300.2
     - +3,559.8
     - +57.6
     - +64.3
   * - chain ready in
     - +9,300.2
     - +3,830.4
     - +57.6
     - +42.6
   * - scan in
     - +4,225.5
     - -1,394.9
     - +5,067.3
     - +5,025.5
   * - scan out
     - +4,474.1
     - -1,279.2
     - +51.0
     - +40.6

The timing views gave the same shift figures within 5 ps. The scan chains
enter and leave the slices through lockup latches of the top, which are
open while the clock is low. A path into a slice's ``scan_in`` therefore
starts at the falling edge, 5 ns into the period (on route-4,
from ``scan_lockup_31_0`` into ``scan_in[3]`` of slice 7, for example), and
a path from ``scan_out`` must reach its latch by that edge (on route-4,
``scan_out[3]`` of slice 2 into ``scan_lockup_11_1``). The 4,000 ps budget
of the slice's scan ports thus cannot hold at the top, but on route-6 the
paths meet setup by more than 4.2 ns. The other groups are timed in shift
as in ``func``, with the 10 ns period.

Open points
-----------

* The slices' registers arrive about 55 ps after the top's at SS, so the
  budgets' common reference does not hold. The top's part of the load
  inputs exceeds its setup budget by 16.3 ps at SS. These paths meet
  timing flat, so nothing fails, but the budgets alone would not have
  guaranteed them.
* The scan port budgets (296.28 ps in ``func``, 4,000 ps in ``shift``) do
  not describe how the top drives ``scan_in``. They could be replaced by
  a bound on the shift period.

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
were measured on route-9, the routed layouts of slice run s10d and top run
t11a built by the layout flow of commit 1f1b710 (the run record Handoff-4
holds the lines they come from).

The slices' registers do not share the top's mean clock arrival. Flat, the
mean arrival of a slice's registers lies between 752.4 and 775.1 ps late at
SS (460.0 to 485.8 ps early at FF), against 622.6 ps (383.5 ps) for the
top's own registers (``doc/integration.rst``, section Clocks). The slices
are thus about 140 ps late at SS and about 90 ps at FF. The chain between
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
     - +160.4
     - +160.5
     - +81.5
     - +25.0
     - +25.0
     - -23.5
   * - BIST broadcast
     - 370
     - +158.4
     - +158.3
     - +82.9
     - +25.5
     - +25.5
     - -2.9
   * - status (``ld_free``, ``idle``)
     - 370
     - +30.5
     - +31.1
     - +5.8
     - +191.6
     - +191.7
     - +163.3
   * - fail flags
     - 370
     - +393.0
     - +641.9
     - +638.0
     - no path
     - no path
     - no path
   * - chain data in (``up_*``)
     - 190
     - +45.8
     - +46.4
     - +35.6
     - +16.6
     - +16.7
     - +30.4
   * - chain data out (``dn_*``)
     - 550
     - +45.8
     - +46.4
     - +83.2
     - +16.6
     - +16.7
     - +42.8
   * - chain ready out (``up_*_ready``)
     - 550
     - +122.8
     - +124.0
     - +159.1
     - +24.0
     - +23.7
     - +51.2
   * - chain ready in (``dn_*_ready``)
     - 190
     - +122.8
     - +124.0
     - +60.3
     - +24.0
     - +23.7
     - -0.8
   * - scan in
     - 296.28
     - +9,546.0
     - +9,318.7
     - not applicable
     - +46.1
     - +44.6
     - +313.8
   * - scan out
     - 296.28
     - +9,485.0
     - +9,726.3
     - +9,660.6
     - +120.5
     - +120.5
     - +135.6

``mbist`` gave the same figures as ``func`` to 0.1 ps in every group and at
both corners, but for the BIST broadcast's setup at SS (+184.8 ps with the
views and flat, where ``bist_en`` is held at 1). The hold slack at SS is
larger than at FF in every group.

The worst paths, by group:

* Chain data: the particle data into slice 2
  (``u_slice_2/up_part_data[32]``) meets setup by 46.4 ps flat, and its
  part outside slice 2 is within budget (+35.6 ps). At FF the chain data
  meets hold by 16.7 ps flat (``g_slice_5.u_slice_5/up_part_data[121]``),
  the least of any group, within budget by 30.4 ps.
* Load: the top's part of the load paths is within its 370 ps at SS
  (+81.5 ps), and every load path meets setup by 160.5 ps at least
  (``ld_data[21]`` of slice 5).
* Load, BIST broadcast and the chain's ready in at FF: the top's
  distribution stages reach the slice pins up to 23.5 ps (load,
  ``ld_data[45]`` of slice 2), 2.9 ps (broadcast, ``bist_addr[1]`` of
  slice 1) and 0.8 ps (``dn_node_ready`` of slice 1) before the slice
  registers' mean early clock arrival, so these hold budgets are not met.
  Hold is met flat all the same, by 25.0, 25.5 and 23.7 ps at least, since
  the slice's own part of each path adds delay before its register.
* Status: the top's part of the status outputs leaves 5.8 ps of the setup
  budget at SS (``idle`` of slice 0), the least of any group; setup is met
  by 31.1 ps flat.
* Fail flags: the path from a slice's ``bist_fail`` to the APB copy is
  bounded by three core periods, without clock latency, and has no hold
  check. With the timing views the slice's internal clock delay counts as
  data delay, so the views read 249 ps less slack than flat.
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
     - +9,419.8
     - +3,711.5
     - +25.0
     - -23.5
   * - BIST broadcast
     - +9,417.6
     - +3,712.9
     - +25.5
     - -2.9
   * - status
     - +9,290.4
     - +3,635.8
     - +191.7
     - +163.3
   * - fail flags
     - +8,217.2
     - +2,584.0
     - +64.0
     - +52.1
   * - chain data in
     - +9,305.7
     - +3,845.6
     - +16.7
     - +30.4
   * - chain data out
     - +9,305.7
     - +3,533.2
     - +16.7
     - +42.8
   * - chain ready out
     - +9,383.3
     - +3,609.1
     - +23.7
     - +51.2
   * - chain ready in
     - +9,383.3
     - +3,870.3
     - +23.7
     - -0.8
   * - scan in
     - +4,354.0
     - -1,262.6
     - +4,975.2
     - +4,943.4
   * - scan out
     - +4,489.4
     - -1,131.9
     - +120.5
     - +135.6

The timing views gave the same shift figures within 5 ps. The scan chains
enter and leave the slices through lockup latches of the top, which are
open while the clock is low. A path into a slice's ``scan_in`` therefore
starts at the falling edge, 5 ns into the period (on route-4,
from ``scan_lockup_31_0`` into ``scan_in[3]`` of slice 7, for example), and
a path from ``scan_out`` must reach its latch by that edge (on route-4,
``scan_out[3]`` of slice 2 into ``scan_lockup_11_1``). The 4,000 ps budget
of the slice's scan ports thus cannot hold at the top, but on route-9 the
paths meet setup by more than 4.35 ns. The other groups are timed in shift
as in ``func``, with the 10 ns period.

Open points
-----------

* The slices' registers arrive about 140 ps after the top's at SS (90 ps
  at FF), so the budgets' common reference does not hold. At FF the top's
  part of the load inputs, the BIST broadcast and the chain's ready in
  reaches the slice pins up to 23.5 ps before the hold budget allows.
  These paths meet timing flat, so nothing fails, but the budgets alone
  would not have guaranteed them.
* The scan port budgets (296.28 ps in ``func``, 4,000 ps in ``shift``) do
  not describe how the top drives ``scan_in``. They could be replaced by
  a bound on the shift period.

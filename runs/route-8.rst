Route-8: both levels on the RTL of the three port defects
=========================================================

.. image:: otb_top_route8.png

Route-8 lays both levels out again on the RTL of commit f5a1bd6, which
mends the particle rate in the slice's walk, the APB side's views of core
state and the BIST fail flags (Third testbench runs). The slice took the
walk's 16-entry event queue and its read pacing (130 flops more, 11,541),
the top only the APB side's synchronizers without the APB reset. Both
levels were built at 8 threads: the final slice is run s10d and the final
top is run t10c, both from the flow of commit 73466c3. Timing is at SS on
the flow's extraction unless a line says sign-off.

Slice: synthesis effort and placement draw
------------------------------------------

The route-7 flow on the new slice (run s10a) missed by 46.8 ps (TNS -1.9 ns,
204 failing endpoints by OpenSTA on the routed netlist and SPEF), almost
all in the moments unit, whose RTL did not change. Its synthesis had
estimated the clock 121 ps short (FLOW-042, where route-7's netlist read 88
ps), so synthesis aimed every path at what it could reach, and the moments
unit's input mass sum came out as a ripple carry of 25 majority gates. At
high effort the same RTL is estimated 63 ps short with 1,476 fewer cells;
maximum effort and four tries at high gave the same estimate. The slice is
now synthesized at high effort (tools/synth.tcl), and the top stays at the
default effort.

On the high-effort netlist the routed slice missed by 14.1 ps (s10b, TNS
-0.11 ns), every failing end in the moments unit's one-cycle fold. The
router's path breakdown of those ends puts 514 to 563 ps in logic, 57 to
109 ps in wire (against 13 to 51 ps on the best wires) and 11 to 30 ps of
clock skew against them. Route-7's slice, rebuilt from commit adbe9bb for
the comparison, shows the same paths met by 0.2 to 3 ps with skew of 8 to 40
ps against them: the slice closes at the edge on these paths, and about
twenty of them end within 5 ps of the clock in either run. Two repairs of
the routed s10b were tried, neither kept: a repair of the routed clock tree
with useful skew up to 40 ps took the worst end from -10.2 to -8.5 ps,
raised the skew from 52 to 62 ps and was undone by its own judgement, and a
routed repair at high effort took TNS from -0.10 to -0.08 ns with no gain
on the worst end. The placer's draw alone moved the routed slack by about
15 ps on the same netlist and flow, and the third draw met:

.. list-table:: Slice runs (routed)
   :header-rows: 1

   * - run
     - change
     - setup
     - TNS
     - hold
   * - s10a
     - route-7's flow on the RTL of f5a1bd6
     - -46.8 ps
     - -1.94 ns
     - +5.5 ps
   * - s10b
     - synthesis at high effort
     - -14.1 ps
     - -0.11 ns
     - +7.4 ps
   * - s10c
     - s10b, placement draw 2
     - -6.7 ps
     - -0.07 ns
     - +5.8 ps
   * - s10d (final)
     - s10b, placement draw 3
     - +0.6 ps (routed check +0.4 ps)
     - 0
     - +8.1 ps

s10d needed no threshold ECO (22.4% SLVT, room for 1,535 more cells) and
its slew ECO changed nothing. It has 95,764 standard cells, 11,541 flops in
chains of 2,885 and 2,886, and no router violation.

Top: port balance by groups
---------------------------

On the top built from s10d's views (run t10b) the port-balance step after
global routing found 203 port registers over 20 ps late at SS (up to 67.4
ps on the global routes) and changed nothing: it looked for one clock
buffer above all of them, and they lay under several branches. Sign-off's
slack check then read one input path 0.2 ps short at SS (``in_data[0]`` to
``u_dispatch.ld_data[2]``, through three hold buffers, timed from the
budgets' reference register), where the flow read +4.4 ps; its clocks check
was stopped unfinished. The step now groups the late registers under the
highest buffers whose subtrees hold no slice clock pin and no port register
near the mean, and changes the slowest buffer of each group in a round
(flow/otb_top/port_balance.tcl):

.. list-table:: Port balance on t10c's global routes
   :header-rows: 1

   * - round
     - registers over 20 ps
     - latest over the mean
     - changes
   * - 0
     - 203
     - 67.4 ps
     - a delay stage above 167 registers removed; leaf of 34 registers
       BUFx12f to BUFx16f; two single-register branches upsized
   * - 1
     - 35
     - 56.4 ps
     - the leaf of 34 to BUFx24; a delay stage removed
   * - 2
     - 35
     - 43.1 ps
     - a delay stage removed
   * - 3
     - 34
     - 43.1 ps
     - nothing left to change: the 34 registers' leaf is at its largest
       size, and every buffer above it also clocks a slice or port registers
       near the mean

t10c has 106,354 standard cells with the slices' copies as blocks, 22.8%
SLVT after a threshold ECO of 27 cells, 14,107 flops, top chains of 3,325
to 3,341 flops with their slices' chains, and no router violation. The
routed check reads setup +2.3 ps and hold +7.6 ps.

.. list-table:: Top runs (routed)
   :header-rows: 1

   * - run
     - slice views
     - setup, flow
     - hold, flow
     - port registers over 20 ps after port balance
   * - t10a
     - s10a
     - +5.1 ps
     - +5.3 ps
     - 72 (up to 71.4 ps), step made no change
   * - t10b
     - s10d
     - +4.4 ps
     - +9.4 ps
     - 203 (up to 67.4 ps), step made no change
   * - t10c (final)
     - s10d
     - +2.3 ps (routed check)
     - +7.6 ps
     - 34 (up to 43.1 ps)

Not checked here
----------------

The slice of route-7 rebuilt for the comparison reproduced route-7's
figure (+0.4 ps against +0.2 ps recorded; run at the same thread count on
a busier machine). Runs s10b to s10d and t10b to t10c ran two at a time at
8 threads each. The figures of s10a, s10b and s10c come from the flow's log
and a second timing of their routed databases by the router's own
extraction at 4 threads.

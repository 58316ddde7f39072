Signoff-5: sign-off on route-5
==============================

Sign-off ran on the final route-5 layouts: a whole run of the slice (run
s7c, commit 5b338b0, -j 6, 64 minutes) and, for the top (run e5, commit
438f6e1), every check but drc in one run and drc in a run of its own. The
slice's earlier layout s7b was run as far as its mutants before the stack
write-data change replaced it; its figures are given where they differ.

.. list-table::
   :header-rows: 1

   * - check
     - slice (s7c)
     - top (e5)
   * - lock, design, size, structure, placement, macros, grid, routing
     - pass
     - pass
   * - bench, coverage, mutants, gatesim
     - pass (mutants 2,257 s; gatesim 18 of 18)
     - pass (mutants 96.7% of 30 and 100% of 20 in control logic; coverage 99.8% of lines, 99.3% of branches; gatesim 20 of 20, 80 runs)
   * - equiv, rtl, crossings
     - pass
     - pass
   * - lvs, drc
     - pass (drc on 80 of the die's 400 windows, as sign-off draws them)
     - lvs pass (7 of 7) in a run of its own; drc pass in a run of its own (below)
   * - power, ir
     - pass
     - pass (86.1 mW on the workload; IR 1.12% VDD, 1.18% VSS)
   * - corners, parasitics, sdc, constrained
     - pass
     - pass (exceptions pass as well)
   * - slack
     - open: setup -28.4 ps at SS in func and mbist (98 of 24,448
       endpoints, -0.81 ns), the fold into ``in_second_q``; the
       downstream node valid output -14.7 ps; hold met (+4.1 ps at the
       worst corner)
     - open: setup -11.3 ps at SS in func and mbist (5 of 35,335 endpoints, -0.018 ns), the node unit's reciprocal steps; min_period -37.6 ps from the slices' own views; hold met (+5.0 ps at the worst corner)
   * - electrical
     - open: two pins at 0.324 ns against 0.32 ns (the inputs of one gate);
       the scan_out port buffer item passes (s7b passed the whole check)
     - pass (9 pins over on signoff-4); failed only on its pending row, which then went
   * - clocks
     - open: 253 of 11,411 clock pins over 60 ps at TT, worst 67.0 ps on an
       SRAM clock pin's leaf (498 pins and 91.4 ps on signoff-3)
     - open: the port registers' arrivals spread 39.9 ps at TT and 54.0 ps at FF against 37.0 ps (84 and 167 of 791); met at SS; clock-pin slew within its limit (worst 50.4 ps)
   * - record
     - failed on the figures of signoff-4 (cell area, power, slack, timed
       endpoints and wire length moved); recorded again with ``--record``
     - failed on the figures of signoff-4 (areas of the new outline, exceptions, the new handover figures); recorded again with ``--record``

The slice's s7b layout read -15.7 ps (144 endpoints, -0.55 ns) with the
stack's write data worst, and passed the electrical check. The s7c layout
has no failing write-data endpoint, but its fold paths came out 12 ps
worse after routing (route-5).

The top's first run read lvs as failed: the top's GDS in that checkout was
an older one, since ``make pnr-otb_top-final`` stops at the routed database
and only ``make pnr-otb_top-gds`` (which ``make signoff`` runs) merges the
GDS. With the GDS merged (36 s), lvs passed in a run of its own. The levels
check fails at the top because the slice's own run is not signed off.

Sign-off's lock check reads the locked limits from outside the repository;
it passes in the project's own checkout, and reads nothing in a copy of the
checkout elsewhere, where the top's run was made (the same commit).

The top's drc did not run to completion in the session of route-5. Its
first run read the stale GDS and was stopped; on the merged GDS it was
started at -j 4 beside the other runs (147 of 770 windows in 44 minutes) and
again at -j 10 (56 windows in 17 minutes beside the record runs), and was
stopped before landing. In the next session it ran alone at -j 12 on the
same layout (run e5, GDS of commit 438f6e1) and passed: 3 of 3 items, 770 of
the die's 3,850 windows as sign-off draws them, in 3,220 s (53 minutes,
8.3 GB at most). Sign-off's note: 813,924 markers lie in 15 rules that stock
blocks break too, and are not judged.

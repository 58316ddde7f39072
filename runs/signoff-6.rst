Signoff-6: sign-off on route-6
==============================

Sign-off ran on the final route-6 layouts: a whole run of the slice (run
s8e, -j 6, 69 minutes) and a whole run of the top (run t8g, layout and timing checks with ``--only`` at -j 5, 43 minutes, and drc in a run of its own at -j 8).
The slice's whole run was started in a second checkout of the same commit
on a copy of the slice's build, whose GDS had not been merged again after
routing (``make pnr-otb_slice-final`` stops at the routed database), so its
lvs and drc read the GDS of run s8b and failed on every shape. Both were run
again (``--only lvs,drc``, -j 3) on the project's own build, whose slice
layout is the same (DEF and netlist equal byte for byte) and whose GDS is
merged, and passed there.

.. list-table::
   :header-rows: 1

   * - check
     - slice (s8e)
     - top (t8g)
   * - lock, design, size, structure, placement, macros, grid, routing
     - pass (lock not applicable in the second checkout)
     - pass (lock, size, structure, placement, macros, grid, routing); design pass in a stopped run
   * - bench, coverage, mutants, gatesim
     - pass
     - bench and coverage pass in a stopped run; mutants and gatesim not run (RTL and synthesized netlist as on signoff-5)
   * - equiv, rtl, crossings
     - pass
     - crossings pass in a stopped run; equiv and rtl not run (``make equiv`` proves the routed netlist)
   * - lvs, drc
     - pass in the run on the merged GDS (drc on 80 of the die's 400
       windows, as sign-off draws them)
     - lvs pass (7 of 7); drc pass in a run of its own (770 of the die's 3,850 windows, 72 minutes at -j 8)
   * - power, ir
     - pass (125.2 mW; IR 0.74% VDD, 0.58% VSS)
     - pass (87.2 mW; IR 1.41% VDD, 1.34% VSS)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - slack
     - met: setup +3.1 ps at SS, hold +8.3 ps at FF; failed only on the
       pending row, which is now removed
     - open: setup met (+2.2 ps at SS); hold -4.1 ps at FF in shift mode, one
       endpoint (``apb_penable`` to ``u_apb.apb_pslverr``); hold met in func
       and mbist
   * - electrical
     - open: 14 pins over the 0.32 ns slew limit at SS (worst 0.363 ns,
       ``_114703_/A3``), 2 at TT (0.321 ns), the loads of one repair buffer's
       net
     - pass
   * - clocks
     - open: 14 of 11,411 clock pins over 60 ps at TT (worst 61.1 ps,
       ``g_bank[2].u_collar_a.rdata[55]``, all on one leaf); port registers
       within 15.5 ps of their mean
     - pass but for the pending row, which nothing fails under: port
       registers within 23.7, 20.3 and 20.8 ps of their mean at SS, TT and FF
       (limit 37.0 ps); clock-pin slew at most 39.0 ps at TT
   * - levels
     - not applicable
     - open: no run of the slice's own has judged the GDS that the top reads
       (the slice's whole run read a stale GDS)
   * - record
     - failed on the setup figure of signoff-5 (-28.4 to +3.1 ps)
     - not run

The slice's verdict: not signed off (clocks and electrical open, lvs and drc
failed in the whole run on the stale GDS and passed on the merged one).

The top's first two whole runs (-j 10) were stopped by memory eight
minutes in, when the rtl check's synthesis (19 GB) and another check
(13.5 GB) ran beside the others; the first of them also ran beside the
slice's run and the project's own checks. The layout and timing checks were
then run with ``--only`` at -j 5, and drc in a run of its own. The top's
verdict: not signed off (slack and levels open; drc passed).

The hold miss is on an APB input in shift mode, where the APB register file
takes ``clk`` through its clock mux. The flow repairs hold in shift mode
after routing on its own extraction, which reads this path at +11.2 ps
under the shift constraints; sign-off's fast corner reads -4.1 ps.

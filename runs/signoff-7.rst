Signoff-7: sign-off on route-7
==============================

Sign-off ran on the final route-7 layouts in the project's checkout, one
whole run a level, each with ``--record``: the slice (run s9a, -j 6, 63
minutes) and then the top (run t9c, -j 8, 100 minutes; the project's own
checks of route-7 ran beside it one at a time). The slice's GDS was merged
before its run. After the slice's run its routing stage was run again on
commit cd0a7fb, whose routed repair hook differs from the one that built
s9a only in the top's shift-mode margin: the DEF came out equal byte for
byte, and the GDS, merged again from that database, is not the same file
byte for byte. The slice's second whole run judged that GDS.

.. list-table::
   :header-rows: 1

   * - check
     - slice (s9a)
     - top (t9c)
   * - lock, design, size, structure, placement, macros, grid, routing
     - pass
     - pass
   * - bench, coverage, mutants, gatesim
     - pass
     - pass (mutants: 29 of 30 caught, 20 of 20 in control logic)
   * - equiv, rtl, crossings
     - pass
     - pass
   * - lvs, drc
     - pass (drc on 80 of the die's 400 windows, as sign-off draws them)
     - pass (drc on 770 of the die's 3,850 windows, 94 minutes of the run)
   * - power, ir
     - pass (125.3 mW; IR 0.74% VDD, 0.58% VSS)
     - pass (84.2 mW; IR 1.06% VDD, 1.15% VSS)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - slack
     - pass: setup +3.1 ps at SS, hold +7.1 ps at FF (+20.6 ps at SS)
     - pass: setup +5.4 ps at SS; hold +4.6 ps in shift at FF (``u_apb.g_gray[5].u_sync_out.meta``), +8.5 ps in func at FF
   * - electrical
     - pass: worst load slew 0.278 ns at SS (limit 0.32 ns)
     - pass: worst load slew 0.276 ns at SS
   * - clocks
     - pass: clock pins at most 57.1 ps at TT (limit 60 ps); port registers
       within 10.9, 13.2 and 15.6 ps of their mean at SS, TT and FF
     - pass: clock pins at most 48.4 ps at TT; port registers within 24.2,
       18.1 and 20.6 ps of their mean at SS, TT and FF (limit 37.0 ps)
   * - levels
     - not applicable
     - fail: the slice's GDS had been written again after the slice's run
       (from the same routed database), so no run of the slice's own had
       judged that file; pass with ``--only levels`` after
       the slice's second whole run on that file
   * - record
     - recorded (``--record``)
     - recorded (``--record``)

The slice's verdict: SIGNOFF PASS (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable).

The top's verdict in its whole run: SIGNOFF FAIL on levels alone (28
checks passed; frozen, antenna, rebuilt, faults and record not applicable).
The slice's GDS had been written again after the slice's first whole run,
when its routing stage was run again so that every stage of the build
matched the committed flow. The slice's whole run was then repeated on that file
(-j 12, 38 minutes, SIGNOFF PASS with the same figures), and the top's
levels check passed in a run of its own (``--only levels``, SIGNOFF
PARTIAL). No single whole run of the top has ended in SIGNOFF PASS yet.

Sign-off does not judge scan-chain length: the top's chains of 3,293 to
3,295 flops against the specification's 3,000 are failed by the project's
floorplan check, under its pending row.

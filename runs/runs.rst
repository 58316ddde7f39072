Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in ps, on synthesis estimates or placement parasitics as
the stage says. Figures rest on the typical-only SRAM timing views with a 10%
derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - synth-1
     - slice
     - synthesis
     - -519
     - n/a
     - not judged
     - n/a
     - n/a
     - 82,469 (15,845 flops)
     - `First synthesis <synth-1.rst>`_
   * - synth-1
     - top
     - synthesis
     - -4,713
     - n/a
     - not judged
     - n/a
     - n/a
     - 95,464 (10,922 flops)
     - `First synthesis <synth-1.rst>`_
   * - place-1
     - slice
     - detailed placement, global route probe
     - -381.8
     - -777,546
     - -6.3 (ideal clock)
     - 22,532
     - not run
     - 82,469
     - `First placement <place-1.rst>`_
   * - place-1
     - top
     - detailed placement, global route probe
     - -1,873
     - not recorded
     - +2.1 (ideal clock)
     - 319,022
     - not run
     - 92,631 and 8 slices
     - `First placement <place-1.rst>`_
   * - bench-1
     - top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `First testbench runs <bench-1.rst>`_
   * - synth-2
     - slice
     - synthesis
     - -216
     - n/a
     - not judged
     - n/a
     - n/a
     - 84,231 (12,818 flops)
     - `Second synthesis <synth-2.rst>`_
   * - synth-2
     - top
     - synthesis
     - -4
     - n/a
     - not judged
     - n/a
     - n/a
     - 93,085 (16,071 flops)
     - `Second synthesis <synth-2.rst>`_
   * - place-2
     - slice
     - detailed placement, global route probe
     - -200.3
     - -307,305
     - -5.2 (ideal clock)
     - 22,481
     - not run
     - 84,231
     - `Second placement <place-2.rst>`_
   * - place-2
     - top
     - detailed placement, global route probe
     - -307.8
     - -81,308
     - +1.8 (ideal clock)
     - 16,381
     - not run
     - 93,085 and 8 slices
     - `Second placement <place-2.rst>`_
   * - bench-2
     - top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Second testbench runs <bench-2.rst>`_
   * - mutants-1
     - both
     - RTL mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `First mutant runs <mutants-1.rst>`_
   * - route-1
     - slice
     - routed, GDS
     - -87.0
     - -80,620
     - +8.6
     - 3,262
     - 0
     - 83,833
     - `First routing <route-1.rst>`_
   * - route-1
     - top
     - routed, GDS
     - -155.4
     - -34,417
     - +7.0
     - 9
     - 0
     - 99,055 and 8 slices
     - `First routing <route-1.rst>`_
   * - signoff-1
     - slice
     - sign-off of the routed slice
     - -80.3
     - -50,080
     - met
     - n/a
     - 0
     - 83,833
     - `First sign-off <signoff-1.rst>`_
   * - route-2
     - slice
     - routed, GDS
     - -89.5
     - -102,427
     - +7.4
     - 3,108
     - 0
     - 83,833
     - `Second routing <route-2.rst>`_
   * - route-2
     - top
     - routed, GDS
     - -134.6
     - -50,950
     - +9.5
     - 1
     - 0
     - 99,055 and 8 slices
     - `Second routing <route-2.rst>`_
   * - signoff-2
     - slice
     - sign-off of the routed slice
     - -80.3
     - -57,240
     - met
     - n/a
     - 0
     - 83,833
     - `Second sign-off <signoff-2.rst>`_
   * - signoff-2
     - top
     - sign-off of the routed top, drc left out
     - -135.1
     - -48,330
     - -101.8 (shift, presetn)
     - n/a
     - not run
     - 98,887 and 8 slices
     - `Second sign-off <signoff-2.rst>`_
   * - route-3
     - slice
     - routed, GDS
     - -65.4
     - -35,459
     - +7.4
     - 270
     - 0
     - 81,856 (12,799 flops)
     - `Third routing <route-3.rst>`_
   * - route-3
     - top
     - routed, GDS
     - -112.8
     - -26,716
     - +9.7
     - 20
     - 0
     - 99,063 and 8 slices
     - `Third routing <route-3.rst>`_
   * - signoff-3
     - slice
     - whole sign-off of the routed slice
     - -57.9
     - -14,430
     - met
     - n/a
     - 0
     - 81,856
     - `Third sign-off <signoff-3.rst>`_
   * - signoff-3
     - top
     - sign-off of the routed top, drc, mutants and coverage left out
     - -121.7
     - -28,780
     - -153.8 (shift, scan_in[3])
     - n/a
     - not run
     - 99,063 and 8 slices
     - `Third sign-off <signoff-3.rst>`_
   * - ir-1
     - top
     - own IR trials on the route-3 top, grid rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - route-3
     - `IR split and grid trials <ir-1.rst>`_
   * - flops-1
     - both
     - synthesis, flop census
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 11,393 flops, top 14,099
     - `Flop census <flops-1.rst>`_
   * - route-4 (i8)
     - slice
     - routed, moments unit with prefix adders (reverted)
     - -99.1
     - -24,324
     - +4.4
     - not recorded
     - 0
     - about 81,000 synthesized
     - `Fourth routing <route-4.rst>`_
   * - route-4
     - slice
     - routed, GDS
     - -52.3
     - -11,857
     - +8.9
     - 15 edges
     - 0
     - 96,342 (85,852 logic)
     - `Fourth routing <route-4.rst>`_
   * - route-4
     - top
     - routed, GDS
     - +0.4
     - 0
     - +9.9
     - 290 tracks
     - 0
     - 109,861 (88,712 logic) and 8 slices
     - `Fourth routing <route-4.rst>`_
   * - route-4 (i10)
     - slice
     - routed, GDS (final run, commit 6bde142)
     - -72.3
     - -24,579
     - +8.7
     - not recorded
     - 0
     - 95,811 (85,652 logic)
     - `Fourth routing <route-4.rst>`_
   * - route-4 (i10)
     - top
     - routed, GDS (final run, commit 6bde142)
     - -5.7
     - -10
     - +8.9
     - not recorded
     - 0
     - 107,081 (88,478 logic) and 8 slices
     - `Fourth routing <route-4.rst>`_
   * - signoff-4
     - slice
     - sign-off in parts on route-4 (i10)
     - -65.7
     - -16,940
     - met
     - n/a
     - not run
     - 95,811
     - `Fourth sign-off <signoff-4.rst>`_
   * - signoff-4
     - top
     - sign-off in parts on route-4 (i10)
     - -10.5
     - -56
     - met
     - n/a
     - not run (route-3: pass)
     - 107,081 and 8 slices
     - `Fourth sign-off <signoff-4.rst>`_
   * - handover-1
     - slice
     - synthesis
     - -117
     - n/a
     - not judged
     - n/a
     - n/a
     - 76,729 (11,410 flops)
     - `Node port handover and the first bucket after a reset <handover-1.rst>`_
   * - handover-1
     - top
     - synthesis
     - +6
     - n/a
     - not judged
     - n/a
     - n/a
     - 90,089 (14,107 flops)
     - `Node port handover and the first bucket after a reset <handover-1.rst>`_
   * - handoff-1
     - both
     - hand-off views of route-4 (i10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hand-off views <handoff-1.rst>`_
   * - gatesim-1
     - top
     - gate-level simulation of the synthesized and route-4 netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,081 and 8 slices
     - `Top gate-level runs <gatesim-1.rst>`_
   * - route-5 (e2, trial)
     - slice
     - routed (synthesis without the one-size full adder)
     - -38.3
     - -7,663
     - +9.7
     - not recorded
     - 0
     - not recorded
     - `Fifth routing <route-5.rst>`_
   * - route-5 (s7a)
     - top
     - global route failed (GRT-0116): the node unit without the full adder spilled out of the east end
     - n/a
     - n/a
     - n/a
     - 10,458
     - n/a
     - 103,693 synthesized
     - `Fifth routing <route-5.rst>`_
   * - route-5 (s7b)
     - slice
     - routed, GDS
     - -22.0
     - -2,224
     - +9.5
     - not recorded
     - 0
     - not recorded
     - `Fifth routing <route-5.rst>`_
   * - route-5 (s7c)
     - slice
     - routed, GDS (final run, commit 5b338b0)
     - -37.6
     - -2,052
     - +8.5
     - not recorded
     - 0
     - 99,347
     - `Fifth routing <route-5.rst>`_
   * - route-5 (e4, trial)
     - top
     - global route stopped (RSZ-0022) after the tree's repair took SLVT to 57.6%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `Fifth routing <route-5.rst>`_
   * - route-5 (e5)
     - top
     - routed, GDS (final run, commit 438f6e1)
     - -20.9
     - -174
     - +9.9
     - 2,045 in the congestion report, resolved
     - 0
     - 111,346 and 8 slices
     - `Fifth routing <route-5.rst>`_
   * - signoff-5
     - slice
     - whole sign-off on route-5 (s7c)
     - -28.4
     - -811
     - +4.1
     - n/a
     - pass
     - 99,347
     - `Fifth sign-off <signoff-5.rst>`_
   * - signoff-5
     - top
     - sign-off on route-5 (e5), drc in a run of its own
     - -11.3
     - -18
     - +5.0
     - n/a
     - pass (alone at -j 12, 53 minutes)
     - 111,346 and 8 slices
     - `Fifth sign-off <signoff-5.rst>`_
   * - route-6 (s8a)
     - slice
     - routed (SRAM clock pins on own buffers, leaves aimed at 62 ps)
     - -23.9
     - -324
     - +7.4
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (s8b)
     - slice
     - routed, GDS (s8a with the threshold ECO)
     - -12.6
     - -76
     - +5.6
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8b)
     - top
     - routed on s8b, no port clock balance
     - +0.5
     - 0
     - +7.8
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8c, trial)
     - top
     - routed, port clock balance on single leaves
     - -92.9
     - -913
     - +7.9
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8d, trial)
     - top
     - routed, port clock balance on branches
     - -7.8
     - -72
     - +8.8
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (s8c, trial)
     - slice
     - routed, tree built on layers' resistance x 1.25
     - -22.9 (ECO)
     - not recorded
     - +5.8
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (s8d, trial)
     - slice
     - routed, M5 straps at 2.7 um
     - -171.3 (ECO)
     - not recorded
     - +0.1
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (s8e)
     - slice
     - routed, GDS (final run, leaves of 48 sinks, flow of commit c6bb9f9)
     - +0.2
     - 0
     - +8.6
     - not recorded
     - 0
     - 97,707
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8e)
     - top
     - routed on s8e
     - +0.1
     - 0
     - +9.7
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8f)
     - top
     - routed, ECO with a 5 ps setup margin
     - -27.1
     - -663
     - +8.3
     - not recorded
     - 0
     - not recorded
     - `Sixth routing <route-6.rst>`_
   * - route-6 (t8g)
     - top
     - routed, GDS (final run, ECO with setup and hold margins, flow of commit c6bb9f9)
     - +5.2
     - 0
     - +8.3
     - not recorded
     - 0
     - 113,186 and 8 slices
     - `Sixth routing <route-6.rst>`_
   * - signoff-6
     - slice
     - whole sign-off on route-6 (s8e); lvs and drc again on the merged GDS
     - +3.1
     - 0
     - +8.3
     - n/a
     - pass (on the merged GDS)
     - 97,707
     - `Sixth sign-off <signoff-6.rst>`_
   * - signoff-6
     - top
     - layout and timing checks on route-6 (t8g) with --only, drc in a run of its own
     - +2.2
     - 0
     - -4.1 (shift, FF)
     - n/a
     - pass (alone at -j 8, 72 minutes)
     - 113,186 and 8 slices
     - `Sixth sign-off <signoff-6.rst>`_
   * - handoff-2
     - both
     - hand-off views of route-6 and their timing models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Handoff-2 <handoff-2.rst>`_
   * - route-7 (s9a)
     - slice
     - routed, GDS (final run, slew ECO, flow of commit cd0a7fb)
     - +0.2
     - 0
     - +5.2
     - not recorded
     - 0
     - 97,712
     - `Seventh routing <route-7.rst>`_
   * - route-7 (t9a)
     - top
     - routed on s9a, input hold margin in shift on every input
     - -202.3 (second extraction)
     - -19,735 (second extraction)
     - +8.8 (FF, second extraction)
     - not recorded
     - 0
     - not recorded
     - `Seventh routing <route-7.rst>`_
   * - route-7 (t9b, trial)
     - top
     - clock tree with a 10 ps limit on skew spent on purpose: the same tree as t9a
     - not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `Seventh routing <route-7.rst>`_
   * - route-7 (t9c)
     - top
     - routed, GDS (final run, port balance after global routing, APB input hold margin, flow of commit cd0a7fb)
     - +1.2
     - 0
     - +8.8
     - not recorded
     - 0
     - 107,691 and 8 slices
     - `Seventh routing <route-7.rst>`_
   * - signoff-7
     - slice
     - whole sign-off on route-7 (s9a), SIGNOFF PASS
     - +3.1
     - 0
     - +7.1
     - n/a
     - pass
     - 97,712
     - `Seventh sign-off <signoff-7.rst>`_
   * - signoff-7
     - top
     - whole sign-off on route-7 (t9c); every check but levels passed
     - +5.4
     - 0
     - +4.6 (shift, FF)
     - n/a
     - pass (770 windows, in the whole run)
     - 107,691 and 8 slices
     - `Seventh sign-off <signoff-7.rst>`_
   * - handoff-3
     - both
     - hand-off views of route-7 and their timing models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Handoff-3 <handoff-3.rst>`_
   * - bench-3
     - top (RTL)
     - the rate, APB-reset and BIST-reset runs on adbe9bb and f5a1bd6, and
       the rate sweep of 48 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Third testbench runs <bench-3.rst>`_
   * - route-8 (s10a)
     - slice
     - routed, route-7's flow on the RTL of f5a1bd6
     - -46.8
     - -1,944
     - +5.5
     - 0
     - 0
     - 82,080 synthesized
     - `Eighth routing <route-8.rst>`_
   * - route-8 (t10a)
     - top
     - routed on s10a's views
     - +5.1
     - 0
     - +5.3
     - 0
     - 0
     - not recorded
     - `Eighth routing <route-8.rst>`_
   * - route-8 (s10b)
     - slice
     - routed, synthesis at high effort
     - -14.1
     - -108
     - +7.4
     - 0
     - 0
     - 80,604 synthesized
     - `Eighth routing <route-8.rst>`_
   * - route-8 (s10c, trial)
     - slice
     - s10b with placement draw 2
     - -6.7
     - -73
     - +5.8
     - 70 (global routes after the slew ECO)
     - 0
     - not recorded
     - `Eighth routing <route-8.rst>`_
   * - route-8 (s10d)
     - slice
     - routed, GDS (final run, placement draw 3, flow of commit 73466c3)
     - +0.6
     - 0
     - +8.1
     - 0
     - 0
     - 95,764
     - `Eighth routing <route-8.rst>`_
   * - route-8 (t10b)
     - top
     - routed on s10d's views; port balance changed nothing
     - +4.4
     - 0
     - +9.4
     - 0
     - 0
     - not recorded
     - `Eighth routing <route-8.rst>`_
   * - route-8 (t10c)
     - top
     - routed, GDS (final run, port balance by groups, flow of commit
       73466c3)
     - +2.3
     - 0
     - +7.6
     - 0
     - 0
     - 106,354 and 8 slices
     - `Eighth routing <route-8.rst>`_
   * - signoff-8
     - slice
     - whole sign-off on route-8 (s10d), SIGNOFF PASS
     - +3.6
     - 0
     - +7.7
     - n/a
     - pass
     - 95,764
     - `Eighth sign-off <signoff-8.rst>`_
   * - signoff-8
     - top
     - whole run stopped out of memory; slack and electrical passed with
       --only, clocks and IR not finished
     - +1.0
     - 0
     - +7.4 (FF)
     - n/a
     - not run
     - 106,354 and 8 slices
     - `Eighth sign-off <signoff-8.rst>`_
   * - route-9 (t11a)
     - top
     - routed, GDS: t10c with the port ECO before the final report (flow of
       commit 1f1b710); one clock pin moved
     - +2.3
     - 0
     - +7.6
     - 0
     - 0
     - 106,354 and 8 slices
     - `Ninth routing <route-9.rst>`_
   * - signoff-9 (t10c)
     - top
     - whole sign-off, stopped at DRC after clocks failed (one port register
       37.3 ps early against 37.0)
     - +1.0
     - 0
     - +7.4 (FF)
     - n/a
     - not run
     - 106,354 and 8 slices
     - `Ninth sign-off <signoff-9.rst>`_
   * - signoff-9 (t11a)
     - top
     - whole sign-off on route-9 (t11a), SIGNOFF PASS
     - +1.0
     - 0
     - +7.4 (FF)
     - n/a
     - pass
     - 106,354 and 8 slices
     - `Ninth sign-off <signoff-9.rst>`_

Signoff-9: the top's whole runs on route-8 and route-9
======================================================

Two whole runs of the top's sign-off, each alone on the machine but for
the project's own checks named below, with ``--record`` and ``-j 8``. Both
ran in second checkouts where the layouts were built, with the project's
lock reachable there, so the lock check passed in each. The slice is the
one signed off in signoff-8 (run s10d, whole run SIGNOFF PASS), whose
layout and sign-off results both checkouts hold.

t10c (route-8's top)
--------------------

Run on the tree of commit 71b49f7 (route-8's flow, commit 73466c3). It was
stopped at its DRC check, after 1 hour 27 minutes, once its clocks check
had failed: 25 checks had passed (lock, size, structure, design,
placement, crossings, equiv, bench, grid, parasitics, electrical, slack,
corners, macros, coverage, gatesim, power, lvs, ir, exceptions,
constrained, sdc, rtl, mutants, routing; antenna, frozen and rebuilt not
applicable), and clocks failed in two items:

.. code-block:: text

   FAIL  clocks       19 of 21 items passed, 3757 s
           fail port_skew/func/SS/core_clk: 0.037281 ns (at most 0.037035), u_dispatch.count_q[1]$_DFFE_PP_/CLK at 0.5797, mean 0.617; 1 of 791 port registers over
           fail port_skew/mbist/SS/core_clk: 0.037281 ns (at most 0.037035), u_dispatch.count_q[1]$_DFFE_PP_/CLK at 0.5797, mean 0.617; 1 of 791 port registers over

One of the 791 port registers lay 0.25 ps beyond the specification's 5% of
the period; route-9 describes the cause and the port ECO that followed.
Slack passed with setup +1.0 ps at SS and hold +7.4 ps at FF, IR and
power passed. Its mutant run's equivalence proofs for survivors were cut
short when the machine ran short of memory (its note: "survivors were not
tried for differences that no output uses: yosys exited with -9"); the
mutant check passed on its catches alone.

t11a (route-9's top)
--------------------

Run on the tree of commit 1f1b710 (route-9's flow), beside the project's
hand-off views, flat timing, equivalence, netlist simulations, floorplan
checks and slice-port timing of the same layouts, which used at most 4
threads and ran one at a time.

The run took 3 hours 10 minutes (its DRC check 2 hours, on 770
of the die's 3,850 windows) and ended in SIGNOFF PASS: 29 checks passed,
and frozen, antenna, rebuilt, faults and record were not applicable (the
record check writes the top's 20 figures to the record, runs/signoff.csv,
in this run).

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 4059 s
   PASS  drc          3 of 3 items passed, 11391 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS otb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - t11a
   * - slack
     - setup +1.0 ps at SS (func and mbist), hold +7.4 ps at FF (every
       mode)
   * - clocks
     - port registers (791 on ``core_clk``) within 28.8, 29.9 and 32.0 ps of
       their mean at SS, TT and FF (limit 37.0 ps), the earliest
       ``u_dispatch.ld_valid`` at SS; clock pins at most 38.5 ps of slew at
       TT (limit 60)
   * - electrical
     - worst load slew 0.268 ns at SS (limit 0.32 ns), worst load 10.97 fF
   * - ir
     - 1.06% VDD, 1.21% VSS (limit 2%)
   * - power
     - 1,095.8 mW, each slice counted with the 126.3 mW of its own run
   * - drc, lvs, routing
     - pass (drc on 770 of 3,850 windows; lvs traced to the cells' pins)
   * - mutants, coverage
     - 29 of 30 and 20 of 20 caught; lines 99.7%, branches 99.2%
   * - levels
     - the slice's whole run (signoff-8) on the same slice GDS and RTL

The mutant check's proofs for survivors did not run: both Yosys sessions
of the proofs were stopped by the kernel for memory (about 19 GB each
beside the run's own 13 GB), so the survivor below was neither proved
equivalent nor set aside, and the check passed on its catches. Both runs
left the same survivor, in the sort control: bit 0 of the constant in
``pass != 4'd10`` inverted (``next_en`` of slice 5), listed in the
testbench notes as needing a better test.

The project's checks on t11a, beside the run: make handoff, handoff-check
and handoff-timing (handoff-4), flat timing (every mode at SS and FF: setup
+0.4 ps, hold at least +7.6 ps), equivalence of both routed netlists
(EQUIVALENT), the netlist simulations (scan 5,836 and 6,746 cycles, BIST
2,620 and 2,716 cycles), the floorplan checks of both routed levels (the
top's chains open under their pending row), the routed check and slice-port
timing. Function-check runs on the later bench (commit 2840f08, with the
4-slice limits) passed beside it: design, bench and coverage of the top and
of the slice. The top's mutants check there was stopped by hand when the
machine ran short of memory; the whole run's own process was unaffected.

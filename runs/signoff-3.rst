Third sign-off
==============

Slice
-----

``signoff run signoff/otb_slice.toml --record -j 6`` ran whole on the routed
slice of route-3 (RTL of commit 75f6f80, flow of commit 4623709) in 66
minutes, every check and every mode, and wrote runs/signoff.csv. Result:
SIGNOFF FAIL, 23 checks passed, clocks failed, slack, electrical and rtl
open.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, design, size, structure, crossings, placement, grid, macros,
       corners, parasitics, lvs, routing, power, sdc, constrained, exceptions
     - pass
     -
   * - bench, coverage, mutants, gatesim, equiv
     - pass
     - bench within its 40 s; gatesim 18 of 18 runs
   * - ir
     - pass
     - 0.74% on VDD, 0.66% on VSS (limit 1%)
   * - drc
     - pass
     - 80 windows
   * - slack
     - open
     - setup -57.9 ps at SS in func and mbist (1,044 of 27,224 endpoints,
       -14.4 ns), x_child_q to in_second_q in the moments unit's fold;
       chain outputs -39.1 ps (166 endpoints); hold met at every corner
   * - electrical
     - open
     - 33 pins over the 0.32 ns slew limit at SS, worst 0.394 ns at
       rebuffer2889/A
   * - rtl
     - open
     - 141 registers (in_first_q, 3 x 47 bits) differ from sign-off's
       reading of the RTL while equiv passes; cause not found
   * - clocks
     - fail
     - 498 of 12,799 clock pins over 60 ps at TT, worst 91.4 ps at
       u_emit.u_stack_hi.mem_wdata[193]/CLK
   * - antenna, frozen, rebuilt, levels, goals, faults, record
     - n/a
     - record wrote 17 figures

The clock slews over the limit are all on the ten leaves that the SRAM
clock pins join after the tree is built (cts_post.tcl): each leaf's BUFx6f
drove about 57 flops, the SRAM's clock pin and the wire to it. Commit
fe27d51 makes those ten buffers BUFx16f. The slice built again with it
(same RTL, 6 threads from the clock tree on) has its worst clock-pin slew at
SS at 80.5 ps against 134.0 ps, at the SRAM pin itself; at TT the slews are
about two thirds of that. It routes at -72.8 ps / -31.0 ns with hold at
+8.6 ps. Sign-off's clocks check, whose timing audits took most of the hour,
was not run on it.

Top
---

``signoff run signoff/otb_top.toml --record -j 4`` with every check but drc,
mutants and coverage ran on the routed top of route-3 (built on the slice
before commit fe27d51) in 59 minutes, beside the slice's run. Mutants and
coverage run in make ci on the same RTL. drc was left out: it cuts the top
into 886 windows of 10 um, and a window took 2 to 3.5 minutes in signoff-2,
about 37 CPU hours in all. The flow's own KLayout deck on the whole GDS was
tried as a stand-in and stopped after 47 minutes and 16 GB with about a
quarter of its rules done; the routed check (no router violations) and the
slice's passing drc stand in, and the pending list carries the item.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, design, placement, grid, macros, routing, power, lvs, corners,
       parasitics, sdc, exceptions, bench
     - pass
     -
   * - structure, equiv
     - pass
     - both listed as pending from signoff-2 and now without a miss, so the
       run failed them on their stale pending rows, since removed
   * - clocks
     - pass
     - port registers within 37 ps of the mean arrival (pending row stale,
       since removed)
   * - crossings
     - open, then pass
     - the reset synchronizer's first stage now feeds only its second stage;
       the scan lockup entry named paths that the new stitch no longer has
   * - rtl
     - open, then pass
     - the RTL is read now (59 memories mapped); 112 node-unit registers
       differ where synthesis dropped constant ones and joined equal ones
   * - size
     - open
     - 98,887 cells against 90,000
   * - slack
     - open
     - setup -121.7 ps at SS (931 endpoints, -28.8 ns), slice 3's exits
       into the merge registers; hold in shift -153.8 ps from scan_in[3]
       into the APB reset synchronizer's first stage
   * - electrical
     - open
     - 13 pins over 0.32 ns at SS, worst 0.578 ns at wire97400/Y
   * - gatesim
     - open
     - 0 of 18: slice assertions that compare copies of one register fail
       from random starts (a_write_hot first)
   * - ir
     - fail
     - 7.20% VDD, 6.70% VSS (limit 2%) at the slices, now counted with their
       own run's power (130.4 mW each); signoff-2 counted them as 0
   * - constrained
     - fail
     - rst_n and presetn had their hold cut in shift without a bound; the
       bound as in func was added after this run and not run again
   * - drc, mutants, coverage
     - not run
     - see above

The rerun of crossings and rtl alone (``--only crossings,rtl``) followed
with the narrowed lockup entry and the node unit under ``[[retimed]]``.
Both passed their items; each then failed only on its pending row, since
removed. rtl notes that 326 of 47,782 compare points rest on 20,000 random
cycles rather than a proof.

Third testbench runs
====================

Three defects of the RTL of commit adbe9bb showed at the ports: the
particle port fell below 995 records per 1,000 cycles on some data sets, an
APB transfer in the first cycles after an APB reset saw the core as if it
were in reset, and a core reset at the end of a BIST run could report a
faulty block as passed. Each has a run of the bench, written from the
interface specification, that fails on that RTL. The RTL of commit f5a1bd6
mends all three, and every run passes on it. All runs below are the
simulator's, on RTL.

Particle rate
-------------

The walk refused a record in its turn when the 4-entry event queue was full,
and a refused record came round again through the four-stage read loop, so
one cycle without room cost four at the port. On f5a1bd6 a read of a record
not yet stepped waits for room in a 16-entry queue, counting the reads in
flight, and the second read of key and mass takes the bank while keys run
short. A first form without that second change locked the two reads on one
bank at three cycles in four (out_ppkc 977 on the workload at level 7, seed
2), which is why the second read's priority is part of the mend.

``make rate-sweep`` (30 full buckets of uniform positions a run, the worst
window of 24 consecutive buckets, 6 levels by 8 seeds):

.. list-table::
   :header-rows: 1

   * - RTL
     - runs below 995.0
     - worst window
     - windows of the failing runs
   * - adbe9bb
     - 13 of 48
     - 994.1 (level 14, seed 1)
     - 994.1 to 994.9, at every level: level 0 seeds 5 and 8, level 3 seed
       5, level 7 seeds 4 and 5, level 10 seeds 3 and 5, level 14 seeds 1,
       3, 6, 7 and 8, level 17 seed 7
   * - f5a1bd6
     - 0 of 48
     - 996.1 (level 7, seed 5)
     - none; the other runs gave 996.2 to 997.4

On f5a1bd6 the workload run at levels 0, 3, 7, 14 and 17 with seeds 2 to 4
left 37 to 67 idle cycles at the particle port within its 24 buckets, and
``out_ppkc`` read 996 to 997. On adbe9bb the same run left 95 (level 3, seed
1) and 85 (level 7, seed 2), with ``out_ppkc`` 995 in both.

APB views after an APB reset, and a core reset at the end of BIST
-------------------------------------------------------------------

``make defect-tests`` runs ``apb_reset`` and ``bist_reset_end`` at 8 and 4
slices and the rate run at level 14, seed 1.

.. list-table::
   :header-rows: 1

   * - run
     - adbe9bb
     - f5a1bd6
   * - ``apb_reset``, 8 and 4 slices
     - fail: ``START as the first transfer after an APB reset: BIST_STATUS
       reads 00000000 next, expected 0x2 (busy)``, and both counters read 0
       where the core held 9
     - pass (15 s and 12 s)
   * - ``bist_reset_end``, 8 slices
     - fail: a core reset 2,625 cycles after START read ``BIST_STATUS``
       0x1 with no flags; 25 of the 91 delays from 2,580 to 2,670 failed
     - pass (122 s)
   * - ``bist_reset_end``, 4 slices
     - fail: the same reading at 2,611 cycles; 26 delays failed
     - pass (108 s)
   * - ``rate``, level 14, seed 1
     - fail: 994.1
     - pass: 996.4

On adbe9bb the APB side's synchronizers of core state were reset by the APB
reset, so for two ``pclk`` edges after the release the core read as in
reset: the START was cleared with the request, and the counters read 0.
On f5a1bd6 they take no APB reset. At the end of BIST the APB side copied
the fail flags at the synchronized end event while the core reset was
already clearing them. On f5a1bd6 the flags take no core reset, and each
run clears them at its start.

The slice's sort unit bench (``tests/unit/sort``) drove BIST without a
clear at the start of a run, which the flags now need, as the controller's
runs always have one. It now starts with a clear and checks that the flags
stay through a core reset; both of its file lists pass.

Other runs on f5a1bd6
---------------------

The bench's ten runs of sign-off's list pass in the simulator (workload
``out_ppkc`` 997, ``bucket_cycles`` 6,967), and so do the unit benches of
the top (every scenario at 8 and 4 slices), the merge, the emit side (its
known miss on the downstream handover stays, 3 idle cycles) and the
reset check (``make xcheck``). Sign-off's function checks (lock, design,
bench, coverage and mutants) pass on both levels.

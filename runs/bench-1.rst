First testbench runs
====================

The testbench's nine runs were built in Verilator against the first complete
RTL and checked every output record against the reference model.

.. code-block:: text

   workload        BENCH FAIL  bucket_cycles 7347  sustained_ppkc 1000  out_ppkc 981
   bank_conflict   BENCH PASS  conflict_bucket_cycles 7461
   bist            BENCH FAIL  BIST_STATUS read 0 after START is 000
   node_stall, resets, level, framing, edges, random_ready: BENCH PASS

The bist failure came from the testbench driving the APB inputs with
nonblocking writes on the pclk edge. The APB domain clock passes the clock mux
in the DUT, so Verilator clocked the APB registers after the inputs had
changed and lost the START write. The four-state simulator passed the same
run. With the inputs driven 1 ns after the edge, bist passes in both
(2,673 and 2,700 cycles for the two runs, against 4,000).

The workload miss is real. The particle port idles about 455 cycles inside
the 24 buckets, because the walk waits for the moments unit's close
processing. This is review case S4, which the input-side figure alone would
not have shown. It stays open in tb/pending until the emit side is reworked.

The four-state reset check found ``out_node_last`` and ``out_part_last``
unknown after reset while their valid signals were low. Both are now 0 after
reset.

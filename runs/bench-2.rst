Second testbench runs
=====================

The nine runs were built in Verilator against commit 3c695a9 and checked
every output record against the reference model. All nine pass.

.. code-block:: text

   workload        BENCH PASS  bucket_cycles 7008  sustained_ppkc 1000  out_ppkc 995
   bank_conflict   BENCH PASS  conflict_bucket_cycles 7314
   bist            BENCH PASS  bist_cycles 2700 (twice)
   node_stall, resets, level, framing, edges, random_ready: BENCH PASS

The particle output now holds 995 records per 1,000 cycles, exactly the goal,
with no margin. It was 996 before the walk took a register stage on its read
data, and a queue of 11 instead of 12 slots in the walk gave 994.

Run time is over its limit. The RTL's growth (replicated control flops, the
clock-gated node unit) raised the nine runs from about 28 s to about 47 s.
Shorter settle, stall and traffic phases cut the simulated cycles from
206,411 to 165,799, and the runs took 42 s on an idle core one after the
other, and 47 to 55 s in sign-off's runs on a loaded machine, against 40 s.
A clock-gated chain stage and a moments unit with explicit carry trees
raised the workload run alone from 7.3 s to 25 s and were not taken.

The four-state reset check passes with the kit's sequential cell models.

Gatesim-1: the top's gate-level runs from random starts
=======================================================

Sign-off's gatesim check runs every bench run on the synthesized and the
routed top from three random starts and from all ones. The top netlist holds
the slices as black boxes, so there the slices run from their RTL, with
their assertions. After the copy assertions were qualified by their first
load, two slice assertions still fired from random starts: a_pass_bound in
otb_slice and a_no_underflow in the chain stage.

Cause
-----

We built the whole RTL with the bench in Verilator as sign-off builds its
gate-level runs (``--x-initial unique``, run with ``+verilator+rand+reset+2``
and ``+verilator+seed+N``) and ran all ten bench runs from seeds 1 to 4 and
from all ones, and the workload run from seeds 5 to 40 as well. Every firing
came in the first 6 ns, before the bench's reset had reached the slices. A
slice's rst_n_q sits behind nine flops (two in the synchronizer, three in
the trunk, three in the branch and the slice's own), and all of them start
at random. A lone low bit from them resets one slice for a cycle and sets
its reset_seen flag, while the rest of the block still runs from its random
start:

.. code-block:: text

   [3000] Assertion failed in otb_tb.dut.u_slice_0.a_pass_bound0
   [3000] Assertion failed in otb_tb.dut.u_slice_1.u_emit.u_part_chain.a_no_underflow

In that run (seed 1) slice 0's rst_n_q was low at its fourth clock edge
and high at the fifth. On the fifth edge a_pass_bound looked two cycles
back, past the reset, at a random push. Slice 1's particle chain stage was
reset the same way at the first two edges, while slice 0's output register
still offered a random last record. The stage took it with ahead_q at 0
from its reset, and a_no_underflow fired. With the
assertions let run on (``+verilator+error+limit``), every run went on to
``BENCH PASS`` after the real reset, with no further firing. So no state
that reset leaves behind matters after reset, and the design is not at
fault.

Fix
---

In otb_slice and slc_chain the flag is now set only by a reset held for 16
cycles. That is longer than the nine random flops ahead of rst_n_q and than
the ten cycles of history that a_pass_bound reads, and shorter than the 64
cycles of the shortest reset allowed at the port. The flag and its counter
have no load in synthesis, and the synthesized slice netlist is byte for
byte the same as before (75,121 cells, 11,393 flops). Sign-off's rtl check
passes on the slice.

Both assertions still catch their faults after the change. With the up_start
count taken out of ahead_q in slc_chain, a_no_underflow fired at 54,262 ns in
slice 7's particle chain stage (seed 1 and all ones, run with
``+max_errors`` set high, because the bench's own record check stops the run
at 11,492 ns otherwise). With bit 0 of the first lane's write data inverted
in slc_scatter, a_pass_bound0 fired at 1,220 ns in slice 7. Both edits were
reverted.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before (ba31bd9)
     - after (7edcb80)
   * - RTL from random starts (86 runs, 41 starts)
     - 53 runs fire (26 of 41 starts): a_pass_bound in 53, a_no_underflow
       in 24, all before 6 ns
     - none fire, 86 of 86 ``BENCH PASS``
   * - synthesized top with slice RTL, workload from seeds 1 to 3 and ones
     - seeds 1 and 2 fail on a_pass_bound0 at 2 ns
     - pass
   * - sign-off gatesim at the top, synthesized and routed (route-4)
     - not run on route-4 (0 of 18 on the signoff-3 layout)
     - 20 of 20 items, 80 runs, 923 s, peak 4.8 GB

Sign-off's check then failed only on its pending row, which is removed.
Sign-off's bench passes after the change with the same figures as before it
(``bench_bucket_cycles=7006``, ``bench_conflict_bucket_cycles=7317``,
``bench_out_ppkc=995``).

Not done: sign-off's gatesim of the slice was stopped by hand after 29 of
its 80 runs, all passing. The other seven reset_seen flags in the slice
(load, sort control, read, pointer table, scatter, walk, moments) are still
set by a single reset cycle. None of them fired in these runs, but the same
lone low bit can reach them.

Signoff-8: sign-off on route-8
==============================

Sign-off ran on the final route-8 layouts (slice s10d, top t10c, flow of
commit 73466c3) in a second checkout of the same tree, where the layouts
were built. There ``../shared`` is out of reach, so the whole runs report
the lock as not applicable; ``--only lock`` in the project's own checkout
(the same files) passed at both levels.

The slice's whole run (-j 5, with ``--record``, 2 hours 31 minutes, most of
it beside the top's runs) ended in SIGNOFF PASS: 27 checks passed, and lock,
frozen, antenna, rebuilt, levels, faults and record were not applicable.
The top's whole run (-j 6, with ``--record``) was started beside the
slice's, and the project's flat timing and netlist simulations ran beside
both. It did not finish: 16 minutes in, the machine ran out of memory and
the kernel killed the run's own process (13.6 GB) and then its rtl check's
Yosys (16 GB). By then size, structure, placement, design, crossings,
equiv and grid had passed. Its timing checks were then run alone with
``--only`` (-j 4): slack and electrical passed, and clocks and IR had
not ended when this record was written (the clocks check waits for the
timing audit of every mode, which took an hour a mode on the slice). The
top's mutants and coverage passed in sign-off's function checks on the RTL
of f5a1bd6, run with the bench before its three new runs.

.. list-table::
   :header-rows: 1

   * - check
     - slice (s10d), whole run
     - top (t10c)
   * - lock
     - not applicable in the second checkout; pass with ``--only lock`` in
       the project's checkout
     - the same
   * - design, size, structure, placement, grid, crossings, equiv
     - pass
     - pass (whole run, before it stopped)
   * - macros, routing, bench, coverage, mutants, gatesim, rtl, lvs, drc
     - pass (drc on 80 of the die's 400 windows; mutants: a survivor in the
       walk's new read issue, below)
     - not run
   * - power, ir
     - pass (126.3 mW; IR 0.86% VDD, 0.58% VSS)
     - not finished (``--only``)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - not run
   * - slack
     - pass: setup +3.6 ps at SS, hold +7.7 ps
     - pass (``--only``): setup +1.0 ps at SS (``in_data[10]`` to
       ``u_dispatch.ld_data[32]``), hold +7.4 ps at FF in func and shift
   * - electrical
     - pass: worst load slew 0.285 ns at SS (limit 0.32 ns)
     - pass (``--only``)
   * - clocks
     - pass: clock pins at most 53.4 ps at TT (limit 60 ps); port registers
       within 16.0, 14.5 and 14.1 ps of their mean at SS, TT and FF
     - not finished (``--only``); the project's clock report on the
       routed top puts the 669 port registers within +15.6 and -21.3 ps of
       their mean late arrival
   * - levels, record
     - not applicable; 17 figures written to the record
     - not run

The slice's mutant run kept a survivor in the walk's new read issue
(``rd_idx_q[3]`` stuck at 0 in ``rd_idx_q < srt_count``, in
``next_issue``). It lets reads past the bucket's end issue, which the walk
then discards; the only effect at the ports would be on timing of the bank
shared with the second read, and no run of the bench tells it apart. It
stands as a known weakness of the bench, not as a design change. A second
survivor, in the chain's turn logic (``slc_chain.sv``), is older.

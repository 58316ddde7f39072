First mutant runs
=================

Sign-off's mutant check was run at both levels with the nine-run bench, on
the RTL of commit ca0ad52 (before the later sort, moments and node FP
reworks) with its design file lists completed, with 4 cores, at seed 1 and
on a second draw (seed 2).

.. list-table::
   :header-rows: 1

   * - level, draw
     - caught (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - top, seed 1, before
     - 27 of 30
     - 19 of 20
     - 865 s
   * - top, seed 1, after
     - 27 of 30
     - 19 of 20
     - 904 s
   * - slice, seed 1, before
     - 28 of 30
     - 19 of 20
     - 415 s
   * - slice, seed 1, after
     - 29 of 30
     - 19 of 20
     - 401 s
   * - slice, seed 2
     - 26 of 30
     - 19 of 20
     - 539 s
   * - top, seed 2
     - 26 of 30
     - 17 of 20
     - 848 s

Between the two seed-1 runs the bench's particle IDs were changed from
consecutive numbers, which left bits 17 to 31 of the ID field at 0, to
``next_id * 0x9E3779B1``, which reaches every bit. The slice survivor on
``out_q[96]`` (ID bit 17 stuck at 0) is now caught by the level run.

The survivors and the reason the specification gives no stimulus that shows
them are listed in the testbench README. Two seed-2 survivors are not
explained: the slice's ``turn_count`` bit 3 in the chain stage, which needs
eight or more upstream buckets ahead of a slice's own (the runs reach six),
and the top's ``in_key_ok_q`` in the moments unit, which was not analysed.
Reachability was judged from probes in a scratch build and from reading the
RTL, not proved.

Since this run, make ci runs the mutant check at both levels.

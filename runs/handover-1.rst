Handover-1: node port handover and the first bucket after a reset
==================================================================

Two misses were fixed in the RTL: the node port idled up to three cycles at
a handover to the next lower slice, and the first bucket after a core reset
went to a centre slice when it was offered at once. Both fixes were run in
the bench and the unit testbenches and synthesized. Nothing was placed or
routed, and sign-off's mutants and coverage were not run on them.

Node port handover
------------------

A probe of slice signals on seed 1 showed the cause. Slice 5 waits with
bucket 2 while slice 6 sends bucket 1. Its walk stopped at its third record,
once two records had filled its particle chain stage, and no event had
reached its moments unit, because the first particle's leaf is only known
once key 8 has been compared. The walk moved on in cycle 8,384, the first
event followed 11 cycles later and the first node-sum record 14 cycles
later, one cycle after bucket 1's last node had passed slice 7.

.. code-block:: text

   8384 s5 step 1 acc 1 rej 0 stepq 2 flush 0
   8395 s5 ev_take lvl 6 close 6 last 0
   8397 s7 dn_node fire last 1
   8398 s5 node_valid rdy 1 last 0
   handover on the node port, bucket 1 in slice 6 to bucket 2 in slice 5: 3 idle cycles

The walk (commit 0453490) now steps on keys alone while its particle stage
is full at a bucket's start, up to record 16 or until its event queue is
full, then reads again from the first record not sent and sends the
records it stepped over without further steps. The flush stops short of
the last event while records are owed, so B is held until every record has
gone. On the same seed the walk of slice 5 reached record 14 within 20
cycles of its start, and its first node-sum record waited in its node
chain stage from cycle 1,954.

.. code-block:: text

   1944 s5 step 1 acc 0 rej 0 stepq 2 partq 2 behind 0 lead 0 flush 0
   1951 s5 ev_take lvl 6 close 6 last 0
   1954 s5 node_valid rdy 1 last 0
   1956 s5 step 0 acc 0 rej 1 stepq 14 partq 2 behind 12 lead 1 flush 0

The bench's handover run (``make handover-node``, both ports held to their
bounds) passes on seeds 1 to 8. Over seeds 1 to 4 the node port idles at
most one cycle at every handover down and none at the wrap, against up to
three before. The particle port's figures did not change. Sign-off's bench
now runs the handover on both ports.

First bucket after a core reset
-------------------------------

``tb_top +test=order`` failed with ``slices '{'h4, 'h3} after a core reset,
offered at once``. The dispatch picks among slices whose ``ld_free`` has
come back to the centre, and after a reset the centre slices' flags come
back up to three cycles before those of slices 0 and 7, while ``in_ready``
rises as soon as any slice is free. The test's expectation matches the
interface specification, so the dispatch was changed (commit 3553505): a
slice counts as free after a core reset until its ``ld_free`` first comes
back, and a claim on it holds until then. The first record is now accepted
10 cycles after the reset ends, against 13, and the bench allows 14.

Figures
-------

Bench runs are sign-off's (``signoff run signoff/otb_top.toml --only bench
-j 4`` and the same for the slice); both pass all their runs. Synthesis is
``make synth-slice`` and ``make synth-top`` at 4 threads, flops from
scripts/flop_census.py on the synthesized slice.

.. list-table::
   :header-rows: 1

   * - figure
     - before (ba31bd9)
     - after
   * - ``handover_node_idle`` (seeds 1 to 4)
     - 3
     - 1
   * - ``handover_part_idle`` (seeds 1 to 4)
     - 3 at the wrap, 1 elsewhere
     - 3 at the wrap, 1 elsewhere
   * - ``bucket_cycles``, ``sustained_ppkc``, ``out_ppkc``
     - 7,006, 1,000, 995
     - 7,006, 1,000, 995
   * - ``conflict_bucket_cycles``, ``bist_cycles``
     - 7,317, 2,700
     - 7,317, 2,700
   * - slice flops
     - 11,393 (walk 778)
     - 11,410 (walk 795)
   * - slice cells
     - 75,111
     - 76,729
   * - slice worst slack, ideal clock
     - -216.6 ps
     - -239.8 ps
   * - slice estimate of the layout
     - -132 ps
     - -117 ps
   * - walk, worst path to or from its registers (a second synthesis run
       with the same inputs)
     - -97.6 ps
     - -96.7 ps
   * - top flops (without slices)
     - 14,099
     - 14,107
   * - top cells (without slices)
     - 88,337
     - 90,089
   * - top worst slack, ideal clock
     - -138.0 ps
     - -151.2 ps
   * - top estimate of the layout
     - +1 ps
     - +6 ps

The slice's worst paths stay in the moments unit's second-moment sums,
which the change does not touch, and the walk's own worst path is as
before. Synthesis mapped the adders differently (393 fewer full-adder cells,
about 1,080 more XOR, XNOR and majority cells, 546 more small inverters).
The extra cells cannot be assigned to units in the flat netlist, and the
ideal-clock slack got worse by 23 ps while the estimate of the layout got
better by 15 ps. The top shows the same pattern (321 fewer full-adder
cells, about 800 more XOR, XNOR and majority cells) for 8 flops and a few
gates of its own change. The dispatch's own paths keep a positive slack
(+16.3 ps from its registers, +18.6 ps before).

Checks
------

The walk's new and changed assertions were each seen to fail in the
handover run on a temporary change of the RTL: ``behind_q`` never counted
down (``a_behind``), the lead kept on after its last key step
(``a_lead_match``), ``last_q`` set from the key step (``a_last_exact``,
and the bench's last flag), and the match compared with the key step in
place of the next record to send (``a_match_ahead``). Without the flush
limit, ``a_match_ahead`` fired and the run stopped on the watchdog with
records owed. Over the bench runs, the lead ended at a small bucket's end,
on a full event queue and on a stage that became ready, and flush steps
ran while records were owed.

``tb_top`` passes every scenario with 8 and with 4 slices. ``tb_emit``
still fails its downstream handover check (3 idle particle cycles against
its bound of 1), as before the change. The interface specification allows 3
there, at the wrap. ``tb_sort`` with the real emit side passes.

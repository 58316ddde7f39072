Second synthesis
================

Both levels were synthesized from commit 3c695a9 at the slow corner with the
functional-mode constraints, the slice on its own and the top with the slice
as a black box. The counts come from scripts/count_cells.py, the timing from
the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - part
     - synth-1
     - synth-2
     - plan
   * - slice cells
     - 82,469
     - 84,231
     - 36,000
   * - slice flops
     - 15,845
     - 12,818
     - 10,800
   * - slice estimate
     - -519 ps
     - -216 ps
     - 0
   * - slice SLVT share
     - 10.2%
     - 16.2%
     - at most 25%
   * - top cells (without slices)
     - 95,464
     - 93,085
     - 25,000
   * - top flops
     - 10,922
     - 16,071 (266 clock gates)
     - 7,000
   * - top estimate
     - -4,713 ps
     - -4 ps
     - 0
   * - top SLVT share
     - 16.6%
     - 18.7%
     - at most 25%
   * - block with eight slices
     - about 752,000
     - about 767,000
     - about 310,000

The sort engine now counts the next pass's start pointers during each pass,
the emit side folds one close a cycle with its innermost level in flops, and
the node FP unit takes its exact re-centring in six products and is clocked
through 266 clock gates, so the per-flop enable muxes are gone there. The
slice is still limited by the moments unit (the worst path runs from the
moment levels into the walk's slot registers).

The top's synthesized cell count is over sign-off's size bar for the level
(1.5 times the 60,000 of its limits file, 90,000). The node FP unit alone is
about 82,000 cells against the plan's 18,000, because it keeps one node a
cycle with exact integer products of up to 21 by 48 bits. A version with a
copy of every operand per product (93,700 to 94,400 cells) placed far worse
(see place-2) and was taken back.

``SLICES`` stays at 8. With these counts four slices (about 430,000 cells)
would come nearest 310,000, but the 80 macros, the BIST of 80 macros and the
one particle a cycle of the specification all need eight, and the locked goal
sustained_ppkc of 995 cannot be reached with four slices (about 585).

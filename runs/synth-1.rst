First synthesis
===============

Both levels were synthesized at the slow corner with the functional-mode
constraints, the slice on its own and the top with the slice as a black box.
The counts were read from the netlists by scripts/count_cells.py.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flops
     - plan (cells, flops)
   * - slice
     - 82,469
     - 15,845
     - 36,000, 10,800
   * - slice: moments unit alone
     - about 44,000
     - 5,977
     - part of 14,000, 4,300
   * - top (without slices)
     - 95,464
     - 10,922
     - 25,000, 7,000
   * - top: node FP unit
     - about 85,000
     - 9,145
     - 18,000, 3,500
   * - block with eight slices
     - about 752,000
     - about 137,700
     - 310,000, 93,000

The SLVT share was 10.2% in the slice and 16.6% at the top, against 25%.

Two units explain most of the excess. The moments unit uses separate shift
and add trees for every fold term and a leaf queue of wide entries. The node
FP unit carries exact integer products of up to 22 by 48 bits for the
re-centring on the first particle (review case S1), a correctly rounded
reciprocal and three dependent FP32 steps at one node a cycle.

Timing at synthesis:

.. code-block:: text

   slice  core_clk  misses by 519 ps  u_emit.u_moments x_offset_q -> y_second_q
   top    core_clk  misses by 4,713 ps  (APB clock mux written as an assign)

The top's miss came from the APB clock mux, which synthesis mapped to an
OA222 with a clk | pclk term, so case analysis on ``test_mode`` did not stop
the core clock at the APB registers. The mux is now built from an inverter
and an AO22 cell. A scratch run with that change gave -505 ps (node FP unit)
and -197 ps on the APB clock (the combinational read path).

``SLICES`` stays at 8 for now. With these counts 4 slices would come nearest
310,000 cells (about 420,000), but the two units above are being reworked, and
the counts that set ``SLICES`` are taken after that work.

First placement
===============

Both levels were taken through floorplan, power grid, scan swap and
stitching, global and detailed placement with the first netlists, and a
global route was run on the placed databases as a probe.

Slice
-----

.. image:: otb_slice_place.png

The die is 190.08 by 180.9 um. Global routing of the first placement with the
macro rows abutted needed 2,094 of 2,337 free M6 tracks over the bank
columns (90%), and overflowed by 50,669 on M6 and 105,934 in all, so the
chain wires do not fit on M6 beside the slice's own routes (review R11). With
a 10.8 um channel between the macro rows the M6 demand fell to 73% and the
overflow to 13,340 on M6 and 22,532 in all. The channel stays, and the strip
grows to about 210 um.

.. code-block:: text

   utilization 71.0% of the area left by the macros (target 63%), cells 13947 um2
   collar flops: farthest 15.51 um from their macro pin
   scan chains: 4 stitched, lengths 3961 3961 3961 3962, 15845 of 15845 own flops
   worst slack max -381.8   tns max -777546.3   worst slack min -6.3

The worst paths are logic depth in the moments unit (1,751 endpoints), the
read-issue decision into the pass controller (-353 ps), and the chain ready
and valid inputs that drive about 800 stage enables (-320 to -332 ps).
Utilization and chain lengths follow from the netlist size and are listed as
open in signoff/pending.

Top
---

.. image:: otb_top_place.png

The die is 1,613.52 by 210.6 um with 8.64 um channels. Core clock WNS was
-1,873 ps in the node FP unit, which is spread along the thin south band, and
the global route overflowed by 319,022, worst where the last slices' south
ports enter the south band. The 32 chains hold 3,962 to 4,656 flops.

Not run: clock tree, detailed routing, sign-off.

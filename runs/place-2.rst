Second placement
================

.. image:: otb_slice_place.png

Both levels were placed from the synth-2 netlists (commit 3c695a9) with 8
threads: floorplan, power grid, scan swap and stitching, timing-driven global
placement, repair and detailed placement. Timing is at SS on placement
parasitics with ideal clocks, 22 ps uncertainty and 5% derates; the global
route is a probe at a 25% layer adjustment.

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - failing registers
     - overflow
     - utilization
   * - slice, place-1
     - -381.8 ps
     - -777.5 ns
     - not counted
     - 22,532
     - 71.0%
   * - slice, place-2
     - -200.3 ps
     - -307.3 ns
     - not counted
     - 22,481
     - 68.3%
   * - top, place-1
     - -1,873 ps
     - not recorded
     - not counted
     - 319,022
     - n/a
   * - top, place-2
     - -307.8 ps
     - -81.3 ns
     - 160
     - 16,381
     - 15.9% of the bands

.. code-block:: text

   otb_slice  utilization 68.3% of the area left by the macros (target 63%)
              collar flops: farthest 15.43 um from their macro pin
              scan chains: 4 stitched, lengths 3204 3205 3204 3205
   otb_top    scan chains: 32 stitched, lengths 3205 to 4852, 16071 of 16071 own flops
              worst: u_node_fp.moment_pair_s2[0] <- moment_carry_s1[0]  -307.8
                     (logic 470, buffers 216, wire 207 ps, 283 um apart)

What changed the result:

- Top south band. In a 17.28 um band the placer spread the node FP unit over
  1,000 um and stages ended up 600 um apart (WNS -2,014 ps, overflow 573,038).
  At 43.2 um it takes about 400 um (WNS -589 ps, overflow 20,253).
- Scan paths. scan_en is held at 0 outside shift, and the chains run up to
  1,500 um between the west-edge ports and the slices, so in func and mbist
  the top's constraints bound the paths into scan inputs and to the scan
  outputs by the 10 ns shift period (the bench asserts that scan_en and
  test_mode stay low). place-2 ran with these paths cut by a false path,
  which left the chains' clock crossings without a bound and failed the
  early run's constrained check; the bound replaced it (commit 532159e). The
  stitcher rereads the constraints once the chains exist.
- Local control copies. One advance flop in the FP unit drove about 9,500
  enable muxes over 650 um, and one skid flop in the merge drove 659 selects
  (-700 to -2,000 ps). The FP unit now runs on clock gates with enable copies
  of at most 8 loads, and the merge keeps a copy per 60 bits.
- Reset and free-flag pipelines. Their stages gathered at the slices and the
  first hop ran 800 to 1,100 um. A placement hook now spreads them along the
  north band and holds them.
- Slice chain budgets. The chain register sits at the east pins, so the
  up_* side gets 528.7 ps inside the slice and the dn_* side 168.7 ps.

A version of the FP unit with operand copies per product (commit 0bddcc1)
placed at -2,813 ps on the same floorplan, repeatably at 4 and 8 threads:
the reciprocal's digit logic was scattered behind 1,800 um of slew buffers.
It was taken back (commit 3c695a9) until the cause is found.

.. image:: otb_top_place_centre.png

The middle of the top (slices 3 and 4 and the 8.64 um channel between them),
with the node FP unit and the merge in the 43.2 um south band.

Open: the slice misses by 200 ps in the moments unit, the chain ready and
data ports and the sort pointer stage; the top misses by 308 ps in the FP
unit's stage 2 and on paths through the slices' exit and chain pins, which
follow the slice's own timing. Slice utilization (68.3%) and all chain
lengths are over their targets; both follow from the flop and cell counts.
Not run: clock tree, routing, sign-off beyond the early runs.

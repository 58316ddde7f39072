Third routing
=============

.. image:: otb_slice_route.png

This run takes the slice's moments unit with shorter logic in its
multiply-accumulate and fold (RTL of commit 75f6f80), and a flow that keeps
hold buffers out of placement repair and keeps a synchronizer's two stages
together on a scan chain. Both levels ran from synthesis to GDS on 8
threads. Timing is at SS on the flow's extraction unless a line says
otherwise.

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS / TNS
     - routed WNS / TNS
     - hold
     - router violations
     - global-route overflow
   * - slice
     - -23.7 ps / -1.6 ns (route-2: -43.0 ps / -5.7 ns)
     - -65.4 ps / -35.5 ns (route-2: -89.5 ps / -102.4 ns)
     - +7.4 ps
     - 0
     - 270 tracks (route-2: 3,108)
   * - top
     - +12.8 ps / 0 (route-2: +14.9 ps)
     - -112.8 ps / -26.7 ns (route-2: -134.6 ps / -51.0 ns)
     - +9.7 ps
     - 0
     - 20 tracks

.. code-block:: text

   otb_slice  6_final on extracted parasitics, SS
              dn_part_data[46] (output)                          -65.4
              u_emit.u_moments.in_second_q[5][52]                -64.6
              u_emit.u_stack_lo.mem_wdata[45]                    -61.5
              u_emit.u_walk.info_q[0][5]                         -56.3
              chain inputs up_node_data +26.0, up_part_data +54.7; outputs
              dn_node_data -54.8, dn_part_data -65.4, ex_node_data -50.3
              utilization 62.4%, SLVT 23.6%, collar flops within 15.5 um,
              4 chains of 3,199 to 3,200 flops (scripts/check_floorplan.tcl)
   otb_top    6_final on extracted parasitics (slices by their routed views), SS
              u_merge.fp_data[538]                               -112.8
              u_dispatch.ld_data[62]                             -104.3 (in_data behind hold buffers)
              tree latency 337 to 679 ps; 32 chains of 3,200 to 5,041 flops
   flat       scripts/flat_timing.tcl: func SS setup -258.9, hold -99.1;
              func FF setup +18.0, hold -94.8; shift hold -75.5 (SS), -87.3 (FF)

What changed the result:

- Moments unit. Stage W now forms the first moments from the mass's Booth
  digits (nine rows), stage M takes the bank addend as the last row of its
  carry-save tree, and the fold takes its cross terms in the last carry-save
  rows with the corner shift in steps of two bits. Placed, the unit's worst
  path went from -43.0 to about -24 ps and the slice's TNS from -5.7 to
  -1.6 ns; the flop count fell by 22 (12,799). The level-indexed flags are
  read through a 32-entry view, so no read of the RTL runs past an array
  (signoff-2's rtl finding).
- Hold buffers in placement. Placement repair had been free to use the
  HB1xp67 delay cells, and its area recovery turned 1,034 of the slice's
  1,555 output port buffers into them, 303 on the node chain's outputs and
  628 on the south-edge node outputs. With the HB cells barred until the
  tree, the routed slice has 79 of them on outputs, put there by hold
  repair.

Tried and dropped, each on the slice before the moments change:

.. list-table::
   :header-rows: 1

   * - trial
     - placed
     - routed
     - why dropped
   * - hold buffers barred in placement repair (kept)
     - -47.5 ps / -11.2 ns
     - -92.8 ps / -115.3 ns
     - kept for the port buffers; the top placed on this slice read -65.7 ps
       at the chain pins and routed -173.5 ps
   * - port buffers not resized at all
     - -94.5 ps / -14.0 ns
     - not routed
     - repair lost 50 ps elsewhere
   * - chain output registers held beside their port buffers
     - -44.7 ps / -4.6 ns
     - -146.8 ps / -168.9 ns
     - the east-edge outputs gained (-88.9 to -64.0 ps) but the south-edge
       copies of the same registers fell to -146.8 ps and the upstream
       inputs to -119.8 ps

Placement repair results move by tens of picoseconds with small changes of
their input, so each figure above is one run, not a trend. The chain
registers drive both the east-edge and the south-edge copies of the
downstream ports, which is what the last trial ran into.

The scan shift of all 32 chains and BIST over APB (2,620 cycles) pass on
both routed netlists (make netsim), and both routed netlists are proved
equal to the RTL (make equiv). Not run here: sign-off (see signoff-3).

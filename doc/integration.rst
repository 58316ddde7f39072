Flatbill-OTB integration notes
==============================

Flatbill-OTB is a hard block of 1,745.28 by 218.16 um that sits in a strip
of the chip between the particle memory controller to the north and the
force-evaluation array to the south. Particles enter on the north edge near
the centre, sorted particles and node records leave on the south edge at
the east end, and APB, resets and test enter on the west edge. The east
edge has no pins. The block runs on one core clock (``clk``, 1.35 GHz) and
one APB clock (``pclk``, 100 MHz), has one supply pair on M9, and uses M1
to M9 over its whole area.

What is seen at the ports and registers is specified in the interface
specification, and the structure in the plan. The BIST register map is in
``doc/bist_registers.rst``, the scan chains in ``doc/scan_chains.rst`` and
the slice budgets in ``doc/slice_budgets.rst``. The measured timing below
comes from route-9, the routed layouts of slice run s10d and top run t11a
built by the layout flow of commit 1f1b710, through ``make clock-report``,
``make slice-ports`` and ``make flat-timing``, and from sign-off's runs on
them (signoff-8 for the slice, signoff-9 for the top). The outline, pin and
grid figures were read back from route-4, the routed databases of commit
6bde142, and were not read again on route-6 to route-9, whose floorplan and
pins are those of route-4.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 0 0 to 1,745.28 218.16 um (8.0:1, 380,750 um2)
   * - core (rows)
     - 0.54 0.54 to 1,744.74 217.62 um
   * - orientation
     - built and checked in R0 only, north edge to the north
   * - slices
     - eight of 190.08 by 197.1 um at x = 30.24 + 198.72 s, y = 8.64 um
   * - east end (merge, node unit, output ports)
     - from x = 1,611.36 um to the east edge
   * - west end (APB, BIST, reset synchronizers, scan ports)
     - x below 30.24 um

These values come from ``flow/otb_top/config.mk`` (``DIE_AREA``,
``CORE_AREA``, ``TOP_SLICE_*``) and were read back from route-4's routed
DEF. Route-6's hand-off check reads the same die and slice sizes.

Pins
----

Every signal pin lies on the die edge, on a free routing track between the
supply straps of its layer (``flow/pins.tcl``). The pins of one side are
sorted by name and bit and spread evenly over the free tracks of the side's
span (``PIN_SPANS``), so their spacing varies by a track or two. North and
south pins are 0.024 by 0.084 um on M5, west pins 0.070 by 0.032 um on M6.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - ports, in order along the edge
     - span along the edge (pin centres)
   * - north
     - M5
     - ``clk``, ``in_data[0]`` to ``in_data[127]``, ``in_last``,
       ``in_ready``, ``in_valid``, mostly 0.432 um apart
     - x = 790.236 to 851.772 um
   * - south
     - M5
     - ``out_node_data[0]`` to ``[511]``, ``out_node_last``,
       ``out_node_ready``, ``out_node_valid``, ``out_part_data[0]`` to
       ``[127]``, ``out_part_last``, ``out_part_ready``, ``out_part_valid``,
       0.144 to 0.192 um apart
     - x = 1,616.076 to 1,739.532 um
   * - west
     - M6
     - ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``,
       ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``, from south to north, mostly 1.024 um
       apart
     - y = 18.448 to 194.512 um

A few positions, for orientation: ``clk`` is at x = 790.236 um on the north
edge, ``pclk`` at y = 113.808 um and ``rst_n`` at y = 116.688 um on the west
edge, ``apb_paddr[0]`` at y = 18.448 um and ``test_mode`` at y = 194.512 um.
The routed DEF (``build/pnr/otb_top/results/asap7/otb_top/base/6_final.def``)
holds every pin.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps. The chip's grid must connect to every one of them. Sign-off's IR
analysis feeds each net over its block pins on their highest layer
(``signoff/otb_top.toml`` names no other sources), so the measured drop
assumes a supply at every M9 strap along its whole length, which stands for
a bump array over the whole block.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - straps
     - width, pitch
     - position
   * - M9 (pins, vertical)
     - ``VDD``
     - 35, full height (y = 0.531 to 217.629 um)
     - 1.6 um, 49.68 um
     - centres at x = 26.42 + 49.68 k um, k = 0 to 34
   * - M9 (pins, vertical)
     - ``VSS``
     - 35, full height
     - 1.6 um, 49.68 um
     - centres at x = 23.82 + 49.68 k um
   * - M8 (horizontal)
     - ``VDD``
     - 27, x = 3.454 to 1,740.638 um
     - 2.0 um, 8.0 um
     - centres at y = 6.54 + 8 k um, k = 0 to 26
   * - M8 (horizontal)
     - ``VSS``
     - 27
     - 2.0 um, 8.0 um
     - centres at y = 3.54 + 8 k um

Below M8, the grid has M7 pairs on a pitch of 8.64 um, M5 and M6 straps on
5.4 um and M1 and M2 follow-pins (``flow/otb_top/pdn.tcl``). The M7 and M9
pairs are phased so that one of each straddles the centre line of every
slice, where the slice's own M6 supply straps take their current. The IR
limit of 3% is split into 2% at the top and 1% inside a slice. Sign-off
read 1.06% (``VDD``) and 1.21% (``VSS``) at the top (signoff-9, on route-9)
and 0.86% and 0.58% in the slice (signoff-8, on route-8's slice, which
route-9 keeps). Any drop in the
chip's grid up to the M9 straps comes on top of these.

Clocks
------

``clk`` enters at the north edge (x = 790.236 um). The top builds one tree
from it to the top's registers and to the clock pin of every slice, and
each slice has its own tree behind its pin. The tree builder sets each
slice's pin early by the slice's insertion delay, and after the tree is
built every slice pin more than 10 ps earlier than the latest gets clock
buffers in front of it (``CTS_BLOCK_SKEW``). On route-9, ``make
clock-report CLOCK_STAGE=6_final`` read the eight slice pins within 19.9 ps
of one another late at SS, on wires estimated from the placement.
``pclk`` enters on the west edge and clocks only the APB register file and
the APB side of its synchronizers, through a clock mux that selects ``clk``
in scan test.

The chip's clock tree sees the block as one sink per clock pin with the
insertion delays below, from the pin to the register clock pins, measured
flat on route-9 with extracted wires (``make slice-ports``,
the lines ``INSERTION``). Early values carry the 0.95 derate and late
values the 1.05 derate of the constraints.

.. list-table:: Clock insertion delay, ps
   :header-rows: 1

   * - clock, sinks
     - registers
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``clk``, top registers
     - 13,901
     - 495.7 to 564.4 (mean 542.2)
     - 564.1 to 650.3 (mean 622.6)
     - 353.3 to 404.7 (mean 383.5)
     - 400.6 to 462.3 (mean 438.3)
   * - ``clk``, slice registers
     - 92,328
     - 645.7 to 697.0 (mean 669.6)
     - 735.6 to 794.7 (mean 764.3)
     - 451.9 to 503.1 (mean 473.3)
     - 513.3 to 571.8 (mean 538.0)
   * - ``clk``, SRAM clock pins
     - 80
     - 660.7 to 694.1
     - 749.2 to 788.2
     - 457.6 to 497.2
     - 517.8 to 563.4
   * - ``pclk``, APB registers
     - 206
     - 317.9 to 365.8 (mean 343.1)
     - 362.0 to 417.9 (mean 394.0)
     - 224.7 to 265.9 (mean 248.8)
     - 254.8 to 302.7 (mean 284.1)

The port budgets below count from the mean clock arrival at the top's own
registers, so the chip must balance its tree to ``clk`` against that mean
(582.4 ps at SS and 410.9 ps at FF on route-9, each the mean of early and
late). Sign-off's clocks check holds the 791 registers on port paths within
37.0 ps of their mean at every corner; on route-9 they lie within 28.8, 29.9
and 32.0 ps at SS, TT and FF (signoff-9). Note that the slices' registers
arrive about 140 ps after the top's mean at SS and about 90 ps after it at
FF on route-9: the clock report puts the slice pins 526.0 to 545.9 ps late
at SS, on wires estimated from the placement. Flat timing and sign-off meet
every path between the levels all the same; ``doc/slice_budgets.rst``
shows, for route-9, what the lateness does to the slice ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum assertion
     - notes
   * - ``rst_n``
     - core
     - 64 ``clk`` and 6 ``pclk`` cycles, whichever is longer (60 ns at
       the nominal clocks)
     - two-stage synchronizer and a pipeline of six stages to every slice
       and unit, eight cycles in all
   * - ``presetn``
     - APB
     - 16 ``pclk`` cycles (160 ns)
     - two-stage synchronizer in the APB clock

Both resets are active low and may be asserted and released at any time,
alone or together, but both clocks must run while either is asserted. The
reset inputs are not timed against a clock. Their wire to the first
synchronizer stage is bounded by one core period after the mean clock
arrival (10 ns in shift), and they have no hold requirement.

Modes
-----

The block has three timed modes, each with its own constraints file
(``constraints/otb_top_MODE.sdc``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - how to enter
   * - ``func``
     - 0
     - 0
     - ``clk`` 740.7 ps, ``pclk`` 10 ns, asynchronous
     - release both resets after their minimum lengths
   * - ``mbist``
     - 0
     - 0
     - as in ``func``
     - from ``func``, write 1 to ``BIST_CTRL`` and poll ``BIST_STATUS``
       (``doc/bist_registers.rst``); the block leaves the mode by itself
   * - ``shift``
     - 1
     - 1
     - ``clk`` is the shift clock, 10 ns; the APB domain runs on ``clk``
       and ``pclk`` is not used
     - stop ``clk`` and ``pclk``, set ``test_mode`` to 1, then raise
       ``scan_en`` and shift on ``clk``

``test_mode`` selects the APB clock through a mux of two kit cells that
has no glitch protection, so it must only change while both clocks are
stopped. In test mode every macro is bypassed: each collar's capture flop
takes the macro's input word instead of its read data. ``scan_en`` is also
the test enable of every clock gate. The scan testbench on the routed
netlists shifted every chain with both resets held low.

Capture (``test_mode`` 1, ``scan_en`` 0) is not a timed mode. Its paths are
the functional ones, which ``func`` times at 740.7 ps, but in test mode the
APB registers and the core registers share ``clk``, and the hold of the
paths between them, which are false paths in ``func``, has not been
checked.

Port budgets
------------

Each budget is the share of the clock period that the chip may spend
outside the block, counted from the mean clock arrival at the top's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF. The clock uncertainty is 22 ps for setup and 8 ps for
hold, and the timing derates are 5% (10% for the SRAM macros).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max, ps
     - min, ps
   * - ``in_valid``, ``in_data``, ``in_last`` (input delay)
     - ``core_clk``
     - 300
     - 0
   * - ``in_ready`` (output delay)
     - ``core_clk``
     - 370
     - 0
   * - ``out_node_ready``, ``out_part_ready`` (input delay)
     - ``core_clk``
     - 300
     - 0
   * - ``out_node_*``, ``out_part_*`` valid, data and last (output delay)
     - ``core_clk``
     - 335
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` (input delay)
     - ``apb_clk``
     - 5,000
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (output delay)
     - ``apb_clk``
     - 5,000
     - 0
   * - ``scan_in`` (input delay), ``scan_out`` (output delay)
     - ``core_clk``
     - 296.28 (40%)
     - 0
   * - ``rst_n``, ``presetn``
     - none
     - wire bound of one core period after the mean clock arrival
     - no hold check
   * - every port, in ``shift``
     - ``scan_clk``
     - 4,000 (40% of 10 ns)
     - 0

These are the ``func`` and ``mbist`` budgets, which are the same.
``test_mode`` and ``scan_en`` are static in every mode. In ``func`` the
scan paths, which run up to 1,500 um between the west edge and the slices,
are bounded only by the 10 ns shift period.

Neighbours
----------

The block assumes the following of its neighbours.

North, the particle memory controller:

* It drives ``in_valid``, ``in_data`` and ``in_last`` from flops in step
  with the block's clock, so that they reach the pins at most 300 ps after
  the mean clock arrival of the block's registers and do not change before
  it.
* It takes ``in_ready`` with at most 370 ps of its own (wire and setup).
  ``in_ready`` comes from a flop inside the block.
* It follows the valid and ready handshake and the bucket framing of the
  interface specification (section Particle input). ``in_ready`` stays
  high within a bucket, so a source that offers one record a cycle is
  never stalled in mid-bucket.
* Its wires reach the north pins between x = 790 and 852 um, near the
  centre of the edge.

South, the force-evaluation array:

* It takes ``out_*_valid``, ``out_*_data`` and ``out_*_last`` with at most
  335 ps of its own. All of them come from flops (the ports' skid
  buffers).
* It drives ``out_node_ready`` and ``out_part_ready`` so that they arrive at
  most 300 ps after the mean clock arrival. Both go only into flops.
* Neither sink waits for the other port before it raises its own ready, as
  the interface specification requires (section Ordering and flow
  control). A sink that does can stop the block for good.
* Its wires reach the south pins between x = 1,616 and 1,740 um, under the
  east end.

Every minimum delay is 0, so the neighbours must hold their outputs until
the mean clock arrival of the block's registers, and the block's outputs
may change from that point on.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layers
     - use in the block
   * - M1 to M7
     - signal routing (``MIN_ROUTING_LAYER`` M2, ``MAX_ROUTING_LAYER``
       M7; clock wires from M4, ``MIN_CLK_ROUTING_LAYER``); the slices
       route signals on M1 to M6 only
   * - M8, M9
     - power grid only
   * - M5, M6
     - signal pins on the north and south (M5) and west (M6) edges

No layer is left free over the block: M1 to M7 carry its signals and M8
and M9 its grid, so chip-level wires must go around it. The top's LEF view,
written by ``make pnr-otb_top-abstract`` (``flow/abstract.tcl``,
``write_abstract_lef -bloat_occupied_layers``), blocks every layer that the
block uses over the whole outline. ``make handoff`` wrote the top's LEF
from route-9 with the same script, and its check found obstructions on 15
layers.

Inside the block, the channels between slices (8.64 um) hold no rows and
carry the chain wires between neighbouring slices unbuffered, and standard
cells keep 4.5 um across and 1.0 um up and down from every slice
(``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``). The core stands 0.54 um
inside the die on every side. Abutment of other blocks to the die edge has
not been checked.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file or target
     - route-9
   * - layout of the block with the slices merged
     - ``build/pnr/otb_top/results/asap7/otb_top/base/6_final.gds``
       (``make pnr-otb_top-gds``)
     - built
   * - netlists
     - ``6_final.v`` of ``otb_top`` and of ``otb_slice``
     - built
   * - extracted parasitics
     - ``6_final.spef`` of each level
     - built
   * - constraints
     - ``constraints/otb_top_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - in the repository
   * - slice LEF and Liberty (slow, fast, typical)
     - ``build/pnr/otb_slice/abstract/`` (``make pnr-otb_slice-abstract``)
     - built in ``build/handoff/otb_slice/`` by ``make handoff``
   * - top LEF and Liberty
     - ``make pnr-otb_top-abstract``
     - built in ``build/handoff/otb_top/`` by ``make handoff``

Status
------

Both levels are signed off: the slice's whole sign-off run on route-8 ends
in SIGNOFF PASS (signoff-8), with setup +3.6 ps at SS and hold +7.7 ps at
FF, and the top's on route-9 (signoff-9), with setup +1.0 ps at SS and hold
+7.4 ps at FF. Flat timing on route-9 passes in every mode at SS and FF,
with setup +0.4 ps and hold at least +7.6 ps. The top misses the scan-chain
limit: its chains hold 3,325 to 3,341 flops against 3,000. The README's
status table lists every open item.

Handoff-1: hand-off views of route-4 and their timing models
============================================================

We wrote the hand-off views of both levels from the route-4 databases (final
run i10, commit 6bde142) with ``make handoff PNR_THREADS=4``, with
``PNR_BUILD`` at a copy of that build. From an empty ``build/handoff`` it
took two minutes for twelve sessions of the layout tool, the copies and the
check, and a second write of the top's views gave the same files. The view
check passed on every view:

.. code-block:: text

   ok   otb_top    gds          top cell otb_top, 1745.28 by 218.16 um, 8 x otb_slice as in otb_slice.gds, fakeram_256x128, fakeram7_64x256 empty
   ok   otb_top    lef          MACRO otb_top 1745.28 by 218.16 um, 928 signal pins as in the RTL, supplies VDD VSS, OBS on 15 layers
   ok   otb_top    lib corners  worst clock-to-output slow 1469.7, typical 1030.4, fast 784.7 ps
   ok   otb_top    verilog      module otb_top, ports as in the RTL, 14099 scan flops
   ok   otb_top    sdc shift    clocks scan_clk on clk, 1854 port delays
   hand-off views: all present

The slice's LEF and its three Liberty views came out byte for byte equal to
the ones that the layout flow wrote for the top (``build/pnr/otb_slice/abstract``),
so reading the constraints directly in flow/abstract.tcl, in place of the
flow's copy that sources them, changed nothing.

The check was seen to fail on a hand-off folder of links to these views in
which the slice's fast Liberty view was removed, the slice's BIST
constraints lost their case analysis on ``bist_en``, the top's LEF had one
pin renamed (``scan_out[31]``) and the slice's GDS had one shape removed
(``make handoff-check HANDOFF_DIR=...``):

.. code-block:: text

   MISS otb_slice  lib fast     otb_slice_fast.lib missing
   MISS otb_slice  sdc mbist    bist_en held at 1 on 0 pins in mbist
   MISS otb_top    gds          otb_slice in the merged GDS differs from otb_slice.gds
   MISS otb_top    lef          LEF pins: 1 RTL ports missing, first ['scan_out[31]']
   hand-off views: 4 missed
   make: *** [flow/handoff.mk:106: handoff-check] Error 1

With the macro renamed to ``otb_top_old`` it reported ``MACRO ['otb_top_old'],
not otb_top``.

Timing models against the routed levels
---------------------------------------

``make handoff-timing`` times the top three ways at each corner, in a session
of its own with one corner loaded: the Liberty view alone in a wrapper, the
same with the constraints' 5% cell derate on the model instance, and the
routed top (``6_final`` with its SPEF) under the functional constraints as
the views are written. All three then get the same port constraints (zero
input and output delays against ``core_clk``, or ``apb_clk`` for the APB
ports, 22 and 8 ps of uncertainty, no drive, 5 fF loads), and the setup and
hold slack of each port is compared. The table gives the model's slack less
the routed slack in ps, so a positive figure means that the model is
optimistic.

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - count
     - model, setup
     - model, hold
     - derated model, setup
     - derated model, hold
   * - slow
     - inputs
     - 181
     - -0.1 to 0.0
     - 0.0
     - -0.1 to 0.0
     - 0.0
   * - slow
     - outputs
     - 679
     - +34.8 to +62.2
     - +33.7 to +61.8
     - -1.3 to -0.2
     - -0.6 to 0.0
   * - typical
     - inputs
     - 181
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - typical
     - outputs
     - 679
     - +25.4 to +43.9
     - +25.2 to +43.8
     - -1.2 to -0.5
     - -0.5 to 0.0
   * - fast
     - inputs
     - 181
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - fast
     - outputs
     - 679
     - +20.7 to +33.8
     - +20.0 to +33.7
     - -1.0 to -0.1
     - -0.5 to 0.0
   * - every corner
     - ``rst_n``, ``presetn``
     - 2
     - -730.8 to -610.1
     - untimed in both
     - as the model
     - untimed in both
   * - every corner
     - ``scan_in``
     - 32
     - -8,920 to -8,751
     - 0.0
     - as the model
     - 0.0
   * - every corner
     - ``scan_out``
     - 32
     - -9,968 to -9,674
     - +29.0 to +59.2
     - -10,034 to -9,706
     - -0.8 to 0.0

The setup and hold arcs of the inputs agree with the layout within 0.1 ps.
The clock-to-output arcs are written without the derate: about 5% of the
output path (800 ps at the slow corner) is missing in both directions, which
hides up to 62 ps of setup and hold at the outputs. With the cell derate
that the level above sets anyway, they agree within 1.3 ps. At each corner
the derated model agrees with the routed top timed at that corner alone, so
no view carries another corner's clock-to-output.

The resets and the scan ports differ by design. The routed top bounds them
by ``set_max_delay`` (a core period plus the mean clock arrival for the
resets, the shift period for the scan paths), and the model leaves out
exceptions that end inside the block, as the timer warns when it writes
the model. The model is pessimistic
there (``scan_out[27]`` reads -1,082 ps of setup slack at the slow corner
with zero output delay, where the routed top reads +8,878 ps), and the chip
must bound those ports itself in functional mode.

The slice's views, timed the same way against the routed slice, show the
same pattern: inputs within 0.1 ps, outputs (``scan_out`` included) 10.5
to 26.3 ps optimistic without the derate and within 1.1 ps with it. The
slice has no exception on its ports, so nothing else differs there.

.. list-table::
   :header-rows: 1

   * - slice corner
     - outputs, model, setup
     - outputs, model, hold
     - outputs, derated, setup
     - outputs, derated, hold
   * - slow
     - +16.5 to +24.8
     - +15.9 to +24.0
     - -0.7 to +0.1
     - -0.6 to 0.0
   * - typical
     - +12.6 to +18.8
     - +12.3 to +17.8
     - -0.4 to +0.1
     - -0.4 to 0.0
   * - fast
     - +10.5 to +15.5
     - +10.2 to +14.8
     - -0.4 to +0.2
     - -0.3 to 0.0

The top's own constraints put the 5% derate on every cell, the slice
instances included, so the top's layout and sign-off read the slice's
outputs as the routed slice has them.

Not checked
-----------

Nothing here was read by sign-off. ``test_mode`` and ``scan_en`` are held at
0 in both the models and the layout, so their arcs were not compared, nor
were the shift and BIST modes, for which there is no timing model. The
slice's simulation file list passed Verilator's lint (no error, 600
warnings on the cell models' specify blocks and 3 on modules without a
timescale, in 3 minutes); the top's had printed no error when it was
stopped at the 25-minute limit, still converting in 13.5 GB. No netlist was
simulated from the lists, and the view check proves only that every module
the netlists use is defined in a listed file. The LEF was not tried in a
chip floorplan, and the merged GDS was not run through drc or lvs again (it
is the file that sign-off reads, unchanged).

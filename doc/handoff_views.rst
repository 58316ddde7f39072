Hand-off views
==============

The block goes to chip integration as the routed ``otb_top``, with the eight
``otb_slice`` copies and their SRAMs inside it. The slice's own views are
delivered beside it, because the top's netlist and SPEF stop at the slice
instances. ``make handoff`` writes every view from the routed databases
(``6_final`` of each level) into ``build/handoff/LEVEL/`` and then runs the
view check. It does not run the layout flow, so route both levels first.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``LEVEL.gds``
     - the flow's merged ``6_final.gds``, which sign-off's drc and lvs read.
       The top's holds the slice's routed layout. The kit ships no layout
       for ``fakeram_256x128`` and ``fakeram7_64x256``, so they stand as
       empty cells and are black boxes to lvs.
   * - abstract
     - ``LEVEL.lef``
     - pins, supply pins (``VDD``, ``VSS``) and obstructions by layer,
       written from the routed database
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one session a corner, with that corner alone loaded, from the
       functional constraints without their input driving cell
   * - netlist
     - ``LEVEL.v``
     - the routed netlist with the scan flops and chains, physical cells left
       out
   * - simulation file list
     - ``LEVEL_sim.f``
     - the kit's cell models (renamed copies for the LVT and SLVT cells), the
       SRAM models of ``models/`` and the netlists. Paths count from
       ``build/handoff``. The netlists and the SRAM models have no timescale,
       so the simulator needs a default one (the project's netlist runs give
       1 ns / 1 ps).
   * - parasitics
     - ``LEVEL.spef``
     - the flow's extraction of the routed level
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the committed constraints of each mode, read on the routed tree and
       written out by the timer

Notes for the integrator
------------------------

ASAP7 in this flow has one set of extraction rules, and both the flow's
final report and sign-off extract with it. The one SPEF a level therefore
serves every corner.

The clock-to-output arcs of the timing models are written without the 5%
on-chip-variation derate of the constraints, while the setup and hold arcs
include it. The level above must apply its own cell derate (late 1.05, early
0.95) to the model instance, as the project's constraints do with
``set_timing_derate -cell_delay``. Without it, the top's outputs on
route-7 read 24 to 68 ps too early for setup at the slow corner (15 to
38 ps at the fast one), and 23 to 66 ps (15 to 37 ps) too late for hold
(the run record Handoff-3); with it, every plain port is within 2.1 ps of
the routed top.

A timing model leaves out exceptions that end or pass inside the block.
The top's reset inputs (``rst_n``, ``presetn``) are therefore timed as plain
setup paths to the synchronizers, and the scan ports at the functional
period, where the routed top bounds them by ``set_max_delay``. In functional
mode the chip should bound ``scan_in`` and ``scan_out`` by the shift period
and time the resets to their synchronizers as the constraints here do.

The constraint files need no helper script. Each port budget names the
register whose clock arrival it counts from (``-reference_pin``), as chosen
on the routed tree, and the driving cells name no library, so that each
corner's own buffer drives the ports.

Check
-----

``make handoff-check`` reads every view and fails on any miss, with one line
a view. It requires the GDS top cell, the LEF macro, the Liberty cell, the
Verilog module and the SPEF design to be named for the level, and the pins
of the LEF, the Liberty views and the netlist to equal the port bits of the
level's RTL module. The top's GDS must hold the eight slices with the same
layout as the slice's own GDS, and the LEF size must equal the GDS extent.
Each timing model must have setup, hold and clock-to-output arcs, with the
worst clock-to-output falling from slow to typical to fast. Every module that
the netlists instantiate must be defined in a file of the simulation list,
and each mode's constraints must put the mode's clock on ``clk`` with its
case analysis on ``test_mode`` and ``scan_en``, and on ``bist_en`` in the
BIST mode alone.

``make handoff-timing`` times each level's models against the routed level
at each corner and prints the differences of the port slacks.

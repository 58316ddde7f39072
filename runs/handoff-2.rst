Handoff-2: hand-off views of route-6 and their timing models
============================================================

The hand-off views of both levels were written again from the route-6
databases (slice run s8e, top run t8g, both built by ``make
pnr-otb_top-final`` in the project's checkout at the flow of commit
c6bb9f9) with ``make handoff``, which took about three minutes, beside a
sign-off run. The view check passed on every view:

.. code-block:: text

   ok   otb_slice  lef          MACRO otb_slice 190.08 by 197.1 um, 1759 signal pins as in the RTL, supplies VDD VSS, OBS on 12 layers
   ok   otb_slice  lib corners  worst clock-to-output slow 839.2, typical 590.6, fast 460.7 ps
   ok   otb_slice  verilog      module otb_slice, ports as in the RTL, 11411 scan flops
   ok   otb_top    gds          top cell otb_top, 1745.28 by 218.16 um, 8 x otb_slice as in otb_slice.gds, fakeram_256x128, fakeram7_64x256 empty
   ok   otb_top    lef          MACRO otb_top 1745.28 by 218.16 um, 928 signal pins as in the RTL, supplies VDD VSS, OBS on 15 layers
   ok   otb_top    lib corners  worst clock-to-output slow 1814.6, typical 1217.6, fast 913.7 ps
   ok   otb_top    verilog      module otb_top, ports as in the RTL, 14107 scan flops
   hand-off views: all present

(26 lines in all, one a view; the others read as on route-4.)

Timing models against the routed levels
---------------------------------------

``make handoff-timing`` compares each level's Liberty views with the routed
level at every corner, as described in handoff-1. The model's slack less
the routed slack on the plain ports (inputs and outputs), in ps:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - model, outputs setup
     - derated model, largest difference
   * - slice
     - slow / typical / fast
     - +18.7 to +27.3 / +14.2 to +19.6 / +11.5 to +15.4
     - 0.7 / 0.4 / 0.4
   * - top
     - slow / typical / fast
     - +25.9 to +73.5 / +19.5 to +50.4 / +15.8 to +38.4
     - 2.1 / 1.1 / 1.0

As on route-4, the views leave the constraints' 5% derate to the level
above: without it the outputs read optimistic by up to 73.5 ps at the slow
corner, and with it every plain port is within 2.1 ps of the routed level
(1.3 ps on route-4). The resets and the scan ports differ by design, as
handoff-1 explains: the routed level bounds them by ``set_max_delay`` and
the model leaves those bounds out.

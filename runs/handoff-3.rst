Handoff-3: hand-off views of route-7 and their timing models
============================================================

The hand-off views of both levels were written again from the route-7
databases (slice run s9a, top run t9c, flow of commit cd0a7fb) with ``make
handoff`` in the project's checkout, beside the top's sign-off run. The
view check passed on all 26 views:

.. code-block:: text

   ok   otb_slice  lef          MACRO otb_slice 190.08 by 197.1 um, 1759 signal pins as in the RTL, supplies VDD VSS, OBS on 12 layers
   ok   otb_slice  lib corners  worst clock-to-output slow 841.1, typical 590.6, fast 460.7 ps
   ok   otb_slice  verilog      module otb_slice, ports as in the RTL, 11411 scan flops
   ok   otb_top    lef          MACRO otb_top 1745.28 by 218.16 um, 928 signal pins as in the RTL, supplies VDD VSS, OBS on 15 layers
   ok   otb_top    lib corners  worst clock-to-output slow 1684.6, typical 1181.0, fast 895.1 ps
   ok   otb_top    verilog      module otb_top, ports as in the RTL, 14107 scan flops
   hand-off views: all present

(26 lines in all, one a view; the others read as on route-6.)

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
     - +18.7 to +27.4 / +14.2 to +19.7 / +11.5 to +15.4
     - 0.7 / 0.4 / 0.4
   * - top
     - slow / typical / fast
     - +24.2 to +68.1 / +18.4 to +48.9 / +15.0 to +37.5
     - 2.1 / 1.1 / 1.0

With the constraints' 5% derate every plain port is within 2.1 ps of the
routed level, as on route-6. The resets and the scan ports differ by
design (handoff-1). The slice's LEF and Liberty views, written again after
the slice's routing stage was run again on commit cd0a7fb, are the files
that the top of route-7 was built on, byte for byte.

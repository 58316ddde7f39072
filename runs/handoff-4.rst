Handoff-4: hand-off views of route-9 and their timing models
============================================================

The hand-off views of both levels were written again from the route-9
databases (slice run s10d, top run t11a; flow of commit 1f1b710) with
``make handoff`` at 4 threads, in the second checkout where the layouts
were built, while the top's sign-off run of signoff-9 was in its last
checks. Each Liberty view comes from a session of its own corner. The view
check passed on every view:

.. code-block:: text

   ok   otb_slice  gds          top cell otb_slice, 190.08 by 197.10 um, fakeram_256x128, fakeram7_64x256 empty
   ok   otb_slice  lef          MACRO otb_slice 190.08 by 197.1 um, 1759 signal pins as in the RTL, supplies VDD VSS, OBS on 12 layers
   ok   otb_slice  lef size     LEF SIZE equals the GDS top cell's extent
   ok   otb_slice  lib corners  worst clock-to-output slow 818.7, typical 576.6, fast 449.1 ps
   ok   otb_slice  verilog      module otb_slice, ports as in the RTL, 11541 scan flops
   ok   otb_top    gds          top cell otb_top, 1745.28 by 218.16 um, 8 x otb_slice as in otb_slice.gds, fakeram_256x128, fakeram7_64x256 empty
   ok   otb_top    lef          MACRO otb_top 1745.28 by 218.16 um, 928 signal pins as in the RTL, supplies VDD VSS, OBS on 15 layers
   ok   otb_top    lef size     LEF SIZE equals the GDS top cell's extent
   ok   otb_top    lib corners  worst clock-to-output slow 1544.8, typical 1094.0, fast 849.0 ps
   ok   otb_top    verilog      module otb_top, ports as in the RTL, 14107 scan flops
   hand-off views: all present

(26 lines in all, one a view; the 16 not shown, each corner's Liberty
arcs, the SPEF, the SDC of each mode and the simulation lists, also read
ok.)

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
     - +15.9 to +26.7 / +12.6 to +19.2 / +10.6 to +15.5
     - 0.6 / 0.4 / 0.3
   * - top
     - slow / typical / fast
     - +30.2 to +61.3 / +22.5 to +44.2 / +18.1 to +34.9
     - 1.0 / 1.1 / 1.0

With the constraints' 5% derate every plain port is within 1.1 ps of the
routed level (2.1 ps on route-7). The resets and the scan ports differ by
design (handoff-1).

Slice ports
-----------

``make slice-ports`` ran on the same databases (4 threads), each mode at SS
and FF, with the slice's timing views and flat; every group met setup and
hold both ways. The figures of the slice budgets and of the integration
notes' clock insertion delays come from these lines (``func``; ``shift``
and ``mbist`` as the slice budgets give them):

.. code-block:: text

   REFERENCE func slow g_slice_4.u_slice_4 11541 registers, mean early 677.2 late 773.4 ps
   REFERENCE func slow g_slice_5.u_slice_5 11541 registers, mean early 679.1 late 775.1 ps
   REFERENCE func slow g_slice_6.u_slice_6 11541 registers, mean early 671.2 late 766.1 ps
   REFERENCE func slow g_slice_7.u_slice_7 11541 registers, mean early 671.9 late 767.1 ps
   REFERENCE func slow u_slice_0 11541 registers, mean early 662.8 late 756.8 ps
   REFERENCE func slow u_slice_1 11541 registers, mean early 675.2 late 770.4 ps
   REFERENCE func slow u_slice_2 11541 registers, mean early 660.5 late 753.5 ps
   REFERENCE func slow u_slice_3 11541 registers, mean early 659.1 late 752.4 ps
   INSERTION func slow top 13901 registers, early 495.7 to 564.4, late 564.1 to 650.3, mean early 542.2 late 622.6 ps
   INSERTION func slow apb 206 registers, early 317.9 to 365.8, late 362.0 to 417.9, mean early 343.1 late 394.0 ps
   INSERTION func slow slices 92328 registers, early 645.7 to 697.0, late 735.6 to 794.7, mean early 669.6 late 764.3 ps
   INSERTION func slow sram 80 registers, early 660.7 to 694.1, late 749.2 to 788.2, mean early 679.2 late 771.1 ps
   PORTS flat func slow load_in 1096 pins setup 160.5 hold 111.0 budget_setup 81.5 budget_hold 16.4
   PORTS flat func slow bist_in 104 pins setup 158.3 hold 86.9 budget_setup 82.9 budget_hold 42.0
   PORTS flat func slow status_out 16 pins setup 31.1 hold 333.7 budget_setup 5.8 budget_hold 259.4
   PORTS flat func slow fail_out 80 pins setup 641.9 hold none budget_setup 638.0 budget_hold none
   PORTS flat func slow up_data 6328 pins setup 46.4 hold 85.0 budget_setup 35.6 budget_hold 57.9
   PORTS flat func slow up_ready 16 pins setup 124.0 hold 78.8 budget_setup 159.1 budget_hold 94.1
   PORTS flat func slow dn_data 6328 pins setup 46.4 hold 85.0 budget_setup 83.2 budget_hold 103.5
   PORTS flat func slow dn_ready 16 pins setup 124.0 hold 78.8 budget_setup 60.3 budget_hold 46.9
   PORTS flat func slow scan_in 32 pins setup 9318.7 hold 55.6 budget_setup -4617.8 budget_hold 318.0
   PORTS flat func slow scan_out 32 pins setup 9726.3 hold 212.9 budget_setup 9660.6 budget_hold 193.4
   INSERTION func fast top 13901 registers, early 353.3 to 404.7, late 400.6 to 462.3, mean early 383.5 late 438.3 ps
   INSERTION func fast apb 206 registers, early 224.7 to 265.9, late 254.8 to 302.7, mean early 248.8 late 284.1 ps
   INSERTION func fast slices 92328 registers, early 451.9 to 503.1, late 513.3 to 571.8, mean early 473.3 late 538.0 ps
   INSERTION func fast sram 80 registers, early 457.6 to 497.2, late 517.8 to 563.4, mean early 479.0 late 542.6 ps
   PORTS flat func fast load_in 1096 pins setup 451.8 hold 25.0 budget_setup 246.5 budget_hold -23.5
   PORTS flat func fast bist_in 104 pins setup 476.5 hold 25.5 budget_setup 279.3 budget_hold -2.9
   PORTS flat func fast status_out 16 pins setup 318.5 hold 191.7 budget_setup 161.8 budget_hold 163.3
   PORTS flat func fast fail_out 80 pins setup 1407.4 hold none budget_setup 1267.6 budget_hold none
   PORTS flat func fast up_data 6328 pins setup 335.2 hold 16.7 budget_setup 104.6 budget_hold 30.4
   PORTS flat func fast up_ready 16 pins setup 365.4 hold 23.7 budget_setup 313.5 budget_hold 51.2
   PORTS flat func fast dn_data 6328 pins setup 335.2 hold 16.7 budget_setup 290.5 budget_hold 42.8
   PORTS flat func fast dn_ready 16 pins setup 365.4 hold 23.7 budget_setup 121.0 budget_hold -0.8
   PORTS flat func fast scan_in 32 pins setup 9619.9 hold 44.6 budget_setup -4606.6 budget_hold 313.8
   PORTS flat func fast scan_out 32 pins setup 9838.6 hold 120.5 budget_setup 9634.6 budget_hold 135.6

BIST and register map
=====================

The block holds one APB register file (``otb_apb``) in the APB clock domain
and one memory BIST controller (``otb_bist_ctrl``) at the west end. Software
starts a March C- run over all 80 SRAM macros by writing ``BIST_CTRL``,
polls ``BIST_STATUS`` until ``done`` is set, and reads one fail flag per
macro from ``BIST_FAIL0`` to ``BIST_FAIL2``. The interface specification
(sections APB slave and BIST) is the reference. This note adds the field
layout, the cycle counts and which bit belongs to which macro, as read from
the RTL (``rtl/top/otb_apb.sv``, ``otb_bist_ctrl.sv``, ``otb_top.sv`` and
``rtl/slice/otb_slice.sv``).

Registers
---------

The APB slave has zero wait states and decodes word offsets on
``apb_paddr[11:2]``. ``apb_pready`` is low only while the APB side is in
reset. Read data and ``apb_pslverr`` come from flops that are loaded in the
setup phase, and a write takes effect at the end of its access phase, so a
read straight after a write returns the new value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F54_4201
     - 31:0 block identifier
   * - 0x004
     - ``BUCKET_LEVEL``
     - RW
     - 0
     - 4:0 bucket level L, 0 to 20; 31:5 read 0
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - 0
     - 0 START, a write of 1 requests a run; reads return 0
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 ``done``, 1 ``busy``, 2 ``fail`` (OR of the 80 fail flags)
   * - 0x010
     - ``BIST_FAIL0``
     - RO
     - 0
     - 31:0 fail flags of macros 31 to 0
   * - 0x014
     - ``BIST_FAIL1``
     - RO
     - 0
     - 31:0 fail flags of macros 63 to 32
   * - 0x018
     - ``BIST_FAIL2``
     - RO
     - 0
     - 15:0 fail flags of macros 79 to 64; 31:16 read 0
   * - 0x01C
     - ``ERROR``
     - RW1C
     - 0
     - 0 overlong bucket, sticky; writing 1 clears it
   * - 0x020
     - ``BUCKETS_IN``
     - RO
     - 0
     - 15:0 buckets closed at the input since the core reset
   * - 0x024
     - ``BUCKETS_OUT``
     - RO
     - 0
     - 15:0 buckets that have left both south ports

Access errors are signalled with ``apb_pslverr`` in the access phase:

.. list-table::
   :header-rows: 1

   * - access
     - result
   * - read of an offset above 0x024
     - returns 0, ``apb_pslverr`` high
   * - write to an offset above 0x024 or to a read-only register
     - ignored, ``apb_pslverr`` high
   * - write to ``BUCKET_LEVEL`` of a value above 20
     - ignored, ``apb_pslverr`` high; the whole 32-bit value is compared,
       so 0x0000_0020 and 0x0000_0100 are both refused
   * - read of ``BIST_CTRL``
     - returns 0, no error
   * - any other access
     - ``apb_pslverr`` low

Two details of the RTL are worth knowing. An overlong bucket that is
reported in the same cycle as a write of 1 to ``ERROR`` leaves the bit set,
because the set wins over the clear. ``BUCKETS_IN`` and ``BUCKETS_OUT``
cross into the APB domain in Gray code, so a read may return a value up to
4 ``pclk`` cycles old.

Starting a run
--------------

A run is started and read as follows:

1. Write 0x1 to ``BIST_CTRL``. When ``busy`` is 0, this sets ``busy``,
   clears ``done`` and the three fail registers, and raises the request to
   the core one ``pclk`` cycle later. A START while ``busy`` is 1 is
   ignored without an error.
2. Poll ``BIST_STATUS``. It reads ``busy`` = 1 and ``done`` = 0 from the
   first read after START until the run ends. Reads of the fail registers
   return 0 meanwhile.
3. When ``done`` reads 1, ``busy`` is 0 and the fail registers hold the
   result. ``BIST_STATUS`` = 0x1 means every macro passed, and 0x5 means
   at least one failed.

Software does not need to stop the particle stream first. The core takes
the request at the next bucket boundary: the bucket that is being loaded
completes, no new bucket is accepted (``in_ready`` stays low), and the run
starts once every bucket has left both south ports. ``in_ready`` rises
again after the run.

Sequence in the core
~~~~~~~~~~~~~~~~~~~~

The controller sees the request through a two-stage synchronizer and then
steps through the states below, at one March operation a cycle. Address,
operation and background bit reach the slices through one register stage
per slice along the north band, so slice s sees them s + 1 cycles after the
controller issues them.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - what happens
   * - WAIT
     - at least 21
     - dispatch holds the next bucket; the controller waits until the
       slices' idle chain has been high for 20 consecutive cycles
       (2 x 8 + 4, longer than the chain)
   * - CLEAR
     - 1
     - clears the fail flag of every collar
   * - MARCH
     - 2,560
     - ⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇕(r0) over 256
       addresses: 256 + 4 x 512 + 256 cycles; the two stack macros of each
       slice (64 words) act only on addresses 0 to 63
   * - FLUSH
     - 25
     - the last read passes the broadcast stages, the slice's input flop,
       the collar's input flop, the macro, the capture flop and the
       three-stage compare into the sticky flag (8 + 16 cycles and one
       more to leave the state)
   * - DONE
     - until the request drops
     - the end event is high; the slices' flags are stable

The APB side sees the end event through its own two-stage synchronizer. At
the next ``pclk`` edge it copies the 80 flags into the fail registers, sets
``done``, clears ``busy`` and drops the request, and the controller returns
to idle once its synchronizer has passed the drop on, three ``clk`` cycles
later.

.. list-table:: BIST run time on the empty block
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - ``bench_bist_cycles``: the START write to the first read of
       ``done``, in ``clk`` cycles, RTL
     - 2,700 (both runs on the idle block)
     - 4,000 (sign-off's goal)
     - sign-off's bench, ``+test=bist``, seed 1, RTL and testbench of
       commit 6bde142
   * - ``bist_netlist_cycles``: request reaching the core to the end
       event, routed netlists
     - 2,620
     - 4,000
     - ``make netsim``, route-7's routed netlists (BIST PASS)
   * - ``bist_netlist_apb_cycles``: the START write to the first read of
       ``done``, routed netlists
     - 2,716
     - 4,000 plus 6 ``pclk`` and 8 ``clk``
     - ``make netsim``, route-7's routed netlists (BIST PASS)

Both netlist counts are the same as on route-4 and route-6. The route-7 log does not
list the fail flags, which the route-4 run (seed 1) read as all 0.

Of the core's cycles, 2,560 are March operations, 25 the flush, and the rest
the synchronizer, the wait for an empty block and the return of the end
event. The APB figure adds about 100 ``clk`` cycles for the ``pclk``
synchronizers and the polling reads.

Fail flags
----------

Macro m of slice s is fail bit 10s + m. Within a slice, the flags come in
this order (``bist_fail`` of ``otb_slice``):

.. list-table::
   :header-rows: 1

   * - m
     - macro
     - instance in the slice
   * - 0 to 3
     - sort bank A0 to A3 (``fakeram_256x128``)
     - ``g_bank[m].u_collar_a.g_bank.u_mem.u_macro``
   * - 4 to 7
     - sort bank B0 to B3 (``fakeram_256x128``)
     - ``g_bank[m-4].u_collar_b.g_bank.u_mem.u_macro``
   * - 8
     - moment stack, low half (``fakeram7_64x256``)
     - ``u_emit.u_stack_lo.g_stack.u_mem.u_macro``
   * - 9
     - moment stack, high half (``fakeram7_64x256``)
     - ``u_emit.u_stack_hi.g_stack.u_mem.u_macro``

The slices are ``u_slice_0`` to ``u_slice_3`` and ``g_slice_4.u_slice_4``
to ``g_slice_7.u_slice_7`` in the netlists, from west to east. The register
bit of each macro is then:

.. list-table::
   :header-rows: 1

   * - slice
     - A0
     - A1
     - A2
     - A3
     - B0
     - B1
     - B2
     - B3
     - stack low
     - stack high
   * - 0
     - FAIL0[0]
     - FAIL0[1]
     - FAIL0[2]
     - FAIL0[3]
     - FAIL0[4]
     - FAIL0[5]
     - FAIL0[6]
     - FAIL0[7]
     - FAIL0[8]
     - FAIL0[9]
   * - 1
     - FAIL0[10]
     - FAIL0[11]
     - FAIL0[12]
     - FAIL0[13]
     - FAIL0[14]
     - FAIL0[15]
     - FAIL0[16]
     - FAIL0[17]
     - FAIL0[18]
     - FAIL0[19]
   * - 2
     - FAIL0[20]
     - FAIL0[21]
     - FAIL0[22]
     - FAIL0[23]
     - FAIL0[24]
     - FAIL0[25]
     - FAIL0[26]
     - FAIL0[27]
     - FAIL0[28]
     - FAIL0[29]
   * - 3
     - FAIL0[30]
     - FAIL0[31]
     - FAIL1[0]
     - FAIL1[1]
     - FAIL1[2]
     - FAIL1[3]
     - FAIL1[4]
     - FAIL1[5]
     - FAIL1[6]
     - FAIL1[7]
   * - 4
     - FAIL1[8]
     - FAIL1[9]
     - FAIL1[10]
     - FAIL1[11]
     - FAIL1[12]
     - FAIL1[13]
     - FAIL1[14]
     - FAIL1[15]
     - FAIL1[16]
     - FAIL1[17]
   * - 5
     - FAIL1[18]
     - FAIL1[19]
     - FAIL1[20]
     - FAIL1[21]
     - FAIL1[22]
     - FAIL1[23]
     - FAIL1[24]
     - FAIL1[25]
     - FAIL1[26]
     - FAIL1[27]
   * - 6
     - FAIL1[28]
     - FAIL1[29]
     - FAIL1[30]
     - FAIL1[31]
     - FAIL2[0]
     - FAIL2[1]
     - FAIL2[2]
     - FAIL2[3]
     - FAIL2[4]
     - FAIL2[5]
   * - 7
     - FAIL2[6]
     - FAIL2[7]
     - FAIL2[8]
     - FAIL2[9]
     - FAIL2[10]
     - FAIL2[11]
     - FAIL2[12]
     - FAIL2[13]
     - FAIL2[14]
     - FAIL2[15]

For example, ``BIST_FAIL1`` = 0x0000_2000 after a run means that bit 13 of
``BIST_FAIL1`` (macro 45) failed, which is bank B1 of slice 4. A block
built with fewer slices reads 0 in the flags of the missing ones.

A flag is set when any bit of any word that the macro reads back differs
from the background that the March element expects. Each collar compares
its own capture flop, so a fault between the macro's read port and the
capture flop counts against that macro.

Resets during a run
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - APB side
     - core side
   * - core reset alone (``rst_n`` low) while a run is requested or
       running
     - ``busy`` and the request fall at the third ``pclk`` edge after
       ``rst_n`` falls, once the APB side's synchronizer has passed it on
       (the specification allows 6 cycles), and ``done`` and the fail
       registers stay 0. A run whose end event reaches the APB side before
       the reset does ends as usual instead, with ``done`` set and the
       collars' flags, faults included, in the fail registers.
     - the controller and the broadcast stages are reset through the core
       reset pipeline. The collars keep their flags, and the next run
       clears them at its start.
   * - core reset alone after a finished run
     - ``done`` and the fail registers keep the result
     - as above
   * - START written while the APB side still sees the core in reset
     - ignored, but ``done`` and the fail registers are cleared
     - nothing reaches the core
   * - APB reset alone (``presetn`` low) at any time
     - ``done``, ``busy``, the fail registers and the request return to 0
     - the controller sees the request fall through its synchronizer and
       returns to idle, so the dispatch hold drops and ``in_ready`` rises
       again; the collars' flags are left as they were and are cleared by
       the next run
   * - both resets
     - as an APB reset
     - as a core reset

The macros' contents are not kept across a run: the March leaves them
holding the 0 background. The block is empty whenever a run starts, and
every bucket writes its buffers before it reads them, so no state is lost.

The window of the third row is given in the interface specification,
section BIST. Software that starts BIST right after releasing the core reset
should wait at least 4 ``pclk`` cycles, or check that ``busy`` reads 1 after
the START.

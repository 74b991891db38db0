Chambal-DDP integration notes
=============================

Chambal-DDP is hardened once and placed sixteen times in a row, west to east,
so that a voxel that crosses the array collects 128 views. Each macro has its
own register port and load port on the north edge. The voxel stream passes from
macro to macro through abutted pins, and clocks, resets, scan and supplies come
from the chip. The outline and the layer use are derived in the Chambal-DDP
specification, section Floorplan.

Abutment
--------

Place the macros edge to edge, all in R0, with no routing between them. The
stream pins (``west_*`` and ``east_*``) are on M4 at the same offsets on both
edges, so every east pin of a macro lands on the matching west pin of its
eastern neighbour. Both ends of the stream are registered next to the pins,
behind one buffer each.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Budget
   * - Voxel stream in and out
     - west, east
     - M4
     - 350 ps input and output delay
   * - Detector load
     - north
     - M5
     - 550 ps input and output delay
   * - AHB-Lite register port
     - north
     - M5
     - 1.0 ns input and output delay
   * - Clocks, resets and scan
     - south
     - M5
     - 3.0 ns in scan shift

In scan shift every port is budgeted at 3.0 ns. The budgets count from the mean
clock arrival at the registers of the macro. Between two abutted macros the hold
margin depends mainly on the skew between their ``clk`` pins, so time these
crossings flat at the chip with the Liberty models at the fast corner.

The first macro of an array takes its west stream from the chip's voxel source,
and the last one drives the chip's sink. Both follow the credit protocol of the
Chambal-DDP interface, section Voxel stream. The source starts with no credit
and sends only against pulses on ``west_credit``, and the sink returns one pulse
on ``east_credit`` for each beat that it takes.

Clocks
------

``clk`` and ``fclk`` enter on the south edge, ``clk`` at its centre. Inside the
macro ``clk`` reaches every flop and SRAM clock pin within the specification's
limits of 590 ps insertion and 100 ps skew at the slow corner, OCV included
(Chambal-DDP specification, section Clock distribution). Balance the chip's tree
to the ``clk`` pins of the sixteen macros against the insertion that each
corner's Liberty model gives. ``fclk`` reaches only the north band of the macro
and is asynchronous to ``clk``, so it needs no balancing against it.

Resets and start-up
-------------------

All macros of an array share ``rst_n``. A macro reset alone while its western
neighbour keeps sending would overflow its west buffer. The releases of
``rst_n`` at the pins of two neighbours must lie within 12 ``clk`` cycles of
each other, because each macro starts its credit grant a fixed delay after its
reset ends. ``frst_n`` may be driven per macro, since it does not touch the
stream. Keep both clocks running while a reset is asserted, and hold it for the
minimum length given in the specification, section Minimum reset length.

To start a macro after both resets:

1. Write the eight view registers of each feeder.
2. Set LOAD_ENABLE in CONTROL.
3. Send the eight loads, feeder 0 first.
4. Start the voxel stream at the west pins of the first macro.

The stream may start before the loads finish. Its beats wait in the west buffer
of each tile until the tile's table is ready.

Load order
~~~~~~~~~~

A load for a feeder whose table is still in use waits at the head of the load
path and holds every load behind it. Tiles finish a slice in order from tile 0,
so send the loads of the next slice in feeder order, feeder 0 first. Loads in
another order give the same voxels, but the path stalls until each table is
free. The sixteen macros have separate load ports and can be loaded at the same
time.

After a reset
~~~~~~~~~~~~~

Either reset empties the load path and clears LOAD_ENABLE, so ``load_ready``
stays low until you set it again. A core reset also frees every table, clears
LOAD_COUNT and returns the view registers to 0. A fabric reset alone keeps the
view registers and the ready tables, and sets LOST for a feeder whose load it
interrupted. A load that was still waiting in the load path is dropped without a
flag, so LOAD_COUNT is the record to trust.

To recover:

1. Read LOAD_COUNT_LO, LOAD_COUNT_HI and FLAGS.
2. After a core reset, write the view registers again.
3. Clear the flags that you have handled by writing 1 to them.
4. Set LOAD_ENABLE.
5. Resend, from its first beat, every load that LOAD_COUNT does not show as
   completed. Compare each feeder's count with the number of loads you have sent
   it since the last core reset, modulo 256.

A register write that was in flight when ``frst_n`` fell may or may not have
taken effect, so repeat it.

Supplies
--------

The supplies (VDD and VSS) are brought out as vertical M7 straps across the
whole macro. Connect them from the chip's M8 and M9 grid, which can run over the
macro because the macro routes no higher than M7. The macro's static IR-drop
budget (Chambal-DDP specification, section Power) is counted from its M7
straps. The drop in the chip's grid down to those straps therefore comes out of
the chip's budget.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``fclk``
     - ``scan_en``
     - ``test_mode``
   * - Functional
     - 1.0 GHz
     - 500 MHz, asynchronous
     - 0
     - 0
   * - Scan shift
     - 100 MHz
     - 100 MHz
     - 1
     - 1

Only these two modes are constrained. In test mode the reset pins drive the
logic directly in place of the reset synchronizers, so the tester controls both
resets.

The macro has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Logic
     - Clock
   * - 2k and 2k + 1, for k = 0 to 7
     - chains 0 and 1 of tile k
     - ``clk``
   * - 16 to 18
     - top level
     - ``clk``
   * - 19
     - top level
     - ``fclk``

No chain mixes clocks, and the macro contains no lockup latches. If you join
chains at the chip, place a lockup latch where a ``clk`` chain meets the
``fclk`` chain. The chains are stitched in the layout flow, not in the RTL, so
test from the netlist of the hand-off. The chain lengths follow from that
stitching.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Merge into the chip layout, and the chip's DRC and LVS.
   * - LEF
     - Chip floorplan and routing. It gives the outline, the pins, the
       obstructions up to M7 and the M7 supply straps.
   * - Liberty at SS, TT and FF
     - Chip timing, from the extracted timing of the routed macro. SS is for
       setup, FF for hold and TT for typical timing. The port timing of each
       model must agree with the flat timing of the macro within 5 ps.
   * - Netlist
     - Gate-level simulation, scan patterns, and flat timing of the chip.
   * - SPEF
     - Parasitics of the routed macro, for flat timing with the netlist.
   * - SDC
     - The macro's clocks, modes, port budgets and timing exceptions, each
       exception with its reason.
   * - Pin order
     - Every pin by edge, in order, with its layer and offset, for the chip
       floorplan and the abutment.

These views are built from the routed and signed-off macro. The layout flow
does not reach routing yet, so none of them has been built.

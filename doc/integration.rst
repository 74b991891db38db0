Chambal-DDP integration notes
=============================

Chambal-DDP is hardened once and placed sixteen times in a row, west to east,
so that a voxel that crosses the array collects 128 views. Each macro has its
own register port and load port on the north edge. The voxel stream passes from
macro to macro through abutted pins, and clocks, resets, scan and supplies come
from the chip. The outline (684.72 x 177.12 um) and the layer use are derived
in the Chambal-DDP specification, section Floorplan.

Abutment
--------

Place the macros edge to edge, all in R0, with no routing between them. The
stream has 67 pins on each of the west and east edges, all on M4, 0.024 um wide
and 0.3 um deep. Every ``east_*`` pin has exactly the layer, offset and width
of its ``west_*`` twin, so the east pins of a macro land on the west pins of its
eastern neighbour, and each output meets an input. Both ends of the stream are
registered next to the pins, behind one buffer each.

.. list-table::
   :header-rows: 1

   * - West pin
     - East pin
     - Offset from the south edge
   * - ``west_credit`` (out)
     - ``east_credit`` (in)
     - 16.668 um
   * - ``west_data[63:0]`` (in)
     - ``east_data[63:0]`` (out)
     - 17.244 um for bit 0 to 53.532 um for bit 63, 0.576 um apart
   * - ``west_row`` (in)
     - ``east_row`` (out)
     - 54.108 um
   * - ``west_valid`` (in)
     - ``east_valid`` (out)
     - 54.684 um

Offsets are pin centres, from the hand-off LEF of the layout signed off at
commit a4abcf8. The pin order file gives every signal pin of the macro in the same form.

``make check-pins`` reads the pins from the hand-off LEF and from the routed
top's DEF (``build/ddp/final.def``). It fails where a west pin has no east twin
on the same layer, at the same offset and with the same width, where two twins
do not pair an output with an input, where the LEF lacks the M7 supply straps or
an obstruction on M1 to M7, and where the LEF and the DEF disagree on any pin.
On the layout signed off at commit a4abcf8 it ends with:

::

    check-pins: PASS 67 west and east pairs abut in the LEF and the DEF, which agree on all 338 pins

The stream is credited (Chambal-DDP interface, section Voxel stream). The west
buffer of each tile holds WEST_DEPTH = 8 beats and grants them as credits after
reset, one pulse on ``west_credit`` a cycle, starting GRANT_DELAY = 16 cycles
after the tile's own reset ends. At the pins the first pulse is driven by the
22nd ``clk`` edge after ``rst_n`` rises, so the neighbour takes it on the 23rd.
The east side starts with no credit. The credit loop between two neighbours
takes six cycles, which the eight entries cover, so abutted macros pass a beat
in every cycle.

The releases of ``rst_n`` at the pins of two neighbours must lie within 12
``clk`` cycles of each other. The grant delay is sized for that difference, so
the neighbour's credit counter is out of reset before the first pulse arrives
and no credit is lost.

The first macro of an array takes its west stream from the chip's voxel source,
and the last one drives the chip's sink. Both follow the same credit protocol.
The source starts with no credit and sends only against pulses on
``west_credit``, and the sink returns one pulse on ``east_credit`` for each beat
that it takes. The eastern neighbour may grant at most 15 credits beyond the
beats that it has received (a macro grants 8).

Port budgets
------------

The budgets are the chip's share of each path at a port, given as input and
output delay, with a minimum of 0 for hold. They count from the mean clock
arrival at the top level's own registers. In the hand-off SDC that point is the
clock pin of the register nearest the mean (``-reference_pin``), so read the
SDC with the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Clock
     - Functional
     - Scan shift
   * - Voxel stream, ``west_*`` and ``east_*``
     - west, east
     - M4
     - ``clk``
     - 350 ps
     - 3.0 ns
   * - Detector load, ``load_*``
     - north
     - M5
     - ``fclk``
     - 550 ps
     - 3.0 ns
   * - AHB-Lite register port, ``ahb_*``
     - north
     - M5
     - ``fclk``
     - 1.0 ns
     - 3.0 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - south
     - M5
     - ``clk``
     - 300 ps
     - 3.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - south
     - M5
     - ``fclk``
     - 600 ps
     - 3.0 ns
   * - ``rst_n``, ``frst_n``
     - south
     - M5
     - none
     - 1.0 ns to the synchronizers
     - 1.0 ns to the synchronizers
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - none
     - held at 0
     - held at 1

The resets are asynchronous, so only their delay to the reset synchronizers is
bounded and they have no hold or removal check. Between two abutted macros the
stream's hold margin depends mainly on the skew between their ``clk`` pins, so
time these crossings flat at the chip with the Liberty models at the fast
corner.

Timing models
-------------

The models ``ddp_SS``, ``ddp_TT`` and ``ddp_FF`` are written from the routed
macro, timed flat from the top's and the tile's final netlists and
parasitics, one corner a session, from the SDC without driving cells. They
cover the functional mode (``clk`` and ``fclk``) only. Shift mode is not
modelled, so hold ``scan_en`` and ``test_mode`` at 0 wherever you time with
the models.

Every arc counts from the clock edge at the macro's ``clk`` or ``fclk`` pin,
and the clock insertion inside the macro is part of the arc. The port budgets
of the macro's SDC count from the mean clock arrival at its registers instead,
so a 350 ps input budget ends 350 ps after the mean arrival when measured at
the pins. ``make check-models`` prints these means for the layout that it
checks, and the table gives those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk``
     - Mean arrival, ``fclk``
   * - SS
     - 343.4 ps
     - 166.8 ps
   * - TT
     - 263.6 ps
     - 128.7 ps
   * - FF
     - 217.9 ps
     - 107.3 ps

The setup and hold arcs already carry the 5% on-chip-variation derates and the
SRAMs' 10%. The clock-to-output arcs are written without derates. Apply your
5% cell derates to the macro instances as to any other cell, and give them no
``-cell_check`` derate. Without that derate the clock-to-output arcs read up
to 30 ps early at SS.

Time the macros with a propagated clock. With an ideal clock the timer takes
each model's own insertion off its arcs, the latest off the launch and the
earliest off the capture, which hides the spread of the macro's clock tree.
On the stream at SS that adds about 44 ps of setup slack that is not there.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` hold
the earliest and the latest arrival at the register and SRAM clock pins on
``clk``, in the top and inside the tiles, with the falling-edge flops included
and the clock gates left out. ``cell_rise`` counts from the rising edge at the
``clk`` pin and ``cell_fall`` from the falling one, whichever edge a flop
takes, and both are tables over the slew at that pin without derates.

The models give ``rst_n`` a setup arc against ``clk`` and ``frst_n`` one
against ``fclk``, and both arcs include the clock insertion. Time the resets
as inputs of those clocks. A Liberty arc cannot carry the SDC's
``set_max_delay -ignore_clock_latency`` on the resets, and under that bound
the models read about 300 ps (``rst_n``) and 130 ps (``frst_n``) later than
the flat macro at SS.

No port arc starts or ends at an SRAM, so no port figure rests on the SRAM's
single timing view.

``make check-models`` times each model in a wrapper and the flat macro with
the same constraints: no driving cell, the same clock margins and each derate
applied once, with both resets timed as inputs of their clocks. Each input
gives a setup and a hold arc and each output a minimum and a maximum
clock-to-output arc, for each edge. ``ahb_htrans[0]``, which the slave does
not read, and the clock and test pins have no arc.

The check covers the slews and loads that the chip can present at the pins.
Every input arc is compared at each pair of a slew at ``clk`` and ``fclk`` of
0, 30 and 90 ps and a slew at the data pin of 0, 30 and 90 ps, and every
output arc at each pair of the same clock slews and a load of 1, 4 and 16 fF.
The check fails on any arc that differs by more than 5 ps at one of these nine
points or exists on one side only. It also reads each clock tree path table
of ``clk`` at the three clock slews, and fails where it differs by more than
5 ps from the flat macro's arrivals without derates at that slew.

The specification drives every input with a ``BUFx2`` and loads every output
with 4 fF. At SS a ``BUFx2`` gives about 11 ps into a data pin alone
(0.55 fF). Its rising slew reaches 30 ps at 3.4 fF of pin and wire and 90 ps
at 12 fF, and that of an x1 inverter reaches 90 ps at 6 fF, so 90 ps allows a
weaker driver or a longer wire than the specification's. A stronger driver
only brings the slew closer to 0 ps. An abutted ``east_*`` output drives one
``west_*`` pin of its neighbour and no wire, which 1 fF covers, and 16 fF
allows four times the specification's load for a long wire to the fabric. If
your slews or loads at the pins lie outside this range, run the check at
yours, with as many loads as slews, for example ``make check-models
MODEL_SLEWS='0 30 120' MODEL_LOADS='1 4 24'``.

On the hand-off models and the routed layout of release 1.2 the check gives
the figures below. Every clock tree path table lies within 0.02 ps of the flat
macro at each clock slew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared at nine points
     - Worst arc
     - Point
     - Flat macro
     - Model
     - Difference
   * - SS
     - 1,318
     - ``scan_out[4]`` fall, latest clock-to-output
     - 0 ps at ``clk``, 1 fF
     - 598.70 ps
     - 599.50 ps
     - +0.80 ps
   * - TT
     - 1,318
     - ``scan_out[15]`` fall, latest clock-to-output
     - 90 ps at ``clk``, 1 fF
     - 502.46 ps
     - 503.22 ps
     - +0.76 ps
   * - FF
     - 1,318
     - ``load_ready`` rise, latest clock-to-output (``fclk``)
     - 0 ps at ``fclk``, 1 fF
     - 269.43 ps
     - 269.83 ps
     - +0.40 ps

``make abutment`` times two macros abutted west to east from the hand-off
models alone, with both ``clk`` pins on one clock, propagated: setup at SS and
hold at FF on every link between them.

.. list-table::
   :header-rows: 1

   * - Check
     - Links
     - Worst slack
     - Link
   * - Setup at SS, eastward
     - 66
     - +544.1 ps
     - ``east_data[8]`` to ``west_data[8]``
   * - Setup at SS, westward
     - 1
     - +487.7 ps
     - ``west_credit`` to ``east_credit``
   * - Hold at FF, eastward
     - 66
     - +86.0 ps
     - ``east_data[34]`` to ``west_data[34]``
   * - Hold at FF, westward
     - 1
     - +119.0 ps
     - ``west_credit`` to ``east_credit``

The two 350 ps budgets of a link therefore close at the boundary, with the
chip's own skew between neighbouring ``clk`` pins still to come out of these
margins.

Clocks
------

``clk`` and ``fclk`` enter on the south edge, ``clk`` at its centre. Inside the
macro ``clk`` reaches every flop and SRAM clock pin within the specification's
limits of 590 ps insertion and 100 ps skew at the slow corner, OCV included
(Chambal-DDP specification, section Clock distribution). ``fclk`` reaches only
the north band of the macro and is asynchronous to ``clk``, so it needs no
balancing against it.

The figures below were measured flat over both levels on the layout of
release 1.2, with the extracted parasitics of both levels and the constraints'
driving cell on ``clk``. Insertion is the latest late arrival at any flop or
SRAM clock pin, counted from the ``clk`` pin and from the edge that clocks the
pin, and skew is that less the earliest early arrival. With 5% OCV both grow
by the derates on the whole path, and the columns without derates give the
physical part.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Insertion
     - Skew
     - Insertion, no derates
     - Skew, no derates
   * - SS, 0.63 V, 100 C
     - 319.7 ps
     - 392.6 ps
     - 72.9 ps
     - 373.9 ps
     - 37.4 ps
   * - TT, 0.70 V, 25 C
     - 243.2 ps
     - 299.9 ps
     - 56.7 ps
     - 285.6 ps
     - 29.6 ps
   * - FF, 0.77 V, 0 C
     - 197.7 ps
     - 247.4 ps
     - 49.7 ps
     - 235.6 ps
     - 27.5 ps

SS comes from ``make check-skew``. TT and FF come from the same target with the
other corner's cell libraries in place of the slow ones:

::

    make check-skew 'LIBS_SS=$(LIBS_TT)' CHECKS_BUILD=build/checks_TT
    make check-skew 'LIBS_SS=$(LIBS_FF)' CHECKS_BUILD=build/checks_FF

Balance your tree to the ``clk`` pins against the clock tree paths of each
corner's model. They hold the insertion without derates and without a driver,
at the slew that you give at ``clk`` (the table below reads them at 0 ps), so
apply your own derates to them as to the rest of your tree. ``make
check-models`` compares them with the flat macro at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edge, min to max
     - Falling edge, min to max
   * - SS
     - 306.3 to 358.5 ps
     - 326.0 to 379.9 ps
   * - TT
     - 236.3 to 275.4 ps
     - 249.8 to 289.4 ps
   * - FF
     - 196.3 to 228.5 ps
     - 206.6 to 239.1 ps

Each run lists every clock pin with its arrivals in ``skew/sinks.txt`` of its
folder, and ``make clock-breakdown`` lists each column's arrivals at the tile
pin, the tap, the feeder, the SRAMs and inside the tile.

Resets and start-up
-------------------

All macros of an array share ``rst_n``. A macro reset alone while its western
neighbour keeps sending would overflow its west buffer. ``frst_n`` may be
driven per macro, since it does not touch the stream. Keep both clocks running
while a reset is asserted, and hold it for the minimum length given in the
specification, section Minimum reset length.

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
so send the loads of the next slice in feeder order, feeder 0 first. In another
order the macro can stop until a core reset, because a load that waits at the
head for a table that frees only after a load behind it never starts. The
sixteen macros have separate load ports and can be loaded at the same time.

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
whole height of the macro. Connect them from the chip's M8 and M9 grid, which
can run over the macro because the macro routes no higher than M7.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First strap, x from the west edge
   * - VSS
     - 64 on M7
     - 0.544 um
     - 10.8 um
     - 1.728 to 2.272 um
   * - VDD
     - 64 on M7
     - 0.544 um
     - 10.8 um
     - 2.432 to 2.976 um

Each VDD strap lies 0.16 um east of a VSS strap. The figures are those of the
hand-off LEF and of the power grid script ``flow/ddp/pdn.tcl``. The supply pins
also have small M1, M2 and M6 shapes where the rails and the M6 straps end on
the west and east edges. They lie at the same heights on both edges, so abutted
macros join VDD to VDD and VSS to VSS there too.

Every pin, obstruction and layout shape of the macro lies inside its outline,
so copies can abut on any edge. The M7 straps end on the north and south
edges. The rows along those two edges are left out of the floorplan, because
each cell's layout reaches up to 22 nm past its row, so the outermost
0.27 um of the macro holds no cell and no rail. ``make check-outline`` holds
the hand-off LEF and GDS, and the tile's abstract and GDS, to their outlines.

Static IR drop is at most 2% per rail (Chambal-DDP specification, section
Power), counted from the M7 straps. The drops of the two levels add, so the
tile is allowed 0.5% and the top 1.5%.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop
     - Limit
   * - Tile
     - 0.256%
     - 0.5%
   * - Top
     - 1.08%
     - 1.5%

These are the sign-off figures of commit a4abcf8. The same sign-off put the
macro's power at 163.0 mW at TT in the workload, with each tile counted at its
own run's 10.13 mW. The drop in the chip's grid down to the M7 straps comes
out of the chip's budget.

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
Chains 0 to 15 first pass a tile's chain and then a segment of their
feeder's flops, so that the 19 ``clk`` chains are about equal and the longest
sets the shift time. The figures are traced by ``make check-scan`` on the
routed netlists of both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Logic
     - Clock
     - Flops
     - Shift cycles
   * - 2k and 2k + 1, for k = 0 to 7
     - chain 0 or 1 of tile k (2,029 flops), then 321 flops of feeder k
     - ``clk``
     - 2,350
     - 2,350
   * - 16 to 18
     - the other flops of the top level on ``clk``
     - ``clk``
     - 2,348, 2,348 and 2,349
     - 2,154, 2,210 and 2,193
   * - 19
     - the top level's ``fclk`` flops
     - ``fclk``
     - 498
     - 498

A bit crosses a falling-edge flop that feeds a rising-edge flop in half a
cycle, so chains 16 to 18, which hold the falling-edge registers ahead of the
SRAMs, shift in fewer cycles than they hold flops. Load patterns by the shift
cycles of each chain. A full load takes 2,350 cycles, against 3,916 before the
chains were balanced.

No chain mixes clocks, and the macro contains no lockup latches. If you join
chains at the chip, place a lockup latch where a ``clk`` chain meets the
``fclk`` chain. The chains are stitched in the layout flow, not in the RTL, so
test from the netlist of the hand-off.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the routed and
signed-off macro (``build/ddp/final.*`` and ``build/ddp_tile/final.*``) and from
the timing models that ``make models`` writes. It then runs the pin check and
reads each SDC back with the hand-off netlist and the cell libraries alone,
and fails on any warning. With both levels routed, it took about two minutes
with four threads, the three timing models included.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Use
   * - ``ddp.gds``
     - Layout of the routed top, with the layouts of the tile and the cells
       merged in
     - Merge into the chip layout, and the chip's DRC and LVS.
   * - ``ddp.lef``
     - Abstract with the outline, every pin, the obstructions on M1 to M7 and
       the M7 supply straps
     - Chip floorplan and routing.
   * - ``ddp_SS.lib``, ``ddp_TT.lib``, ``ddp_FF.lib``
     - Timing models from the extracted timing of the routed macro
     - Chip timing. SS is for setup, FF for hold and TT for typical timing.
       The port timing of each model must agree with the flat timing of the
       macro within 5 ps.
   * - ``ddp.v``
     - Netlist of the module ``ddp_tile`` followed by ``ddp``, without fill
       and tap cells
     - Gate-level simulation, scan patterns, and flat timing of the chip.
   * - ``ddp.spef``, ``ddp_tile.spef``
     - Parasitics of the routed top and of the tile
     - Flat timing with the netlist. Read ``ddp_tile.spef`` into each of the
       eight tiles (``column[0].u_tile`` to ``column[7].u_tile``) with
       ``-path``.
   * - ``ddp_func.sdc``, ``ddp_shift.sdc``
     - Clocks, case analysis, port budgets and timing exceptions of each mode
     - Flat timing with the netlist and the SPEF.
   * - ``ddp_source.sdc``
     - The project's constraint file, from which both SDC files are written
     - The written reason of each timing exception.
   * - ``ddp_pins.txt``
     - Every signal pin by edge with its direction, layer, offset and width,
       west and east from south to north, north and south from west to east
     - Chip floorplan and the abutment.

The kit has one extraction rule set, a single model that stands for every
corner, so SS, TT and FF extraction would give the same parasitics. Each level
therefore has one SPEF, and you read it at every corner.

Both SDC files are written on the routed top from ``constraints/ddp.sdc`` with
the mode set. They read with the hand-off netlist and the kit's libraries
alone. Times are in ps and loads in fF. ``set_driving_cell`` names the slow library's ``BUFx2``, as at
sign-off. ``ddp_source.sdc`` is for reading only, because it finds the mean
clock arrival with a helper of the sign-off tools. It gives the reason of each
exception, the bound on the asynchronous resets and the bound on the crossings
between ``clk`` and ``fclk``.

``handoff/ddp.lef`` and ``handoff/ddp_pins.txt`` are committed, so that the
chip's floorplan can start from the repository. Each begins with a line that
names its generator. ``make handoff-commit`` copies them from the build, and
sign-off checks that the committed copies equal the built ones.

The 1.2 GHz grade
-----------------

The macro also comes in a 1.2 GHz grade, built from the same RTL, outlines,
floorplans, pins, power grid and clock structure with ``clk`` at 833 ps
(``make ... GRADE=1200``). Everything else in the constraints is as above:
``fclk`` at 500 MHz, scan shift at 100 MHz, the same port budgets in ps, and
the bound on the resets and the crossings at one core period, 833 ps. Both
grades have the same pins, so the grade's LEF and pin order equal the
1.0 GHz ones but for their header line, and it can replace the 1.0 GHz macro
in a floorplan without change.

Its views carry the suffix ``-1200``: ``ddp-1200.gds``, ``ddp-1200.lef``,
``ddp-1200_SS.lib`` (library ``ddp_1200_SS``), ``ddp-1200.v``,
``ddp-1200.spef``, ``ddp_tile-1200.spef``, ``ddp-1200_func.sdc``,
``ddp-1200_shift.sdc`` and ``ddp-1200_pins.txt``. The cell in every model is
still ``ddp``, so load one grade's models at a time. The models give ``clk`` a
minimum period of 787.4 ps at SS, 557.2 ps at TT and 448.6 ps at FF, and
``make check-models GRADE=1200`` holds them to the flat macro over the same
slews and loads as the 1.0 GHz ones (worst +0.81 ps at SS, +0.38 ps at TT,
+0.38 ps at FF).

The grade's clock, flat over both levels (``make check-skew GRADE=1200`` and
its TT and FF variants as above):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Insertion, no derates
     - Skew, no derates
     - Mean arrival, ``clk``
     - Mean arrival, ``fclk``
   * - SS
     - 393.5 ps
     - 82.5 ps
     - 374.8 ps
     - 47.4 ps
     - 335.8 ps
     - 170.0 ps
   * - TT
     - 300.6 ps
     - 64.0 ps
     - 286.3 ps
     - 37.2 ps
     - 257.8 ps
     - 131.6 ps
   * - FF
     - 248.0 ps
     - 55.2 ps
     - 236.2 ps
     - 33.3 ps
     - 213.3 ps
     - 110.2 ps

The models' clock tree paths of ``clk`` at 0 ps of slew are 294.4 to
359.0 ps (rising edge) and 317.4 to 380.0 ps (falling edge) at SS, 227.8 to
275.9 ps and 242.4 to 291.4 ps at TT, and 189.7 to 229.0 ps and 200.3 to
241.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz grade
   * - Setup at SS, flat over both levels
     - +55.3 ps
     - +45.6 ps
   * - Hold at FF, flat over both levels
     - +9.8 ps
     - +10.9 ps
   * - Hold at FF, top and tile sign-off
     - +6.1 ps and +11.9 ps
     - +11.0 ps and +13.3 ps
   * - Power at TT in the workload, SRAMs at 1.5 mW each
     - 163.0 mW
     - 190.7 mW
   * - Leakage at TT, top and one tile
     - 2.080 and 0.004 mW
     - 2.081 and 0.005 mW
   * - Static IR drop, top and tile
     - 1.08% and 0.256%
     - 1.30% and 0.327%
   * - SLVT share of the macro's cells
     - 0.00% of 199,012
     - 0.00% of 204,105
   * - Hold buffers, top and tile
     - 3,225 and 1,176
     - 3,259 and 1,330

Neither grade uses SLVT cells: the grade's synthesis at 833 ps builds the
critical adders and the divider fast enough in RVT and LVT cells. Its hold
margin at FF is that of the 1.0 GHz macro, since hold does not depend on the
period, and the abutted stream links close with +82.6 ps of hold at FF and
+370.9 ps of setup at SS (``make abutment GRADE=1200``).

Revision 2
----------

Revision 2 of the macro refuses a write to CHANNELS or GEOMETRY whose value
lies outside its range (Chambal-DDP interface, section Registers). It was made
as an ECO on the routed macro of both grades. The tiles, the feeders' datapath,
the ports, the pins and the outline are those of revision 1.

ID reads 0x4444_5002 in revision 2, and its REVISION field (bits 7:0) is 2.
Read ID and check REVISION before you rely on the refusal, because revision 1
takes every value. A refused write ends with a bus ERROR and leaves the
register unchanged. Firmware should treat that error as a rejected value rather
than as a fault of the bus.

The views of revision 2 carry the name ``ddp_eco1``. The LEF, the pin order and
the timing models are committed in ``handoff/`` beside those of revision 1
(``handoff/ddp.*`` and ``handoff/ddp-1200.*``). The GDS, the netlist, the SPEF
and the SDC files are built by the targets below and are not committed.

.. list-table::
   :header-rows: 1

   * - Grade
     - Committed in ``handoff/``
     - Built, with the other views
   * - 1.0 GHz
     - ``ddp_eco1.lef``, ``ddp_eco1_pins.txt``, ``ddp_eco1_SS.lib``,
       ``ddp_eco1_TT.lib``, ``ddp_eco1_FF.lib``
     - ``make eco1-handoff``, into ``build/handoff_eco1/``
   * - 1.2 GHz
     - ``ddp_eco1-1200.lef``, ``ddp_eco1-1200_pins.txt``,
       ``ddp_eco1-1200_SS.lib``, ``ddp_eco1-1200_TT.lib``,
       ``ddp_eco1-1200_FF.lib``
     - ``make eco1-handoff GRADE=1200``, into ``build/handoff_eco1-1200/``

The macro in the LEF and the cell in every Liberty model are still named
``ddp``, so a chip moves to revision 2 by swapping the files. Load one
revision's models at a time. The libraries are named ``ddp_eco1_SS``,
``ddp_eco1_TT`` and ``ddp_eco1_FF``, and ``ddp_eco1_1200_SS`` and so on at the
1.2 GHz grade. At both grades the LEF and the pin order of revision 2 equal
those of revision 1 apart from the LEF's first comment line, so the floorplan
needs no change.

The models differ from revision 1's in the AHB arcs and in a few others.
``make eco1-model-diff`` (``GRADE=1200`` for the grade) times both committed
model sets at the slews and loads of the model check (section Timing models)
and lists every figure that moved by more than 1 ps. The tables give the range
of the moves of each port at SS, where "none" means that no figure of the port
moved by more than 1 ps. A negative setup figure means that the input must
arrive that much earlier, and a negative hold figure that it may change that
much earlier. A positive output figure means that the output comes that much
later.

.. list-table::
   :header-rows: 1

   * - Input, move at SS
     - Setup, 1.0 GHz
     - Hold, 1.0 GHz
     - Setup, 1.2 GHz
     - Hold, 1.2 GHz
   * - ``ahb_hwdata``
     - -612.2 to 0.0 ps
     - -14.8 to +3.1 ps
     - -652.1 to +8.4 ps
     - -20.6 to +8.7 ps
   * - ``ahb_haddr``
     - -161.8 to 0.0 ps
     - -24.3 to 0.0 ps
     - -177.5 to 0.0 ps
     - -29.2 to 0.0 ps
   * - ``ahb_hsize``
     - -122.7 to 0.0 ps
     - -19.3 to 0.0 ps
     - -148.1 to 0.0 ps
     - -24.2 to 0.0 ps
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - -98.3 to 0.0 ps
     - -12.6 to 0.0 ps
     - -140.7 to 0.0 ps
     - -14.4 to 0.0 ps
   * - ``ahb_hwrite``
     - none
     - none
     - -2.3 to 0.0 ps
     - -2.0 to 0.0 ps
   * - ``load_valid``
     - -2.4 to 0.0 ps
     - -1.9 to 0.0 ps
     - none
     - none
   * - ``scan_in``
     - 0.0 to +1.3 ps
     - 0.0 to +1.2 ps
     - none
     - none

.. list-table::
   :header-rows: 1

   * - Output, move at SS
     - Latest, 1.0 GHz
     - Earliest, 1.0 GHz
     - Latest, 1.2 GHz
     - Earliest, 1.2 GHz
   * - ``ahb_hresp``
     - 0.0 to +17.1 ps
     - 0.0 to +15.5 ps
     - 0.0 to +37.4 ps
     - 0.0 to +31.1 ps
   * - ``ahb_hrdata``
     - -3.0 to +10.9 ps
     - -2.9 to +10.0 ps
     - -3.1 to +5.8 ps
     - -2.7 to +5.3 ps
   * - ``ahb_hreadyout``
     - none
     - none
     - -12.6 to 0.0 ps
     - -11.4 to 0.0 ps
   * - ``load_ready``
     - 0.0 to +14.8 ps
     - none
     - 0.0 to +20.9 ps
     - none
   * - ``scan_out``
     - 0.0 to +3.3 ps
     - 0.0 to +3.0 ps
     - 0.0 to +6.1 ps
     - 0.0 to +5.8 ps

The write data now feeds the refusal logic in the first cycle of the data
phase, so the AHB inputs must meet the tighter setup figures of the revision 2
models. The largest move is the setup figure of ``ahb_hwdata``, which is
612 ps earlier at SS at 1.0 GHz and 652 ps earlier at 1.2 GHz. The moves at TT
and FF lie within the ranges of SS. The port budgets of the SDC are unchanged
(1.0 ns on ``ahb_*``), and revision 2 meets them.

What rests on estimates
-----------------------

- The SRAM (``fakeram_256x128``) has one timing view, which stands for every
  corner and is derated by 10% instead of 5%. Every figure on an SRAM path is
  therefore an estimate, and so are the SRAM sides of the timing models.
- The kit ships no layout of the SRAM, so it stays an empty cell in
  ``ddp.gds``. The chip must supply its layout.
- Power and IR drop take each SRAM at 1.5 mW, the specification's figure.
- The Liberty models cover the functional mode only. Time scan shift flat,
  from the netlist and the SPEF with ``ddp_shift.sdc``.

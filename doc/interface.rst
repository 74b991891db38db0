Chambal-DDP interface
=====================

This document gives everything that is seen at the macro's ports and registers,
and at the ports between a feeder and its tile. You can verify the macro from it
without reading the RTL. The arithmetic and the table layout are in
the Chambal-DDP specification.

Macro ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - south
     - core clock, 1.0 GHz
   * - ``fclk``
     - in
     -
     - south
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``frst_n``
     - in
     - async
     - south
     - fabric reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     -
     - south
     - scan chains
   * - ``west_valid``, ``west_row``, ``west_data[63:0]``
     - in
     - ``clk``
     - west
     - voxel stream in
   * - ``west_credit``
     - out
     - ``clk``
     - west
     - credit to the western neighbour
   * - ``east_valid``, ``east_row``, ``east_data[63:0]``
     - out
     - ``clk``
     - east
     - voxel stream out
   * - ``east_credit``
     - in
     - ``clk``
     - east
     - credit from the eastern neighbour
   * - ``load_valid``, ``load_feeder[2:0]``, ``load_last``, ``load_data[63:0]``
     - in
     - ``fclk``
     - north
     - detector load beats
   * - ``load_ready``
     - out
     - ``fclk``
     - north
     - load beat accepted when high with ``load_valid``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``fclk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``fclk``
     - north
     - AHB-Lite slave outputs

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) the macro has 20 chains.
Chain 2k+i passes chain i of tile k and then a segment of feeder k's flops,
chains 16 to 18 hold the top's other ``clk`` flops, and chain 19 holds its
``fclk`` flops. The layout flow sizes the segments so that the 19 ``clk``
chains come out about equal. The lengths of the routed netlists are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Shift cycles
   * - 2k and 2k+1, for k = 0 to 7
     - ``clk``
     - 2,029 of tile k, then 321 of feeder k (2,350)
     - 2,350
   * - 16 to 18
     - ``clk``
     - 2,348, 2,348 and 2,349
     - 2,154, 2,210 and 2,193
   * - 19
     - ``fclk``
     - 498
     - 498

A chain passes a bit through a falling-edge flop that feeds a rising-edge flop
in half a cycle, so the chains that hold the falling-edge SRAM input registers
shift in fewer cycles than they hold flops. In the RTL the chains are not
stitched and the top's ``scan_out[19:16]`` are 0.

Voxel stream
------------

The stream is credited. A beat is transferred in every ``clk`` cycle in which
``west_valid`` is high. A sender may send a beat only while it holds a credit,
and it spends one credit a beat. The receiver returns one credit, as a one-cycle
pulse on ``west_credit``, for each beat that leaves its buffer.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``west_data[31:0]``
     - partial sum of voxel 2b of the row
   * - ``west_data[63:32]``
     - partial sum of voxel 2b+1 of the row
   * - ``west_row``
     - 1 on the first beat of a voxel row

After the core reset ends, the macro sends eight pulses on ``west_credit``, one
a cycle. Each tile starts its grant GRANT_DELAY = 16 cycles after its own reset
ends, which is two synchronizer edges and three reset pipeline stages after
``rst_n`` rises at the pins. The first pulse is therefore driven by the 22nd
``clk`` edge after ``rst_n`` rises, and the neighbour takes it on the 23rd. A
neighbour must be out of reset by then. The east side starts with no credit and
sends only against pulses on ``east_credit``. The eastern neighbour may grant
at most 15 credits beyond the beats that it has received (a macro grants 8).
Beats leave the east pins in the order in which they entered, each with its
``west_row`` marker as ``east_row``, and with the eight views added.

A tile starts a row at each beat marked ``west_row`` and takes the row's
parameters from its feeder. If they are not there yet, the beat waits in the
buffer and the credit loop holds back the sender. A marker that arrives before
the row's ``param_length`` beats have passed, or a beat without a marker after
they have passed, sets the tile's ROW_ERROR flag. The tile then starts the new
row at the marker, or continues the old row's edges past its length. A stream
that sets ROW_ERROR breaks the view, and you must reset the core and load
again. Its voxels, the end of the view, the reads that follow and, until that
reset, the table state, LOAD_COUNT and flags of the tile's feeder are undefined
(the last row may never report its end, and beats past it may read a table that
is being reloaded). Beats that arrive before the first row marker after reset
pass through unchanged, each setting ROW_ERROR.

Detector load
-------------

A load beat is transferred on an ``fclk`` edge where ``load_valid`` and
``load_ready`` are both high. ``load_data`` carries four samples, channel 4j in
bits 15:0 and channel 4j+3 in bits 63:48 of beat j of the load.
``load_feeder`` selects the feeder. A load of N channels is ceil(N/4) beats
and its last beat is marked ``load_last``. Samples at channels N and above are
taken as zero.

Beats of different feeders may interleave. Each feeder takes its own beats in
order, and a load ends at its beat marked ``load_last``. The core passes a
feeder at most one beat every second ``clk`` cycle, which is the rate of the
load port when ``fclk`` runs at half the frequency of ``clk``.

``load_ready`` is low while the load path is full, while LOAD_ENABLE is 0, and
while the core domain is in reset.

The load path keeps order. A beat for a feeder whose table is not free and not
loading its own load waits at the head of the path and holds the beats behind
it. You therefore load the feeders in the order in which their tiles finish.

A load whose beat count differs from ceil(N/4) still ends at ``load_last``. The
feeder sets its LOAD_ERROR flag and the table's contents are undefined.

AHB-Lite slave
--------------

The slave takes 32-bit word accesses. Every transfer with ``ahb_hsel`` = 1,
``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` = 1 is an access. IDLE and BUSY
transfers get a zero-wait OKAY response. An access is answered with wait states
while it crosses to the core domain and back, and then with OKAY. It gets the
two-cycle ERROR response instead in these cases:

- ``ahb_hsize`` is not 2 (word), or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the register map;
- the core domain is in reset. After ``rst_n`` falls, the slave drives ERROR
  from the third ``fclk`` edge; an access whose OKAY it drives on the second
  edge completes with OKAY, and the reset clears what it wrote (specification,
  section Resets);
- the access is a write to CHANNELS or GEOMETRY with a value outside its
  range (section Registers).

Write data is taken from ``ahb_hwdata`` in the data phase. A write to a
read-only register is ignored with OKAY. Accesses complete in order, one at a
time.

The slave judges the write data of CHANNELS and GEOMETRY in the first cycle of
the data phase, before the access crosses to the core domain. A refused write
therefore never reaches the register file, and its data phase takes three
cycles:

.. list-table::
   :header-rows: 1

   * - Data phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - 1 (wait state)
     - 0
     - 0
   * - 2
     - 0
     - 1
   * - 3
     - 1
     - 1

The other ERROR cases keep their own timing, and reads and accepted writes
have the same wait states as in revision 1.

The slave stays in reset until the second ``fclk`` edge after ``frst_n`` rises.
An address phase sampled on the first two ``fclk`` edges after ``frst_n`` rises
is ignored and gets a zero-wait OKAY, so the first access must have its address
phase on the third edge or later.

Registers
---------

All registers are in the core domain. Fields that are not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4444_5002
     - [31:8] identification, 0x444450; [7:0] REVISION, 2
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] LOAD_ENABLE
   * - 0x008
     - TABLE_STATE
     - RO
     - 0
     - [2f+1:2f] state of feeder f: 0 free, 1 loading, 2 ready
   * - 0x00C
     - FLAGS
     - W1C
     - 0
     - [7:0] LOST, [15:8] LOAD_ERROR of feeders 0 to 7, [23:16] ROW_ERROR of
       tiles 0 to 7
   * - 0x010
     - LOAD_COUNT_LO
     - RO
     - 0
     - [8f+7:8f] completed loads of feeder f, f = 0 to 3, modulo 256
   * - 0x014
     - LOAD_COUNT_HI
     - RO
     - 0
     - [8(f-4)+7:8(f-4)] completed loads of feeder f, f = 4 to 7, modulo 256
   * - 0x100 + 0x20 f
     - CHANNELS
     - RW
     - 0
     - [10:0] N, 1 to 1,024; a write outside the range is refused
   * - 0x104 + 0x20 f
     - GEOMETRY
     - RW
     - 0
     - [9:0] ROWS, 1 to 1,023; [25:16] ROW_LENGTH in beats, 1 to 1,023; a
       write with either field 0 is refused
   * - 0x108 + 0x20 f
     - ORIGIN0
     - RW
     - 0
     - [23:0] origin of row 0
   * - 0x10C + 0x20 f
     - ORIGIN_STEP
     - RW
     - 0
     - [23:0] origin change per row
   * - 0x110 + 0x20 f
     - SCALE_NUM
     - RW
     - 0
     - [23:0] numerator of the scale
   * - 0x114 + 0x20 f
     - DENOM0
     - RW
     - 0
     - [23:0] denominator of row 0
   * - 0x118 + 0x20 f
     - DENOM_STEP
     - RW
     - 0
     - [23:0] denominator change per row
   * - 0x11C + 0x20 f
     - WEIGHT
     - RW
     - 0
     - [15:0] WEIGHT0, [31:16] WEIGHT_STEP

A write to CHANNELS with N = 0 or N above 1,024 (1,025 to 2,047), or to
GEOMETRY with ROWS = 0 or ROW_LENGTH = 0, is refused with an ERROR response
(section AHB-Lite slave) and the register keeps its value. Only N, ROWS and
ROW_LENGTH are judged, and the bits outside them still ignore writes. A CHANNELS
write of 0x0000_0C01, for example, has N = 0x401 = 1,025 and is refused, while
one of 0x0000_0801 has N = 1 and is taken.

A flag in FLAGS is set by its event and cleared by writing 1 to it. An event in
the same cycle as the clearing write wins.

A load counts as completed when the words of its beat marked ``load_last`` are
written, whether or not it sets LOAD_ERROR.

After a core reset, write CHANNELS and GEOMETRY before the feeder's first load.
A load at their reset values is not allowed and can hold the load path until a
core reset.

LOAD_ENABLE is cleared by either reset. While it is 0 the load port takes no
beat. After a reset you read LOAD_COUNT and FLAGS, set LOAD_ENABLE, and send
again from its first beat every load that the count does not show as completed.

The view registers are copied when a load starts, so a write during a running
view takes effect with the feeder's next load.

Revision 1
~~~~~~~~~~

Revision 1 of the macro reads 0x4444_5001 from ID (REVISION = 1). It takes
every value written to CHANNELS and GEOMETRY with OKAY, and values outside the
ranges give undefined results. Everything else is as in revision 2.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The two requests of a cycle address one word
     - One read serves both; both replies have the uncontended latency.
   * - The two requests of a cycle address different words of one SRAM
     - Port 0 is read first and port 1 one cycle later (contended).
   * - Queued requests meet on one SRAM
     - The older request is read first; of two equally old, port 0.
   * - A load for a feeder whose table is in use
     - It waits at the head of the load path until the table is free, and
       holds all load beats behind it.
   * - A load beat and a table read in one cycle
     - Cannot happen: reads run only on a ready table, loads only on a free
       or loading one.
   * - A register write to a feeder while its view runs
     - The write lands in the view register and takes effect at the next load.
   * - A register write to a feeder in the cycle in which its load starts
     - Each field of the write may take effect with this load or with the
       next.
   * - An AHB access while the core domain is in reset
     - ERROR response; no register changes.
   * - An AHB access in flight when ``frst_n`` falls
     - The write may complete or not; the order is free. No access starts
       while the fabric domain is in reset.
   * - A FLAGS write and a flag event in one cycle
     - The event wins and the flag stays set.
   * - A load beat when ``rst_n`` falls
     - Accepted beats up to the second ``fclk`` edge after ``rst_n`` falls are
       dropped; the core's tables are all free after the reset.
   * - A load beat when ``frst_n`` falls
     - Beats in the load path are dropped, a loading table becomes free and
       its LOST flag is set, LOAD_ENABLE is cleared.

Tile ports
----------

The tile has the macro's stream ports, so tiles chain directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan; ``scan_en`` is also the clock gates' test enable
   * - ``west_valid``, ``west_row``, ``west_data[63:0]``, ``west_credit``
     - in, in, in, out
     - voxel stream in
   * - ``east_valid``, ``east_row``, ``east_data[63:0]``, ``east_credit``
     - out, out, out, in
     - voxel stream out
   * - ``request_valid[1:0]``, ``request_index[21:0]``
     - out
     - two table requests, index of port i in bits 11i+10:11i
   * - ``request_credit[1:0]``
     - in
     - one pulse per read that the feeder issues from queue i
   * - ``reply_valid[1:0]``, ``reply_data[127:0]``
     - in
     - replies in request order per port; port i's pair in bits 64i+63:64i,
       P[k] in the lower 32 bits
   * - ``param_valid``, ``param_origin[23:0]``, ``param_scale[23:0]``, ``param_weight[15:0]``, ``param_length[9:0]``, ``param_last``
     - in
     - one row's parameters
   * - ``param_credit``
     - out
     - one pulse per row parameter entry that the tile takes from its queue
   * - ``view_done``
     - out
     - one-cycle pulse when the last beat of the row marked ``param_last``
       leaves the east pins
   * - ``row_error``
     - out
     - one-cycle pulse on a row marker that disagrees with ``param_length``

The tile's request credit counters start at REQUEST_DEPTH and the feeder's
parameter credit counter at PARAM_DEPTH, both at reset. Every output of the tile
comes from a register, and every input goes to a register first.

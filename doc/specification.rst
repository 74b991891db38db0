Chambal-DDP specification
=========================

Chambal-DDP is the distance-driven back-projection macro of a CT reconstruction
accelerator, built on ASAP7 for a 1.0 GHz core clock. A stream of voxel partial
sums enters at the west edge, passes through eight tiles in a row and leaves at
the east edge. Each tile adds the contribution of one view, so every voxel
leaves with eight views added. The chip abuts sixteen copies of the macro west
to east, so a voxel that crosses the whole array collects 128 views.

The macro contains eight copies of one hardened tile (``ddp_tile``) and a top
level (``ddp``) that holds the AHB-Lite register slave, the detector load path,
eight feeders and sixteen 256x128 SRAMs. Each feeder keeps the prefix-sum table
of one detector row on two SRAMs and answers its tile's table reads.

The ports, registers and their behaviour are given in the Chambal-DDP interface
document. This
document gives the arithmetic, the table layout, the pipeline, the clocks and
resets, and the derivations of the main sizes.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Detector sample
     - 16-bit signed
   * - Prefix sum P[k]
     - 32-bit signed, P[0] = 0, P[k] is the sum of samples 0 to k-1
   * - Coordinate (origin, scale, edge)
     - 24-bit signed two's complement, 12 integer and 12 fraction bits
   * - Row denominator
     - 24-bit unsigned, 12 integer and 12 fraction bits
   * - Path-length weight
     - 16-bit unsigned, 15 fraction bits
   * - Voxel partial sum
     - 32-bit signed, saturating

A channel count N lies between 1 and 1,024. Because a sample has 16 bits, every
prefix sum of a valid table lies within plus or minus 2^25, so the differences
and products below never overflow the widths that the RTL gives them.

Rounding means adding half an LSB of the result and then truncating toward minus
infinity (an arithmetic right shift). Saturation clamps to the 32-bit signed
limits, -2^31 and 2^31 - 1.

Back-projection arithmetic
--------------------------

A voxel row is a run of beats on the stream. Beat b of a row carries voxels
2b (bits 31:0) and 2b+1 (bits 63:32). Voxel j of the row spans edges j and j+1,
so a row of B beats has 2B voxels and 2B+1 edges.

For each row the feeder supplies an origin o, a scale s and a weight w
(``param_origin``, ``param_scale``, ``param_weight``). All steps below are exact
integer arithmetic on the raw two's complement values.

1. Edge coordinate. u_e = o + e x s for e = 0 to 2B, computed without overflow,
   then clamped to [0, 1024 x 4096]. The clamped value has 11 integer bits.
2. Index and fraction. k_e = u_e >> 12 (0 to 1024) and f_e = u_e mod 4096.
3. Table read. The tile requests k_e and receives the pair (A, C), which is
   (P[k_e], P[k_e + 1]) for k_e < N and (P[N], P[N]) for k_e >= N.
4. Interpolation. Q_e = A + ((C - A) x f_e + 2048) >> 12.
5. Overlap. d_j = Q_(j+1) - Q_j, negated when s < 0. A view whose coordinate
   falls along the row is thereby added with the same sign as a rising one.
6. Weighting. v_j = (d_j x w + 16384) >> 15.
7. Accumulation. The voxel leaves with sat32(x_j + v_j), where x_j is the
   partial sum that arrived.

With s = 0 every edge reads the same point and the voxel passes unchanged.

Example: all samples 100, w = 1.0 (32768), o = 600.0 and s = -1.0. Then
Q_0 = 60,000, Q_1 = 59,900, d_0 = -(-100) = 100 and v_0 = 100.

Per-row parameters
------------------

The feeder generates the row parameters from its view registers, which are
copied to working registers when the view's table load starts. For row r, from
0 to ROWS - 1:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - origin
     - ORIGIN0 + r x ORIGIN_STEP, modulo 2^24
   * - denominator
     - DENOM0 + r x DENOM_STEP, modulo 2^24, read as unsigned
   * - scale
     - div(SCALE_NUM, denominator)
   * - weight
     - WEIGHT0 + r x WEIGHT_STEP, modulo 2^16
   * - length
     - ROW_LENGTH beats
   * - last
     - 1 for r = ROWS - 1

The division is truncated 24-bit division of magnitudes. With n the magnitude of
SCALE_NUM and q = floor(n x 4096 / denominator), the scale is q with the sign of
SCALE_NUM, and q is limited to 2^23 - 1. A denominator of 0 gives the limit,
with the sign of SCALE_NUM, and a positive one when SCALE_NUM is also 0.
The feeder computes each row's scale with one iterative divider while earlier
rows are running.

The row-wise linear map approximates a fan beam: DENOM is the source distance
of the row in detector units, so the magnification, and with it the scale,
changes from row to row.

Register revision
-----------------

The ID register carries the identification 0x444450 in bits 31:8 and the
revision of the register slave, REVISION, in bits 7:0. This is revision 2,
which reads 0x4444_5002.

Revision 2 refuses a write to a feeder's CHANNELS register with N = 0 or N
above 1,024, and a write to its GEOMETRY register with ROWS = 0 or
ROW_LENGTH = 0. The AHB-Lite slave judges the write data in the first cycle of
the data phase, in the ``fclk`` domain and before the access crosses to the
core domain, and answers with the ERROR response. A refused write therefore
never reaches the register file, and the register keeps its value. The bits
and the response timing are given in the Chambal-DDP interface, sections
AHB-Lite slave and Registers.

Revision 1 (REVISION = 1) takes every value, and values outside the ranges
give undefined results.

Table layout
------------

Word w of a feeder's table holds P[2w], P[2w+1] and P[2w+2] in bits 31:0,
63:32 and 95:64. Bits 127:96 are zero. Word w lies in SRAM A (w[0] = 0) or
SRAM B (w[0] = 1), at address w[8:1]. Words 0 to 511 cover N = 1,024.

A load carries four samples a beat, channel 4j in bits 15:0 of beat j. The
integrator takes the samples of channels N and above as zero, keeps a running
sum P, and writes words 2j and 2j+1 of beat j in one cycle, to address j of
SRAM A and of SRAM B.

A request carries the index k. For k < N the feeder reads word k >> 1 and
returns slots k[0] and k[0] + 1. For k >= N it reads word (N - 1) >> 1 and
returns the slot that holds P[N] twice (slot 2 for even N, slot 1 for odd N).
An edge past the far end of the detector therefore reads P[N], and never a word
that the load did not write.

Two indexes that differ by at most two lie in one word or in words of opposite
parity. With a scale of magnitude at most 2.0, the two edges that a tile
requests in one cycle therefore never meet on one SRAM.

Pipeline and read latency
-------------------------

With two lanes a tile accepts one beat a cycle. For each beat it requests two
new edges, 2b+1 on request port 0 and 2b+2 on request port 1, and keeps the
interpolated value of edge 2b from the beat before. The first beat of a row
costs one extra request cycle, for edge 0.

.. list-table::
   :header-rows: 1

   * - Clock edge
     - Register
   * - 0
     - tile request register
   * - 1
     - feeder request register (the queue is bypassed when empty)
   * - 2
     - bank register, after the arbiter
   * - 3
     - SRAM address and enable, launched on the falling edge before
   * - 4
     - feeder reply register, after the word select
   * - 5
     - tile reply register

The read latency without contention is READ_LATENCY = 5 cycles, which is the
bound. The arbiter has the whole cycle from edge 1 to edge 2, and the falling
edge that launches the SRAM inputs follows the bank register. A read that waits
behind an earlier conflict on its SRAM, or behind an earlier read in its own
queue, is contended. The feeder's own assertion checks the uncontended latency
on every read.

The tile issues a beat only when every queue after issue has a slot reserved for
it. After issue nothing stalls except the east output, so the replies, which
arrive at a fixed latency, always have room.

Throughput
----------

A row of 512 voxels is 256 beats and one extra request cycle. Footprints under
two channels cause no bank conflicts, so a slice runs at 2 x 256 / 257 = 1.99
voxels a cycle once the tables are loaded, less the few cycles that each row
marker costs.

A footprint between two and four channels puts the two requests of a cycle on
one SRAM with probability (f - 2) / 2, and each conflict costs a cycle. Such a
view runs at 2 / (1 + (f - 2) / 2) voxels a cycle, or 1.33 at f = 3.

The workload is a fan-beam 512x512 slice whose projection fits the 1,024
channels. Each of the eight views has its own angle, the magnitude of the scale
is between 0.5 and 1.9 on every row, so every footprint stays under two channels, and N = 1,024.
All eight tables are loaded before the first beat. The rate is measured from
the first beat accepted at the west pins to the last beat out of the east pins.
The required rate is 1.6 voxels a cycle with two lanes and 0.9 with one.

Table states
------------

Each feeder's table is free, loading or ready.

- A load starts only on a free table. Its first beat copies the view registers
  into the working registers and the table becomes loading.
- The table becomes ready in the cycle after the integrator writes the words of
  the beat marked ``load_last``. Only then does the row generator push the
  view's first row parameters.
- The table becomes free when the tile reports ``view_done``, which it raises
  when the last beat of the row marked ``param_last`` has left its east pins.

Reads therefore never meet writes on the single-port SRAMs and never see a
partly written table. A load for a feeder whose table is not free waits at the
head of the load path and holds the loads behind it, so you load the feeders in
the order in which their tiles finish (tile 0 first).

A reload between slices costs about 8 x 256 beats at one beat per ``fclk``
cycle, or 4,096 ``clk`` cycles, about 3% of a 512x512 slice of 131,584 cycles, and the reloads of abutted macros overlap.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reaches
   * - ``clk``
     - 1.0 GHz
     - tiles, feeders, SRAMs, voxel stream, register file, load dispatcher
   * - ``fclk``
     - 500 MHz, asynchronous to ``clk``
     - AHB-Lite slave, register bridge front end, load ingress

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Resets
------

``rst_n`` resets the core domain and ``frst_n`` the fabric domain. Both are
active low. Each reset has a synchronizer in each clock domain, four in all.

- In its own domain a reset asserts asynchronously at the synchronizer and is
  released on the second edge of that domain's clock. The logic behind the
  synchronizer resets on the next clock edge, and the tiles and feeders get the
  core reset through a pipeline of three register stages.
- In the other domain a reset is synchronized by a two-stage synchronizer and
  acts on a clock edge of that domain. It closes the ports, empties every stage
  of the load path and clears the register bridge. Logic that runs in the other
  domain never sees an asynchronous change.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core register returns to its reset value, tables become free and
       every accepted load is lost. On the fabric side, ``load_ready`` is low
       from the second ``fclk`` edge after ``rst_n`` falls, and the slave
       drives ERROR from the third, until the second ``fclk`` edge after the
       core has left reset. An access whose OKAY the slave drives on the
       second edge completes with OKAY, and the reset clears what it wrote.
       Beats accepted in that window are dropped.
   * - ``frst_n`` alone
     - The fabric side returns to reset. On the core side the load FIFO and the
       dispatcher are emptied, a feeder that was loading returns its table to
       free and sets its LOST flag, and LOAD_ENABLE is cleared, so
       ``load_ready`` stays low until you set it again. Tables that are ready
       stay ready and voxel traffic continues.

After either reset, every load that did not complete (see LOAD_COUNT in
the interface document) must be sent again from its first beat. The abutted macros of
an array share ``rst_n``, so a macro and its western neighbour are reset
together.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Either reset must stay low for at least 16 ns (8 ``fclk`` cycles, 16 ``clk``
cycles) with both clocks running. The longest chain that it must clear is the
fabric reset seen from the core side: two ``clk`` edges through the synchronizer
plus one to clear the bridge and the FIFO read side, which must happen before
the fabric side leaves reset, two ``fclk`` edges after ``frst_n`` rises. The
core reset must reach the tiles through the synchronizer (two edges) and the
pipeline (three), and be seen on the fabric side (two ``fclk`` edges). Sixteen
nanoseconds covers each chain with at least a factor of two.

Credit grant
~~~~~~~~~~~~

The west buffer of each tile grants its WEST_DEPTH = 8 credits by pulsing
``west_credit`` once a cycle, starting GRANT_DELAY = 16 cycles after its reset
ends. The east credit counter starts at zero. The delay lets abutted macros whose
reset releases differ by up to 12 cycles keep every credit, because the
neighbour's counter is out of reset before the first pulse arrives. The tile
returns one credit for each beat that leaves its west buffer.

Sizes of the credit loops
-------------------------

The voxel stream loop from a tile's east register to the next tile's west buffer
and back is: east register (edge 0), west input register (1), buffer write and
pop (2), credit register (3), east credit input register (4), counter update
(5). Eight entries therefore cover the round trip of six cycles and keep the
stream at one beat a cycle.

The request loop between a tile and its feeder spends a credit at the tile
request register and returns it from the feeder's issue, four cycles later at
the earliest. REQUEST_DEPTH = 6 covers that and leaves two entries for
conflicts. The parameter loop carries one entry a row and needs PARAM_DEPTH = 2.

The tile reserves an entry of its sum queue when it issues a beat and frees it
when its back end takes the beat, so the sum queue and the reply queues are
sized from the read latency, at READ_LATENCY + 4 = 9 entries. That keeps a beat
a cycle going while replies are in flight.

Floorplan
---------

The macro is one row of eight tiles along the stream, with each feeder and its
two SRAMs directly north of its tile. The stream runs straight from the west
edge to the east edge, and the reply bus of each feeder crosses only the middle
band to reach its tile instead of running along the row.

The tile is sized from its estimate of 24,000 cells. At about 0.11 um2 a cell
and 12% more for scan, its cells take about 3,000 um2. At the starting
utilization of 58% the tile needs about 5,200 um2, which is about 78 um along
the stream by 67 um across it.

Eight tiles with seven channels of 10 um and a port band of 5 um at each end
make the die 704 um long. Its height is the sum of the bands below, 179 um.
The outline is therefore close to 4:1, with the long side along the stream.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height
     - Contents
   * - South port band
     - 4 um
     - buffers for the south pins
   * - Tile row
     - 67 um
     - tiles 0 to 7 from west to east in R0, with 10 um channels and 5 um
       port bands at the west and east edges
   * - Middle band
     - 8 um
     - clock trunk, core reset pipeline, feeder request and reply registers
   * - SRAM row
     - 88 um
     - in each column, SRAM A (MY), the feeder logic about 22 um wide and
       SRAM B (R0)
   * - North band
     - 12 um
     - AHB-Lite slave, register bridge, register file, load ingress and
       dispatcher, with the north pins near the centre

The fakeram_256x128 macro is 16.72 um wide and 84 um tall, with its pins on M4
along one long edge and its read data at the south end. SRAM A is mirrored so
that both SRAMs of a column face the feeder between them, and the read data
pins sit nearest the tile. A column of the SRAM row then uses about 55 um of
its 88 um pitch. The spare area is kept for decoupling capacitance and for
buffers beside the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Routing
     - Supplies
     - Pins
   * - Tile
     - M1 to M5
     - M1 rails and vertical M5 straps, which are the supply pins of the tile
     - west and east stream pins on M4, the other pins on M5 at the north edge
   * - Top
     - M1 to M7
     - horizontal M6 and vertical M7 straps over the whole die, the M7 straps
       being the macro's supply pins
     - west and east pins on M4, north and south pins on M5
   * - Chip
     - M8 and M9
     - chip grid over the macro
     -

These figures come from the cell estimates. The first synthesis sets them
again, and the outline is fixed at RTL freeze.

Clock distribution
------------------

``clk`` enters at the centre of the south edge and rises through the channel
between tiles 3 and 4 to the middle band. There a balanced binary trunk splits
it three times, and its eight leaves sit at the column centres. With the
floorplan above and x measured from the west edge, the root is at x = 352 um.
The first branch points lie 176 um either side of it, the second 88 um either
side of those, and the leaf of column k is at x = 44 + 88k um. Each leaf drives
the clock pin of its tile and a local tree for the feeder and the two SRAMs.
That local tree is balanced against the insertion inside the tile, as the
timing view of the tile gives it. The trunk buffers are placed by script, and the
trunk is routed on M6 and M7 with double width and spacing. ``fclk`` reaches
only the north band, through the gap between columns 3 and 4.

.. list-table::
   :header-rows: 1

   * - At the slow corner
     - Plan
     - Limit
   * - ``clk`` pin to a tile clock pin (trunk)
     - 300 ps
     -
   * - Tile clock pin to its flops
     - 230 ps
     -
   * - Insertion, ``clk`` pin to any flop or SRAM
     - 540 ps
     - 590 ps
   * - Physical skew over the flops and SRAMs of both levels
     - 50 ps
     -
   * - Skew with 5% OCV
     - 95 ps
     - 100 ps

The two levels add up to 530 ps, and the plan allows 540 ps to any flop or
SRAM. Skew with OCV is the latest late arrival less the earliest early arrival.
Two flops in different columns share only the pin, the port buffer and the rise
to the trunk root, so about 450 ps of each path is not common. The 5% derates
alone then spread the arrivals by 1.05 x 450 - 0.95 x 450 = 45 ps. Of the
55 ps left, the plan gives 50 ps to the physical spread, 25 ps inside a tile and
25 ps between the leaves and the SRAMs.

The sign-off timing of the top counts the skew and insertion of its own
registers only. Insertion and skew over both levels must therefore be measured
on the flat timing of the routed macro.

The SRAM inputs are launched on the falling clock edge, the address and
enables by the SRAM wrapper and the write data by the integrator. The SRAM
captures them on the next rising edge (edge 3 of the read path), so its 50 ps
hold requirement is met with half a cycle to spare and the SRAMs are clocked
with the flops rather than late.

Power
-----

Static IR drop is at most 2% per rail. Because the drops of the two levels add,
the tile is allowed 0.5% and the top 1.5%. Each SRAM is taken at 1.5 mW, which
is 24 mW for the sixteen. The activity of the logic comes from the workload run
of the testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Rails and straps
     - Connection
   * - Tile
     - M1 rails, vertical M5 straps
     - The M5 straps are the supply pins of the tile.
   * - Top
     - M1 rails, horizontal M6 and vertical M7 straps over the whole die
     - M6 connects to the M5 straps of the tiles and to the supply pins of the
       SRAMs on M4. The M7 straps are the supply pins of the macro.
   * - Chip
     - M8 and M9
     - The chip grid connects to the M7 straps.

The pitch and width of the straps are set in the power grid scripts and checked
by the static IR-drop analysis of sign-off.

Test
----

The macro has full scan with muxed scan flops in 20 chains. Sixteen pass
through the tiles, two each, and four hold the rest of the top level, three
on ``clk`` and one on ``fclk``. Each tile chain leaves through a segment of
its feeder's flops, sized so that the 19 ``clk`` chains are about equal (2,350
flops at most). Their numbering and lengths are given in the Chambal-DDP
interface, section Macro ports. No chain mixes clocks, and the chains need no
lockup latch.

- Clock gates take ``scan_en`` as their test enable, which lets the gated flops
  shift.
- No chain ends on the first stage of a synchronizer. That stage must drive only
  the second stage, and a scan output taken from it would break the
  synchronizer.
- ``test_mode`` hands the reset pins to the logic in place of the outputs of
  the reset synchronizers, so that the tester controls both resets. The
  synchronizers that carry each reset into the other domain sample the last
  flop of the reset synchronizer, ahead of this choice, so that they take the
  reset from a flop in every mode.
- The choice is built from two named cells (an inverter and an AO22) in the
  reset synchronizer. Synthesis would otherwise add a consensus term that keeps
  the raw pin on the logic with ``test_mode`` at 0, and the crossing check
  then finds the pin reaching ordinary flops.
- The flops of the reset synchronizers have an asynchronous reset, and ASAP7 has
  no scan flop with one. They stay out of the chains.
- The SRAMs are not tested by scan, and the macro has no memory self-test.

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after a first global placement.

Verification plan
-----------------

The testbench is the host and both neighbours of the macro. It holds an AHB-Lite
master and a load driver on ``fclk``, a west sender that spends one credit a
beat, and an east receiver that returns credits at full rate or throttled. It
computes each expected voxel from this specification, with the eight views
applied from tile 0 and a saturation after each tile, and checks each voxel
that leaves the east pins. It does not look inside the macro. A run passes when
its last line is ``BENCH PASS`` and no assertion has failed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - The workload of section Throughput, with every voxel checked, the rate
       printed and the activity for power
   * - ``+test=reload``
     - Two slices back to back with the reload between them, loads in tile
       order and in another order, the next slice's beats waiting when the
       loads start, and a deadlock watchdog
   * - ``+test=edges``
     - Rows that run past both ends of the detector for N = 1,024 and for an
       odd and an even N below it, negative scales and a scale of 0
   * - ``+test=conflicts``
     - Footprints over two channels, which cause bank conflicts, and east
       back-pressure, with no beat lost or reordered. Rows in one tile whose
       reads all fall on one SRAM, with each beat's cycle at the east pins
       checked against the read order of the Chambal-DDP interface, section When
       requests meet. A core reset after traffic, then beats ahead of the first row
       marker, which must pass unchanged and set ROW_ERROR
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum length
       and from a random start state. An access and a load beat in the first
       cycle after each reset, the credit grant, LOST, LOAD_COUNT and the
       resent loads
   * - ``+test=crossings``
     - A reset of each domain in each cycle of a register access and of a load
       beat's crossing
   * - ``+test=ahb``
     - Every register, the ERROR responses, wait states, back-to-back transfers
       and IDLE and BUSY transfers, and the refusals of revision 2 (below)
   * - ``+test=saturate``
     - Partial sums driven to both 32-bit limits
   * - ``+test=skew``
     - The bench's neighbours leaving reset up to 12 cycles before and after the
       macro, with every credit kept and the stream at full rate. The cycle of
       each beat at the east pins, checked against the cycle at which it was
       sent, at full rate and with random gaps at the west pins
   * - ``+test=model``
     - The case file written by the reference model, with the east output
       checked word by word

The refusals of revision 2 are tested in ``+test=ahb`` on feeders 0 and 7.
The written registers are read back, and every refused write must get exactly
the response of the Chambal-DDP interface, section AHB-Lite slave. The run
covers:

- ID, which must read 0x4444_5002;
- N = 0, 1, 1,024, 1,025 and 2,047, and ROWS and ROW_LENGTH of 0, 1 and 1,023,
  also with the ignored bits set;
- a walking one through N, ROWS and ROW_LENGTH, and the values that CHANNELS
  and GEOMETRY refuse written to the other view registers, which take them;
- refused writes inside a SEQ burst, each followed by another transfer;
- refused writes while feeders 0 and 7 load, after which the loaded views run
  with every voxel checked;
- a refused write on the first allowed edge after each reset ends.

``make eco1-bench-rev1`` runs ``+test=ahb`` with these tests on revision 1 and
fails unless they fail there.

The workload run prints ``FIGURE voxels_per_cycle`` with the measured rate and
``FIGURE lanes`` with the number of lanes. Sign-off compares the two with the
required rate of section Throughput.

The reference model in ``model/`` is a bit-exact Python version of this
specification, from the row parameters and the division to the whole macro.
Its self-test runs with ``python3 -m unittest discover -s model -v`` and checks
hand-computed cases, among them the example of section Back-projection
arithmetic, k >= N for an odd and an even N, the division limits, rounding of
negative products, saturation and the table words of a small load. The model
also writes the case file in ``tests/cases/`` that ``+test=model`` reads.
Regenerate that file whenever you change the arithmetic.

.. list-table::
   :header-rows: 1

   * - RTL assertion
     - Unit
   * - An uncontended read reaches the feeder reply register three cycles
       after the feeder request register, so five cycles from tile to tile
     - feeder
   * - No SRAM sees a read and a write in one cycle
     - feeder
   * - No load writes a ready table
     - feeder
   * - An ERROR response takes two cycles with ``ahb_hreadyout`` low in the
       first, and IDLE and BUSY transfers get a zero-wait OKAY
     - AHB-Lite slave
   * - No FIFO is written when full or read when empty
     - load FIFO, tile and feeder queues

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

The ports, registers and their behaviour are given in :doc:`interface`. This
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
SCALE_NUM, and q is limited to 2^23 - 1. A denominator of 0 gives the limit.
The feeder computes each row's scale with one iterative divider while earlier
rows are running.

The row-wise linear map approximates a fan beam: DENOM is the source distance
of the row in detector units, so the magnification, and with it the scale,
changes from row to row.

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
     - SRAM address and enable
   * - 3
     - feeder reply register, after the word select
   * - 4
     - tile reply register

The read latency without contention is READ_LATENCY = 4 cycles, one less than
the bound of five. A read that waits behind an earlier conflict on its SRAM, or
behind an earlier read in its own queue, is contended. The feeder's own
assertion checks the uncontended latency on every read.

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
channels. Each of the eight views has its own angle, |scale| is between 0.5 and
1.9 on every row, so every footprint stays under two channels, and N = 1,024.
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

A reload between slices costs about 8 x 256 cycles, about 2% of a 512x512
slice, and the reloads of abutted macros overlap.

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
       every accepted load is lost. On the fabric side, ``load_ready`` falls and
       the AHB slave answers ERROR to every access from the second ``fclk`` edge
       after ``rst_n`` falls until the second ``fclk`` edge after the core has
       left reset. Beats accepted in that window are dropped.
   * - ``frst_n`` alone
     - The fabric side returns to reset. On the core side the load FIFO and the
       dispatcher are emptied, a feeder that was loading returns its table to
       free and sets its LOST flag, and LOAD_ENABLE is cleared, so
       ``load_ready`` stays low until you set it again. Tables that are ready
       stay ready and voxel traffic continues.

After either reset, every load that did not complete (see LOAD_COUNT in
:doc:`interface`) must be sent again from its first beat. The abutted macros of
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

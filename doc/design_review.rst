Chambal-DDP design review
=========================

The architecture of Chambal-DDP was reviewed before any RTL was written. Each
finding was worked out as a concrete case that fails on the plan as it then
stood, and the plan and the specification were changed to remove it. Findings
R1 to R7 come from that review. Findings S1 to S4 come from a second review,
made by reading the specification. Findings L1 to L3 came later, from the first
placed top level and from the tile's own checks, and L4 from the top's first
sign-off run. Findings F1 to F4 came from the reports of the first design that
both levels signed off (commit b75db68), and F5 from the outline of the
release 1.0 hand-off views. They changed the plan in the same way.

A finding is high when it gives wrong voxels, loses data or stops the stream in
normal use, and medium when it misses a limit or corrupts data only after a
reset. The last column names the testbench run (``+test=NAME``) or the RTL
assertion that covers the finding. The table records that coverage, not its
results. A finding whose covering run needs a routed layout is marked open until
that layout exists.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Edge at the far end of the detector. With N = 1,024, origin 1000.0 and
       scale 2.0, edge 12 lands at u = 1,024 and k = 1,024. A 10-bit index
       wraps k to 0, and even with 11 bits word 512 falls at address 256,
       which wraps to 0. P[1024] then reads as 0 and voxel 11 loses about the
       whole row total. With N = 600 an edge at u = 700 reads word 350, which
       the load never wrote, and returns the previous view's sums.
     - High
     - The index has 11 bits, the tile clamps u to [0, 1024], and the feeder
       answers every k >= N with (P[N], P[N]) from word (N - 1) >> 1.
     - ``+test=edges`` (N = 1,024 and an odd and an even N below it),
       ``+test=model``
   * - R2
     - End of a view. The stream marks only the first beat of a row, so tile k
       learns that its last row has ended only when the next slice's first beat
       arrives, after tiles 0 to k - 1 have reloaded. If feeder 1's load is sent
       before feeder 0's, it waits at the head of the load path for tile 1.
       Tile 1 waits for a beat held in tile 0, and tile 0 waits for feeder 0's
       load behind it. Sent in order, the reloads of the 128 tiles of an array
       still run one after another at about 512 cycles each, about 65,000
       cycles a slice. After the last slice no table is freed at all.
     - High
     - ``param_length`` gives the beats of each row and ``param_last`` marks
       the last row of the view. The tile raises ``view_done`` when that row's
       last beat leaves its east pins. A row marker that disagrees with the
       length sets ROW_ERROR.
     - ``+test=reload`` (loads in tile order and in another order, with a
       deadlock watchdog and the rate of each slice)
   * - R3
     - Reads during a table load. The row generator pushed parameters whenever
       the tile had credits. Row 0's parameters were ready about 30 cycles into
       a 512-cycle load, and with the next beat already waiting, edges past
       about channel 80 read the previous slice's sums. The integrator writes
       both single-port SRAMs in every cycle of a load, so reads and writes
       also collided.
     - High
     - Each table is free, loading or ready. A load starts only on a free
       table, and row parameters are pushed only for a ready one.
     - ``+test=reload`` with the next slice's beats waiting when the load
       starts. Feeder assertions that no SRAM sees a read and a write in one
       cycle and that no load writes a ready table.
   * - R4
     - Reset synchronizers for the other domain. An ``fclk`` edge at 0 ns
       toggles a register write request, and the first ``clk`` stage catches it
       at 0.5 ns. ``frst_n`` falls at 0.7 ns and clears the request with its
       held address and data. The core side fires at 1.5 ns with the cleared
       address and data, and the toggle's return to 0 at 2.5 ns looks like a
       second request. After ``rst_n`` fell, ``load_ready`` also stayed high
       for two or three ``fclk`` edges while the feeders were in reset.
     - High
     - Each reset has a synchronizer in each domain, four in all, and both
       sides of every crossing are held in reset while either reset is
       asserted. In the other domain the reset acts on a clock edge (S3), so
       the ports close on the second ``fclk`` edge after ``rst_n`` falls. Beats
       accepted before that edge are dropped and are not counted as completed
       loads.
     - ``+test=crossings`` (a reset of each domain in each cycle of a register
       access and of a load beat's crossing), ``+test=resets`` (an access and a
       load beat in the first cycle after each reset)
   * - R5
     - Stale beats after a reset of one domain. ``rst_n`` alone falls in the
       middle of feeder 3's load. The FIFO is cleared, but the skid buffer on
       the ``fclk`` side still holds beats 100 and 101. After the reset they
       become channels 0 to 7 of a new load, the resent load follows them, and
       every sum is offset without a flag. A beat held at the dispatcher when
       ``frst_n`` alone falls does the same.
     - Medium
     - A reset of either domain empties every stage of the load path in both
       domains. A feeder that was loading returns its table to free and sets
       LOST, and the host resends the load from its first beat.
     - ``+test=resets`` (each domain reset alone in mid-load, the load resent
       and the table checked through the voxels)
   * - R6
     - Clock skew with OCV. Tiles 3 and 4 share only the ``clk`` pin, the port
       buffer and the rise to the trunk root, about 80 ps of a 540 ps path. The
       5% derates on the other 460 ps spread the arrivals by 1.05 x 460 -
       0.95 x 460 = 46 ps. With the 80 ps of physical spread first planned, the
       skew is 126 ps against the limit of 100 ps.
     - Medium
     - The physical skew budget is 50 ps, 25 ps inside a tile and 25 ps
       between the trunk leaves and the SRAMs. Skew is measured with OCV
       applied, as the latest late arrival less the earliest early arrival over
       both levels.
     - Insertion and skew on the flat timing of the routed macro at the slow
       corner (``make check-skew``): 446.1 ps and 95.7 ps on the routed
       layouts of commit d646116.
   * - R7
     - Cell count of the top and SRAM hold. The registered feeder ports, view
       registers, divider and integrator need about 550 flops a feeder, and the
       word select and adders about 750 cells more. The eight feeders and the
       shared units then come to 19,000 to 24,000 cells against the estimate of
       16,000. The SRAM inputs need 50 ps of hold at every corner, and about
       five hold buffers on each of about 2,200 input pins would add 8,500 to
       11,000 placed cells.
     - Medium
     - The first synthesis of the top sets its cell figure, within the
       specification's ceiling of 32,000 cells. The SRAM wrapper launches the
       SRAM inputs on the falling clock edge, which gives the hold half a cycle
       and leaves the arbiter the first half. The top's ``clk`` logic gets three
       scan chains instead of two.
     - Cells per unit from the first synthesis of the top, and the count of
       hold buffers in the routed top. The top came to 40,523 cells at first
       synthesis, over the ceiling, and stays open. The routed top has 2,998
       hold buffers (2,371 of them from the tree stage), mostly on scan shift
       paths, and none drives an SRAM input.
   * - S1
     - Views whose coordinate falls along the row. With an unsigned origin and
       scale such a view cannot be set, and with a signed scale the edge
       difference Q(j+1) - Q(j) is negative. With all samples at 100, weight
       1.0, origin 600.0 and scale -1.0, voxel 0 receives -100 instead of +100,
       so the view is subtracted from the sum.
     - High
     - Origin and scale are signed, and the edge difference is negated when
       the scale is negative (Chambal-DDP specification, section
       Back-projection arithmetic).
     - ``+test=edges`` (negative scales), ``+test=model`` (one view with a
       negative scale), and the worked example in the model's self-test
   * - S2
     - Credits lost at reset release. Each tile granted its eight credits as
       soon as its reset ended. If macro B leaves reset 5 cycles before its
       western neighbour A, the first pulses reach A's east credit counter while
       it is still in reset, and A keeps about 5 of the 8 credits. Against the
       six-cycle round trip the stream then runs at 5 beats in 6 cycles. A
       difference of 10 cycles loses all eight credits and the array stops.
     - High
     - The grant starts GRANT_DELAY = 16 cycles after the reset ends, and the
       resets of two neighbours must be released within 12 cycles of each other
       (Chambal-DDP specification, section Credit grant).
     - ``+test=skew`` (the bench's neighbours leave reset up to 12 cycles
       before and after the macro), ``+test=resets`` (timing of the grant)
   * - S3
     - A reset acting asynchronously in the other domain. To hold both sides of
       a crossing in reset, ``frst_n`` cleared core-side flops asynchronously.
       If ``frst_n`` falls 20 ps before a ``clk`` edge, the dispatcher's valid
       register to a feeder clears inside the setup window of the feeder's input
       register, which keeps running. The feeder may take the beat or not, and
       the integrator and the table state disagree. ``rst_n`` clearing flops of
       the AHB slave in mid-cycle does the same to the bus.
     - High
     - Each reset acts asynchronously only in its own domain. It is
       synchronized into the other domain by two stages and acts there on a
       clock edge (Chambal-DDP specification, section Resets).
     - ``+test=crossings`` (offsets swept over the whole transfer in fractions
       of a cycle), ``+test=resets`` (from a random start state)
   * - S4
     - A waiting load dropped without a flag. Feeder 2's table is ready and its
       view is running when the host sends feeder 2's next load, whose first
       beat waits at the head of the load path. ``frst_n`` then empties the
       path. Feeder 2 was not loading, so LOST stays clear and the host does
       not resend. After ``view_done``, tile 2 waits for parameters that never
       come, and the stream stops.
     - Medium
     - Completed loads are counted per feeder in LOAD_COUNT. Either reset
       clears LOAD_ENABLE, so ``load_ready`` stays low until the host sets it
       again, and the host then resends every load that the count does not show
       as completed (Chambal-DDP interface, section Registers).
     - ``+test=resets`` (LOST and LOAD_COUNT after each reset, resent loads
       checked through the voxels), ``+test=ahb`` (the LOAD_COUNT fields)
   * - L1
     - Half-cycle SRAM launch. With a read latency of four, the arbiter had the
       first half of cycle 1 to choose the reads, compare each index with N and
       drive the falling-edge address flops. Placed at the slow corner, 128
       address and enable flops of the feeders missed by up to 170 ps.
     - High
     - The spare cycle of the five-cycle bound is taken: READ_LATENCY = 5, the
       arbiter's choice is registered and the falling edge follows it, and the
       k >= N decision moves ahead of the feeder request register. The tile's
       sum and reply queues grow to nine entries with the parameter.
     - Feeder assertion on the uncontended latency of every read,
       ``+test=workload`` (rate unchanged at 1.99 voxels a cycle)
   * - L2
     - Load handshake across the die. The dispatcher in the north band used
       each feeder's ``beat_ready`` in the cycle it was raised. The path from
       its valid register to the far feeders and back through the pop logic
       took 1,289 ps at the slow corner (-362 ps).
     - Medium
     - The dispatcher keeps a registered copy of each feeder's ready and a
       closed flag after each last beat, and sends a beat only where it will be
       taken, at most one every second cycle per feeder. The behaviour at the
       port is unchanged.
     - Feeder assertion that every arriving beat finds the feeder ready,
       ``+test=reload`` and ``+test=resets``
   * - L3
     - A row marker that cuts the last row of a view short. The tile never
       sees the end of the row marked ``param_last``, so ``view_done`` never
       rises, the table is never freed and the next load waits forever. Beats
       past the last row also keep reading a table that may be reloading.
     - Medium
     - No change to the design. Such a stream sets ROW_ERROR, and the
       interface states that the view's results and end are then undefined
       and that the core must be reset and loaded again.
     - ``+test=edges`` (ROW_ERROR on early and missing markers)
   * - L4
     - Test bypass of a reset synchronizer as plain RTL. Synthesis mapped the
       choice of ``frst_n`` and the synchronizer with its loads into an OA222
       whose consensus term keeps ``frst_n`` on the AHB slave and load
       ingress flops with ``test_mode`` at 0. The raw reset then reaches
       ordinary flops in functional mode as far as any structural check can
       see, and the crossing check fails.
     - Medium
     - The choice is built from a named inverter and AO22 in the reset
       synchronizer, and the synchronizers into the other domain sample the
       synchronizer's last flop ahead of the choice.
     - ``signoff`` crossings on the routed top (the raw resets reach only
       their own synchronizer flops)

   * - F1
     - Surviving mutants. The top's mutants check left four of 50 mutants
       alive and the tile's two, so a fault in those lines of the RTL would
       pass the testbench unseen.
     - Medium
     - The testbench checks the cycle of each beat at the east pins against
       the read order and the credit loops of the specification, and beats
       ahead of the first row marker after a core reset. That kills
       mutants 9, 90 and 23. Mutants 21, 101 and 94 are shown equivalent in
       run ``r09_closure``, 94 only within the specified ROW_LENGTH range.
     - ``+test=conflicts``, ``+test=skew``, ``signoff`` mutants
   * - F2
     - Utilization at the start not measured. The specification asks for
       tiles that start at 58%, and the tile's figure at the start was only
       estimated in prose. A tile that starts far above it routes with less
       room for repair and the tree.
     - Medium
     - The floorplan check computes the standard-cell area of the netlist
       that enters placement, scan flops included, over the tile's core and
       fails more than one point from 58%. The tile entered at 59.9%. The
       FIFOs' hold gates took an inverter at every entry flop, so the tile's
       synthesis now runs at high effort and may use the compact cells whose
       pins are no denser than OA332x1's. The tile enters at 57.35% (run
       ``r12_tile_area``).
     - ``make check-floorplan-tile`` (in CI), ``make tile-area``
   * - F3
     - Unbalanced scan chains. The top's three ``clk`` chains held about
       4,060 flops each and each tile chain about 2,030, so the longest chain
       set a shift of 3,916 cycles where 2,350 would do.
     - Medium
     - Each tile chain leaves through a segment of 321 of its feeder's flops,
       the ones nearest the tile pin, and the top's own ``clk`` chains keep the
       rest: 2,350 flops on chains 0 to 15, 2,348 to 2,349 on chains 16 to 18.
     - ``make check-scan`` on the routed netlists (20 chains)
   * - F4
     - Thin hold margin at FF. The top's hold slack at FF was +6.7 ps in
       sign-off and +10.5 ps flat, so a layout change such as F3 could push
       it below zero.
     - Medium
     - Kept through F3 and recorded: +12.0 ps in sign-off and +13.1 ps flat,
       set by an AHB data input into the slave's request register and by
       short transfers inside the feeders (run ``r09_closure``).
     - ``signoff`` slack and ``make check-flat``
   * - F5
     - Shapes past the outline. The top's M5 and M7 straps reached 23 nm and
       9 nm past the north and south edges, and so did the layout of every
       cell in the rows on those edges (the gate cut by 22 nm). Macros arrayed
       north to south would short or break spacing rules, and the LEF's
       obstructions covered a band outside the outline.
     - Medium
     - The top's rows on the north and south edges are removed in the
       floorplan, and the M7 straps end on the edges. The top's placement was
       redone, and the tile is unchanged (run ``r11_outline``).
     - ``make check-outline`` (in ``make handoff`` and ``make checks``), and
       the fault ``obstruction_past_edge`` in the top's sign-off

Points the requirements left open
---------------------------------

The requirements leave five points open. The specification settles them as
follows.

- Workload geometry. The workload is a fan-beam 512x512 slice whose projection
  fits the 1,024 channels, with every footprint under two channels and all eight
  tables loaded first. The specification also gives the rate for wider
  footprints (section Throughput).
- Sign convention. A view whose detector coordinate falls as the edge index
  rises is added with the same sign as a rising one.
- Contended reads. A read that waits behind an earlier conflict on its SRAM, or
  behind an earlier read in its own queue, counts as contended, and the
  five-cycle bound applies only to reads that wait for neither.
- Precision of the scale. The 12-bit fraction of the scale lets an edge drift by
  up to 512 x 2^-12 = 0.125 channel at the end of a 512-voxel row. This is the
  specification's precision, and the reference model follows it.
- Reset of abutted macros. A macro reset alone while its western neighbour
  keeps sending would overflow its west buffer. The macros of an array therefore
  share the core reset.

Release 1.3: the 1.2 GHz grade
==============================

The grade is the same RTL, outlines, floorplans, pins, power grid and clock
structure as release 1.2, built with the core clock at 1.2 GHz (833 ps).
``make GRADE=1200`` builds it into folders of its own (``build/ddp-1200``,
``build/ddp_tile-1200``, ``build/models-1200`` and so on), and sign-off names
it ``ddp-1200`` and ``ddp_tile-1200``. Everything else in the constraints
stays as the specification gives it: 30 ps setup and 10 ps hold uncertainty,
5% OCV, ``fclk`` at 500 MHz, scan shift at 100 MHz and the port budgets in ns.
The bound on crossings and asynchronous inputs follows the core period, at
833 ps.

Where the time goes at 833 ps
-----------------------------

Both levels were synthesized and laid out at 833 ps with every setting of
release 1.2 (commit a0e61be, ``make GRADE=1200``). Synthesis works to the
period, so its netlists differ from the 1.0 GHz ones: the tile has 16,936
cells (16,633 at 1.0 GHz) and the top 42,643 (41,176), both before scan.

No endpoint fails at either level, at placement or after the trees. The
tile's flow reports +36.7 ps at placement with ideal clocks and +38.4 ps after
its tree, and the top's +41.9 ps after its tree. ``make path-classes`` groups
the setup endpoints within 60 ps of failing by the units that launch and
capture them. For each class it gives the worst path's clock arrivals, the
clock's share of the slack (late launch less early capture less the pessimism
removed), the cell and wire delays, and the slack that the path gains when its
cells are swapped to their SLVT twins. Tile after its tree, at SS (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Clock
     - Cells
     - Wires
     - SLVT
   * - ``u_east_output`` to ``east_data``
     - 32
     - +37.5
     - 19.2
     - 48.6
     - 0.7
     - +53.5
   * - ``u_pipeline_control`` to ``u_accumulator``
     - 12
     - +42.5
     - 20.6
     - 606.6
     - 28.6
     - +99.5
   * - interpolator to interpolator
     - 32
     - +42.6
     - 15.5
     - 601.5
     - 31.7
     - +43.7
   * - ``u_edge_mapper`` to ``u_edge_mapper``
     - 2
     - +44.9
     - 13.8
     - 606.4
     - 1.5
     - +141.3
   * - ``u_row_control`` to ``u_sum_queue``
     - 17
     - +45.7
     - 19.1
     - 572.1
     - 4.6
     - +89.4
   * - ``u_accumulator`` to ``u_accumulator``
     - 13
     - +51.4
     - 22.5
     - 601.7
     - 2.4
     - +109.2
   * - five more classes
     - 8
     - +53.5 to +58.5
     -
     -
     -
     -

Top after its tree, at SS, with the tiles by their 833 ps views (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Clock
     - Cells
     - Wires
     - SLVT
   * - integrator to integrator
     - 9
     - +41.9
     - 10.6
     - 616.7
     - 1.7
     - +179.2
   * - view to divider inputs (``u_rows``)
     - 2
     - +44.1
     - 24.7
     - 595.4
     - 2.0
     - +150.9
   * - divider (``u_rows``) to itself
     - 31
     - +45.9
     - 7.6
     - 650.8
     - 4.6
     - +81.1
   * - feeder to the divider's clock gate enable
     - 1
     - +48.5
     - 37.3
     - 470.9
     - 17.8
     - +179.2
   * - reply ports to the arbiter
     - 5
     - +49.8
     - 2.3
     - 601.8
     - 2.4
     - +30.1
   * - integrator to the SRAM write data
     - 7
     - +58.5
     - 45.8
     - 53.4
     - 19.0
     - +78.3

The table read path, the stream links at the macro's ports, the register
slave and the crossings have no endpoint within 60 ps at either level. Paths
are made of cells: wires take under 35 ps of any worst path. The clock takes
8 to 25 ps of the data paths' slack, and 37 to 46 ps where a clock gate or an
SRAM captures early in its branch.

Against the 1.0 GHz layouts timed at 833 ps, the resynthesis is what closes
the grade. The release 1.2 tile after its tree misses by 117.0 ps
(interpolator, 64 endpoints), 116.6 ps (``u_pipeline_control`` to the
accumulator, 51) and 115.3 ps (accumulator, 101), and the top by 119.9 ps
(integrator, 106) and 103.1 ps (divider, 220). Their worst paths carry 700 to
770 ps of cells against 600 to 650 ps in the grade's netlists, and SLVT twins
would buy only 52 to 86 ps on the tile's and divider's, so a swap alone would
not have closed them.

The tile's worst path launches late, as at 1.0 GHz. Flat over both levels,
``u_pipeline_control.weight_4[14]`` launches at 379.4 ps and
``u_accumulator.product_5[1][3][15]`` captures at 327.5 ps, with 33.1 ps of
pessimism removed, so the clock costs the path 18.8 ps. In the tile alone the
launching flop sits behind the gate of pipeline stage 4 and the capturing one
behind the gate of stage 5, and the launch arrives 29 ps later (177.3 against
148.0 ps at SS with the derates), because its leaf buffer and gate drive
heavier loads (30.0 and 27.9 ps against 21.7 and 17.5 ps). The grade
inherits that skew. It costs less than the 45 ps of margin, so the gates and
leaves are left as they are.

Closing
-------

The table justifies no fix. Every class keeps more than 35 ps at either
level and 45.6 ps flat, so no path needs SLVT cells, sizing, or a clock gate
or leaf moved. The grade is therefore signed off with the settings of
release 1.2, and with no SLVT cell (``make check-slvt GRADE=1200``: 0.00% of
204,105 cells). The RTL is unchanged, so the 1.0 GHz build is too.

The faster netlists cost hold buffers and leakage, though no faster cells.
The top has 3,259 hold buffers (3,225 at 1.0 GHz) and the tile 1,330 (1,176),
counted as the ``hold*`` instances of the final netlists. Leakage at TT is
2.081 mW for the top (2.080 mW) and 0.0046 mW for the tile (0.0038 mW).

The tile starts at 57.65% of its core (2,560.5 um2 of cells over
4,441.7 um2, ``make check-floorplan-tile GRADE=1200``), against 57.35% at
1.0 GHz and the target of 58% within one point. It routes at 63.7%.

Sign-off and the routing repair
-------------------------------

The grade's tile gave SIGNOFF PASS (``ddp_tile-1200``, 27 checks, commit
8d2d542) with +52.7 ps of setup at SS and +13.3 ps of hold at FF. Its first
run failed power only, because the workload ran ``clk`` at 1 ns; both levels'
configurations now pass the testbench ``+period_ns`` from the variable
``bench_period_ns``, which the grade's make targets set to 0.833.

The grade's top passed every check but routing on the same commit, with
+55.9 ps of setup at SS and +11.0 ps of hold at FF:

::

    FAIL  routing      5 of 6 items passed, 7898 s
            fail rules/Rect_Only/M7: 3 in .../routing/violations.txt: fclk at 343.552 0.240 um, fclk at 343.568 0.224 um, fclk at 343.584 0.240 um

The router had climbed from the ``fclk`` pin (M5, south edge) straight to M7
and drawn the first 160 nm of M7 at the default 32 nm width (``TAPER`` in the
DEF) before the trunk rule's 160 nm wire, so the two pieces met in an L-shape.
It counted no violation. The 1.0 GHz top reaches M6 0.29 um from the pin and
has no narrow piece on M6 or M7. A new stage between route and final,
``flow/ddp/eco.tcl``, reads the routed DEF for narrow pieces of the trunk
rule's nets on M6 and M7, blocks both layers within 1 um of each, reroutes the
net incrementally and fails if a piece or a router violation remains:

::

    eco: 2 narrow pieces on the trunk's wide layers
    eco: fclk has a narrow M6 piece from (343548, 144) to (343568, 144)
    eco: fclk has a narrow M7 piece from (343568, 144) to (343568, 304)
    eco: rerouted fclk
    eco: 0 router violations
    report: eco at slow: WNS 48.4 ps, TNS 0.0 ps, hold WNS 32.7 ps, hold TNS 0.0 ps

``fclk`` now rises on M5 to 1.8 um from the edge and takes M6 and M7 at full
width from there. On the 1.0 GHz top the stage finds nothing, and the rebuilt
final DEF, GDS, netlist and SPEF equal release 1.2's byte for byte.

With the repair (commit c0b2586), the grade's top gave SIGNOFF PASS, 31 checks
with routing 6 of 6, faults 5 of 5 and levels 1 of 1, in 2 h 3 min at eight
jobs. Setup at SS (+55.9 ps), hold at FF (+11.0 ps), power and IR are those
of the run before. The project's checks passed again on the repaired layout
(``make GRADE=1200 check-skew check-flat check-clock-slew check-models
check-pins check-outline abutment check-slvt``); check-scan and check-xprop
had passed on the same netlists before the repair.

The grade against 1.0 GHz
-------------------------

The 1.0 GHz figures are release 1.2's (commit a4abcf8). The grade's are from
commit c0b2586 for the top and 8d2d542 for the tile, whose layout no later
commit changes, with the project's checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz grade
   * - Setup at SS: tile / top / flat
     - +67.6 / +98.2 / +55.3 ps
     - +52.7 / +55.9 ps / +45.6 ps
   * - Hold at FF: tile / top / flat
     - +11.9 / +6.1 / +9.8 ps
     - +13.3 / +11.0 ps / +10.9 ps
   * - Insertion / skew with OCV at SS
     - 392.6 / 72.9 ps
     - 393.5 / 82.5 ps
   * - Insertion / skew with OCV at TT
     - 299.9 / 56.7 ps
     - 300.6 / 64.0 ps
   * - Insertion / skew with OCV at FF
     - 247.4 / 49.7 ps
     - 248.0 / 55.2 ps
   * - SLVT share of the macro's cells
     - 0.00% of 199,012
     - 0.00% of 204,105
   * - Cells, tile: synthesis / placed / routed
     - 16,633 / 17,518 / 18,816
     - 16,936 / 17,780 / 19,253
   * - Cells, top: synthesis / placed / routed
     - 41,152 / 43,961 / 48,484
     - 42,619 / 45,475 / 50,081
   * - Tile utilization, start / routed
     - 57.35% / 62.7%
     - 57.65% / 63.7%
   * - Hold buffers, top / tile
     - 3,225 / 1,176
     - 3,259 / 1,330
   * - Power at TT, tile / top (SRAMs at 1.5 mW each)
     - 10.13 / 163.0 mW
     - 12.22 / 190.7 mW
   * - Leakage at TT, tile / top
     - 0.0038 / 2.080 mW
     - 0.0046 / 2.081 mW
   * - Static IR drop, tile / top
     - 0.256% / 1.08%
     - 0.327% / 1.30%
   * - Throughput on the 512x512 slice
     - 1.99 voxels a cycle, 1.99 Gvoxel/s
     - 1.99 voxels a cycle, 2.39 Gvoxel/s

Worst setup path of each level at SS (launch and capture are the clock's
arrivals at the two flops with the derates; pessimism is the common path's
share given back):

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Launch
     - Capture
     - Pessimism
     - Slack
   * - Tile
     - ``u_pipeline_control.weight_4[14]`` to
       ``u_accumulator.product_5[1][3][15]``
     - 176.4 ps
     - 147.2 ps
     - 10.4 ps
     - +52.7 ps
   * - Top
     - ``column[6].u_feeder.u_view.denominator_step[0]`` to
       ``column[6].u_feeder.u_rows.denominator[23]``
     - 418.0 ps
     - 353.5 ps
     - 36.0 ps
     - +55.9 ps
   * - Flat
     - the tile's path in ``column[7]``
     - 379.4 ps
     - 327.5 ps
     - 33.1 ps
     - +45.6 ps

The grade's top draws 190.7 mW at TT against 163.0 mW, most of it in the
tiles (12.22 mW each against 10.13 mW), and its static drop rises to 1.30%
of the 1.5% that the top may take (1.08% at 1.0 GHz).

The voxel rate is counted in cycles by the testbench, whose RTL is the same in
both grades, so the grade's gain is its clock's, 1.2 times.

Release runs
------------

Release 1.3 is commit f02018e. A fresh clone of it, with ``build/`` linked to
an empty folder, ran at four layout threads:

::

    make top-gds tile-abstract GRADE=1200                 7 min 0 s
    make handoff GRADE=1200                               2 min 26 s
    signoff run signoff/ddp.toml -D grade=-1200 -D bench_period_ns=0.833 -j 8 --record
    signoff run signoff/ddp_tile.toml -D grade=-1200 -D bench_period_ns=0.833 -j 4 --record
    signoff run signoff/ddp_tile.toml ... -j 4 --release --out build/signoff_release/ddp_tile-1200
    signoff run signoff/ddp.toml ... -j 8 --release --out build/signoff_release/ddp-1200
    make checks GRADE=1200

These are the steps of ``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``
(build, hand-off, sign-off of the tile and then of the top, own checks). The
two record runs went side by side, to finish within the session. Each
``--release`` run came after its level's record run, on the same build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Time
   * - ``ddp_tile-1200`` record
     - SIGNOFF PASS
     - 27 (record not applicable)
     - 39 min 18 s
   * - ``ddp_tile-1200`` release
     - SIGNOFF PASS, ``"release": true``, period 0.833 ns
     - 28 (record 22 of 22)
     - 40 min 57 s
   * - ``ddp-1200`` record
     - SIGNOFF PASS
     - 31 (rebuilt 5 of 5, faults 5 of 5, levels 1 of 1)
     - 139 min 41 s
   * - ``ddp-1200`` release
     - SIGNOFF PASS, ``"release": true``, period 0.833 ns
     - 32 (record 24 of 24, rebuilt 5 of 5, faults 5 of 5)
     - 122 min 1 s

The record runs wrote the same ``runs/signoff.csv`` rows, value for value, as
the working-tree runs of c0b2586 and 8d2d542 above, so every figure in this
record is also the release's: setup +52.7 / +55.9 ps at SS and hold
+13.3 / +11.0 ps at FF for the tile and the top, power 12.22 / 190.7 mW.
``make checks GRADE=1200`` on the same build passed in 42 min 30 s, beside the
top's release run: check-skew 393.5 / 82.5 ps, check-flat, check-slvt 0.00%
of 204,105 cells, check-xprop, check-scan (20 chains, 3,614 bits),
check-clock-slew, check-models, check-pins, check-outline and abutment.

The 1.0 GHz build from the same clone (``make top-gds tile-abstract``, 8 min
10 s, and ``make handoff``, 3 min 4 s) equals release 1.2 byte for byte in 28
of the 29 files compared: final DEF, GDS, netlist and SPEF of both levels,
both synthesis netlists, the tile's LEF and three timing views, the three
models, and the hand-off GDS, LEF, netlist, SPEF of both levels, models,
SDCs of both modes and pin order. The one difference is ``ddp_source.sdc``, the copy of the
top's SDC, which now takes the period from the grade. ``signoff run`` without
flags then gave SIGNOFF PASS for ``ddp_tile`` (28 checks, record 22 of 22,
43 min 38 s) and for ``ddp`` (32 checks, record 24 of 24, 139 min 58 s), and
``make checks`` passed in 15 min 32 s (check-skew 392.6 / 72.9 ps,
check-flat, check-slvt 0.00% of 199,012 cells, check-xprop, check-scan,
check-clock-slew, check-models, check-pins, check-outline and abutment).

The testbench at the grade's clock
----------------------------------

``signoff`` runs the locked testbench at the 1 ns that the locked limits give
``clk``, in both grades. ``make bench-suite GRADE=1200`` runs the same 12
runs in the four-state simulator with ``clk`` at 0.833 ns (commit e84dc83).
11 pass and ``+test=edges`` fails; at 1 ns all 12 pass:

::

    bench-suite: FAIL +test=edges (clk 0.833 ns), log build/four_state-1200/suite_3.log
    bench-suite: 11 of 12 runs passed at clk 0.833 ns

    ERROR 15329.470 ns: FLAGS race: tile 0 event not crossed within 16 offsets of 121
    ERROR 18355.470 ns: FLAGS race: tile 7 event not crossed within 16 offsets of 9

The run starts an AHB read of FLAGS 60 ``fclk`` cycles after an edge and lets
the voxel stream go a number of ``clk`` cycles (the offset) after that edge.
It looks for the offset at which a tile's ROW_ERROR event meets the read,
within 16 offsets of a guess (121 and 9). At 0.833 ns the same time is 1.2
times as many ``clk`` cycles. A scratch copy of the bench that differs only
in the search width (48 offsets; not committed) found the meeting points at
offsets 146 and 27 and passed, with the read and the clearing write swept
across each of them. The locked bench is unchanged, and the run stays a listed
miss of the grade.

Before e84dc83 the kit's cell models came ahead of the bench in the simulator's
file list, and their ``timescale 1ns/10ps`` rounded the bench's delays: ``clk``
ran at 0.840 ns for 0.833 and ``fclk`` at 2.020 ns for 2.013. ``+test=crossings``
then failed at both periods where a reset fell in the same time step as an
``fclk`` edge: the bench counted that edge as one after the fall, and the
synchronizer had sampled the level before it. In a scratch copy with the
bench's 0.123 ns offsets moved to 0.133 ns, the run passed at 0.833 ns with
the old file list; with the models last, the locked bench passes at both
periods.

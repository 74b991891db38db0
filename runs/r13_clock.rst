Release 1.2: the clock over both levels
=======================================

Release 1.1 met the specification's clock limits of 590 ps of insertion and
100 ps of skew at SS with 5% OCV by 4.8 ps (455.0 and 95.2 ps, ``make
check-skew``). This run breaks the skew down, changes the clock-tree scripts
of both levels at the causes, and signs off release 1.2. The RTL, the
outlines, the testbench and the power grid are unchanged.

Where the skew came from
------------------------

All figures in this section are from the release 1.1 build (commit ad792b5),
flat over both levels at SS. ``make check-skew`` takes the latest late arrival
at any flop or SRAM clock pin less the earliest early one, each from its own
active edge of ``clk``:

::

    check-skew: ddp 12193 pins, early 359.8 ps at column[2].u_feeder.u_integrator.prefix[2][17]$_DFF_P_/CLK, late 455.0 ps at column[5].u_feeder.u_integrator.table_sum[4][22]$_DFF_N_/CLK
    check-skew: tile 32464 pins, early 376.8 ps at column[1].u_tile/g_reply[1].u_reply_queue.u_queue.entries[8][33]$_DFFE_PP_/CLK, late 446.1 ps at column[4].u_tile/u_east_output.east_data[4]$_DFF_P_/CLK
    check-skew: sram 16 pins, early 375.7 ps at column[1].u_feeder.u_sram_b.u_ram/clk, late 450.3 ps at column[6].u_feeder.u_sram_a.u_ram/clk
    check-skew: PASS insertion 455.0 ps (limit 590), skew 95.2 ps (limit 100)

The same measurement in a scratch session with the four early and late
derates set to 1 (the SDC read as before, then overridden) gives an insertion of
433.3 ps and a skew of 54.6 ps, so the derates add 40.6 ps: 21.7 ps to the
latest sink (433.3 to 455.0 ps) and 19.0 ps to the earliest (378.8 to
359.8 ps). Of the 54.6 ps without derates, 38.3 ps is the spread of the late
arrivals (395.0 to 433.3 ps). The rest is a gap of 12 to 27 ps between early
and late arrival at every single pin, which the timer takes from the kit's
minimum and maximum pin capacitances (3.3 and 5.5 fF on a DC clock gate's
clock pin, about 0.32 and 0.45 fF on a flop's). It grows with every stage
that drives mostly pin load.

By column, as ``make clock-breakdown`` now lists it (earliest early and latest
late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Column
     - Tile pin
     - Tap
     - Feeder sinks
     - SRAMs
     - Tile registers
   * - 0
     - 223.0 : 252.0
     - 278.8 : 315.7
     - 362.7 : 452.3
     - 375.9 : 451.5
     - 377.0 : 444.4
   * - 1
     - 222.8 : 251.7
     - 282.4 : 320.0
     - 363.4 : 445.6
     - 375.7 : 445.3
     - 376.8 : 444.0
   * - 2
     - 224.0 : 253.1
     - 267.2 : 302.8
     - 359.8 : 443.9
     - 364.0 : 436.9
     - 378.1 : 445.6
   * - 3
     - 224.1 : 253.1
     - 283.5 : 321.3
     - 369.8 : 453.3
     - 377.0 : 453.3
     - 378.2 : 445.7
   * - 4
     - 224.6 : 253.7
     - 283.3 : 321.0
     - 367.5 : 450.8
     - 381.2 : 449.9
     - 378.6 : 446.1
   * - 5
     - 224.5 : 253.5
     - 283.3 : 321.0
     - 367.6 : 455.0
     - 388.6 : 454.8
     - 378.6 : 446.1
   * - 6
     - 223.4 : 252.4
     - 264.5 : 299.5
     - 364.5 : 449.0
     - 387.1 : 450.3
     - 377.5 : 444.9
   * - 7
     - 223.1 : 252.0
     - 280.2 : 317.0
     - 363.9 : 447.8
     - 380.9 : 447.6
     - 377.1 : 444.4

The trunk was even: the tile pins lay within 2 ps. A tile's own tree spread
its registers over 9.5 ps (mean of early and late) and ended 171.3 to 195.0 ps
after its pin (tile flow report). Each feeder's sinks spread over 24 to 33 ps,
and the shared logic over 27 ps:

.. list-table::
   :header-rows: 1

   * - Column
     - Feeder, mean of early and late
     - Tile, same
     - Feeder mean less tile mean
   * - 0
     - 388.7 to 421.9 ps
     - 405.4 to 414.9 ps
     - -3.5 ps
   * - 2
     - 387.6 to 411.6 ps
     - 406.6 to 416.1 ps
     - -11.0 ps
   * - 5
     - 396.1 to 423.9 ps
     - 407.1 to 416.6 ps
     - -2.0 ps
   * - 7
     - 390.5 to 418.8 ps
     - 405.5 to 414.9 ps
     - -4.6 ps

``balance_leaves`` judges each column at SS (the first corner of the session)
on the mean of the feeder's sinks against the tile's mean from its view. At
the tree it found gaps of 26 to 40 ps, put in 14 pads and sized the taps,
leaving -1.6 to +7.7 ps; at global route -1.7 to +7.6 ps (column 2 the worst,
where the tap could grow no further). It timed every feeder sink on its rising
arrival, so the 1,200 falling-edge flops, which the skew check times from the
falling edge, were judged on an edge that reaches the taps 8 ps sooner. The
latest sink of all was such a flop.

Why the tile's tree ended later than in release 1.0: both trees clock the same
4,058 flops, 2,761 of them ungated and 1,297 behind the eleven clock gates.
Rebuilt from commit a2a1dcb, the release 1.0 tile had a tree five to six levels
deep (151 buffers, 172.7 to 183.6 ps at the tree). The release 1.1 tile got
seven to eight levels (172 buffers, 196.8 to 203.8 ps) for the same 7 ps of
skew at the tree, with a fanout-of-one stage on the ungated paths that only
adds delay. The tree builder keeps back about 37 ps for what legalizing and
routing may add to the skew. The tile's limit of 20 ps lay inside that
reserve, and the builder then added levels to the new placement; with the
limit at 30 ps and no skew spent on purpose it builds six levels (126
buffers, 177.8 to 184.7 ps) on the release 1.1 placement.

Changes
-------

Each change was judged at the tree (the flow's ``tree:`` report) and then
taken to the final layout with ``make check-skew``, about 3 minutes from
placement. The tile's placement stays that of release 1.1 (its placed DEF is
byte-identical). Once the tile's tree changed, its timing view did too, and
the top's synthesis, which reads that view, gave 41,152 cells (41,132, the
sign-off's count), so the top was placed anew from the third attempt on. The
flow is deterministic at four threads, so every figure repeats exactly.

- Tile tree (``flow/ddp_tile/cts.tcl``): skew limit 30 ps with no skew spent
  on purpose, set through the layout hook. Six levels, 126 clock buffers
  (172), insertion 154.0 to 176.5 ps at SS on the routed tile (171.3 to 195.0).
- Top local trees (``flow/ddp/cts.tcl``): a skew limit of 10 ps, where none
  was given. Without a limit the builder spent skew on the feeders' paths.
  With a loose limit and no skew spent on purpose the feeders spread further
  (104.1 ps over both levels).
- Trunk root at the ``clk`` pin: the root stood in the middle band, 72 um
  above the pin, so the port's driver (a BUFx2 in the constraints) took
  40 ps and gave a 100 ps slew. At the pin the trunk reaches the tile pins
  about 35 ps sooner.
- Leaf pads (``even_leaves`` in ``flow/ddp/tree.tcl``): every leaf net of a
  feeder's tree whose sinks arrive, on average, more than 6 ps ahead of the
  tile's mean gets a buffer of its driver's size after the driver; a pad
  that leaves the leaf further from the tile is taken out again. SRAM clock
  buffers count as leaves. It runs at the tree and at global route.
- At global route, the leaves are balanced before the hold repair instead of
  after it, so that the repair sees the clock as it stays.
- The tree's own measure (``pin_arrival``) times a falling-edge flop from the
  falling edge, as the skew check does, which changes the feeder means that
  ``balance_leaves`` and ``even_leaves`` aim with.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion
     - Skew with OCV
     - Kept
   * - Release 1.1
     - 455.0 ps
     - 95.2 ps
     -
   * - Top limit 10 ps
     - 449.7 ps
     - 85.9 ps
     - yes
   * - Top loose limit, no skew on purpose
     - 459.5 ps
     - 104.1 ps
     - no
   * - Top limit 10 ps, tile limit 30 ps
     - 433.2 ps
     - 82.1 ps
     - yes
   * - The same, and the layout tool's own tree repair
     - its round undone at the tree, not taken further
     -
     - no
   * - The same, and leaf pads beyond 9 ps
     - 434.1 ps
     - 79.7 ps
     - yes, at 6 ps
   * - The same, root at the pin
     - 397.1 ps
     - 78.1 ps
     - yes
   * - The same, and leaf buffers sized toward the tile
     - 403.3 ps
     - 83.0 ps (flow report)
     - no
   * - The same as kept, SRAM leaves padded too
     - 392.9 ps
     - 72.4 ps
     - yes
   * - Global-route balance before the hold repair
     - 392.6 ps
     - 72.9 ps
     - yes, release 1.2

Two other variants of the global-route step did worse: balancing there on
placement estimates (79.9 ps) and not balancing there at all (77.7 ps).
The last row gives up 0.5 ps of skew against the row above for 3.5 ps more
hold slack at FF (+9.7 against +6.2 ps, flow report).

Run to run, the trunk's routing moves the tile pins by up to 7 ps between
columns for the same trunk placement: with the leaf pads at 6 ps and the root
in the middle band, the tile pins of columns 4 to 7 were reached 8 to 10 ps
after those of columns 0 to 3 (85.4 ps), which no balance inside a column
corrects. The
release layout has the tile pins within 3.6 ps.

What the chip sees
------------------

The Liberty models carry the insertion at the ``clk`` pin as a minimum and a
maximum clock tree path, each a rise and a fall table over the slew at the
pin. Measured against the flat macro, they hold the earliest and the latest
arrival at every register and SRAM clock pin, those inside the tiles and the
falling-edge flops included and the clock gates left out, from the rising
edge at the pin (rise table) or the falling one (fall table), and without
derates. ``make check-models`` now reads each table at the slew that the flat
macro sees at ``clk`` and compares it with the flat arrivals, from the same
edge and without derates, within 5 ps. The fault ``model_insertion_shift``
moves the SS model's max clock tree path by 10 ps:

::

    check-models: SS clock tree path max rise of clk: model 368.52, block 358.52, +10.00 ps
    check-models: SS clock tree path max fall of clk: model 389.89, block 379.89, +10.00 ps
    check-models: SS fails, 2 problems in 1318 arcs and 4 clock tree paths
    check-models: FAIL at SS, see build/checks_fault/models

(release 1.2 models, a copy built by the fault's script, make exited with 2).
On the release 1.2 views every figure agrees:

.. list-table::
   :header-rows: 1

   * - Corner
     - Min rise
     - Max rise
     - Min fall
     - Max fall
   * - SS
     - 306.32 ps
     - 358.52 ps
     - 326.04 ps
     - 379.89 ps
   * - TT
     - 236.29 ps
     - 275.40 ps
     - 249.76 ps
     - 289.39 ps
   * - FF
     - 196.31 ps
     - 228.47 ps
     - 206.55 ps
     - 239.12 ps

Model and flat macro differ by at most 0.01 ps, at 0 ps slew, where the flat
macro has no driver. The integration notes give these figures and the clock
table at SS, TT and FF, and tell the chip to apply its own derates to them.

Figures
-------

Release 1.2 against 1.1, flat over both levels (``make check-skew`` at each
corner, derates set to 1 for the physical part), the flow's tree reports and
the routed netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (ad792b5)
     - 1.2 (a4abcf8)
   * - Insertion / skew with OCV, SS
     - 455.0 / 95.2 ps
     - 392.6 / 72.9 ps
   * - Insertion / skew with OCV, TT
     - 332.9 / 73.5 ps
     - 299.9 / 56.7 ps
   * - Insertion / skew with OCV, FF
     - 265.0 / 63.6 ps
     - 247.4 / 49.7 ps
   * - Insertion / skew without derates, SS
     - 433.3 / 54.6 ps
     - 373.9 / 37.4 ps
   * - Insertion / skew without derates, TT
     - 317.1 / 44.0 ps
     - 285.6 / 29.6 ps
   * - Insertion / skew without derates, FF
     - 252.4 / 40.4 ps
     - 235.6 / 27.5 ps
   * - Spread of late arrivals without derates, SS
     - 38.3 ps
     - 23.7 ps
   * - Trunk to the tile pins, SS (flow report)
     - 251.4 to 253.5 ps
     - 214.9 to 218.5 ps
   * - Tile's own tree at SS: insertion, skew (tile flow report)
     - 171.3 to 195.0 ps, 23.7 ps
     - 154.0 to 176.5 ps, 22.5 ps
   * - Clock buffers, top / tile (routed netlists)
     - 637 (14 pads) / 172
     - 1,298 (79 pads) / 126
   * - Hold buffers, top / tile (routed netlists)
     - 3,214 / 1,314
     - 3,225 / 1,176
   * - Clock power at TT, top / tile (``signoff`` power)
     - 4.20 / 2.57 mW
     - 5.08 / 2.17 mW
   * - Setup at SS, tile / top / flat
     - +76.7 / +102.8 / +65.9 ps
     - +67.6 / +98.2 / +55.3 ps
   * - Hold at FF, tile / top / flat
     - +13.3 / +11.9 / +13.5 ps
     - +11.9 / +6.1 / +9.8 ps

By column on the release 1.2 layout (``make clock-breakdown``, ps):

::

    clock-breakdown: column  tile pin        tap             feeder          sram            tile
    clock-breakdown: 0       190.8:217.1     221.0:252.4     320.7:390.9     329.3:388.0     328.3:390.0
    clock-breakdown: 1       191.0:217.4     216.6:246.3     320.9:390.9     323.6:385.2     328.6:390.6
    clock-breakdown: 2       191.9:218.5     213.2:242.6     321.8:392.6     333.3:390.7     329.7:391.8
    clock-breakdown: 3       192.2:218.8     220.4:250.8     321.2:392.3     327.4:391.9     330.1:392.1
    clock-breakdown: 4       189.0:215.2     214.9:244.4     319.7:385.6     322.2:377.4     326.7:388.4
    clock-breakdown: 5       189.1:215.4     208.3:237.2     320.3:387.8     323.8:384.0     326.9:388.7
    clock-breakdown: 6       191.5:218.3     214.6:244.9     321.1:392.6     325.3:388.4     329.4:391.7
    clock-breakdown: 7       190.7:217.4     210.6:240.0     321.2:392.4     326.2:384.5     328.4:390.6
    clock-breakdown: shared  -               -               321.6:392.6     -               -

The skew now runs from the feeders' earliest sinks (319.7 ps, column 4) to
the latest feeder and tile registers (392.6 ps). The feeders still reach
their earliest sinks 7 ps before the earliest tile register, and the tiles'
own spread with the derates (326.7 to 392.1 ps) is 65 ps of the 72.9.

The top's clock buffers doubled: the tighter limit on the feeders' trees
builds them with more, smaller buffers, and the leaf pads add 79. The hold
buffers barely moved at the top and fell by 138 in the tile.

Worst setup paths at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
     - Launch clock
     - Capture clock
   * - Top (``signoff`` slack)
     - ``column[7].u_feeder.u_integrator.beat_samples[16]`` to
       ``pair_low[15]``
     - +98.2 ps
     - 424.1 ps
     - 362.3 ps, 28.3 ps of pessimism removed
   * - Tile (``signoff`` slack)
     - ``u_accumulator.overlap_4[0][0]`` to ``product_5[0][3][21]``
     - +67.6 ps
     - 177.8 ps
     - 152.7 ps, 13.7 ps of pessimism removed
   * - Flat (``make check-flat``)
     - ``column[0].u_tile/u_accumulator.overlap_4[0][0]`` to
       ``product_5[0][3][21]``
     - +55.3 ps
     - 383.3 ps
     - 335.4 ps, 36.4 ps of pessimism removed

The tile's worst path lost 9 ps against release 1.1 (+76.7 ps): its launch
flop hangs behind one clock gate of the pipeline and its capture flop behind
the next, and the launch now arrives 25 ps after the capture.

The top's hold at FF fell from +11.9 to +6.1 ps. Its worst path now runs
from the port ``scan_in[17]``, under its input budget in the functional
mode, to ``u_reg_file.bus_valid[1]``, whose clock arrives later on the padded
shared leaves. The flat run gives +9.8 ps.

Sign-off
--------

A fresh clone of a4abcf8 under an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (four threads for the layout, ``signoff`` with 14
jobs):

::

    SIGNOFF PASS ddp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddp: 31 passed; not applicable: frozen, antenna, record

The top's run planted four faults and caught each (``faults 4 of 4``), the new
``model_insertion_shift`` among them, and compared the rebuilt LEF, pin order
and three models with the committed ones (``rebuilt``, 5 of 5). The project's
checks in the same run all passed: ``check-skew`` (392.6 and 72.9 ps),
``check-flat`` (both modes), ``check-slvt`` (0.00% of 199,012 cells),
``check-xprop``, ``check-scan`` (20 chains), ``check-clock-slew`` (nothing to
judge, since no SDC limits the slew on clock paths), ``check-models``,
``check-pins``, ``check-outline`` and ``abutment``. The whole run took 147
minutes.

``signoff run --release`` then ran on the same build, each level into a
folder of its own (``--out``), the tile's while the top's record run was
still going:

::

    SIGNOFF PASS ddp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ddp: 32 passed; not applicable: frozen, antenna

Both reports say ``"release": true``. The tile's run passed the lock (3 of 3)
and the record (22 of 22) in 31 minutes. The top's passed the lock (3 of 3),
rebuilt (5 of 5), faults (4 of 4), levels and the record (24 of 24) in 101
minutes, with 10 jobs. ``runs/signoff.csv`` comes from the record run.

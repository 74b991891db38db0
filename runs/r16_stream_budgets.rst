Tile stream budgets from the channels and the grade
===================================================

The tile's voxel stream budgets are the part of each link between two tiles
that lies outside them. Until commit 5bb10b4 they were an input delay of
400 ps, an output delay of 600 ps and 0 ps of hold on every stream port, at
both grades. Their derivation took the tiles to abut with no wire between
them, but the top places them with a 9.936 um channel between neighbours, and
the stream crosses each channel. A link between two tiles thus had 0 ps for
its route, for a repair buffer in the channel and for the skew between the
two tiles' clock pins, and the hold budget took the launching tile to be
clocked no earlier than the capturing one. At 1.2 GHz the fixed 600 ps of
output delay no longer matched the comment's arithmetic (1000 - 400). The
released macro was not known to fail: the top's sign-off times the seven
links with the tile's views, and the flat check times them across both
levels. The tile's own sign-off, though, said nothing of them.

Measurements
------------

``make check-stream [GRADE=1200]`` (``scripts/stream_links.tcl``) reads the
routed top with the tile's timing views, one corner a session, as the top's
sign-off does. It finds each tile's eastern neighbour through the
``east_valid`` net and measures the skew between the two clock pins (the
latest late arrival at one less the earliest early arrival at the other, in
both directions, with no credit for the shared trunk), every one of the 469
links in the seven channels, and the 67 edge buffers that drive the tiles'
stream inputs from the macro pins. On the layouts of release 1.3, which the
frozen design rebuilds byte for byte on this build (``make check-frozen``,
20 of 20 files):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Tile clock pins at SS, early to late
     - 188.8 to 218.5 ps
     - 188.3 to 217.8 ps
   * - Spread of one pin's arrivals by the derates, SS / FF
     - up to 26.7 / 16.4 ps
     - up to 26.6 / 16.5 ps
   * - Worst skew between neighbouring tile clock pins, SS
     - 29.7 ps (tiles 3 and 4)
     - 28.3 ps (tiles 3 and 4)
   * - The same at FF
     - 18.7 ps
     - 18.3 ps
   * - Links with a cell on them
     - 0 of 469
     - 0 of 469
   * - Worst route across a channel, SS
     - 0.54 ps
     - 0.60 ps
   * - Worst edge buffer into a tile's stream input, SS (BUFx4 with its wire)
     - 41.1 ps
     - 41.0 ps

Tiles 3 and 4 share only the ``clk`` pin and the trunk's root, so their pair
has the least common path. The mean arrivals of neighbouring pins lie within
3.4 ps (1.0 GHz) and 2.0 ps (1.2 GHz) of each other on these layouts.

Derivation
----------

Written out in ``constraints/ddp_tile.sdc``, Port budgets:

- Outside a link at SS: one repair buffer with the route across the
  channel, 45 ps (41.1 ps measured), and the skew between the two tiles'
  clock pins, 40 ps: up to 27 ps of derates at one pin and up to 10 ps by
  which the trunk's routing moves one tile's pin against its neighbour's
  between layouts (the README's open items), 29.7 ps measured. 85 ps in all.
- A stream input arrives at 400 ps, as before: at the macro's west edge it
  passes one such buffer from the pin, whose budget is 350 ps (395 ps).
- A stream output must then reach its pin by 400 - 85 = 315 ps, an output
  delay of the period less 315 ps: 685 ps at 1.0 GHz, 518 ps at 1.2 GHz. The
  last tile's east output reaches the macro's east pin by about 360 ps, within
  the period less that pin's 350 ps at both grades.
- Hold at FF: the launching tile can be clocked up to 30 ps before the
  capturing one (16.5 + 10 ps, 18.7 ps measured). A channel need not hold a
  buffer and its route adds under 1 ps, so neither is counted. The outputs
  hold for those 30 ps (output delay -min -30 ps) and the inputs keep 0 ps.

The sign-off configuration takes the stream bars from
``signoff/ddp_tile_stream$grade.toml``: input [0, 0.400] ns, output
[-0.030, 0.685] ns at 1.0 GHz and [-0.030, 0.518] ns at 1.2 GHz. With the old
budgets in the SDC (``DDP_FROZEN_STREAM=1`` set for the run) the sdc check
fails::

    fail output_delay/func: east_data[0], east_data[10], east_data[11] and 64 more:
      [0, 0.6] ns against the mean clock arrival at SS (min at most -0.03, max at least 0.685)

``make check-stream`` holds the measured skew to 40 ps and buffer and route to
45 ps at SS, and the skew to 30 ps at FF. It passes at both grades (buffer and
route 41.7 and 41.6 ps). At 1.0 GHz it fails with ``STREAM_SETUP_SKEW=25``
("skew 29.7 ps over 25 ps") and with ``STREAM_BUFFER_ROUTE=40`` ("buffer and
route 41.7 ps over 40 ps").

The layout stays
----------------

The tile's synthesis reads its SDC, and with the new budgets it maps the tile
differently (a diff of 157,326 lines against release 1.3's netlist), so every
later stage would differ too. The layout of release 1.3 meets the new budgets, so it is
kept: ``flow/ddp_tile.mk`` sets ``DDP_FROZEN_STREAM=1`` for the tile's
synthesis and layout stages, and the SDC then keeps the budgets that built
that layout. The tile's timing views and every sign-off and own check read
the new budgets. A rebuild of both grades' tiles from commit 5bb10b4 into an
empty folder gave synthesis, DEF, netlist and SPEF byte-identical to release
1.3, and the tile's LEF and three timing views, now written with the new
budgets, byte-identical to those written with the old ones. The top, which
reads only those views, therefore does not change either, and no ECO or metal
change was made.

Sign-off of the tile
--------------------

A fresh clone of e1a4e13 with ``build/`` linked to an empty folder ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` for each grade side by side
(four layout threads). Its rebuilt tiles and tops equal release 1.3's. The
tile's record runs gave SIGNOFF PASS at both grades (26 checks; lock is not
applicable in that clone's folder, record not with ``--record``). A second
clone of 3c1bc47, which differs from e1a4e13 only in the tools' notes and the
top's configuration, placed beside the lock on the same build, ran
``signoff run signoff/ddp_tile.toml [-D grade=-1200 -D bench_period_ns=0.833]
-j 3 --release``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Time
   * - ``ddp_tile`` release
     - SIGNOFF PASS, ``"release": true``, period 1 ns
     - 28 (lock 2 of 2, record 22 of 22)
     - 26 min 22 s
   * - ``ddp_tile-1200`` release
     - SIGNOFF PASS, ``"release": true``, period 0.833 ns
     - 28 (lock 2 of 2, record 22 of 22)
     - 27 min 6 s

The stream paths at the new budgets (sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - Output setup at SS (output delay 685 / 518 ps)
     - +110.9 ps, ``west_credit``
     - +141.4 ps, ``east_data[46]``
   * - Output hold at FF (output delay -30 ps)
     - +17.4 ps, ``east_data[33]``
     - +8.5 ps, ``east_data[61]``
   * - Input hold at FF (0 ps)
     - not the worst; the tile's worst hold, +11.9 ps, is an inner path
     - +13.3 ps, ``west_data[61]``
   * - Worst setup, worst hold of the tile
     - +67.6 ps, +11.9 ps (both as before)
     - +52.7 ps, +8.5 ps (hold was +13.3 ps)

Only the 1.2 GHz tile's worst hold moved: it is now the output hold of
``east_data[61]``, +8.5 ps. The record run changed that one figure in
``runs/signoff.csv`` (``ddp_tile-1200,hold_slack_ns`` 0.013259 to 0.008479).

The top on the same build
-------------------------

The top's inputs did not change, and its record runs on the same build gave
SIGNOFF PASS: ``ddp-1200`` at e1a4e13 and ``ddp`` at 3c1bc47 (30 checks
each; lock not applicable in that folder, record not with ``--record``), with
the levels check reading the tile's new reports. Their figures equal release
1.3's: setup +98.2 / +55.9 ps at SS, hold +6.1 / +11.0 ps at FF, power
163.0 / 190.7 mW, IR 1.08 / 1.30%. The 1.2 GHz run's ``make checks`` then
passed, ``check-stream`` among them.

Each grade's ``make signoff`` then built ECO 1 on the same top and ran its
record sign-off at 3c1bc47: ``ddp_eco1`` and ``ddp_eco1-1200`` gave SIGNOFF
PASS (30 checks each; lock not applicable in that folder, record not with
``--record``), with the figures of the working-build runs of 58750f2
(``runs/r15_eco1.rst``): 39 / 40 cells added, 16 / 14 removed, none moved,
137 / 135 nets rerouted, setup +98.2 / +55.9 ps and hold +6.1 / +11.0 ps.
``make eco1-checks`` passed after each. The whole ``make signoff
GRADE=1200`` took 192 min 20 s with the 1.0 GHz one beside it, and the
1.0 GHz grade's steps from the top's second start 137 min 5 s.

The second clone then ran the top's release runs at 3c1bc47 on the same
build, side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Time
   * - ``ddp`` release
     - SIGNOFF PASS, ``"release": true``, period 1 ns
     - 32 (lock 2 of 2, record 24 of 24, rebuilt 5 of 5, faults 5 of 5)
     - 60 min 5 s
   * - ``ddp-1200`` release
     - SIGNOFF PASS, ``"release": true``, period 0.833 ns
     - 32 (lock 2 of 2, record 24 of 24, rebuilt 5 of 5, faults 5 of 5)
     - 60 min 43 s

Release 1.3.1 is commit 3c1bc47: the layouts and hand-off views of release
1.3, with the tile's stream budgets derived from the channels and the grade,
and both levels of both grades signed off with them in release runs.
ECO 1's ``--release`` runs followed on the same build, side by side:
``ddp_eco1`` and ``ddp_eco1-1200`` gave SIGNOFF PASS with ``"release": true``
(32 checks each, lock 2 of 2 and record 24 of 24 included; 71 min 35 s and
72 min 8 s).

The top's rebuilt check
-----------------------

The 1.0 GHz top's record run in the same clone failed its rebuilt check::

    fail handoff/ddp_*.lib: 9 files are committed and 3 built: ddp_eco1-1200_FF.lib, ...

The pattern ``handoff/ddp${grade}_*.lib`` also takes revision 2's models,
committed with ECO 1 after the top's last full sign-off at 1.0 GHz. Commit
3c1bc47 names the three corners one by one; ``--only rebuilt`` then passes 5
of 5. The clone was brought to that commit (``git pull``; the 1.2 GHz run,
whose pattern was not affected, went on) and the 1.0 GHz top's run was started
again, followed by ``make checks`` and ``make eco1-signoff``. The 1.2 GHz
pattern takes only its own three models.

What stays open
---------------

- The tile's synthesis and layout stages still aim at the budgets that built
  its layout, so that make rebuilds it. A new tile layout should be built with
  ``DDP_FROZEN_STREAM`` dropped from ``flow/ddp_tile.mk``, so that its repair
  sees the stream budgets that its sign-off holds it to.
- The 1.2 GHz tile's stream outputs hold for 8.5 ps more than the 30 ps that
  the budget asks. The flat check times the real links at +10.9 ps of hold.
- The 10 ps allowed for the trunk's routing is the largest shift seen
  between layouts, not a bound that the top's flow enforces; ``make
  check-stream`` fails a top layout whose links exceed the budgets.

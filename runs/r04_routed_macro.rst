Both levels routed, and the checks over the macro
=================================================

A clean build of commit d646116 took the tile and the top from synthesis to
GDS (``make BUILD=build/final top-gds``, four threads), after which the
project's checks ran on the final netlists and parasitics (``make
check-slvt check-skew check-flat check-clock-slew``).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS (SS)
     - Hold (SS)
     - Setup WNS (FF)
     - Hold (FF)
     - Area
   * - tile, placement (ideal clock)
     - +23.4 ps
     - +16.0 ps
     -
     -
     - 2,754 um2, 62%
   * - tile, final (extracted)
     - +45.6 ps
     - +42.6 ps
     - +278.6 ps
     - +12.4 ps
     - 2,897 um2, 65%
   * - top, placement (ideal clocks)
     - +59.5 ps
     - +29.6 ps
     -
     -
     - 68,569 um2, 57%
   * - top, final (extracted)
     - +79.4 ps
     - +38.4 ps
     - +295.1 ps
     - +10.3 ps
     - 69,034 um2, 57%

Both levels ended global routing with no overflow and detailed routing with
0 violations. TNS is 0 at every stage. The tile's tree has 174.9 to 198.6 ps
of insertion and 23.8 ps of skew at SS. At the top the trunk reaches the tile
clock pins in 249 to 259 ps, and 2,371 hold buffers were inserted at the tree
stage, most of them on scan shift paths.

Checks over both levels
-----------------------

::

    check-skew: PASS insertion 446.1 ps (limit 590), skew 95.7 ps (limit 100)
    check-flat: PASS func
    check-flat: FAIL shift setup at slow: worst -2674.0 ps, total -5147.9 ps
    check-flat: FAIL shift hold at slow: worst -52.9 ps, total -138.3 ps
    check-slvt: PASS SLVT 0.00% of 187793 cells (limit 32%)
    check-clock-slew: PASS with nothing to judge, because no SDC limits the slew on clock paths

Flat functional timing equals the levels' own reports (setup +45.6 ps and
hold +38.4 ps at SS, hold +12.4 ps at FF, all inside a tile). The shift-mode
misses are two reset paths of the top. In test mode ``rst_n`` reaches the
logic through the reset synchronizer's bypass, and from there the first stage
of its synchronizer into ``fclk``, where the 1 ns crossing bound meets the 3 ns
shift input budget. The removal check at the core reset synchronizer, which
functional mode does not time, misses by up to 53 ps. The fix is for the
``fclk`` synchronizer to sample the flop ahead of the bypass and for the
constraints to treat the synchronizer's clear in shift as they do in
functional mode. Neither has been made, and both stand in ``signoff/pending``.

Sign-off runs
-------------

The whole ``signoff`` run of the tile, on the same tile RTL with the layout of
``make tile-gds``, passed 26 checks and failed only ``record``, for which
``runs/signoff.csv`` had no row yet. Its figures: setup +51.9 ps at SS, hold
+12.2 ps at FF, clock latency 176 ps, clock-pin slew 27.5 ps at TT, power
11.04 mW, IR drop 0.28% (limit 0.5%), 0 DRC and 0 router markers.

At the top only ``--only slack,electrical,clocks`` has run, on the layout of
commit 1a20452 with the tile views of an earlier tile build. Electrical and
clocks passed, and slack failed only the two shift-mode reset items above.

Not run
-------

The top's whole ``signoff`` run (routing, DRC, LVS, power, IR drop, gate
simulation) has not been run.

Scan shift
----------

``make check-scan`` traced the chains of the routed netlists and shifted a
pattern through each of them:

::

    scan chains: ddp chain 16: 4061 flops (450 on the falling edge), 70 inverters, 3912 cycles, inverting
    scan chains: ddp chain 19: 500 flops (0 on the falling edge), 0 inverters, 500 cycles, not inverting
    scan chains: 45147 scan flops in 20 chains
    scan: PASS 20 chains, 34851 bits checked
    check-scan: PASS tile and macro

The top's ``clk`` chains hold about 4,060 flops each, over the plan's figure
of about 3,000, since the top has four chains for its 13,000 flops.

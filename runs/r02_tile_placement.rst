Tile placement and routing
==========================

The tile was taken through floorplan, scan swap and stitch, power grid and
timing-driven placement, then through the clock tree, global and detailed
routing, fill and GDS, on RTL 927ebb7 (``make tile-place``, then the routed
stages, in a build folder of its own). Timing is at the slow corner (SS) with
5% derates and 30 ps setup uncertainty, and hold at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Area
   * - placement (ideal clock)
     - +45.1 ps
     - 0
     - +16.1 ps
     - 2,637 um2, 59%
   * - final (routed, extracted)
     - +46.0 ps
     - 0
     - +15.0 ps
     - 2,799 um2, 63%

Global routing ended with no overflow (13 tracks over at the first pass, 0 at
the end), detailed routing with 0 violations, and the final DRC report of the
router is empty. The tree has 165 to 206 ps of insertion from the tile's clock
pin and 41 ps of skew at SS, over the tile's share of 25 ps (see the review's
finding R6).

With READ_LATENCY = 5 (commit d48f51f) the sum and reply queues grew to nine
entries: 15,240 cells, 4,058 flops, and placement at +23.4 ps with hold +16.0
ps and 62% utilization.

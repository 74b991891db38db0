Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and
30 ps of setup uncertainty, and hold at FF, unless the row says otherwise.
Each record gives the cause, the fix and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``r01_first_synthesis``
     - 927ebb7
     - tile, top
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 14,828 and 40,523 cells
   * - ``r02_tile_placement``
     - 927ebb7
     - tile
     - final
     - +46.0 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 2,799 um2
   * - ``r03_top_placement``
     - 927ebb7
     - top
     - placement
     - -362.3 ps
     - -32.6 ns
     - -6.6 ps (SS, ideal)
     -
     -
     - 68,249 um2
   * - ``r03_top_placement``
     - d48f51f
     - top
     - placement
     - -294.6 ps
     - -12.0 ns
     -
     -
     -
     - 40,296 cells
   * - ``r03_top_placement``
     - 1a20452
     - top
     - placement
     - +33.2 ps
     - 0
     - +18.0 ps (SS, ideal)
     -
     -
     - 68,563 um2
   * - ``r04_routed_macro``
     - d646116
     - tile
     - final
     - +45.6 ps
     - 0
     - +12.4 ps
     - 0
     - 0
     - 2,897 um2
   * - ``r04_routed_macro``
     - d646116
     - top
     - final
     - +79.4 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 69,034 um2
   * - ``r05_tile_equivalence``
     - b4c619a
     - tile
     - placement
     - +29.4 ps
     - 0
     - +15.9 ps (SS, ideal)
     -
     -
     - 15,924 cells
   * - ``r06_tile_signoff``
     - 26ff6e0
     - tile
     - sign-off
     - +54.1 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 2,883 um2 of cells
   * - ``r07_top_signoff``
     - 37a5936
     - top
     - sign-off
     - +86.2 ps
     - 0
     - +10.8 ps
     - 1 track
     - 0 (router)
     - 69,021 um2
   * - ``r08_top_signoff``
     - 1f60e53
     - tile
     - sign-off
     - +54.1 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 2,883 um2 of cells
   * - ``r08_top_signoff``
     - 1f60e53
     - top
     - sign-off
     - +73.3 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 8,131 um2 of cells
   * - ``r09_closure``
     - 0cc8838
     - tile
     - sign-off
     - +54.1 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 2,883 um2 of cells
   * - ``r09_closure``
     - 0cc8838
     - top
     - sign-off
     - +54.1 ps
     - 0
     - +12.0 ps
     - 0
     - 0
     - 8,142 um2 of cells
   * - ``r10_release``
     - b9c54ef
     - tile, top
     - release sign-off
     - +54.1 ps, +54.1 ps
     - 0
     - +11.4 ps, +12.0 ps
     - 0
     - 0
     - as ``r09_closure``
   * - ``r11_outline``
     - a2a1dcb
     - top (tile as ``r09_closure``)
     - release sign-off
     - +83.8 ps
     - 0
     - +12.2 ps
     - 0
     - 0
     - 8,108.5 um2 of cells
   * - ``r12_tile_area``
     - ad792b5
     - tile
     - release sign-off
     - +76.7 ps
     - 0
     - +13.3 ps
     - 0
     - 0
     - 2,791.8 um2 of cells
   * - ``r12_tile_area``
     - ad792b5
     - top
     - release sign-off
     - +102.8 ps
     - 0
     - +11.9 ps
     - 0
     - 0
     - 8,128.9 um2 of cells

   * - ``r13_clock``
     - a4abcf8
     - tile
     - release sign-off
     - +67.6 ps
     - 0
     - +11.9 ps
     - 0
     - 0
     - 2,765.5 um2 of cells
   * - ``r13_clock``
     - a4abcf8
     - top
     - release sign-off
     - +98.2 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 8,194.7 um2 of cells
   * - ``r14_grade``
     - 8d2d542
     - tile, 1.2 GHz grade
     - sign-off
     - +52.7 ps
     - 0
     - +13.3 ps
     - 0
     - 0
     - 2,808.1 um2 of cells
   * - ``r14_grade``
     - 8d2d542
     - top, 1.2 GHz grade
     - sign-off, routing failed
     - +55.9 ps
     - 0
     - +11.0 ps
     - 0
     - 3 (Rect Only, M7)
     - 8,358.4 um2 of cells
   * - ``r14_grade``
     - c0b2586
     - top, 1.2 GHz grade
     - sign-off
     - +55.9 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 8,358.4 um2 of cells
   * - ``r14_grade``
     - f02018e
     - tile and top, 1.2 GHz grade
     - release 1.3: record and release runs from a fresh clone
     - +52.7 and +55.9 ps
     - 0
     - +13.3 and +11.0 ps
     - 0
     - 0
     - 2,808.1 and 8,358.4 um2 of cells
   * - ``r15_eco1``
     - 18bfee5 (working tree)
     - top ECO, 1.0 GHz and 1.2 GHz
     - first record runs: 1.0 GHz failed equiv, gatesim and electrical (a
       reused net of the opposite value, port nets tapped); the grade passed
     - +98.2 and +55.9 ps
     - 0
     - +6.2 and +11.0 ps
     - 0
     - 0
     -
   * - ``r15_eco1``
     - 58750f2
     - top ECO, 1.0 GHz and 1.2 GHz
     - record runs of the fixed ECO on the working build
     - +98.2 and +55.9 ps
     - 0
     - +6.1 and +11.0 ps
     - 0
     - 0
     - 8,196.8 and 8,360.8 um2 of cells
   * - ``r16_stream_budgets``
     - e1a4e13, 3c1bc47
     - tile, 1.0 GHz and 1.2 GHz
     - record and release runs with the stream budgets derived from the
       channels, on release 1.3's layouts, from a fresh clone
     - +67.6 and +52.7 ps
     - 0
     - +11.9 and +8.5 ps
     - 0
     - 0
     - 2,765.5 and 2,808.1 um2 of cells
   * - ``r16_stream_budgets``
     - e1a4e13 (1.2 GHz), 3c1bc47 (1.0 GHz)
     - top, 1.0 GHz and 1.2 GHz
     - record runs on the same build; the first 1.0 GHz run failed rebuilt
       (the pattern took revision 2's models)
     - +98.2 and +55.9 ps
     - 0
     - +6.1 and +11.0 ps
     - 0
     - 0
     - 8,194.7 and 8,358.4 um2 of cells

The pictures ``ddp_layout.png`` (top) and ``ddp_tile_layout.png`` (tile) are
from the routed layouts of run ``r13_clock``, and ``ddp-1200_layout.png`` and
``ddp_tile-1200_layout.png`` from those of the 1.2 GHz grade in run
``r14_grade``. ``ddp_eco1_change.png`` shows the cells that ECO 1 added and
removed at 1.0 GHz (run ``r15_eco1``).

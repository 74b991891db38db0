Tile sign-off
=============

The tile was rebuilt to GDS from commit 26ff6e0 (``make tile-gds
tile-abstract``, RTL of b4c619a) and signed off with ``signoff run
signoff/ddp_tile.toml --record``, which also wrote ``runs/signoff.csv``.

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ddp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 15,924
   * - setup slack (worst mode and corner)
     - +54.1 ps
   * - hold slack (worst mode and corner)
     - +11.4 ps
   * - clock latency at SS, skew, port skew
     - 158.8 ps, 13.1 ps, 8.0 ps
   * - clock-pin slew at TT
     - 27.8 ps (limit 60)
   * - power on the workload, clock share
     - 10.96 mW, 2.46 mW
   * - static IR drop
     - 0.275% (limit 0.5%)
   * - utilization
     - 65.3%
   * - router and DRC violations
     - 0 and 0 (11,758 markers in rules that stock blocks also break)

The run's notes say what it left out: DRC ran on 36 of the die's 56 windows,
LVS traced metal and vias to the cells' pins without extracting devices (the
kit has no LVS deck), the rtl check rests on random cycles for 346 of 12,268
compare points inside the interpolators' products, and power leaves out
glitches. Two mutants survived within the bars: bit 2 of a request credit
counter (port 1's counter always limits first) and the row-error term for a
row length of 0, which the interface leaves undefined.

An earlier whole run on the layout before b4c619a passed the same checks.
A run started while ``rtl/ddp_fifo.sv`` was being edited built its bench from
a half-written file and failed every bench run; it was stopped and is not
counted.

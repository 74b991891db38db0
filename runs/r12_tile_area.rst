Release 1.1: the tile's cell area
=================================

The tile entered placement at 59.92% of its frozen core (2,661.3 um2 of cells
over 4,441.7 um2) against the specification's 58% within one point. This run
breaks the area down, takes 114.1 um2 out through synthesis alone, and signs
off release 1.1 (commit ad792b5). The RTL, the outline, the testbench and the
scan swap are unchanged.

Where the area went
-------------------

``make tile-area`` (``scripts/area_breakdown.py``) prints the cell area of the
netlist that enters placement and of the synthesis netlist by class, by shape
and by unit, from the kit's LEF sizes. Taps and fill are left out, as in the
floorplan check. Before the change (release 1.0 build):

::

    Netlist entering placement, build/ddp_tile/pdn.def (core 4441.7 um2)
      class                      cells       um2   share  of core
      scan flops                  4058    1479.3   55.6%   33.31%
      clock gates                   11       2.9    0.1%    0.06%
      buffers                        2       0.1    0.0%    0.00%
      inverters                   4443     195.9    7.4%    4.41%
      other logic                 7409     983.0   36.9%   22.13%
      all counted                15923    2661.3  100.0%   59.92%

    Shapes in the synthesis netlist (um2 of cells or of the excess)
      hold gates (enable held in logic)                   2487     293.3
      inverters at hold gates                             2395     104.8
      inverters behind a flop output                      2212      97.0
      drive above the smallest allowed twin                112       3.1
      smallest twin barred by the don't-use list           736      27.8

Scan flops are 56% of the area, and SDFHx1 is already the kit's smallest scan
flop (only ten flops take a larger twin, 0.19 um2 in all), so the swap leaves
nothing to recover. Synthesis adds almost no buffers (two cells) and no
inverter pairs worth naming, so there was no repair work for placement to
redo, and a looser or tighter synthesis clock moved the area by less than
6 um2. No register is constant or a copy of another beyond the 20 bits that
synthesis already drops.

The area that neither function nor timing needs sits in the FIFO entries. Each
entry flop holds its value through an AO32x1 hold gate fed by an inverter on
the flop's QN output, about 398 um2 (17% of the synthesized area): 158 um2 in
the sum queue, 86 in the west buffer, 64 in each reply queue and 25 in the
parameter queue. The kit's don't-use list bars every compact size (xp, x1p)
against congestion, and with it the cells that would build the hold function
without the inverter.

Attempts
--------

Each attempt changes only the tile's synthesis settings in the tool include
and script. It was judged at placement and then taken through routing, with
the tile's ``signoff --only slack`` on the routed layout and ``make
tile-equiv``.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.0
     - A1: high effort
     - A2: sparse compact cells
     - A3: both
   * - Start utilization
     - 59.92%
     - 59.36%
     - 57.93%
     - 57.35%
   * - Area at synthesis / at placement start (um2)
     - 2,365.5 / 2,661.3
     - 2,340.7 / 2,636.5
     - 2,277.4 / 2,573.2
     - 2,251.4 / 2,547.2
   * - Cells at synthesis / placed / routed
     - 15,924 / 16,855 / 18,180
     - 15,047 / 16,082 / 17,504
     - 16,954 / 17,831 / 19,284
     - 16,633 / 17,518 / 19,004
   * - Setup at SS, placed (flow)
     - +29.4 ps
     - +33.8 ps
     - +19.3 ps
     - +32.2 ps
   * - Setup at SS, routed (``signoff`` slack)
     - +54.1 ps
     - +49.0 ps
     - +72.9 ps
     - +76.7 ps
   * - Hold at FF, routed (``signoff`` slack)
     - +11.4 ps
     - +12.3 ps
     - +12.8 ps
     - +13.3 ps
   * - First router violations, last
     - 1,368, 0
     - 1,234, 0
     - 896, 0
     - 957, 0
   * - Equivalence with the RTL
     - pass
     - pass
     - pass
     - pass

- A1 runs synthesis at high effort. At the same clock it finds smaller covers,
  among them one inverted copy of a FIFO's write data shared by all entries
  instead of an inverter at each flop. It saves 25 um2, which alone leaves the
  tile above 59%.
- A2 lets the tile's synthesis use the compact cells whose signal pins are no
  denser than those of OA332x1 (9 pins in 0.594 um, which the tile already
  places by the thousand and routes clean). The denser ones (AOI22, OAI22 and
  the three-input-group AOI and OAI families, among others) stay barred, and
  layout keeps the kit's list for what it adds or resizes. Hold gates and read
  multiplexers become two compact cells each where they were an AO32x1 or
  OA332x1 and an inverter: 88 um2 less, about 1,000 cells more, fewer router
  violations on the first pass and 6% less wire.
- A3 combines both and is the one kept (commit 0b472d7). It has fewer cells
  than A2 and the most setup and hold slack of the three. The top keeps the
  kit's list and medium effort.

After the change:

::

    Netlist entering placement, build/ddp_tile/pdn.def (core 4441.7 um2)
      class                      cells       um2   share  of core
      scan flops                  4058    1479.3   58.1%   33.31%
      clock gates                   11       2.9    0.1%    0.06%
      buffers                        2       0.1    0.0%    0.00%
      inverters                   1538      68.1    2.7%    1.53%
      other logic                11023     996.8   39.1%   22.44%
      all counted                16632    2547.2  100.0%   57.35%

``make check-floorplan-tile`` passes (``start utilization: 0.5735``), so the
pending row ``tile-start-utilization`` is removed (commit db8de43). A3 lands
0.65 points under 58%, inside the one-point window. A2 alone would land nearer
(57.93%), with 321 more cells and less setup slack.

Sign-off
--------

A fresh clone of ad792b5 built into an empty folder with ``make signoff
SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=7``, while the release runs of
1.0.1 shared the machine. The layouts equal those of the working build byte
for byte. ``runs/signoff.csv`` from this run is commit a775de4.

- ``ddp_tile``: SIGNOFF PASS, 27 passed (not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record). The lock check passes with the
  locked testbench.
- ``ddp``: SIGNOFF PASS, 31 passed (not applicable: frozen, antenna, record),
  faults 3 of 3, rebuilt 5 of 5.
- ``make checks``: every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tile setup, func, SS / TT / FF
     - +54.1 / - / - ps
     - +76.7 / +256.9 / +290.5 ps
   * - Tile hold, SS / TT / FF
     - - / - / +11.4 ps
     - +42.3 / +24.1 / +13.3 ps
   * - Top setup, func, SS / TT / FF
     - +54.1 / +263.3 / +309.0 ps
     - +102.8 / +245.7 / +293.1 ps
   * - Top setup, shift, SS / TT / FF
     - +348.4 / +562.1 / +679.4 ps
     - +389.9 / +581.4 / +685.2 ps
   * - Top hold, SS / TT / FF
     - +33.6 / +18.8 / +12.0 ps
     - +39.0 / +23.9 / +11.9 ps
   * - Flat, func setup at SS / hold at FF
     - +42.4 / +13.1 ps
     - +65.9 / +13.5 ps
   * - Flat, shift setup at SS / hold at FF
     - +341.6 / +13.1 ps
     - +376.7 / +13.5 ps
   * - Insertion / skew with OCV (590 / 100 ps)
     - 434.1 / 89.8 ps
     - 455.0 / 95.2 ps
   * - Tile routed utilization / cell area
     - 65.3% / 2,882.9 um2
     - 63.3% / 2,791.8 um2
   * - Tile wire
     - 74,178 um
     - 68,363 um
   * - Top cells at synthesis / routed
     - 41,220 / 47,940
     - 41,132 / 47,456
   * - Power at TT, tile / top
     - 10.96 / 168.7 mW
     - 10.56 / 165.6 mW
   * - IR drop, tile / top
     - 0.275% / 1.17%
     - 0.267% / 1.12%
   * - SLVT share
     - 0.00% of 193,380 cells
     - 0.00% of 199,488 cells
   * - Models against the flat macro, worst arc SS / TT / FF
     - +0.71 / +0.34 / +0.44 ps
     - +0.61 / +0.33 / +0.37 ps
   * - Abutment, setup at SS / hold at FF
     - +510.3 / +98.3 ps
     - +487.8 / +103.0 ps

The skew rose by 5.4 ps to 95.2 ps. The tile's tree ends 19 ps later at SS
(insertion 195.0 against 175.6 ps in the tile's flow report), and its own
skew fell from 28.3 to 23.7 ps. The top's hold at FF is +11.9 ps, set by a
transfer inside a feeder's integrator
(``column[3].u_feeder.u_integrator.pair_high[11]`` to ``beat_samples[27]``).

Release runs
------------

On the same build, with ``runs/signoff.csv`` as that record run wrote it,
``signoff run --release`` ran on both levels side by side (tile with four jobs
in 42 minutes, top with eight in 119, next to the release runs of 1.0.1):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 65 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ddp: 32 passed; not applicable: frozen, antenna

Both reports say ``"release": true``. Nothing was skipped. The own checks of
``make checks`` ran once, in the record run, and not again for the release
runs, which read the same build.

Release 1.0.1: every shape inside the outline
=============================================

Release 1.0 handed over a top whose M5 and M7 supply straps reached 23 nm and
9 nm past the north and south edges. The hand-off LEF closed each layer with
one box over all shapes, so its obstructions covered a 23 nm band outside the
outline, in front of the north and south pins. This run finds the cause, moves
every shape of both levels inside its outline, adds a check that fails on any
shape outside, and signs off release 1.0.1 (commit a2a1dcb).

Cause
-----

The new check (``make check-outline``, ``scripts/check_outline.py``) was
first run on the release 1.0 views. The tile's abstract and GDS lie inside
their outline. The top failed with 320 faults on both long edges, among them:

::

    check-outline: ddp: LEF pin VDD has 64 shapes on M7 past the south edge, up to 0.009 um
    check-outline: ddp: LEF obstruction has 1 shape on M5 past the north edge, up to 0.023 um
    check-outline: ddp: GDS layer 10/0 has 6266 shapes past the south edge, up to 0.022 um (one in cell FILLER_ASAP7_75t_R)
    check-outline: ddp: GDS layer 19/0 has 6268 shapes past the south edge, up to 0.009 um (one in cell ddp)
    check-outline: ddp: GDS layer 50/0 has 500 shapes past the south edge, up to 0.023 um (one in cell ddp)
    check-outline: ddp: GDS layer 70/0 has 128 shapes past the south edge, up to 0.009 um (one in cell ddp)
    check-outline: FAIL 320 faults in ddp, ddp_tile

The straps were only part of it. The top's core equalled its die, so its
first and last rows lay on the south and north edges. Each cell's own layout
reaches past its row: the gate cut by 22 nm, the M1 rail, LIG and V0 by 8 to
9 nm. The M1 and M2 rails on those two edges stuck out by half their width,
and the power grid's M2 to M5 via stacks on them took the M5 straps 23 nm out.
The M7 straps, which are also the supply pins, ended 9 nm past the edges
because the grid's extent includes the rails.

Fix
---

Both changes are in commit 009f2a5.

- ``flow/ddp/floorplan.tcl`` removes the rows on the north and south edges
  after the die is made, before the taps. The outermost 0.27 um of the top
  then holds no cell and no rail. The other 654 rows keep their heights and
  orientations.
- ``flow/ddp/pdn.tcl`` ends the M7 straps on the die edges
  (``-extend_to_boundary``), which cuts them to the outline.

The grid then spans 0.247 to 176.873 um on M5 and 0 to 177.12 um on M7. The
hand-off LEF's M7 straps and obstructions end on the outline, and the pin
order is unchanged.

Metal only?
-----------

Not at the top. No metal-only change can keep the cells on the edge rows
inside the outline, because their own layout crosses it. Removing those rows
changes the rows that global placement sees, so the top's placement was redone
from the same netlist:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis netlist
     - Placed instances against release 1.0
     - Routed netlist
   * - ``ddp_tile``
     - unchanged
     - all 74,420 equal (name, cell, place, orientation); routed DEF and
       netlist byte-identical
     - unchanged
   * - ``ddp``
     - unchanged (synthesis did not rerun)
     - 43,042 of the 43,283 cells that both placements hold moved; 240 stayed
     - 47,382 cells routed (47,940 in release 1.0); every net rerouted

The counts come from comparing the COMPONENTS of the placed and routed DEFs of
release 1.0 (``dc6d06f``) and of a2a1dcb. The first and last rows held 58
taps, 119 buffers, two scan flops, an inverter and an OR4 besides fill.

Check and planted fault
-----------------------

``make check-outline`` reads each level's abstract LEF and GDS, and fails on
any LEF pin or obstruction and any GDS shape of the level's cell, its
instances included, that lies past the LEF's SIZE box. It runs in ``make
handoff`` and ``make checks``. The pin check no longer notes obstructions past
the outline. The check was seen to fail on the release 1.0 views (above), on
a missing LEF, and on a GDS whose named cell is not its top cell.

The fault ``obstruction_past_edge`` in ``signoff/ddp.toml`` stretches the M5
obstruction of the hand-off LEF 23 nm past the north and south edges, as
release 1.0 had it. The top's sign-off plants it in a copy of the project and
runs ``make check-outline``, which says:

::

    check-outline: ddp: LEF obstruction has 1 shape on M5 past the south edge, up to 0.023 um
    check-outline: ddp: LEF obstruction has 1 shape on M5 past the north edge, up to 0.023 um
    check-outline: FAIL 2 faults in ddp

Sign-off
--------

A fresh clone of a2a1dcb built into an empty folder with ``make signoff
SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=12`` (141 minutes, while another
sign-off shared the machine). A first call with ``--record --release`` built
every level and the views, and then stopped, because ``signoff`` runs the two
bars only apart; the second call reused that build. The layouts equal those of
the working build byte for byte, and the committed hand-off views equal the
rebuilt ones (rebuilt 5 of 5).

- ``ddp_tile``: SIGNOFF PASS, 27 passed, the same figures as release 1.0.
- ``ddp``: SIGNOFF PASS, 31 passed (not applicable: frozen, antenna,
  record). Faults 3 of 3, among them ``obstruction_past_edge``: "the command
  exited with 2 and printed 'ddp: LEF obstruction has 1 shape on M5 past the
  north edge'".
- ``make checks``: every check passed, ``check-outline`` among them.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0 (0cc8838)
     - Release 1.0.1 (a2a1dcb)
   * - Setup, func, SS / TT / FF
     - +54.1 / +263.3 / +309.0 ps
     - +83.8 / +256.4 / +300.2 ps
   * - Setup, shift, SS / TT / FF
     - +348.4 / +562.1 / +679.4 ps
     - +421.2 / +597.8 / +693.3 ps
   * - Hold, SS / TT / FF
     - +33.6 / +18.8 / +12.0 ps
     - +39.4 / +24.2 / +12.2 ps
   * - Flat, func setup at SS / hold at FF
     - +42.4 / +13.1 ps
     - +48.1 / +12.2 ps
   * - Insertion / skew with OCV (590 / 100 ps)
     - 434.1 / 89.8 ps
     - 438.7 / 83.2 ps
   * - Core (rows) / die
     - 121,278 / 121,278 um2
     - 120,908 / 121,278 um2
   * - Cells routed / cell area
     - 47,940 / 8,142.1 um2
     - 47,382 / 8,108.5 um2
   * - Wire
     - 436,150 um
     - 409,986 um
   * - IR drop / power at TT
     - 1.17% / 168.7 mW
     - 1.17% / 168.8 mW
   * - Models against the flat macro, worst arc SS / TT / FF
     - +0.71 / +0.34 / +0.44 ps
     - +0.69 / +0.34 / +0.37 ps
   * - Abutment, setup at SS / hold at FF
     - +510.3 / +98.3 ps
     - +503.9 / +97.3 ps

Release runs
------------

On the same build, with ``runs/signoff.csv`` as that record run wrote it,
``signoff run --release`` ran on both levels side by side (tile with four jobs
in 34 minutes, top with eight in 124, next to the sign-off of release 1.1):

::

    SIGNOFF PASS ddp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  faults       3 of 3 items passed, 51 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ddp: 32 passed; not applicable: frozen, antenna

Both reports say ``"release": true``. The figures of this record run are not
the ones in the committed ``runs/signoff.csv``, which release 1.1 rewrote; the
table above keeps them.

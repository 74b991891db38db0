Release 1.4: ECO 1 on the routed macro
=======================================

Revision 2 of the register slave refuses a write of an out-of-range value to
CHANNELS or GEOMETRY with the two-cycle ERROR response, and ID reads
0x4444_5002 (Chambal-DDP interface, sections AHB-Lite slave and Registers).
Both grades were routed and signed off, so the change was made as an ECO on
each grade's final routed top. The frozen design (the RTL of 8e76024, the flow
scripts and the constraints) stays as it is and rebuilds release 1.3's
databases byte for byte. The tiles are not touched.

How the ECO is made
-------------------

``eco/rtl.patch`` holds the RTL change and ``eco/tests.patch`` the bench's.
``make eco1 [GRADE=1200]`` runs these steps, each on content stamps:

#. ``scripts/eco_source.py`` copies ``rtl/``, ``tb/``, ``tests/`` and
   ``design.json`` to ``build/eco1/source``, applies both patches there and
   points the copy's ``design.json`` at the copy.
#. The copy is synthesized with the top's own synthesis script, settings and
   SDC (``build/ddp_eco1/synth``).
#. The equivalence checker compares the frozen and the patched synthesis with
   registers paired by name, in one sweep that decides every point, and lists
   the points that differ (``tools/eco.mk``).
#. ``scripts/eco_diff.py`` takes the patched logic in front of each changed
   endpoint, down to the first net whose logic the frozen routed layout
   already holds, and writes it as cell and connection edits
   (``build/ddp_eco1/diff/edits.tcl``). It numbers the nets of both
   syntheses and of the layout's netlist by structure: the same cell
   functions, pins and leaves (registers by name, ports, macro outputs), with
   buffers taken as wire, pairs of inverters cancelled and drive strengths
   ignored. A reused net is named by its name in the layout.
#. ``flow/eco1/eco.tcl`` opens the frozen top's ``final.odb`` (after its
   routing repair and fill) and finds every object by query. It adds the new
   cells and nets, moves the five register inputs onto them, and taps each
   reused signal at the net of its buffer and inverter tree that lies nearest
   the new cell, with the polarity that the patch needs and never on a port's
   own net. It then removes the
   cells that have lost every load, places each new cell on the nearest free
   or fill sites without moving a frozen cell, refills the gaps, and routes
   every net whose pins changed again (incremental global route and the
   detailed router). It writes DEF, netlist, SPEF and the database, buffers
   the data input of any changed register whose hold slack falls below
   ``ECO1_HOLD_MARGIN`` (0 ps), and stops with an error where a changed path
   or the design still fails. The GDS is merged as the frozen top's.

A full resynthesis is no patch by itself: the patched synthesis has 41,397
cells against the frozen 41,176, and 5,854 of its 30,916 endpoints are built
differently. The comparison finds 5 whose function changed:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Why it changed
   * - ``u_ahb_slave.state[0]``
     - a refused write goes from LAUNCH to ERROR_FIRST
   * - ``u_ahb_slave.hresp``
     - the same transition raises HRESP
   * - ``u_reg_bridge.request_toggle``
     - a refused write launches no crossing
   * - ``u_reg_file.global_read_data[0]``, ``[1]``
     - ID 0x4444_5002

Two faults of the first versions are worth keeping in mind for the next ECO.
The first stage tapped every reused signal at its driver. At 1.2 GHz this
loaded the inverter of ``column[0].u_feeder.u_table.table_state[0]`` with a
wire to the register file, whose repair buffer the sweep had removed, and the
flow's worst setup path fell from +48.4 to +17.7 ps. Tapping the nearest net
of the tree, before the sweep, kept that buffer and gave back +48.4 ps, and
+94.0 ps at 1.0 GHz, as in the frozen tops.

The first record run of ``ddp_eco1`` then failed equiv, rtl and gatesim at
``u_reg_file.global_read_data[0]`` (TABLE_STATE read 0x0000_aaab for
0x0000_aaaa), and electrical at three ``ahb_hwdata`` ports. The patch then
named a reused signal by its frozen driver's instance and pin, taken from the
frozen synthesis. The layout's repair had moved the input of one such
inverter (``_049691_``) behind an inverter of its own (``rebuffer2152``), so
that its output carried the opposite value, and the tree walk had tapped
three new cells onto port nets ahead of their input buffers. The patch now
reuses only a layout net whose own logic in the layout's netlist has the
patch's structure, and the walk never takes a port's net. The ``ddp_eco1-1200``
run of that version had passed, because no reused signal of its patch had
been rebuilt so, but both grades were made again and signed off with the
fixed stage. Before each sign-off, the equivalence checker found the ECO'd
netlist equal to the patched synthesis at every register and output but the
scan outputs (with ``scan_en`` held at 0).

Change list
-----------

From ``build/ddp_eco1[-1200]/reports/eco1.changes.txt`` and
``diff/diff.txt``, at commit 58750f2:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.2 GHz
   * - Gates of the patch (added)
     - 39: 13 OR2 to OR5, 10 AO21 to AO332, 8 inverters, 5 AND2 and AND3,
       OA21, NAND2, XOR2
     - 40: 11 OR2 to OR5, 8 AO21 to AO332, 8 inverters, 6 AND2 and AND3,
       AOI21, NOR2, NAND2, OA211, OA331, OA332, XOR2
   * - Frozen gates without a load (synthesis)
     - 14
     - 13
   * - Cells removed from the layout
     - 16: the 12 of those 14 gates that the layout kept, 2 cells that its
       repair put in place of the other 2 (``remap2897``, ``remap2917``), and
       the last 2 of an inverter chain that fed only replaced logic
       (``rebuffer2155``, ``rebuffer3044``)
     - 14: 12 of the 13 gates, the repair's cell in place of the 13th
       (``remap3644``), and a repair inverter that fed only replaced logic
       (``rebuffer2191``)
   * - Cells resized or moved
     - 0 and 0
     - 0 and 0
   * - Inputs of new cells tapped further down their tree
     - 22
     - 18
   * - Hold buffers of the repair
     - 0
     - 0
   * - Fill taken by new cells, fill added in the gaps
     - 149 and 100
     - 154 and 91
   * - Nets routed again (stage), ``nets_rerouted`` (sign-off)
     - 116, 137
     - 120, 135
   * - Router violations after the route
     - 0
     - 0

The bounds of the sign-off goals follow from this. ``cells_added`` may not
exceed the patch's gates (39 and 40, so at most 40 in the configuration that
serves both grades), and ``cells_removed`` may not exceed the frozen gates
that lose every load, counted as the layout holds them with the repair cells
that served only them (16 and 14, so at most 16). The frozen check's
exceptions list exactly the removed cells of each grade
(``signoff/ddp_eco1_removed.toml``, ``signoff/ddp_eco1_removed-1200.toml``,
written by ``make eco1-except``). The record runs below were started with
bounds of 42 and 16, before the bound on added cells was brought down to 40.

.. image:: ddp_eco1_change.png
   :alt: New cells in green and removed cells in red between the feeders' SRAMs, from the AHB pins down to the register file

``make eco1-picture`` (1.0 GHz): the new cells (green) run from the AHB pins on
the north edge down the channel between feeders 3 and 4 to the register file
near the tiles, and most removed cells (red) lie beside them. Four new cells
of the ID bits' read multiplexer sit between feeder 3's two SRAMs, at the
mean of the nets that they read, and the removed cells between the tiles are
repair inverters and buffers that fed only the replaced logic.

Paths through the changed logic
-------------------------------

Worst slack at each changed register's data input, from the stage's own
reports on extracted wires (``reports/before.endpoints.txt`` and
``after.endpoints.txt``), setup at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1

   * - Register
     - 1.0 GHz setup, before / after
     - 1.0 GHz hold
     - 1.2 GHz setup
     - 1.2 GHz hold
   * - ``u_ahb_slave.hresp``
     - +572.4 / +167.2
     - +39.0 / +73.0
     - +566.3 / +128.4
     - +32.2 / +68.9
   * - ``u_ahb_slave.state[0]``
     - +747.2 / +227.9
     - +23.9 / +55.3
     - +727.9 / +213.1
     - +31.0 / +53.4
   * - ``u_reg_bridge.request_toggle``
     - +1588.9 / +204.5
     - +45.6 / +49.3
     - +1605.1 / +156.5
     - +45.5 / +64.3
   * - ``u_reg_file.global_read_data[0]``
     - +412.7 / +368.4
     - +35.4 / +48.3
     - +289.4 / +205.4
     - +28.5 / +46.5
   * - ``u_reg_file.global_read_data[1]``
     - +400.0 / +413.6
     - +41.4 / +40.3
     - +200.2 / +203.6
     - +31.2 / +34.5

The refusal puts ``ahb_hwdata`` and the registered address in front of the
slave's state and HRESP and the bridge's request toggle within one ``fclk``
cycle, so these lose 405 to 1,449 ps of setup slack and keep at least
128 ps. The two ID bits move by at most 84 ps. Hold slack at FF stays at +34.5 ps or
more at every changed register, so the repair added no buffer.

Sign-off
--------

Both grades were signed off from the working build at commit 58750f2 (the
1.0 GHz run from its working tree a few minutes earlier, with the same
files), with ``signoff run signoff/ddp_eco1.toml [-D grade=-1200 -D
bench_period_ns=0.833] -j 8 --record``, side by side, while the 1.0 GHz
tile's own run was made again for the levels check:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``ddp_eco1`` record
     - SIGNOFF PASS, 31 checks (antenna, faults and record not applicable)
     - 127 min
   * - ``ddp_eco1-1200`` record
     - SIGNOFF PASS, 31 checks (antenna, faults and record not applicable)
     - 135 min
   * - ``ddp_tile`` (1.0 GHz, for levels)
     - SIGNOFF PASS, 28 checks
     - 33 min

The frozen check's report (1.0 GHz; the grade's reads the same with 14
changes allowed)::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 16 changes

Figures of the top, revision 2 against revision 1 (``signoff`` unless
named):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, revision 1 / 2
     - 1.2 GHz, revision 1 / 2
   * - Setup at SS, top
     - +98.2 / +98.2 ps
     - +55.9 / +55.9 ps
   * - Hold at FF, top
     - +6.1 / +6.1 ps
     - +11.0 / +11.0 ps
   * - Shift mode, setup at SS and hold at FF
     - +402.4 and +6.1 / +402.4 and +6.1 ps
     - +259.4 and +11.0 / +259.4 and +11.0 ps
   * - Flat, func setup at SS and hold at FF (``make eco1-checks``)
     - +55.3 and +9.8 / +55.3 and +9.8 ps
     - +45.6 and +10.9 / +45.6 and +10.9 ps
   * - Insertion and skew with OCV at SS (``make eco1-checks``)
     - 392.6 and 72.9 / 392.6 and 72.9 ps
     - 393.5 and 82.5 / 393.8 and 82.8 ps
   * - Power at TT, top (clock)
     - 163.0 (5.08) / 163.0 (5.08) mW
     - 190.7 / 190.7 (5.97) mW
   * - Static IR drop, top
     - 1.08 / 1.08%
     - 1.30 / 1.30%
   * - Equivalence with the RTL's synthesis
     - 12,705 registers, 102 outputs and 4,464 macro inputs equal
     - the same, all equal
   * - Cells added, removed, resized, moved; nets rerouted
     - 39, 16, 0, 0; 137
     - 40, 14, 0, 0; 135
   * - Router violations, DRC, opens and shorts
     - 0, 0, 0
     - 0, 0, 0

The ECO keeps every timing figure of the top and the flat macro to the
tenth of a picosecond but the grade's skew, which grew by 0.3 ps, because
the router moved neighbouring wires. Power and IR drop stay as they were.

Every check of ``make eco1-checks`` passed on both layouts: the floorplan
check on the final DEF, ``check-skew``, ``check-flat``, ``check-slvt``
(0.00% of 199,035 and 204,131 cells), ``check-xprop``, ``check-scan`` (20
chains through the macro pins, 3,614 bits, and the tile's 2), ``check-clock-slew``
(nothing to judge, as before), ``check-models`` (worst +0.79 and +0.81 ps at
SS against the flat macro), ``check-pins``, ``check-outline`` and the
abutment run.

The first record runs, on the stage before the fix described above (working
tree of 18bfee5 with the configuration of 5e0fe23), ended in SIGNOFF FAIL at
1.0 GHz (24 passed; equiv, rtl, gatesim, electrical, power and IR failed, and
levels, because the 1.0 GHz tile's run in this build was older than its GDS)
and SIGNOFF PASS at 1.2 GHz (31 checks). Those layouts are replaced.

The ECO from the patched synthesis to the GDS (``make eco1-gds``: synthesis
17 s, comparison 6 s, patch 15 s, the stage with its views 23 s, GDS 37 s)
took 1 min 38 s at 1.0 GHz and 1 min 52 s at 1.2 GHz, from file times of
the runs at 21:45 and 21:50. The top's own layout from synthesis to GDS took
4 min 38 s in the rebuild of this session, beside the other grade's.

What failed or went unchecked
-----------------------------

- Release 1.4's runs from a fresh clone (``make signoff
  SIGNOFF_FLAGS=--record`` at each grade, then ``signoff run
  signoff/ddp_eco1.toml --release`` at each grade) were not made in this
  session. The figures here come from record runs on the working build,
  whose frozen levels ``make check-frozen`` had found byte-identical to
  release 1.3.
- The mutants check of ``ddp_eco1`` drew no mutant from the slave's new
  logic, so it passed without judging the ECO's tests there. Two review
  draws (``signoff run signoff/ddp_eco1.toml --only mutants --seed 2`` and
  ``--seed 3``) both passed the check. Seed 2 drew one mutant of the new
  logic (``request_address[0]`` stuck at 0 in the choice of the refusal
  rule), which ``+test=ahb`` caught. It also left a survivor in the slave's
  unchanged logic (``state[2]`` stuck at 1 in the ERROR_FIRST arm, in the
  logic of HREADYOUT), which was not analysed further, and three outside the
  slave (a feeder arbiter's ``stamp[3]``, a tile edge mapper's
  ``edge_position[25]``, and ``rst_n`` of the register file's
  ``stage_valid``). Seed 3's three survivors lie outside the slave (a feeder
  integrator's read address constant, an arbiter's ``stamp[0]``, the load
  dispatch's ``rst_n``). As a probe, 26
  hand-made mutants of the new RTL lines were run against the ``ahb`` run in
  the four-state simulator; two survived the first version of the tests (bit
  9 of N and bit 25 of ROW_LENGTH dropped from the checks), and the
  walking-one writes were added, after which all 26 failed. The probe is not
  committed and is no sign-off check.
- The stage repairs hold alone; a setup miss on a changed path stops it with
  an error. The hold repair was tried with a 60 ps margin at 1.0 GHz (six
  buffers in two rounds, every changed register then at +61.4 ps or more);
  at the 0 ps margin that the flow uses, neither grade needed it.
- The frozen check does not count fill. The fill that new cells took and
  the fill added in the gaps come from the stage's own list.
- The record runs were started with the goal ``cells_added`` at most 42; it
  is now 40, which both figures meet.

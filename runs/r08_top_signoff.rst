Top sign-off after the reset fixes
==================================

Run ``r07_top_signoff`` left two checks of the top open, both on the reset
pins. This run took both levels to GDS again from commit 1f60e53 (``make
top-gds``, four threads, about 3.5 minutes) and ran ``signoff`` on each. Both
levels give SIGNOFF PASS on commit b75db68.

Crossing check
--------------

The check found ``frst_n`` reaching the AHB slave's state, ``hreadyout`` and
``hresp`` and the load ingress flops with ``test_mode`` held at 0. The
synthesized netlist showed why. The test bypass of the fabric reset
synchronizer had been mapped together with its loads into one OA222 with a
consensus term:

::

    OA222x2 _069997_ (.A1(~test_mode) .A2(~frst_n) .B1(test_mode) .B2(stage2 QN)
                      .C1(~frst_n) .C2(stage2 QN))

With ``test_mode`` at 0 the third term is logically redundant, but case
analysis cannot cut ``frst_n`` out of it, so the raw pin stays on the logic.
Keeping the synchronizers whole in synthesis had not helped in ``r07``,
because the same form is chosen inside the module.

Fix (commit a5e2b60): ``ddp_reset_sync`` builds the bypass from a named
INVx1 and AO22x1, which synthesis keeps, and the synchronizers that carry
each reset into the other domain sample the last synchronizer flop ahead of the
bypass. The check then found the raw resets reaching only the two
synchronizer flops of their own domain (``crossings.tsv``).

Shift-mode slack
----------------

Shift gave the resets the 3 ns input budget of a clocked port. The core
reset's path through the bypass into the ``fclk`` synchronizer then met the
1 ns crossing bound, and the removal check of the core synchronizer's own
clear was timed. ``scan_en`` keeps the bypassed resets off every scan flop in
shift, so only the synchronizers see them. Commit 98e4f1a bounds both resets
in both modes as asynchronous pins (``set_max_delay -ignore_clock_latency
1000`` and ``set_false_path -hold``).

.. list-table::
   :header-rows: 1

   * - Item
     - r07 (37a5936)
     - This run (1f60e53)
   * - ``setup/shift/SS``
     - -2.645 ns
     - +0.402 ns
   * - ``removal/shift/SS``
     - -0.061 ns
     - met
   * - crossings
     - 5 of 6
     - 6 of 6
   * - Flat timing, shift, own check
     - -2,674 ps setup, -52.9 ps hold
     - +395.7 ps setup at SS, +10.5 ps hold at FF

Whole runs
----------

The tile gave SIGNOFF PASS (27 checks passed) with the same figures as
``r06_tile_signoff``, and its record check passed 22 of 22 items against
``runs/signoff.csv``. The top passed all 29 checks that judge the design:

::

    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ddp: run once with --record, and commit it

The only failure was the missing row of the top in ``runs/signoff.csv``, so
the run was repeated with ``--record`` on commit f75d275, which changes only
the GDS merge script (the rebuilt GDS of both levels were byte-identical).
That run wrote the row and passed 28 checks with the same figures, but failed
levels:

::

    FAIL  levels       0 of 1 items passed
            fail ddp_tile: build/signoff/ddp_tile/report.json says PASS, but changed since: rtl/ddp_reset_sync.sv, ...

The tile's passing run of this session had been written to another output
folder, and the check read an older report. The tile was run again into its
default folder on b75db68 and gave SIGNOFF PASS (record 22 of 22). The
whole run of the top that followed on the same commit passed every check:

::

    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS ddp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup WNS, func, SS / TT / FF
     - +54.1 / +254.6 / +289.5 ps
     - +73.3 / +254.1 / +298.7 ps
   * - Setup WNS, shift, SS / TT / FF
     - +6,056 / +6,194 / +6,267 ps
     - +402.0 / +596.2 / +698.5 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +39.2 / +22.9 / +11.4 ps
     - +36.4 / +20.5 / +6.7 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC (markers in stock-block rules, not judged)
     - 0 (11,758)
     - 0 (150,243)
   * - Router violations, global-route overflow
     - 0, 0
     - 0, 0
   * - Static IR drop (limit)
     - 0.275% (0.5%)
     - 1.17% (1.5%)
   * - Power at TT, workload
     - 10.96 mW
     - 168.7 mW
   * - Clock latency at SS, skew (signoff figures)
     - 158.8 ps, 13.1 ps
     - 376.1 ps, 35.2 ps
   * - Utilization
     - 65.3%
     - 56.9%
   * - Cells at synthesis
     - 15,924
     - 41,220 (signoff's count)
   * - Die
     - 75.6 x 62.64 um
     - 684.72 x 177.12 um

The own checks on the same layout (``make checks``): insertion 432.6 ps and
skew with OCV 84.2 ps over both levels (limits 590 and 100), flat timing
met in both modes, SLVT 0.00% of 193,281 cells, four-state reset check
passed (204 samples), scan shift passed through all 20 chains (34,936 bits),
and clock slew had nothing to judge, because no SDC sets a clock-path slew
limit.

Not checked
-----------

- Antennas: the kit has no antenna rules, so the check is not applicable.
- LVS: ASAP7 has no LVS deck. The check traced metal and vias to the cells'
  pins and extracted no device.
- DRC ran on 249 of the top's 1,242 windows and 36 of the tile's 56, as the
  command samples them.
- Power and IR drop count each SRAM at 1.5 mW and each tile at its own run's
  10.96 mW.
- Mutants: the top kills 93.3% (control 90.0%) and the tile 96.7%. The
  survivors are listed in the run's log.

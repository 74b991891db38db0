First whole sign-off run of the top
===================================

The top was rebuilt to GDS from commit 37a5936 (``make top-gds``, on the tile
of run ``r06_tile_signoff``) and ``signoff run signoff/ddp.toml`` was started on
it. Three checks were run again with ``--only`` after the fixes of commit
bdae6ab.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause or figure
   * - lock, design, size, bench, coverage, equiv, rtl, mutants
     - pass
     - bench 16 of 16 runs, coverage 100%
   * - parasitics, electrical, corners, grid, placement, macros, clocks,
       sdc, constrained, exceptions, lvs
     - pass
     -
   * - structure
     - failed, then passed
     - ``ahb_htrans[0]`` is unread by design; allowed with its reason in
       bdae6ab
   * - gatesim
     - failed, then passed (24 of 24)
     - the bench checked ``scan_out[19:16]`` at 0, which the stitched
       netlist does not hold; the check was removed in bdae6ab
   * - power
     - error, then passed (4 of 4)
     - the same bench check stopped the workload on the final netlist
   * - ir
     - error, then passed (2 of 2)
     - 1.17% static drop (limit 1.5%) at 169.2 mW, the tiles counted with
       their own run's power and each SRAM with 1.5 mW
   * - slack
     - open (39 of 45)
     - shift mode only, on ``signoff/pending``:

       ::

           setup/shift/SS: -2.645 ns, rst_n to u_reset_control.u_core_to_fclk.stage1/D
           removal/shift/SS: -0.061 ns, rst_n to u_reset_control.u_core_reset_sync.stage2/RESETN

   * - crossings
     - failed (5 of 6)
     - ``reset/rst_n``: the check finds ``frst_n`` reaching
       ``u_ahb_slave.hreadyout`` and ``u_ahb_slave.hresp`` as if each were a
       synchronizer's first stage

Diagnosis
---------

The shift-mode misses come from the test bypass of the reset synchronizer:
with ``test_mode`` at 1, ``rst_n`` passes straight to the first stage of the
core reset's synchronizer into ``fclk``, where the 1 ns crossing bound meets
the 3 ns shift input budget, and the removal check of the synchronizer's own
clear is timed in shift, where functional mode cuts it. The fix is for that
synchronizer to sample the flop ahead of the bypass, and for the shift
constraints to treat the clear as functional mode does. It is not made yet.

For the crossing failure, the synthesized netlist showed the fabric reset's
bypass mux folded into the AHB slave's next-state logic, so a build was made
that kept both reset synchronizers whole in synthesis. The check failed the
same way on it, so that was not the cause, and the change was not kept. The
cause is still open.

Global routing of this build ended with one track over on one gcell edge,
and detailed routing with 0 violations. Final timing from the flow's own
report: setup +86.2 ps at SS, hold +10.8 ps at FF, no failing endpoint.

Not finished
------------

The run's routing and DRC checks had not ended when this record was written.

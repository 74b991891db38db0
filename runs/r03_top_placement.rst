Top placement: from -362 ps to a met placement
==============================================

The first placement of the top (RTL 927ebb7, tile by its placed abstract)
failed by 362 ps at the slow corner with ideal clocks:

::

    place: wns max -362.32
    place: tns max -32629.54
    place: 650 failing setup endpoints
        163 column.u_feeder.u_integrator.sum
        129 column.u_feeder.u_rows.u_divider.remainder
         64 column.u_feeder.u_sram_a.address_q
         64 column.u_feeder.u_sram_b.address_q

Diagnosis
---------

The worst path ran from the dispatcher's ``beat_valid`` to the far feeders'
``beat_ready`` and back through the dispatcher's pop logic, 340 um each way in
one cycle. The SRAM address registers, launched on the falling edge, had half
a cycle after the arbiter's compare of each index with N. The integrator's
four-sample prefix sum and the divider's step were adder depth. Synthesis had
estimated every one of these paths as met, because it builds each adder as
slow as its own estimate allows and the scan swap, the 5% derates and the
spread of the feeder strip add 100 to 300 ps.

Fixes
-----

- The dispatcher keeps registered copies of each feeder's ready (finding L2).
- READ_LATENCY = 5, with the arbiter's choice registered before the falling
  edge, and the k >= N decision made ahead of the request register (L1).
- A pair stage in the integrator, 26-bit sums, and the row steps in halves.
- Synthesis of the top reads the clock scaled to 0.88 (constraints), and the
  placement stage runs one setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS
     - TNS
     - Failing
   * - 927ebb7, first placement
     - 40,547
     - -362.3 ps
     - -32.63 ns
     - 650
   * - d48f51f, RTL fixes
     - 40,296
     - -294.6 ps
     - -12.02 ns
     - 270
   * - d48f51f, synthesis at 0.88
     - 41,059
     - -52.3 ps
     - -0.30 ns
     - 14
   * - 1a20452, and setup repair after placement
     - 41,059
     - +33.2 ps
     - 0
     - 0

Hand-split carry-select adders were tried in the integrator and dropped:
synthesis rebuilt them as ripple chains and they cost about 1,600 cells. Hold
at placement (ideal clocks) is +18 ps.

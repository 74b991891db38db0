First synthesis of both levels
==============================

Run on the first complete RTL (commit 927ebb7) with ``make tile-units
top-units``, at the slow corner with the RVT and LVT libraries and the clock at
1,000 ps. The top was synthesized with the tile as a hardened block (its
Liberty from the placed tile) and the SRAMs by their Liberty.

Cells by unit
-------------

.. list-table:: Tile (``ddp_tile``), LANES = 2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - west buffer
     - 1,798
     - 606
     - 0
   * - parameter queue
     - 548
     - 231
     - 0
   * - row control
     - 192
     - 72
     - 1
   * - edge mapper
     - 100
     - 51
     - 2
   * - reply queues (two)
     - 2,367
     - 796
     - 0
   * - interpolators (two)
     - 1,931
     - 294
     - 0
   * - pipeline control
     - 1,228
     - 477
     - 7
   * - sum queue
     - 2,585
     - 882
     - 0
   * - accumulator
     - 3,253
     - 376
     - 0
   * - east output
     - 364
     - 72
     - 1
   * - tile's own logic
     - 462
     - 0
     - 0
   * - total
     - 14,828
     - 3,857
     - 11

.. list-table:: Top (``ddp``), one feeder and the shared units
   :header-rows: 1

   * - Unit
     - Cells
   * - feeder integrator
     - 998
   * - feeder view registers
     - 626
   * - feeder divider
     - 636
   * - feeder row generator
     - 414
   * - feeder reply formatter
     - 428
   * - feeder request queues (two)
     - 302
   * - feeder SRAM wrappers (two)
     - 599
   * - feeder arbiter and table control
     - 145
   * - feeder's own logic
     - 558
   * - register file
     - 1,359
   * - asynchronous FIFO
     - 404
   * - load dispatcher
     - 309
   * - load ingress
     - 153
   * - AHB-Lite slave
     - 148
   * - register bridge
     - 94
   * - reset control and synchronizers
     - 50
   * - top's own logic
     - 488

The flat top came to 40,523 cells, 12,144 flops and 264 clock gates (85.6%
RVT, 14.4% LVT, no SLVT), of which the eight feeders are about 37,900.

Decisions
---------

The tile is 14,828 cells with two lanes, against the estimate of 24,000. One
lane gave 9,400 cells in a trial synthesis of the tile alone. Two lanes come
nearer the estimate and are the only choice that meets the locked rate (1.6
voxels a cycle), so LANES stays at 2 and the tile's floorplan was set from
this figure (75.6 x 62.64 um at 59%).

The top is over its estimate of 16,000 cells and over the ceiling of 32,000
that the limits file states. The feeders' storage (view and working
registers, queues, falling-edge SRAM launch registers and the integrator's
pipeline) is about 1,500 flops each, and ASAP7's flops have only an inverted
output, so each needs an inverter as well. The sign-off size check allows 1.5
times the planned size (48,000) for the synthesized netlist. The overrun
stays open in the README.

Tile equivalence after the read latency change
==============================================

On commit 927ebb7 the placed tile was proved equal to its RTL in about ten
seconds. After READ_LATENCY went to 5 (commit d48f51f) the tile's sum and
reply queues, instances of the shared FIFO, have nine entries, and every
proof of the tile ended undecided:

::

    Verdict: INCONCLUSIVE (exit 2): ... no relation between the registers was
    found; name the reset, which may be rst_n=0

With a two-cycle reset named, the search ran out of its 1,800 s budget on both
the placed and the routed netlist.

Diagnosis
---------

A nine-entry FIFO has a four-bit read pointer with seven states that no run
from reset reaches. There the RTL read ``entries[read_pointer]`` is out of
range, so synthesis was free to return anything, and the netlist's head
differed from the reference's in those states. A FIFO of nine 8-bit entries
alone, synthesized and checked the same way, reproduced it in a few seconds:
undecided without a reset, equivalent with one.

Fix
---

The FIFO reads entry 0 for a pointer past its last entry (commit b4c619a). A
FIFO whose depth is a power of two is unchanged.

.. list-table::
   :header-rows: 1

   * - Commit
     - Tile cells
     - Placed WNS
     - Equivalence of the placed tile
   * - d48f51f
     - 15,240
     - +23.4 ps
     - undecided after 1,511 s
   * - b4c619a
     - 15,924
     - +29.4 ps
     - equivalent, under a minute

The guard costs 684 cells in the tile's wide queues. The routed layouts of
run ``r04_routed_macro`` predate it.

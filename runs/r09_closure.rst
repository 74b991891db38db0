Closure under the corrected limits
==================================

The locked limits now plan the tile at 16,000 cells and the top at 41,000,
and hold both frozen outlines as goals on ``die_area_um2``. Against them this
run closes four findings on the design of ``r08_top_signoff`` (commit
b75db68): surviving mutants, the tile's utilization at the start, unbalanced
scan chains and the top's thin hold margin at FF. Both levels were then built
from a clean checkout of commit 0cc8838 into an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` (four threads for the layout,
``signoff`` with 14 jobs), which gave SIGNOFF PASS at both levels and a pass
from every check of the project's own. The rebuilt layouts of both levels
were byte-identical to those of the working build.

Scan chains
-----------

The top's three ``clk`` chains held 4,060, 4,060 and 4,061 flops, and each
tile chain 2,029, so chain 16 set a shift of 3,916 cycles. Commit e38245c
routed each ``scan_in[2k+i]`` through a segment of feeder k's flops before it
entered chain i of tile k. The place stage takes the segment from the feeder
flops placed nearest the tile's scan pin after the first global placement,
and sizes it from the tile's netlist so that the 19 ``clk`` chains come out
equal:

::

    place: 12181 top clk flops, tile chains of 2029.0, 321 flops a segment
    place: chain 16  clk    2348 flops
    place: chain 17  clk    2348 flops
    place: chain 18  clk    2349 flops
    place: chain 19  fclk    498 flops

The chains traced and shifted clean, but the clean ``make signoff`` of commit
1380589 failed the top's equivalence and RTL checks, which compare the tiles'
inputs with ``scan_en`` at 0. The RTL check also left 11 divider registers
undecided, since its random cycles now found differences elsewhere:

::

    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 4464 macro inputs differ from the synthesised netlist: column[7].u_tile/scan_in[0], ...

In the layout the tiles' ``scan_in`` pins came from feeder flops, in the
synthesized netlist from the ports. Commit 0cc8838 puts each segment after
its tile chain instead: the tile's ``scan_out[i]`` feeds the segment, and the
segment's last flop drives ``scan_out[2k+i]``. The tiles' inputs then stay on
the ports, and the lengths do not change:

::

    place: chain  0  clk   tile 0 chain 0, then   321 flops of feeder 0

``make check-scan`` traced and shifted every chain of the routed netlists of
both levels: chains 0 to 15 hold 2,350 flops and shift in 2,350 cycles,
chains 16 to 18 hold 2,348 to 2,349 flops and shift in 2,154, 2,210 and
2,193 cycles (falling-edge flops pass a bit in half a cycle), and chain 19
holds 498
``fclk`` flops. No chain mixes clocks, and the synchronizer flops stay out of
the chains as before.

Hold at FF
----------

The new placement also moved the top's clock tree. Hold at FF went from
+6.7 ps to +12.0 ps in sign-off, and from +10.5 ps to +13.1 ps flat. The
paths that set it in sign-off are an AHB data input into the slave's request
register, the feeders' reset register into a row register, and short
transfers inside a feeder (``timing/func/FF/hold.rpt``):

::

    0.0120 ahb_hwdata[29] -> u_ahb_slave.request_write_data[29]
    0.0122 u_reset_control.tile_reset_n[6] -> column[7].u_feeder.u_rows.weight_high[3]
    0.0124 column[2].u_feeder.g_port[0].u_queue.request_credit -> column[1].u_feeder.u_view.weight_step[9]
    0.0126 column[4].u_feeder.g_port[1].u_queue.g_entry[0].stored[9] -> column[4].u_feeder.g_port[1].u_queue.g_entry[4].stored[0]

The flat check's worst hold path (+13.1 ps) runs from the register file's
copy of a feeder register to that feeder's read data register.

The skew over both levels went from 84.2 ps to 89.8 ps with OCV (limit
100 ps), with the latest top sink at column 2's row registers
(``weight_high[7]``, 434.1 ps) and the earliest at column 2's view registers
(344.3 ps). Setup at SS is set by a feeder path
(``column[1].u_feeder.u_rows.origin_carry`` to ``origin_high[11]``): +54.1 ps
in sign-off and +42.4 ps flat, where the flat figure was +48.1 ps in a tile
before.

Utilization at the start
------------------------

The floorplan check now computes the standard-cell area of the netlist that
enters placement (after the scan swap, taps left out) over the tile's core,
and fails more than one point from 58% (commit 9e756a1):

::

    start utilization: 0.5992 (2661.3 um2 of 15923 cells, 4058 scan flops, over a core of 4441.7 um2; target 0.58 +- 0.01)
    MISS start utilization 0.5992, listed in the pending list as tile-start-utilization

Synthesis gives 2,365.5 um2 and the scan swap adds 295.8 um2 (12.5%). The
outline was frozen with the RTL at 75.6 x 62.64 um, and the locked goal holds
it, so the miss stands in ``signoff/pending``. Without that row the check
fails.

Mutants
-------

The mutants check had left four survivors at the top (9, 21, 90, 101) and two
in the tile (23, 94). Three of them changed only the cycle in which a beat
leaves, or the data of beats that the bench never made wrong, so the bench
gained checks from the specification (commit 670cf65):

- Mutant 9 (``ddp_feeder_queue.sv:108``, ``stamp_q[2]`` of column 7, port 0
  stuck at 1) misjudges the age of a queued request, so the arbiter serves a
  younger read first. ``+test=conflicts`` now sends rows whose reads all fall
  on one SRAM in tile 7 and then tile 0 and checks the cycle of each beat at
  the east pins against the read order of the interface. On a copy of the RTL
  with the mutation: ``one-bank rows of tile 7: row 0 beat 6 left 13 cycles
  after the first, expected 12``.
- Mutant 90 (``ddp_tile_pipeline_control.sv:88``, the bypass register of
  column 4 shifting in a stall) misflags beats ahead of the first row, which
  had only been sent after power-up, when the reply queues held zeros.
  ``+test=conflicts`` now resets the core after traffic, sends 200 beats
  ahead of a short first row with the east side throttled, and checks that
  they pass unchanged and set ROW_ERROR. Mutated copy: ``slice 5 row 0 beat
  195: east 0 0030c9f9 f0014ed2, expected 0 0030f17e f0036a7c``.
- Mutant 23 (``ddp_tile_row_control.sv:156``, bit 2 of the port 0 credit
  count stuck at 1) stalls the tile for a cycle without losing data.
  ``+test=skew`` now predicts the cycle of each beat at the east pins from
  its send cycle at full rate and with random gaps. Mutated copy: ``skew rows
  with gaps: beat 91 left the east pins 130 cycles after the first, expected
  129``.

Each of these fails on its mutated copy for every seed tried (1 to 3 or 1
to 4) and passes on the RTL. The check then reports the three as caught.

The other three survive because no input in the specified range tells them
apart from the design:

- Mutant 21 inverts the clock of the entry 2 gate of column 0, port 1 queue
  (``ddp_clock_gate.sv:10``, ``.CLK (clk)``). The entry is written from
  rising-edge flops, so it stores the same value half a cycle earlier. Entries
  are read only through ``oldest`` and ``second``. The slot being written is
  ``oldest`` only in a full queue, where a push needs a grant and the arbiter
  then reads the age from ``second``, and ``second`` is read only when
  ``filled[1]`` is set, which excludes the slot being written. Only the RTL
  assertion ``head_q == oldest`` sees the early value, and the check removes
  assertions.
- Mutant 101 reloads ``triple`` in column 3's divider on every divider clock
  (``ddp_feeder_divider.sv:83``, ``if (start) begin`` taken as true for that
  register). ``triple`` is three times ``denominator``, which changes only on
  a load or a push. A push cannot fall in a busy cycle other than the last
  step, because ``scale_ready`` is cleared by the push that starts a division
  and set again at the last step, and a load is always followed by a start,
  which reloads ``triple`` in both versions. At the last step the mutant
  samples the denominator before the push's edge changes it. The register
  therefore holds the same value in every cycle.
- Mutant 94 holds ``head_row`` at 0 in the late-beat term of
  ``error_event`` (``ddp_tile_row_control.sv:132``). A marked beat pops only
  after ``start_row``, when ``row_active`` is 1 and ``beat_count`` is 0, so
  ``count_reached`` can be true only for a row length of 0. ROW_LENGTH = 0 is
  outside the range of 1 to 1,023 for which the interface defines the result
  (section Registers), so no test was added there. A scratch bench with
  ROW_LENGTH = 0 gives FLAGS 0 on the RTL and 0x00010000 on the mutant. The
  mutant is equivalent within the specified range only.

For 21, 101 and 94, copies of the RTL with each mutation were run through all
12 bench runs and every macro output was sampled in every ``clk`` and ``fclk``
cycle (617,055 samples a copy, from a zero start): each equals the unmutated
RTL's. With scan enabled, mutant 21 differs, but the check holds ``scan_en``
at 0, and the argument assumes the zero-delay simulation that the check uses.
Whole runs
----------

The tile gave SIGNOFF PASS with 27 checks passed and the same figures as in
``r08_top_signoff`` (its layout is byte-identical), and its record row did
not change. The top passed all 31 checks that apply:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddp: 31 passed; not applicable: frozen, antenna, record

The rebuilt check found the committed LEF, pin order and models equal to the
rebuilt ones, and the faults check planted both project faults (an east pin
moved by a track, one model arc moved by 10 ps) and saw each caught. The
project's own checks on the same layout (``make checks``) passed: flat
timing, insertion and skew, SLVT share (0.00% of 193,380 cells), four-state
reset check, scan shift through all 20 chains, clock slew (nothing to judge),
the models' port timing (worst +0.71 ps at SS), the pin check (67 pairs) and
the abutment run (+510.3 ps setup at SS, +98.3 ps hold at FF).

The first clean run, on commit 1758867, stopped the top's sign-off at once on
a missing ``build/ddp_tile/abstract/ddp_tile_TT.lib``: the top's layout needs
only the tile's SS and FF views, and the earlier builds had made the TT view
by hand. ``make signoff`` now builds every tile view first (commit 1380589).
The second, on 1380589, failed equiv and rtl on the scan segments, as told
above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, b75db68
     - Top, 0cc8838
     - Tile, both
   * - Setup WNS, func, SS / TT / FF
     - +73.3 / +254.1 / +298.7 ps
     - +54.1 / +263.3 / +309.0 ps
     - +54.1 / +254.6 / +289.5 ps
   * - Setup WNS, shift, SS / TT / FF
     - +402.0 / +596.2 / +698.5 ps
     - +348.4 / +562.1 / +679.4 ps
     - +6,056 / +6,194 / +6,267 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +36.4 / +20.5 / +6.7 ps
     - +33.6 / +18.8 / +12.0 ps
     - +39.2 / +22.9 / +11.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - Flat timing, func, setup at SS / hold at FF
     - +48.1 / +10.5 ps
     - +42.4 / +13.1 ps
     -
   * - Flat timing, shift, setup at SS / hold at FF
     - +395.7 / +10.5 ps
     - +341.6 / +13.1 ps
     -
   * - Insertion and OCV skew over both levels, SS
     - 432.6 / 84.2 ps
     - 434.1 / 89.8 ps
     -
   * - Longest scan chain, shift cycles
     - 3,916
     - 2,350
     - 2,029 (tile alone)
   * - Static IR drop (limit)
     - 1.17% (1.5%)
     - 1.17% (1.5%)
     - 0.275% (0.5%)
   * - Power at TT, workload
     - 168.7 mW
     - 168.7 mW
     - 10.96 mW
   * - Cells at synthesis (signoff's count)
     - 41,220
     - 41,220
     - 15,924
   * - Mutants caught, all / control
     - 93.3% / 90%
     - 96.7% / 95%
     - 96.7% / 95% before, 100% / 95% after
   * - DRC, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Not run or not judged
---------------------

The equivalence of mutants 21, 101 and 94 rests on the arguments above and on
output comparisons over the 12 bench runs, not on a formal proof. The models'
clock-pin arcs (insertion, pulse width) and table points other than zero input
slew and a 4 fF load were not compared with the flat macro. Abutment was timed
for setup at SS and hold at FF only.

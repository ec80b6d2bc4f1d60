Run r10: the M6 straps at half density
======================================

Run ``r10`` is ``make gds`` at commit 159cfe0 (RTL 04b4f40, 8 threads), the
flow of run ``r9`` with the core grid's M6 straps 8.64 um apart instead of
4.32 um. It is the committed flow's present layout, and the layout of every
figure in the README.

.. image:: r10_units.png
   :width: 240

Cells coloured by unit, with the clk_core lines, spines and taps in yellow
(``make unit-picture``). Only cells that keep their unit's name are coloured,
mainly registers; repair and clock buffers are hidden.

Congestion
----------

Freeing M6 took 13% more M6 capacity into global routing (1,501,030 tracks
against 1,325,295) and halved the overflow of run ``r9``:

.. list-table::
   :header-rows: 1

   * - layer
     - run r8
     - run r9
     - run r10
   * - M2
     - 1,020
     - 4,612
     - 1,963
   * - M3
     - 11,705
     - 23,740
     - 13,586
   * - M4
     - 954
     - 4,011
     - 1,597
   * - M5
     - 6,140
     - 14,287
     - 7,358
   * - M6
     - 16,053
     - 26,166
     - 15,510
   * - M7
     - 7,045
     - 14,557
     - 8,375
   * - total
     - 42,917
     - 87,373
     - 48,389

The router now reports 10.4% of the die above what detailed routing can
fill (run ``r9``: 18.5%), tightest at (159.6, 256.5) um at 140%, in the strip
of logic east of the schedule macros, and no longer at the banks' pin edges.
Detailed routing ended with no marker. Global routing still overflows, so
the aim of no overflow before detailed routing is not met.

The picture shows the fabric-out registers (blue) placed in the central
channel between the bank columns, far from the fabric pins on the west
edge, beside the bank registers. Their wires to the west edge and to the
banks add to the crowding of the central channel. This was seen too late to
act on in this run.

Timing
------

Flow report, one mode and corner a session on the flow's extraction (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - run r8
     - run r9
     - run r10
   * - full setup at SS before the ECO
     - -21.1
     - -127.8
     - -74.7 (TNS -460.3)
   * - full setup at SS after the ECO
     - -5.5
     - -40.1
     - -57.8 (TNS -306.4)
   * - compat setup at SS after the ECO
     - +114.2
     - +125.2
     - +61.6
   * - hold at FF after the ECO (full, compat, shift)
     - +2.2
     - +0.4
     - -3.5, -3.9, -6.3

The worst setup path starts at a crossbar bank select register and ends at
a link 2 transmit register, through an OA332x1 (285 ps) and an AND4x1
(261 ps) that drive the crossbar's long wires::

  u_crossbar.bank_select_q[144]$_DFF_P_/QN   135.1   434.4
  rebuffer28768/Y (BUFx2_ASAP7_75t_L)         76.0   510.4
  _093005_/Y (OA332x1_ASAP7_75t_R)           285.2   795.6
  _093009_/Y (AND4x1_ASAP7_75t_R)            260.6  1056.2
  gen_link[2].u_link_tx.tx_flit[131]/D               1190.0
  slack (VIOLATED)                                    -74.7

The ECO read -91.0 ps before and -82.8 ps after its rounds at full SS: it did
not size these cells up. The transmit selection has one stage of logic
between registers that crosses the block, so this is the path that any
congestion detour breaks first. Hold misses at FF are left by the ECO on its
own margin of 15 ps, which the flow's report reads 3.5 to 6.3 ps short.

Own checks
----------

``make own-checks`` on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - outline and chains (``scripts/check_floorplan.py``)
     - PASS, after the check learned to follow repair buffers between a
       gated synchronizer's gate and its D pin (it first failed on chains 2
       and 5 for that reason)
   * - SLVT share
     - PASS, 11.05% of 102,798 cells
   * - scan shift on the routed netlist
     - PASS, 16 chains of 1,421 to 1,422 flops, 2,944 shift cycles, no miss
   * - clock insertion and skew
     - FAIL: 385.5 ps full and 384.2 ps compat at SS; skew 126.0 ps at SS,
       115.9 ps at TT, 111.7 ps at FF, from a bank register near the middle
       of the fabric band to a fabric-out register on a gated leaf

Sign-off
--------

Two partial runs of the sign-off command (signoff 1.6d) on this layout, side
by side, each with its own output folder: ``--only slack,electrical,parasitics
-j 4`` and ``--only grid,ir,power,placement,routing,structure,crossings,equiv,
frozen,rtl,size,macros,goals -j 4``. A third, ``--only lock,design,bench,
coverage,mutants``, ran on the same commit. Excerpt of the timing run::

  PASS  electrical   19 of 19 items passed, 1400 s
  PASS  parasitics   3 of 3 items passed, 1406 s
  FAIL  slack        68 of 72 items passed, 1408 s
        fail setup/full/SS: -0.054093 ns (at least 0), fab_out_tready to
             u_fabric_out.u_read_gate.u_cell_leaf_37/ENA; 11 of 50718
             endpoints miss, by 0.1274 ns in all
        fail hold/full/FF: -0.006015 ns (at least 0), scan_in[7] to
             u_clocks.extension_count[0]$_DFFE_PP_/SI; 3 of 50678 endpoints
             miss, by 0.01122 ns in all

Hold misses alike in compat and shift at FF. The worst setup path runs from
``fab_out_tready`` (input delay at 50% of the period from the registers'
mean clock arrival) through the port buffer and ten repair inverters to a
copy of the fabric-out read gate in the central channel, whose clock comes
from a mid buffer 252 ps after the edge, a stage ahead of the registers it
gates. The sign-off timer and the flow's disagree on the worst path (the
flow reads the crossbar path above first), as in run ``r7``.

The layout run passed size, structure, placement, grid, macros, crossings,
equiv, frozen, rtl, power, routing and IR. The static drop is 0.63% on each
rail (4.39 mV, at bank 1's SRAM on VDD and relay 1's on VSS), against 0.40%
and 0.41% in run ``r5`` with the M6 straps twice as dense, and 2.5% allowed.
Power on the workload at TT is 206.5 mW (run ``r5``: 207.2 mW). Its goals
check failed only on the three bench figures, which a run without the bench
does not measure; the die-area goal passed (90,714 um2).

Not checked
-----------

The clocks, sdc, constrained and exceptions checks (about 100 minutes a mode
at SS for the constraint audit), gatesim, DRC, LVS, antenna, corners,
rebuilt and faults were not run on this layout, and no whole sign-off run
was made on it.

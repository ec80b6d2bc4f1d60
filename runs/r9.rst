Run r9: the scannable reset synchronizers, and twice the overflow
==================================================================

Run ``r9`` is ``make gds`` at commit 108edf1 (RTL 04b4f40, 8 threads): the
first layout of the RTL in which the six reset and power-on synchronizer
flops are scanned through a gate on D. Synthesis gave 64,147 cells (35 more
than the frozen RTL). The scan swap and stitch put 22,743 flops in 16 chains
of 1,421 to 1,422, six of them in three gated pairs at the heads of chains
2, 3 and 4, with 7 lockup latches.

Cause
-----

The netlist change moved the global placement. Its wire length grew by
0.8% only (2,105,543 um against 2,087,851 um in run ``r8``), but global
routing overflowed twice as much, on every layer:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow, run r8
     - overflow, run r9
   * - M2
     - 1,020
     - 4,612
   * - M3
     - 11,705
     - 23,740
   * - M4
     - 954
     - 4,011
   * - M5
     - 6,140
     - 14,287
   * - M6
     - 16,053
     - 26,166
   * - M7
     - 7,045
     - 14,557
   * - total
     - 42,917
     - 87,373

The router reported 18.5% of the die above what detailed routing can fill
(run ``r8``: 10.7%), tightest at (85.5, 135.7) um, the west pin edge of bank 6
in bank column E, at 145%. Detailed routing still ended with no marker, but
on detours: the flow's final report before the ECO listed slews up to 670 ps
against the 320 ps limit, on hold and repair buffers in the channels beside
the banks.

.. list-table::
   :header-rows: 1

   * - figure (flow report, SS unless noted)
     - run r8
     - run r9
   * - full setup before the ECO
     - -21.1 ps (TNS -122.3 ps)
     - -127.8 ps (TNS -1,540.6 ps)
   * - full setup after the ECO
     - -5.5 ps
     - -40.1 ps (TNS -300.1 ps)
   * - full setup at FF after the ECO
     - +121.3 ps
     - -10.7 ps
   * - hold at FF after the ECO, every mode
     - +2.2 ps
     - +0.4 ps

The block routes with about 10% of its die over the router's capacity even
when placement lands well, so any change of netlist can double the overflow.
M6 is the only east-west layer above the macros, and bank column E is crossed
there by the bank read data of all eight banks and by the receive data on
its way to the bank write registers. The core grid's M6 straps stood 4.32 um
apart and took about a fifth of M6's tracks.

Fix
---

The M6 straps now stand 8.64 um apart (commit of this record), which frees
about a tenth of M6's tracks everywhere. The static drop was 0.40% on VDD and
0.41% on VSS in run ``r5``, against 2.5%, so the grid has room for it. Run
``r10`` repeats run ``r9`` with that grid.

Not checked
-----------

No sign-off check was run on this layout; its figures are the flow's own.

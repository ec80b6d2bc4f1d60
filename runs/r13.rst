Run r13: chains open and end on clk_core
========================================

Run ``r13`` is ``make gds`` at commit 0827a26 (8 threads, 12 minutes 42
seconds; the same flow, RTL and constraints as commit b5e9800 of the main
line, where it was rebuilt unchanged for the whole sign-off run). It is run
``r12``'s flow with one change to the scan stitching: a chain that holds ring
registers opens on the clk_core register nearest to the test pins that
receives no crossing, then takes the ring registers' run behind a lockup
latch, and ends on clk_core's run behind a second one. Run ``r11``'s chains
opened on ring registers (a scan input through the bound from clk_core to
clk_ring missed setup), and run ``r12``'s ended on them (crossings into the
scan outputs). Run ``r13`` is the layout of the README's figures.

.. image:: r13_units.png
   :width: 240

Cells coloured by unit, with the clk_core lines, spines and taps in yellow
(``make unit-picture``).

Placement, scan and routing
---------------------------

- Scan: 16 chains of 1,421 to 1,422 flops, nine lockup latches. Every chain
  opens and ends on a clk_core register except chain 3, which opens on the
  ring clock's gated reset synchronizer pair at the test pins.
- Global routing overflows by 30,353 tracks (M2 906, M3 7,900, M4 839, M5
  4,256, M6 11,610, M7 4,842).
- The first detailed routing call ended with 200 markers, and the second
  with none.
- 120,984 cells, 49,514 um2 with the SRAMs.

Timing
------

Flow report after the ECO (one mode and corner a session, on the flow's
final extraction), in ps: full setup at SS +17.5, compat setup at SS
+140.9, shift setup at SS +310.9; hold at FF +23.2 in full, +23.4 in compat
and shift. Before the ECO, full setup at SS read +21.9 and hold at FF -6.7
(full) and -94.7 (shift). The ECO's own readings after its rounds were
+17.5 ps of setup and +30.1 ps of hold.

Sign-off, ``--only slack,crossings,electrical,parasitics -j 6`` (signoff
1.6d, 11 minutes, beside the stopped whole run of run ``r12``)::

  PASS  crossings    10 of 10 items passed, 112 s
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed, 653 s
  PASS  slack        72 of 72 items passed, 655 s
  figures: period_ns=0.8889 setup_slack_ns=0.028803 hold_slack_ns=0.020078

Setup +28.8 ps and hold +20.1 ps at sign-off, in every mode at SS and FF.

Own checks
----------

``make own-checks``, as the first part of ``make signoff``:

- Outline and chains: PASS.
- SLVT share: PASS, 10.15% of 120,984 cells.
- Scan shift on the routed netlist: PASS, 16 chains of 1,421 to 1,422 flops,
  nine lockup latches, 2,944 shift cycles.
- Clock insertion and skew: FAIL.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
   * - full
     - SS
     - 391.8
     - 262.8
     - 129.0
   * - full
     - TT
     - 329.6
     - 211.1
     - 118.5
   * - full
     - FF
     - 296.9
     - 184.6
     - 112.3
   * - compat
     - SS
     - 391.2
     - 260.9
     - 130.3
   * - compat
     - TT
     - 329.1
     - 209.6
     - 119.5
   * - compat
     - FF
     - 296.5
     - 183.3
     - 113.2

The latest sink is the lockup latch ``scan_lockup_12_5``, on a leaf in the
link band; the earliest are fabric-out registers in the central channel.

Whole sign-off
--------------

``make signoff`` at commit b5e9800, with ``build/`` holding this run's layout
(synthesis ran again and gave the same netlist, so no later stage ran), took
84 minutes: the own checks above, the abstract, and ``signoff run
signoff/xch.toml -j 6 --record``, which wrote ``runs/signoff.csv``. The
constraint audit took 34 to 39 minutes a mode at SS. Excerpt::

  PASS  slack        72 of 72 items passed, 761 s
  PASS  drc          3 of 3 items passed, 3724 s
        note: the deck ran on 190 of the die's 946 windows; --seed draws others
        note: 277940 markers lie in 14 rules that stock blocks break too, and are not judged
  OPEN  clocks       21 of 24 items passed, 4863 s
        fail port_skew/full/SS/clk_core: 0.054926 ns (at most 0.044445),
             u_fabric_in.gen_place[5].data[280]$_DFF_P_/CLK at 0.2609, mean 0.3158;
             594 of 5805 port registers over
        fail port_skew/full/TT/clk_core: 0.05306 ns (at most 0.044445), ...
        fail port_skew/full/FF/clk_core: 0.052396 ns (at most 0.044445), ...
  PASS  constrained  26 of 26 items passed, 4864 s
  PASS  sdc          32 of 32 items passed, 4867 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 68 s
        note: 1 faults are planted only at a release
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=207.26 period_ns=0.8889 setup_slack_ns=0.028803
           hold_slack_ns=0.020078 ...
  SIGNOFF OPEN xch (not signed off): 30 passed; open: clocks; not
           applicable: antenna, levels, record

The other checks that passed: lock, rebuilt (the abstract equals
``views/xch.lef``), size, placement, bench, coverage, structure, design,
grid, crossings, frozen, LVS, macros, parasitics, electrical, corners, power,
IR (0.63% on each rail), equiv, rtl, gatesim, routing, mutants and
exceptions. Antenna (the kit has no antenna rules) and levels (no hardened
block inside) had nothing to judge. The port skew passes in the compat mode
(54.9 ps against 57.1 ps) and in shift. The fabric-in registers beside the
clock mux are the earliest port registers, 55 ps before the mean. ``make
signoff`` exits with an error, since the own clock check fails.

Release run
-----------

``signoff run signoff/xch.toml --release -j 6`` on this layout at commit
7622216 ran to its end in 326 minutes (beside other runs): SIGNOFF FAIL, 31
checks passed, antenna and levels not applicable, clocks failed on the full
rate's port skew (the same three items as in the whole run). The faults check
passed 3 of 3 items in 13,937 s; it noted that its copies of the project
lack 126 built files of over 1 MB, since the project is over 3 GB. The record
check passed 21 of 21 items.

Run r12: chains open on clk_core's registers
============================================

Run ``r12`` is ``make gds`` at commit 5ce2a5f (8 threads, 10 minutes 46
seconds): run ``r11``'s flow with one change. Each scan chain now opens on
the registers of clk_core wherever its strip has them, and takes the ring
registers after them behind a lockup latch. On run ``r11``, chains 8, 11, 12
and 13 opened on ring registers, and chain 12's scan input missed setup at
sign-off by 9.3 ps in the full mode (``runs/r11.rst``). Its timing passed at
sign-off, but its chains ended on ring registers, which the crossings check
failed; run ``r13`` mends that.

Placement, scan and routing
---------------------------

- Scan: 22,474 of 22,738 scan flops are on clk_core, which opens every
  chain. The chains are 1,421 to 1,422 flops long.
- Global routing overflows by 31,493 tracks (M2 924, M3 8,385, M4 767, M5
  4,457, M6 11,803, M7 5,157; run ``r11``: 31,909). The worst gcells are
  again at the east mouth of the channel between the schedule macros and
  over the macros' east edge, 10 nets over a horizontal edge of 26 tracks.
- The first detailed routing call ended with no marker.
- 120,444 cells (run ``r11``: 104,091) and 49,311 um2 with the SRAMs (48,464
  um2). The difference is hold buffers: this run's ECO reached its 30 ps hold
  margin, where run ``r11``'s stopped at about +7 ps.

Timing
------

The ECO's own readings and the flow's final report (one mode and corner a
session, on the flow's final extraction), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, before
     - ECO, after
     - final report
   * - full setup at SS
     - -14.8
     - +14.8
     - -2.9 (TNS -6.6)
   * - compat setup at SS
     - +154.4
     - +142.1
     - +116.5
   * - hold at FF, full, compat and shift
     - -32.8, -33.2, -95.7
     - +30.0, +30.0, +30.0
     - +8.6, +8.6, +8.7

The ECO reads its own repair's parasitics, which on this run were 17.7 ps
kinder on setup and 21.4 ps kinder on hold than the final extraction; run
``r10`` showed the same 21 ps on hold. The final report's worst setup path
runs from ``fab_in_tvalid`` (input delay 444.5 ps from the mean clock
arrival) to the enables of the fabric-in place gates' leaf copies, which are
clocked at 239.0 ps, a stage ahead of their registers. On the port net,
ahead of its fanout, the ECO's hold repair left an HB1xp67 of 37.9 ps.

Sign-off, ``--only slack,electrical,parasitics -j 6`` (signoff 1.6d, 8
minutes, before the slack row was taken off the pending list)::

  PASS  electrical   19 of 19 items passed, 481 s
  PASS  parasitics   3 of 3 items passed, 485 s
  FAIL  slack        72 of 73 items passed, 486 s
        fail pending/*: nothing fails under the pending row xch:slack:
             remove the row
  figures: period_ns=0.8889 setup_slack_ns=0.010498 hold_slack_ns=0.018851

Every setup and hold item passed: +10.5 ps of setup and +18.9 ps of hold, in
all three modes at SS and FF. Sign-off reads the ``fab_in_tvalid`` path 13 ps
better than the flow's report. The row was then removed.

Own checks
----------

``make own-checks``, as the first part of ``make signoff``:

- Outline and chains: PASS.
- SLVT share: PASS, 10.76% of 120,444 cells.
- Scan shift on the routed netlist: PASS, 16 chains of 1,421 to 1,422 flops,
  2,944 shift cycles.
- Clock insertion and skew: FAIL. Insertion 401.4 ps full and 401.0 ps compat
  at SS; skew 141.5 ps at SS, 130.5 ps at TT and 123.7 ps at FF in the full
  mode (compat 142.7, 131.4 and 124.6 ps). The latest sink is the lockup
  latch ``scan_lockup_13_6`` on leaf ``clock_leaf_94`` at (188.2, 121.8) um
  in the link band, where chain 13 passes from clk_core to the ring
  registers; the earliest is a fabric-out register. Run ``r11``'s latest
  sink was a relay read register at 391.0 ps.

Whole sign-off, stopped
-----------------------

``make signoff`` at commit 8a3fad8 (``-j 6 --record``) was stopped after 29
minutes, once run ``r13``'s layout had passed the checks that failed here.
By then lock, rebuilt, size, placement, bench, coverage, structure, design,
grid, frozen, equiv, LVS, rtl, parasitics, electrical, corners, power,
macros and IR had passed, and slack had passed all 72 items. The failing
check printed::

  FAIL  crossings    7 of 10 items passed, 220 s
        fail unlisted/full: 4 crossings with no [[crossing]] entry:
             u_ring.data_pending (clk_ring) to scan_out[8] (clk_a),
             u_ring.out_data_q[17] (clk_ring) to scan_out[3] (clk_a),
             u_ring.status1_q[5] (clk_ring) to scan_out[13] (clk_a) and 1 more
        fail unlisted/compat: the same four against clk_b
        fail synchroniser/u_ring.config_q: u_ring.config_q[11] reaches
             scan_out[12], which is no flip-flop

Putting clk_core's run first had put the ring registers' run last, so that
chains 8, 11, 12 and 13 ended on ring registers, and each scan output, timed
against clk_core, received a crossing from clk_ring. Antenna was not
applicable (the kit has no antenna rules); gatesim, routing, DRC, clocks,
the constraint audit (sdc, constrained, exceptions), levels, goals, faults,
mutants and the record had not reported when the run was stopped.

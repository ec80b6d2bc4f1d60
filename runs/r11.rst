Run r11: the registered take, a 30 ps hold margin and a second routing call
===========================================================================

Run ``r11`` is ``make gds`` at commit 06ee37c (8 threads): run ``r10``'s flow
with three changes, each aimed at a miss of run ``r10``.

- RTL (commit bed29ce): the fabric-out read pointers take each step a cycle
  after the take, from a registered take, and the head of the store is read
  through the step still owed. ``fab_out_tready`` then reaches the registered
  take and the port registers' clock gate, and no longer the read gate,
  whose leaf copies are clocked a stage ahead of their registers. The
  written reason is run ``r10``'s sign-off report: setup -54.1 ps at full
  SS at 11 ends, all enables of the read gate's copies, fed from
  ``fab_out_tready``.
- ECO hold margin 30 ps instead of 15 ps: on run ``r10`` the ECO ended at
  +15.1 ps of hold at FF by its own reading, and sign-off read -6.0 ps at
  ``scan_in[7]``, a gap of 21 ps.
- Detailed routing is called again while markers remain (at most three
  further calls). The first call of this run ended with 97 markers (70
  shorts, 20 end-of-line keep-outs, 5 end-of-line spacings, one metal and
  one cut spacing), most over the second schedule macro; the second call
  ended with none. The run's first attempt, at commit f4d34bc without the
  second call, stopped at the final report, whose extraction refused the
  layout's 128 faults.

The cell count is 104,091 (run ``r10``: 102,798) and the cell area with the
SRAMs 48,464 um2 (48,357 um2).

Fabric-out registers in the fabric band (not kept)
--------------------------------------------------

A first version of this run also held the fabric-out registers and clock
gates (5,118 cells) in an inclusive region over the fabric band, west of
bank column W, where the plan places both fabric FIFOs; run ``r10``'s placer
had pulled them into the central channel. The band as built is 16.5 um wide
(14.36 um inside the macro halo), not the plan's 25 um, and detailed
placement failed on 4,747 cells. The region was dropped before routing.

Congestion
----------

Global routing overflows by 31,909 tracks (run ``r10``: 48,389):

.. list-table::
   :header-rows: 1

   * - layer
     - run r10
     - run r11
   * - M2
     - 1,963
     - 887
   * - M3
     - 13,586
     - 8,691
   * - M4
     - 1,597
     - 745
   * - M5
     - 7,358
     - 4,502
   * - M6
     - 15,510
     - 11,949
   * - M7
     - 8,375
     - 5,135
   * - total
     - 48,389
     - 31,909

The worst gcells lie at x = 160 to 162 um, y = 205 to 217 um, at the east
mouth of the channel between the two schedule macros (10 nets over capacity
on a horizontal edge of 26 tracks), and over the macros' east edge. The
aim of no overflow before detailed routing is not met.

Timing
------

Flow report (one mode and corner a session, flow extraction, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - run r10
     - run r11
   * - full setup at SS before the ECO
     - -74.7
     - -93.8 (bank write-data registers, bit 88 in four banks)
   * - full setup at SS after the ECO
     - -57.8
     - -2.5
   * - compat setup at SS after the ECO
     - +61.6
     - +130.1
   * - hold at FF after the ECO (full, compat, shift)
     - -3.5, -3.9, -6.3
     - +8.8, +8.8, +8.8

The ECO did not reach its 30 ps hold margin: its hold repair stopped short
of the margin at about 19,000 endpoints, and its rounds ended at +7.2 to
+7.6 ps by its own reading.

Sign-off, ``--only slack,electrical,parasitics -j 6`` (signoff 1.6d, 8
minutes)::

  PASS  electrical   19 of 19 items passed, 471 s
  PASS  parasitics   3 of 3 items passed, 476 s
  OPEN  slack        71 of 72 items passed, 477 s
        fail setup/full/SS: -0.009328 ns (at least 0), scan_in[12] to
             u_ring.config_q[4]$_DFFE_PP_/SI; 1 of 50721 endpoints miss
  figures: period_ns=0.8889 setup_slack_ns=-0.009328 hold_slack_ns=0.008631

The read gate's enables no longer appear among the misses: the fix removed
the class. Hold passes in every mode at FF with +8.6 ps.

The one miss is a scan path in the full mode. Its constraint was read
against the specification: the specification sets no budget for the scan
ports in the functional modes (the interface lists ``scan_in`` as a
clk_scan port, and ``scan_en`` is held at 0), while the full mode's
constraints time ``scan_in`` as a clk_core input at 40% of the period from
the mean clock arrival at the port registers (344.9 ps at SS). Chain 12
opened on ``u_ring.config_q[4]``, a ring register 245 um from its scan pin,
so the path fell under the bound from clk_core to clk_ring (one core period,
with clock latency ignored), which counts the launch's mean arrival but
gives no capture latency: about 190 ps for ten repeaters across the block.
The constraint is stricter than the specification asks, and is kept. The
cause is the chain's opening on a ring register (chains 8, 11, 12 and 13
opened on ring registers), which run ``r12`` removes.

Own checks
----------

- Outline and chains: PASS.
- SLVT share: PASS, 11.67% of 104,091 cells.
- Scan shift on the routed netlist: PASS, 16 chains of 1,421 to 1,422 flops.
- Clock insertion and skew: FAIL, 391.0 ps full and 388.7 ps compat at SS;
  skew 132.2 ps at SS, 120.9 ps at TT, 115.6 ps at FF, to
  ``gen_relay[0].u_relay.read_data[221]``.

Not checked
-----------

Only the three sign-off checks above were run on this layout.

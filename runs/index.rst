Runs
====

Figures at SS with OCV and the specification's uncertainty. WNS and TNS are
given for the full and compat modes; shift mode is listed where it failed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS full / compat (ps)
     - TNS full / compat (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place_trial_1
     - 3f66098
     - placement, trial tree, trial IR
     - -331.6 / -211.6
     - -68.8 / -9.9
     - not timed
     - not routed
     - not routed
     - 10,278 (synthesis)
     - place_trial_1.rst
   * - cts_trial
     - 3f66098
     - designed clk_core tree on the first placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - cts_trial.rst
   * - route_trial_1
     - 3f66098
     - global routing (failed)
     - -115.4 (full, flow repair)
     - -115.9 (full, flow repair)
     - 15.0
     - 168,229
     - not routed
     - not recorded
     - route_trial_1.rst
   * - place_trial_2
     - a13680b
     - placement
     - -133.0 / -13.0
     - -0.34 (full)
     - not timed
     - 144,481 (diagnostic)
     - not routed
     - 11,021 (synthesis)
     - none (figures in route_trial_2.rst and this table)
   * - r2
     - 3d64369
     - routed, GDS (flow only, no sign-off)
     - -128.5 / +62.3 (flow extraction)
     - -2.61 / 0 (flow extraction)
     - -85.9 (shift, FF)
     - 47,695 (global), 0 after detailed routing
     - 0 router markers
     - not recorded
     - route_trial_2.rst
   * - scan_shift
     - a13680b
     - scan shift simulation of the placed netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - scan_shift.rst
   * - r3
     - 3d64369
     - routed, GDS (flow of 8cae63d; repeats r2)
     - -128.5 / +62.3 (flow extraction)
     - -2.61 / 0 (flow extraction)
     - -85.9 (shift, FF)
     - 47,695 (global), 0 after detailed routing
     - 0 router markers
     - not recorded
     - first_pass.rst
   * - r4
     - 3d64369
     - routed, ECO, GDS, whole sign-off
     - +0.6 / +121.7 (ECO's reading); -43.1 / +92.7 after the tree on placement wires
     - 0 / 0 (ECO's reading)
     - +5.4 (ECO's reading, every mode at FF)
     - 42,917 (global), 0 after detailed routing
     - see first_pass.rst
     - 48,715 with SRAMs (routed)
     - first_pass.rst
   * - r5
     - 3d64369
     - routed, ECO in two sessions, GDS, whole sign-off (second run to its end, recorded)
     - -11.2 / met (sign-off; flow report -12.3 / +107.0)
     - -0.015 / 0 (sign-off)
     - -3.8 (FF, every mode, at one SRAM input; sign-off)
     - as r4, 0 after detailed routing
     - see r5.rst
     - 48,753 with SRAMs (routed)
     - r5.rst
   * - r5t
     - 3d64369
     - routed, ECO, GDS with a rebalanced clk_core tree (not adopted)
     - -42.9 / +77.3 (ECO's reading); -183.1 before the ECO (flow)
     - -1.41 before the ECO (flow)
     - +6.5 (ECO's reading)
     - 45,679 (global; r5 41,901 by the same report), 0 after detailed routing
     - not judged
     - 48,802 with SRAMs (routed)
     - r5.rst
   * - r6
     - 3d64369
     - routed, stopped in the ECO (scan input bound, 12 ps hold margin)
     - -73.5 / +45.9 (ECO's reading); -50.7 before the ECO (flow)
     - -0.41 before the ECO (flow)
     - +12.1 (ECO's reading)
     - not read
     - not judged
     - not recorded
     - r5.rst
   * - r7
     - 3d64369
     - r5's routed block, ECO with 15 ps setup and hold margins, GDS, partial sign-off
     - +2.5 / +123.0 (sign-off); flow report -5.5 / +114.2
     - 0 / 0 (sign-off)
     - +5.6 (FF, every mode, at one SRAM input; sign-off)
     - as r5
     - passed (sign-off, 190 of 946 windows)
     - 48,769 with SRAMs (routed)
     - r7.rst
   * - r8
     - 3d64369
     - routed, ECO, GDS (flow of 9b2fd4b with the frozen outline; repeats r7)
     - -5.5 / +114.2 (flow report after the ECO)
     - -0.006 / 0 (flow report after the ECO)
     - +2.2 (FF, flow report after the ECO)
     - 42,917 (global), 0 after detailed routing
     - not judged
     - as r7
     - clock_trials.rst
   * - clock trials 1 to 4
     - 3d64369
     - clock tree on r8's placement (trial 1 routed)
     - not timed
     - not timed
     - not timed
     - not read
     - not judged
     - not recorded
     - clock_trials.rst
   * - r9
     - 04b4f40
     - routed, ECO, GDS (flow only)
     - -40.1 / +125.2 (flow report after the ECO)
     - -0.30 / 0 (flow report after the ECO)
     - +0.4 (FF, flow report after the ECO)
     - 87,373 (global), 0 after detailed routing
     - not judged
     - 48,252 with SRAMs (routed)
     - r9.rst
   * - r10
     - 04b4f40
     - routed, ECO, GDS, partial sign-off (M6 straps at 8.64 um)
     - -54.1 / met (sign-off); flow report -57.8 / +61.6
     - -0.127 / 0 (sign-off)
     - -6.0 (FF, every mode, at three scan inputs; sign-off)
     - 48,389 (global), 0 after detailed routing
     - not run
     - 48,357 with SRAMs (routed)
     - r10.rst
   * - r11
     - bed29ce
     - routed (a second routing call cleared 97 markers), ECO, GDS, partial sign-off (registered take in fabric out, ECO hold margin 30 ps)
     - -9.3 / met (sign-off); flow report -2.5 / +130.1
     - -0.009 / 0 (sign-off)
     - +8.6 (FF, every mode; sign-off)
     - 31,909 (global), 0 after detailed routing
     - not run
     - 48,464 with SRAMs (routed)
     - r11.rst
   * - r11, region trial
     - bed29ce
     - placement failed: fabric-out registers held in the fabric band
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - r11.rst
   * - r12
     - bed29ce
     - routed, ECO, GDS, partial sign-off; whole sign-off stopped after 29 minutes (chains open on clk_core; crossings failed at the chain ends)
     - +10.5 / met (sign-off); flow report -2.9 / +116.5
     - 0 / 0 (sign-off)
     - +18.9 (FF, every mode; sign-off)
     - 31,493 (global), 0 after detailed routing
     - not reported before the stop
     - 49,311 with SRAMs (routed)
     - r12.rst
   * - route_trial_3
     - bed29ce
     - global routing: schedule macros against the link band
     - not timed
     - not timed
     - not timed
     - 35,773 (global; run r12 31,493)
     - not routed
     - not recorded
     - route_trial_3.rst
   * - r13
     - bed29ce
     - routed, ECO, GDS, whole sign-off (SIGNOFF OPEN: clocks, full-rate port skew)
     - +28.8 / met (sign-off); flow report +17.5 / +140.9
     - 0 / 0 (sign-off)
     - +20.1 (FF, every mode; sign-off)
     - 30,353 (global), 0 after the second detailed routing call
     - passed on 190 of 946 windows (sign-off)
     - 49,514 with SRAMs (routed)
     - r13.rst
   * - r14 to r17
     - bed29ce
     - clock tree trials on r13's placement, routed and ECO (r15: sign-off clocks check only)
     - ECO's reading +15.6 to +21.5 (full)
     - not read
     - ECO's reading +9.1 to +30.1 (FF)
     - 32,832 (global, r16)
     - not run
     - 49,575 with SRAMs (routed, r16)
     - r14.rst
   * - r18
     - bed29ce
     - routed, ECO with the tap trim, GDS, whole sign-off and release run (SIGNOFF PASS)
     - +8.5 / +128.4 (sign-off); flow report +4.6 / +124.1
     - 0 / 0 (sign-off)
     - +20.2 full and compat, +13.2 shift (FF; sign-off)
     - 32,832 (global), 0 after detailed routing
     - passed on 190 of 946 windows (sign-off)
     - 49,679 with SRAMs (routed)
     - r18.rst
   * - clock trial 5
     - bed29ce
     - clk_core tree without mids on r18's placement, estimates only (388.3 ps latest against 393.2 ps)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - clock_trials.rst
   * - r19
     - bed29ce
     - lines and spines 0.16 um wide; routed, ECO, GDS, whole sign-off at 2240200 (SIGNOFF FAIL) and at 2a1b627 with the two items pending (SIGNOFF OPEN: slack and clocks, both from the sign-off extraction's pricing of the wide rule)
     - +43.1 / +163.0 (sign-off); flow report +32.5 / +151.9
     - 0 / 0 (sign-off)
     - flow report +27.2 full, +26.9 compat, +24.5 shift (FF); sign-off -27.8 shift FF
     - 30,278 (global), 0 markers after detailed routing
     - passed on 190 of 946 windows (sign-off)
     - 49,434 with SRAMs (routed)
     - r19.rst
   * - r20
     - 6b9610e
     - mended ring crossings and port enables; routed, ECO, GDS, whole sign-off at e520e03 (SIGNOFF FAIL on clocks: port skew at full rate and, by 0.35 ps, at compat SS; hold open in shift FF; all from the sign-off extraction's pricing of the wide rule) and at 672b154 with the compat item pending (SIGNOFF OPEN: slack and clocks)
     - +0.1 / +120.1 (sign-off); flow report +2.6 / +122.0
     - 0 / 0 (sign-off)
     - flow report +17.0 full, +17.0 compat, +17.3 shift (FF); sign-off -36.0 shift FF
     - 47,310 (global), 0 markers after detailed routing
     - passed on 190 of 946 windows (sign-off)
     - 50,058 with SRAMs (routed)
     - r20.rst
   * - bank_count
     - 3d64369
     - synthesis only, at NUM_BANKS 6, 7 and 8
     - -40.1 / -39.5 / -106.9 at 6 / 7 / 8 banks (synthesis, full only)
     - -0.77 / -0.18 / -7.07 at 6 / 7 / 8 banks (synthesis, full only)
     - not timed
     - not routed
     - not routed
     - 10,240.8 / 10,660.0 / 11,021.8 at 6 / 7 / 8 banks (synthesis)
     - bank_count.rst

Runs in this table that carry no per-mode figures were timed only by the
flow's repair, on placement or global-route parasitics in the full mode with
scan enable free. Run r2 was timed by the flow's own extraction. Run r5's whole
sign-off runs: the first read every check but faults and the record; the
second ran to its end and wrote runs/signoff.csv.

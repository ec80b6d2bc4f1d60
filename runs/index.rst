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

Runs in this table that carry no per-mode figures were timed only by the
flow's repair, on placement or global-route parasitics in the full mode with
scan enable free. Run r2 was timed by the flow's own extraction; no run has reached sign-off yet.

Run r7: ECO margins from the gap between the ECO's timing and sign-off's
========================================================================

Run ``r7`` is ``make gds`` at commit 4fc9177, whose flow files equal those of
commit 7a5d511 (RTL 3d64369, 8 threads), on a
copy of run ``r5``'s build folder. Synthesis ran again (its sources were
checked out anew) and gave the same netlist, so the placement stamps held;
the flow restarted at the clock tree, since ``tools/route.mk`` is among the
inputs of every routing stage. The routed block before the ECO equals run
``r5``'s in every figure of the flow's final report (full SS setup -21.1 ps,
FF hold -12.4 ps full and -81.5 ps shift). Only the ECO differs: it now aims
for 15 ps of setup and 15 ps of hold over its own reading (5 ps of hold and
no setup margin before).

.. image:: r7.png
   :width: 240

The final layout of run ``r7`` (the routing covers the cells).

Cause
-----

On run ``r5``'s final layout three timers were compared, path by path: the
ECO's own reading (all modes and both corners in one session, the router's
extraction), laypnr with one mode and corner a session (as the flow's final
report), and sign-off (``build/signoff/xch/timing``).

- Setup, scan_in[12] to the scan input of ``u_ring.address_q[0]`` at full SS:
  the ECO read at least +0.6 ps, laypnr +0.3 ps, sign-off -11.2 ps. Reading
  the constraints before or after the extraction moved laypnr's figure by
  1.3 ps only, so the reference pin of the port budget is not the cause.
- Setup, fab_out_tready to the clock-gate enable
  ``u_fabric_out.u_read_gate.u_cell_leaf_34``: the ECO at least +0.6 ps,
  laypnr -12.3 ps, sign-off -4.1 ps.
- Hold at FF, ``gen_bank[3]``'s write data into its SRAM's ``wd_in[138]``:
  laypnr +6.8 ps, sign-off -3.8 ps. In sign-off the SRAM's clock arrives
  13.5 ps later (269.4 against 255.9 ps, through a spine, a tap and a macro
  buffer) and the launching register's 8.6 ps later; the data path is 5.9 ps
  shorter. Other ends (laypnr, then sign-off): a scan hop between banks
  8.3 / -1.8 ps, ``wd_in[128]`` 7.9 / -0.1 ps, bank D pins 5.8 / 1.3 ps and
  6.7 / 1.9 ps, ``gen_bank[7]``'s ``wd_in[138]`` 14.4 / 2.9 ps.

So sign-off reads up to about 12 ps less setup than the ECO on port paths
and up to 11.5 ps less hold than laypnr where long wires lead to the capture
(SRAM inputs, scan hops between banks). At FF in full, laypnr counted 331
hold ends under 6 ps, 476 under 10, 570 under 14 and 1,315 under 17, of
which 48 at SRAM pins; at SS, 66 setup ends under 17 ps. Margins of 15 ps
cover the gaps measured and leave the repair a few hundred ends.

ECO
---

The ECO's own reading (ps)::

  session  scene         setup before  hold before  setup after  hold after
  main     full_slow        -17.5          38.2          7.9         45.4
  main     full_fast        123.0          -1.6        125.5         15.0
  main     compat_slow      111.3          38.2        127.4         45.4
  main     compat_fast      252.4          -1.6        253.9         15.0
  shift    shift_slow       337.8         -32.8        337.8         43.1
  shift    shift_fast       376.7         -80.4        376.7         15.1
  shift    full_slow          7.9          45.4          7.7         45.6

The router's repair ended its rounds short of the setup target (its second
round gained too little and was undone). The flow's final report, one mode
and corner a session, read full SS setup -5.5 ps at one end (TNS -5.5 ps;
run ``r5``: -12.3 ps, TNS -68.5 ps) and FF hold +2.2 ps in every mode (run
``r5``: -7.8 ps). Cell area 48,768.8 um2 as routed (55.4%), 16 um2 more than
run ``r5``.

Sign-off
--------

Two partial runs of the sign-off command on this layout (signoff 1.6d), each
with its own output folder, beside the whole run on run ``r5``'s layout:
``--only slack,electrical,parasitics -j 3``, then ``--only`` every check
that the layout or the netlist can move (``-j 6``). Read from the second by
the time this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, structure, grid, crossings, frozen, rtl, equiv,
       LVS, parasitics, electrical, corners, macros, power, IR, gatesim,
       routing, DRC (190 of 946 windows, as the deck draws them)
     - passed
   * - slack
     - every setup and hold item passed (72 of 73; the one failure is the
       pending row of run ``r5``'s misses, under which nothing failed)
   * - clocks, sdc, constrained, exceptions, goals
     - not read: still running when the record was written (the constraint
       audits take about 100 minutes a mode at SS)

Checks that the layout can't move (lock, design, coverage, bench, mutants,
faults) passed in run ``r5``'s whole run on the same RTL. A whole run on
this layout has not been made.

Worst slack (ps) per mode and corner, first partial run::

  mode    corner  setup   end                                hold   end
  full    SS        2.5   u_ring.address_q[0] SI (scan_in)    44.9   u_sequencer.issue[117] SI
  full    TT       85.0   read-gate enable (fab_out_tready)   27.9   gen_bank[6] rx_select_q[23] SI
  full    FF      124.4   read-gate enable                     5.6   gen_bank[3] SRAM wd_in[155]
  compat  SS      123.0   read-gate enable                    44.9   u_sequencer.issue[117] SI
  compat  FF      244.4   read-gate enable                     5.6   gen_bank[3] SRAM wd_in[155]
  shift   SS      340.3   core mux enable_a D                 44.9   u_sequencer.issue[117] SI
  shift   FF      377.8   core mux enable_a D                  5.6   gen_bank[3] SRAM wd_in[155]

Excerpt::

  FAIL  slack        72 of 73 items passed, 2586 s
        fail pending/*: nothing fails under the pending row xch:slack: remove the row
  figures: period_ns=0.8889 setup_slack_ns=0.002465 hold_slack_ns=0.005627

Own checks
----------

``make own-checks`` on the final layout:

- outline and chains: PASS.
- SLVT share: 11.47% of 106,988 cells: PASS.
- scan shift on the routed netlist: every chain shifts its pattern; FAIL on
  the six reset and power-on synchronizer flops outside the chains (as in
  run ``r5``).
- clock insertion and skew: 392.5 ps insertion and 131.3 ps skew at SS,
  115.3 ps at FF (the ECO leaves the clock tree as run ``r5`` has it): FAIL.

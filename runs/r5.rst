Run r5: the final layout from the committed flow, with the whole sign-off
==========================================================================

Run ``r5`` is ``make gds`` at commit 9824c51 (RTL 3d64369, 8 threads) on a
build folder that held run ``r4``'s synthesis and placement. Their stamps were
unchanged, so synthesis gave the same netlist and the flow restarted at the
clock tree, whose recipe file had changed. The routed block before the ECO
equals run ``r4``'s to the tenth of a picosecond (flow reading: full SS setup
-21.1 ps, TNS -122.3 ps; FF hold -12.4 ps full, -81.5 ps shift; 0 router
markers). The first whole sign-off run on its final layout read every check
but faults and the record, and was stopped after 260 minutes; the second
(commit 739c392) ran to its end in 232 minutes and recorded its figures.

.. image:: r5.png
   :width: 240

The final layout of run ``r5`` (the routing covers the cells).

The ECO in two sessions
-----------------------

The ECO now repairs full and compat in its main session and then starts a
second session that repairs shift beside full (commits 6fd84bc and 9824c51).
The split came from a probe on run ``r4``'s final layout whose summary was
misread: read again, the router's timer gives the same shift hold with shift
alone, with full and shift, and with all three modes in any order (-33.0 ps
at SS, -80.5 ps at FF, at ``u_clocks.u_core_echo.first``), so the split is not
needed for the timer's sake (commit eca1ae3 says so in the script). Run
``r4``'s second ECO ran with the shift D-pin cuts of its time. Its first ECO
held all three modes, read shift hold as met afterwards, and still left the
misses that sign-off found; why is not known. Unlike that one, the ECO of
run ``r5`` buffers the input ports before it repairs. Its own reading on run
``r5`` (ps)::

  session  scene         setup before  hold before  setup after  hold after
  main     full_slow        -17.5          38.2          0.7         38.2
  main     full_fast        123.0          -1.6        124.7          5.4
  main     compat_slow      111.3          38.2        120.2         38.2
  main     compat_fast      252.4          -1.6        253.1          5.4
  shift    shift_slow       337.8         -32.9        337.8         38.2
  shift    shift_fast       376.7         -80.4        376.7          5.4
  shift    full_slow          0.7          38.2          0.6         38.2

The flow's final report on the same layout, one mode and corner a session on
the flow's extraction, read -12.3 ps full SS setup (TNS -68.5 ps) and -7.8 ps
FF hold (-7.6 ps in shift).

Whole sign-off
--------------

``signoff run signoff/xch.toml -j 6 --record`` (signoff 1.6d), the only
sign-off run on the machine at the time, with the project's own checks
beside it (``make own-checks``). It was stopped after 260 minutes.

The second whole run, ``signoff run signoff/xch.toml -j 6 --record`` at
commit 739c392 (patience 8; the fault that needs the constraint audit at SS
planted only at release, and a lost-credit fault caught by the bench in its
place), ran on the same layout from start to end in 13,877 seconds, beside
the ECO, the flow and a partial sign-off of run ``r7``. The constraint
audits took about 100 minutes a mode at SS. Its verdict: SIGNOFF FAIL, 25
checks passed; sdc, constrained and exceptions failed only on the first
run's pending rows (every item under them passed); slack and clocks open.
Excerpt of its report::

  OPEN  slack        68 of 72 items passed, 2160 s
  OPEN  clocks       18 of 24 items passed, 13868 s
        fail port_skew/full/SS/clk_core: 0.061867 ns (at most 0.044445),
             u_fabric_out.fab_out_tdata[211]$_DFF_P_/CLK at 0.262, mean 0.3238;
             941 of 5799 port registers over
  FAIL  sdc          32 of 33 items passed, 13877 s
  PASS  faults       2 of 2 items passed, 208 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL xch (not signed off): 25 passed; failed: sdc, constrained,
        exceptions; open: slack, clocks; not applicable: antenna, rebuilt,
        levels, record

The port skew misses at compat SS as well (61.9 ps against 57.1 ps, 139
registers), and at TT and FF in both modes. ``runs/signoff.csv`` is written
by the sign-off command (``--record``), not by hand.

Both runs together (the second run's result where both read a check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, coverage, size, bench (18 of 18), placement, structure,
       grid, crossings, frozen, equiv, corners, LVS, rtl, power, macros,
       IR, mutants
     - passed
   * - IR
     - worst static drop 0.40% on VDD and 0.41% on VSS, from the 40 and 41
       supply pin shapes on M9
   * - gatesim, routing, DRC, parasitics, electrical, levels, goals
     - every item passed; each check failed only on its pending row, under
       which nothing failed (those rows are removed)
   * - slack
     - open: the misses below, on their pending row
   * - sdc, exceptions, constrained
     - every item passed (second run); each check failed only on its pending
       row from the first run, under which nothing failed
   * - clocks
     - open: port skew of clk_core (below)
   * - antenna
     - not applicable: the kit has no antenna rules
   * - rebuilt
     - not applicable: no hand-off view is committed
   * - faults
     - passed (second run): the bench fails both planted faults
   * - record
     - 19 figures written to ``runs/signoff.csv`` (second run)

DRC ran on 190 of the die's 946 windows, and 284,218 markers in 14 rules
that stock blocks break too were not judged (the command's own notes). The
mutant check kept two survivors, which reach no port (``tests/cases``,
*Known misses*). A scratch bench, not kept in the project, compared every
output in every core cycle and found the outputs of both mutants equal to
the RTL's in all 12 runs.

Slack misses
------------

Sign-off timing met every setup and hold check but these:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - ends
     - path
   * - setup, full, SS
     - -11.2 ps
     - 2 (15.3 ps in all)
     - scan_in[12] to the SI pin of ``u_ring.address_q[0]``; fab_out_tready
       to the enable of the clock-gate copy
       ``u_fabric_out.u_read_gate.u_cell_leaf_34`` (-4.1 ps)
   * - hold, full and compat, FF
     - -3.8 ps
     - 3 (5.7 ps in all)
     - ``gen_bank[3].u_bank.write_data_q[138]`` to its SRAM's ``wd_in[138]``
   * - hold, shift, FF
     - -3.8 ps
     - 15 (19.5 ps in all)
     - the same SRAM input; the others within 2.9 ps (ring-to-core D paths,
       a scan path between banks)

The shift hold misses of run ``r4`` (81 ps at scan_in[3]'s first flop, 36 ps at
D pins between the ring and core trees) are down to 2.9 ps.

The larger setup miss is a scan input that reaches a ring register. It is timed
against the core-to-ring bound of one core cycle, which drops the capture
clock's latency but still counts the port budget from the reference
register's clock arrival: 349 ps of latency and 355.6 ps of budget leave
140 ps for the port buffer, two inverters and the wire, and the path takes
152 ps. The path carries no hold delay. The worst hold miss, at the SRAM
input, lies within the gap between the ECO's reading, which applies a 5 ps
margin, and sign-off's, whose SRAM views are typical only and twice derated.

Own checks
----------

- outline and chains: core 209.952 x 419.040 um, 16 chains of 1,421 to
  1,422 flops, 0 broken: PASS.
- SLVT share: 12,262 of 106,741 cells, 11.49%: PASS.
- scan shift on the routed netlist: every chain gives its pattern back
  (1,523 to 1,524 bits, no miss); FAIL on the six reset and power-on
  synchronizer flops outside the chains.
- clock insertion and skew (``make clock-insertion-final``): the same as run
  ``r4``, 392.5 ps insertion and 131.3 ps skew at SS, 115.3 ps at FF: FAIL.

Trials not adopted
------------------

Rebalanced clk_core tree (``r5t``). The tree script was changed so that a
feed buffer at half the core's height drives spine buffers at a quarter and
three quarters of it, the south trunk is driven from halfway between the
outer bands, ungated leaves use BUFx4f (within 2 ps of a clock-gate copy at
leaf loads), gate copies take at most 12 registers and taps are BUFx16f. The
causes came from per-level arrivals on the trial tree: far taps on one spine
came up to 60 ps after near ones, the trunk's far end 39 ps after its near
end, and gate copies with 16 registers 11 ps after leaf buffers. Routed
(before the ECO), it read:

.. list-table::
   :header-rows: 1

   * - figure at SS (full)
     - r5
     - r5t
   * - clk_core insertion
     - 392.5 ps
     - 400.4 ps
   * - clk_core skew (SS / TT / FF)
     - 131.3 / 120.3 / 115.3 ps
     - 68.8 / 59.2 / 53.8 ps
   * - setup after the tree's repair (flow, placement wires)
     - -26.3 ps
     - -59.3 ps
   * - routed setup before the ECO (flow)
     - -21.1 ps
     - -183.1 ps
   * - setup after the ECO (ECO's reading)
     - +0.6 ps
     - -42.9 ps

It meets the skew target but misses the insertion target by more, and its
gate copies (2,575 against 1,871) put the clock-gate enables and the bank
write-data registers 40 to 180 ps short. It is not in the flow; the skew
target stays open.

Scan input bound and a larger hold margin (``r6``). The full and compat
constraints gave scan inputs into ring registers a bound of one ring cycle,
and the ECO a 12 ps hold margin. The constraint change altered placement
(its stamps cover the constraints), and the routed block read -50.7 ps full
SS setup (TNS -408 ps) before the ECO; the ECO then read -71.6 ps and ended
at -73.5 ps, spending its rounds on hold. The run was stopped before the
GDS and is not in the flow.

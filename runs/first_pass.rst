First full pass with the timing ECO and the whole sign-off
==========================================================

This record covers three builds of the RTL at commit 3d64369 (the frozen RTL),
each with 8 threads, and the first whole sign-off runs on them.

.. image:: first_pass.png
   :width: 240

The picture is the final layout of run ``r4`` after its ECO (banks in two
spread columns west of the centre, relays and the schedule pair in the east
column; the routing covers the cells).

Run r3: the flow of run r2 again
--------------------------------

``make gds`` on a new machine, with the flow of commit 8cae63d, gave run
``r2``'s figures to the tenth of a picosecond (full SS setup -128.5 ps, TNS
-2,610.4 ps; hold -12.9 ps full and compat, -85.9 ps shift at FF; 0 router
markers), so a build repeats at a pinned thread count.

Repair behind the clock tree and after global routing went for one end that
no sign-off mode has: ``scan_en`` to the SE pin of ``u_ring.sched_data[32]``,
-106.6 ps at global route (7,250 ends missed there). The flow's constraints
leave scan_en free so that shift paths get hold repair, and gave it the
budget of the other core inputs (40% of the 888.9 ps period), which a
22,000-pin tree can't meet; full and compat hold scan_en at 0 and shift times
it at 10 ns.

The ECO script (``tools/pnr/eco.tcl``) was tried on run r3's routed database:
it times the three sign-off modes at SS and FF together on its own extraction
and repairs with routing, round by round. Its own reading went from -128.5 ps
setup and -85.9 ps hold to +3.1 ps and +5.2 ps in all six scenes, with no
router marker and no antenna violation. A sign-off slack run on run r3's
routed database before the ECO (``--only slack``) read the full SS setup at
-47.4 ps (26 ends) and the worst shift hold at -75.1 ps: the sign-off timing
reads setup about 80 ps better than the flow's final report on this layout.

Run r4: the scan_en budget
--------------------------

Commit 1b30800 gives scan_en the whole cycle from its port in the flow's
constraints (no exception). With that alone:

.. list-table::
   :header-rows: 1

   * - stage (flow reading, full mode with scan_en free)
     - run r3
     - run r4
   * - repair behind the tree: WNS / failing ends
     - -101.0 ps / 6,414
     - +2.7 ps / 0
   * - repair after global routing: WNS / failing ends
     - -106.6 ps / 7,250
     - -50.1 ps / 19
   * - global routing overflow (tracks)
     - 47,695
     - 42,917
   * - router markers after detailed routing
     - 0
     - 0
   * - routed full SS setup, sign-off constraints
     - -128.5 ps
     - -21.1 ps
   * - routed hold at FF: full / shift
     - -12.9 / -85.9 ps
     - -12.4 / -81.5 ps

The first ECO on run r4 (commit b529059's script) ended at +0.6 ps setup and
+5.4 ps hold in its own reading; the flow's final report read -12.4 ps full
SS setup and -7.6 ps FF hold on the same layout.

First whole sign-off (run r4, first ECO)
----------------------------------------

``signoff run signoff/xch.toml -j 4`` was stopped after 68 minutes, with these
results in hand (the rest had not run):

- passed: lock, design, bench (18 of 18), coverage, size; grid, LVS, macros
  and corners passed as well but failed on pending rows under which nothing
  failed.
- placement: 5,924 cells of the port groups lay outside their placement
  regions (``DPL-0008``).
- every netlist check (equiv, rtl, structure, crossings, frozen, power, ir)
  stopped in Yosys: the designed clock tree names its buffers and their nets
  alike (``clock_clk_a_local``), which a Verilog netlist can't hold; the
  same 3,010 nets read as without parasitics.
- electrical: clk_scan and scan_in[3] met logic with no buffer.
- slack: every full and compat scene met setup and hold; shift missed hold at
  every corner: scan_in[3] to the first flop of its chain (-81.4 ps at SS),
  and functional D paths between the ring and core trees (up to -35.6 ps at
  FF), which capture nothing while scan_en is high.
- antenna: the kit has no antenna rules; IR passed (both rails within the
  limit) as well, failing only on its pending row.
Fixes for the second ECO (commits 0014063 to 361bbe0): the ECO renames nets that share their driver's name, writes
the routed block that it starts from for the frozen check, drops the port
regions, buffers every input port that meets logic, and puts three delay
cells on each scan input; the shift constraints cut the hold checks at scan
flops' D pins between the ring and core trees, and the full and compat
constraints cut the scan paths at SI. Each has its reason in the file.

Second ECO on run r4 (the final layout)
---------------------------------------

The ECO of commit 361bbe0 ran on run r4's routed database (8 threads, 23
minutes). It renamed 3,010 nets, freed 14,448 cells of the port regions,
buffered 11 input ports (clk_ring, clk_scan, test_mode and eight scan
inputs), put 48 delay cells on the 16 scan inputs, and routed them before
repair. Its own reading, per scene (ps)::

  scene         setup before  hold before  setup after  hold after
  full_slow        -17.5          38.2         0.6         38.2
  full_fast        123.0          -1.6       123.0          5.4
  compat_slow      111.3          38.2       121.7         38.2
  compat_fast      252.4          -1.6       255.5          5.4
  shift_slow       337.8          38.2       337.8         38.2
  shift_fast       376.7          -1.6       376.7          5.4

The final report and the GDS merge followed (``do-6_report do-gds`` of the
variant eco). The project's own checks on the final DEF and netlist:

- outline and chains (``scripts/check_floorplan.py``): core 209.952 x
  419.040 um, utilization 48.21% at the floorplan, 14 macros, 3,331 pins,
  16 chains of 1,421 to 1,422 flops, 0 broken: PASS.
- SLVT share (``scripts/slvt_share.py``): 12,258 of 106,452 cells, 11.51%:
  PASS.
- scan shift (``make scan-shift`` on the routed netlist): every chain gave its
  pattern back (1,523 to 1,524 bits each, no miss); FAIL on the six reset and
  power-on synchronizer flops outside the chains.
- clock insertion and skew (``make clock-insertion-final``, on the final
  extraction)::

    mode     corner   sinks  insertion  earliest   skew
    full     slow     22491      392.5     261.2  131.3
    full     typ      22491      330.2     209.9  120.3
    full     fast     22491      299.1     183.8  115.3
    compat   slow     22491      390.2     258.9  131.3
    compat   typ      22491      328.4     208.1  120.3
    compat   fast     22491      297.6     182.3  115.3

  FAIL: insertion over 350 ps at SS and skew over 80 ps at every corner; the
  latest sink is ``u_fabric_out.read_pointer_q[130]``, the earliest a bank
  register. A ``repair_clock_tree`` trial on run r3's final layout with a
  70 ps skew bound changed 14 clock cells and left the skew at 144.3 ps.

``make views`` wrote the hand-off views from this layout: GDS, LEF abstract
(548 kB), Liberty for full and compat at SS, TT and FF (each in a session
with one corner, from the view constraints without a clock port driver),
netlist, SPEF and the three SDCs. They are not committed.

Whole sign-off on the final layout
----------------------------------

``signoff run signoff/xch.toml -j 6 -D final=...`` (signoff 1.6d) on this
layout, started at commit 098a270's configuration. Read so far:

- passed: lock, design, bench (18 of 18), coverage, size, placement, grid,
  frozen (the ECO changed only sizes and buffers against the routed block it
  started from), equiv, rtl, power, LVS and macros; several of these
  reported FAIL only for a pending row under which nothing failed, and those
  rows are gone.
- structure and crossings failed on entries missing from the configuration
  (seven lockup latches, sideband bits 4:0 that the interface ignores, and
  the crossings of the handshakes and the clock mux). Commit eb033e2 lists
  them; ``--only structure`` and ``--only crossings`` runs on the same layout
  then passed.
- antenna: the kit has no antenna rules; IR passed (both rails within the
  limit) as well, failing only on its pending row.
- The whole timing group (slack, clocks, electrical, parasitics, sdc,
  constrained, exceptions, corners) ended in an error: the shift session at
  SS had not finished after 60 minutes (sign-off's time-out with patience 3).
  The full and compat sessions had finished; the shift D-pin false paths,
  given as -through lists of 22,737 pins, are the likely cause, and they were
  taken back (below).
- The run was stopped after 114 minutes, before gatesim, routing, DRC,
  goals, faults and the record had ended, so that the test command could run
  alone; no runs/signoff.csv was recorded.

Constraints taken back after this run
-------------------------------------

The early sign-off run of the test command, on a fresh placement with the
constraints of commit 361bbe0, failed two checks: the shift D-pin false paths
matched no path in any mode (exceptions), and the SI false paths in full and
compat overrode the bounds on the ring and core crossings into scan inputs
(constrained) and fell inside one clock without a proof. Commit 73cc3b7
takes both back, and commit 39e1097 takes the scan-input delay cells out of
the ECO, since with the scan paths timed at full rate they read 308 ps short
of setup there (the ECO's first reading with them).

The final layout above was therefore made and judged with constraints that
the repository no longer holds: a rebuild from the current commit gives
another layout, not yet judged. The misses that those constraints were to
answer stay open: shift hold at scan flops' D pins between the ring and core
trees (up to 35.6 ps at FF in the first whole run) and at the first flop of
chain 3 from scan_in[3] (81.4 ps at SS).

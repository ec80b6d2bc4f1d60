Second routing trial
====================

The first routing trial left 168,229 tracks of global routing overflow, most
of it over bank column E. This trial changed the floorplan and power grid
until the diagnostic global route of the placed design was about a third of
that, and then started the first full pass of the flow (run ``r2``) on the
RTL at commit 3d64369. The pass routed the block with no router marker and
no antenna violation and wrote a GDS, but its full mode misses setup at SS
and hold at FF, and no whole sign-off run has been made on it.

.. image:: route_trial_2.png
   :width: 240

The picture is the routed layout of run ``r2`` (banks in two spread columns
west of the centre, relays and the schedule pair in the east column).

Cause
-----

The bank read and write buses of all eight banks reach the crossbar band,
which lies east of bank column E. Bank column W's pins face the central
channel, so its buses and bank column E's both cross column E. Over a macro
only M6 runs east-west (M5 and M7 are vertical, M1 to M4 are blocked), and
the four banks of a column were stacked from the north edge with 10 um
channels, so the crossing had almost no other layer.

Trials
------

Each trial placed the netlist of commit a13680b and ran the global router on
the placed database with congestion allowed and 15 congestion iterations.
The overflow is the total of the router's final congestion table, M2 to M7.

.. list-table::
   :header-rows: 1

   * - floorplan and settings
     - overflow (tracks)
     - die share over capacity
   * - first placement's floorplan, density 0.60
     - 144,481
     - not recorded
   * - M6 straps at 4.32 um instead of 2.16 um
     - 79,335
     - 17%
   * - the same, density 0.50
     - 64,246
     - 15%
   * - logic bands held in placement regions (three variants)
     - 771,946 to 2,698,579
     - 56% to 80%
   * - bank column E turned to face the crossbar band
     - 117,130
     - 21%
   * - bank columns spread over the core height, column E turned east
     - 56,702
     - 12%
   * - bank columns spread over the core height
     - 47,315
     - 13%

Holding the logic bands in regions pulled the link transmit muxes and the
bank read registers away from their macros and made every band worse.
Turning column E east moved the crossing into the macro column and the link
band. Spreading the columns opens four channels of about 28 um in each bank
column, in which M2, M4 and M6 all cross, and it was kept with the thinner
M6 straps and the lower density (commit 518219d).

First full pass
---------------

Run ``r2`` (``make BUILD=build/r2 gds``, 8 threads) went through synthesis,
floorplan, placement, scan stitching and the designed clock tree. The
floorplan check passed on its placement::

  floorplan: core 209.952 x 419.040 um, utilization 48.21%
  chains: 16, 1421 to 1422 flops, 0 broken
  PASS floorplan and scan targets

Repair behind the clock tree (flow parasitics, full mode with scan enable
free) ended with::

  repair  WNS (ps)  TNS (ps)     failing endpoints
  setup   -100.997  -109553.6    6414
  hold      15.003      0.000    0

The worst endpoint is the scan enable pin of ``u_ring.sched_data[32]``, a
path that the sign-off modes hold by case analysis. Global routing left
47,695 tracks of overflow (M6 17,965, M3 12,754), close to the trial figure,
and handed it to detailed routing::

  Layer  Resource  Demand   Usage (%)  Total Congestion
  M2     1503018   530774   35.31%      1398
  M3     1906818   1124459  58.97%     12754
  M6     1325295   686325   51.79%     17965
  Total  9390640   4644803  49.46%     47695

Detailed routing went from 90,892 violations after its first iteration to
none, in 13 min 24 s of wall time on 8 threads (``5_route_markers.rpt``:
``router markers: 0``; antenna check: 0 net and 0 pin violations). Fill,
the final report and the GDS merge followed.

The flow's final timing on its own extraction (``6_timing.rpt``, ps)::

  mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
  full    slow     -128.5     -2610.4     38.8        0.0
  full    fast       79.7         0.0    -12.9    -1178.4
  compat  slow       62.3         0.0     38.8        0.0
  compat  fast      224.6         0.0    -12.9    -1180.0
  shift   slow      337.8         0.0    -37.5    -1787.0
  shift   fast      376.7         0.0    -85.9   -12788.3

Not run: the whole sign-off (DRC, LVS, extraction and timing by the sign-off
command), the hand-off views, IR drop on the routed grid, the clock insertion
and skew measurement on the routed layout, the scan shift on the routed
netlist, and an ECO stage for the setup and hold misses above.

First routing trial
===================

The placed database of the first placement (RTL at commit 3f66098, 59,186
cells from synthesis and 14 SRAMs) was taken through the clock tree, timing
repair and global routing of the flow (``make route``). Global routing
overflowed, and the flow stopped there as it must. The placement cannot be
routed in its present floorplan, so this run decided that the floorplan has
to give the east half more routing room before any routed figure exists.

.. image:: route_trial_1.png
   :width: 240

The picture shows the diagnostic pass described below, after one pass of
detailed routing with the overflow left in. It is not a routed layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - run time (s)
   * - clock tree and repair
     - designed clk_core tree, setup and hold repaired at SS and FF
     - 78
   * - global routing
     - failed, overflow of 168,229 tracks
     - 37
   * - detailed routing, fill, final report, GDS, views
     - not reached
     - none

The clock stage built the designed clk_core tree (1,586 clock gate copies,
356 leaf buffers, 343 mids on 45 taps) and a plain tree on the ring clock.
The hook then read the flow's constraints again behind the tree, so that the
port delays count from the mean clock arrival, and repaired setup and hold at
both corners with a hold margin of 15 ps. Setup repair took the worst slack
from -3,190.6 ps, on the test-enable nets that the tree's clock gate copies
add without buffers, to -115.4 ps, with 2,897 endpoints still failing. The
worst of them is the fabric-out ready path named in *First synthesis and
placement*. Hold repair inserted
8,679 buffers and met the margin everywhere::

  repair  WNS (ps)  TNS (ps)     failing endpoints
  setup   -115.409  -115888.9    2897
  hold      15.001      0.000    0

These figures are the flow's, on placement parasitics and in the full-rate
mode with scan enable left free. No per-mode figures from the final report
exist for this run.

Global routing
--------------

The last full pass of the global router left this table::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  ---------------------------------------------------------------------------------------
  M2             1463902        563587           38.50%             5 /  0 / 23299
  M3             1858147       1104163           59.42%             0 /  5 / 29021
  M4             1373002        705467           51.38%             4 /  0 / 21321
  M5             1799926        861266           47.85%             0 /  4 / 18493
  M6              971655        538831           55.45%             5 /  0 / 55031
  M7             1396269        781035           55.94%             0 /  4 / 21064
  ---------------------------------------------------------------------------------------
  Total          8862901       4554349           51.39%            14 / 13 / 168229

Demand is half of the resources over the whole die, so the fault is local.
The congestion report lists its 20,000 worst gcells, with 88,700 tracks of
overflow. Of these, 39,400 lie over bank column E, 18,900 in the central
channel, 15,600 in the crossbar channel and 14,400 over the macro column, and
under 500 in the fabric band, bank column W and the link band together. The
worst gcell, at the west edge of bank column E where its macro pins face the
central channel, asks for 264% of what detailed routing can fill. By the
router's count, 7,203 nets must cross into the crossbar channel between
y = 121 and 300 um, over 5,425 tracks. The bank read and write-data buses cross the
east half of the block on M5 to M7 over the macros, which leaves too few
tracks there.

Taking the layer adjustment from 0.25 to 0 left 2,048 tracks of overflow,
but by the router's estimate 40% of the die then asked for more than
detailed routing can fill, so a lower adjustment is not a cure. The channels between the bank columns and
the macro column must be widened, or the macros moved so that the buses go
round them.

Diagnostic pass
---------------

To try the later stages, a copy of the clock-stage database was routed with
congestion allowed and detailed routing capped at 10 iterations. This is not
part of the flow and gives no layout result. The detailed router ended with
57,304 markers (33,511 shorts, 10,837 end-of-line keep-outs, 5,435 cut
spacings and 2,106 metal spacings among them) and unrouted nets, after
descending from 516,201 in its first iteration. A second copy, stopped after
one iteration, was taken through fill and the final report, where extraction
refused the layout for its shorts, so no parasitics, per-mode timing or
timing views could be made. The DEF of that copy streamed to GDS with the
platform's layer map in 40 s, with every cell kept as an instance and the
three SRAM masters as empty cells. The abstract and a timing model (compat
mode at TT) were written from it on placement estimates, to try the view
sessions.

Not checked in this run: detailed routing, antennas, fill, extraction,
per-mode setup and hold at SS and FF, IR drop, the GDS of a routed layout,
the timing views, and the sign-off slack and electrical checks.

Commands
--------

::

  make cts route ROUTE_PLACED=$PWD/build/pnr/results/asap7/xch/base PNR_DIR=$PWD/build/route/pnr
  DEF=.../6_final.def PICTURE=runs/route_trial_1.png QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init scripts/layout_picture.tcl

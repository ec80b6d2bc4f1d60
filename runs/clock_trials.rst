Clock tree trials: where the clk_core insertion goes
====================================================

The clk_core tree misses its insertion target (350 ps at SS with the late
derate) and its skew target (80 ps). This record takes the committed tree
apart stage by stage on a routed and extracted layout, and then tries four
changes of structure on the same placement, each aimed at a cause found in
the stage table. None of them gained, so the committed tree stays and both
targets stay in ``signoff/pending``.

All figures are at SS in the full mode (``constraints/xch_full.sdc``, with
its 5% derates), from ``scripts/clock_path.tcl``, which walks the latest and
the earliest rising sink back to the clock pin. The baseline is run ``r8``:
``make gds`` at commit 9b2fd4b (RTL 3d64369, frozen outline, 8 threads). The
trials reuse run ``r8``'s placement.

Baseline stage table
--------------------

The latest sink of run ``r8`` is a fabric-out register behind a clock gate
copy, at the north end of the central channel. Routed and extracted:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - cell delay (ps)
     - wire after it (ps)
     - net driven
   * - clock pin to mux
     - port
     - 9.8
     -
     -
   * - clk_core mux
     - AO222x2 (SLVT)
     - 32.9
     - 0.3
     - 1.5 um
   * - line, south edge
     - BUFx16f
     - 22.9
     - 17.4
     - 199 um, 4 loads
   * - line, up the central channel
     - BUFx16f
     - 27.9
     - 57.3
     - 209 um, 2 loads
   * - spine, north half
     - BUFx16f
     - 37.9
     - 64.1
     - 197 um, 10 taps
   * - tap
     - BUFx24
     - 47.5
     - 7.1
     - 32 um, 8 mids
   * - mid
     - BUFx12f
     - 26.1
     - 2.1
     - 15 um, 7 leaves
   * - leaf (clock gate copy)
     - ICGx4
     - 36.5
     - 2.6
     - 26 um, 19 registers

That is 392.4 ps at the latest sink and 261.1 ps at the earliest (a bank
register on a plain leaf near the middle of the fabric band), a skew of
131.3 ps, as run ``r5`` read. Two unrepeated 200 um runs carry 121 ps of
wire delay, and the slow edge at the end of the loaded spine puts 47.5 ps
into the tap. A clock gate leaf is 20 ps slower than a plain leaf buffer.

The same tree timed on placement estimates, with the clock nets priced at
M6, reads 384.9 ps and 266.7 ps, so estimates within about 10 ps of the
extraction were used to judge the trials before routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest (ps)
     - earliest (ps)
     - skew (ps)
   * - baseline (run r8)
     - committed tree
     - 392.4 routed, 384.9 estimated
     - 261.1
     - 131.3
   * - 1, hub
     - a hub at half height on the central channel, 16 feeds (four rows of
       each band), every line repeated at most 100 um apart, and feeds
       padded by buffers to the latest feed's estimated arrival
     - 544.2 routed, 523.3 estimated
     - 457.4
     - 86.8
   * - 2, split spines
     - the committed tree with each spine cut in two, the far half driven
       by a buffer at the middle of its taps, and lines repeated at most
       130 um apart
     - 387.3 estimated
     - 242.5
     - 144.8
   * - 3, inverter lines
     - lines of INVx13 at most 80 um apart after a BUFx24 at the mux, an
       even count on each line, far spines reached by inverter pairs
     - 497.7 estimated
     - 319.8
     - 177.9
   * - 4, no mid level
     - the committed tree with leaf groups of at most 28 registers within
       40 um, taps that drive at most 20 leaves directly, and two spine
       buffers a side at each feed (near two thirds and far third of the
       taps); the best of four versions
     - 394.0 estimated
     - 255.8
     - 138.2

Trial 1 showed the cost of stages. A repeater stage of BUFx16f costs 22 to
31 ps at SS whatever it drives, so lines cut into 70 um pieces cost about
0.41 ps per um, no better than the committed 200 um pieces. The hub's
branch points add a starter stage each, and the far feed came to 329.7 ps
before padding against about 210 ps in the baseline. The padding loop,
which added a 14.4 ps buffer wherever a feed was more than 6 ps early,
overshot and raised the latest feed by one buffer each round (112 pads in
8 rounds). It balanced the feeds (86.8 ps of skew, most of it below the
feeds) but far above the target.

Trial 2 put the far spine buffers on the feed net, which grew to 287 um and
73 ps of wire, so the far taps gained nothing while the near ones came
earlier.

Trial 3 lost 114 ps on the first net, where the BUFx24 at the mux drives the
starts of all four lines along the south edge into the large inputs of the
INVx13 cells, and the inverter stages were no faster per micron than the
buffers at that spacing.

Trial 4 removed the mid level, which saved 25.9 ps on the latest path, but
gave most of it back: four spine buffers at the end of the unrepeated 209 um
line to the feed added 11.2 ps at every spine input, a tap driving 20 leaves
over 52 um was 12.2 ps slower than one driving 8 mids, the wider leaf groups
added 6.9 ps, and the far spine 4.7 ps. The near spines brought the earliest
sinks 11 ps earlier, so the skew grew. Its earlier versions, with more taps
on each spine (up to 16, and 219 um of loaded wire), read 410 to 459 ps.

Floor of the present structure
------------------------------

From these stage delays, a line of BUFx16f repeaters at the best spacing
(120 to 160 um) costs about 0.34 to 0.38 ps per um at SS on M6 and M7. The
northeast taps are about 560 um of wire from the mux, and below the tap level
the tree needs three fanout stages (tap, mid, leaf) of about 95 to 110 ps in
all for some 22,700 sinks. With the mux's 33 ps this puts the insertion of
any tree of this kind at about 330 to 360 ps, at or just under the limit,
with no room for the ECO or for the skew balance, which raises the early
sinks towards the latest. Reaching the target needs fewer fanout stages
under the taps (for example taps that drive the leaves directly, with leaf
groups cut larger so that the 52 clock gates need fewer than 1,871 copies)
as well as repeated lines near the best spacing. Trial 4 shows that removing
the mid level alone is not enough: the spine and feed nets must be
repeated at the same time, so that the taps that replace the mids see a
sharp edge.

What was not checked
--------------------

Trials 2, 3 and 4 were not routed, and no trial was timed at TT or FF or in the
compatibility mode. No trial went through the repair and the ECO, so their
effect on setup and hold is not known.

Routed wires of the upper tree (run r13)
----------------------------------------

``scripts/clock_wires.py`` reads run ``r13``'s final DEF and gives, for each
line, spine and tap net, its routed length by layer, the share written as
TAPER and the half perimeter of the box around its cells:

.. list-table::
   :header-rows: 1

   * - nets
     - box (um)
     - routed (um)
     - TAPER share
     - layers
   * - lines (5 nets)
     - 193.6 to 207.1
     - 196.2 to 214.1
     - 99.9 to 100%
     - M7, one line on M6
   * - spines, south halves (4 nets)
     - 165.7 to 190.0
     - 167.7 to 195.8
     - 99.8 to 99.9%
     - M7
   * - spines 1, 2 and 3, north halves
     - 99.7, 128.2, 122.1
     - 207.2, 177.2, 164.4
     - 99.7 to 99.8%
     - M7
   * - taps (56 nets)
     - 33.8 on average
     - 62.2 on average, up to 2.6 times the box
     - 0%
     - M4 to M7

Every line and spine carries the 2x width rule on M6 and M7, but the router
writes almost all of their wire as TAPER, at the layer's least width, since
the vias under a wide wire would have to be as wide as the metal. The
trial tree's estimate of 314.9 ps priced the lines at double width, and the
routed tree has none, which accounts for most of the 78 ps between that
estimate and the routed 392.5 ps (the estimate at single width read 379.5 ps).
The lines and the south spines run within 3% of their boxes. Three north
spines run 1.35 to 2.1 times their box, spine 1 north by 107 um, and the tap
nets 1.84 times their boxes on average, detoured through the crowded
channels on M5 and M6.

What follows for the tree: the lines and spines must be sized for single
width (shorter repeater spacing or larger drivers), or routed at a width the
vias can serve, and the north spine nets need their route or their taps
moved so that they stop detouring. Neither has been tried.

Trial 5: no mid level, with repeated lines and spine buffers
------------------------------------------------------------

Trial 4 left one combination untried: taps that drive the leaves directly
together with feed and spine nets repeated so that no long net carries taps.
Trial 5 (``flow/clock_tree_t5.tcl``) builds it on run ``r18``'s placement. Lines are repeated at most 130 um apart, and each band is
fed at half height, where two BUFx16f heads drive a 190 um spine net each.
That net carries about five BUFx24 spine buffers, each at the centre of a
run of at most 8 taps within 60 um. The 288 BUFx24 taps sit on the band
axes, each with at most 12 leaves within 70 um, and the clock gate copies are
ICGx5 (the same 2.2 fF clock input as ICGx4, a little more drive). Lockup
latches hang on the nearest tap, and each SRAM on a BUFx12f of its own on the
nearest tap, as in the committed tree.

The trees were built with ``make clock-tree CTS_TREE=flow/clock_tree_t5.tcl``
(``CTS_PLACED`` at run ``r18``'s placement, 4 threads) and read with ``make
clock-insertion CTS_RC=scripts/clock_estimate_rc.tcl`` and
``scripts/clock_path.tcl``, at SS with the late derate on placement
estimates, every clock net priced at M6 and least width. Two variants of
trial 5 were read the same way, from copies of its script that were not
kept: a fishbone, whose 213 taps hang directly on spines repeated every 50
um, and ICGx8DC gate copies on groups of 32 registers within 40 um, with at
most 8 leaves a tap.

.. list-table:: estimates, full mode (ps)
   :header-rows: 1

   * - tree
     - latest
     - earliest
     - skew
     - compat latest
     - tree cells
   * - committed
     - 393.2
     - 268.8
     - 124.4
     - 389.8
     - 2,945
   * - trial 5
     - 388.3
     - 273.6
     - 114.8
     - 384.9
     - 2,778
   * - fishbone
     - 452.2
     - 239.9
     - 212.3
     - 448.8
     - 2,686
   * - ICGx8DC leaves
     - 405.9
     - 273.9
     - 132.1
     - 402.5
     - 2,373

The committed tree's 393.2 ps equals the first round of run ``r16``'s tap
balance, and run ``r18``'s own tree stage reads 391.2 ps on estimates
against 386.9 ps routed. A trial copy of the flow ran trial 5 through the tap
balance and the repair after the tree: 388.4 ps latest and 73.9 ps of skew,
with 127 pad buffers (run ``r18``'s tree stage: 391.2 ps and 73.0 ps, with
32).

.. list-table:: latest sink, cell / wire delay (ps)
   :header-rows: 1

   * - stage
     - trial 5 (a relay read register, east band)
     - committed (a fabric-out register, central band)
   * - clock pin, mux
     - 12.7, 34.0 / 0.5
     - 12.7, 34.2 / 0.5
   * - lines
     - 23.5 / 25.9, 30.8 / 19.3, 28.6 / 21.8 (three of 130 um)
     - 23.8 / 24.8, 32.3 / 45.8 (two of 200 um)
   * - spine
     - head 29.5 / 42.6, spine buffer 42.7 / 3.2
     - 35.8 / 68.5 (198 um, 12 taps)
   * - tap
     - 29.9 / 7.2
     - 48.9 / 5.8
   * - mid
     - none
     - 23.1 / 1.2
   * - leaf
     - 34.1 / 2.1 (ICGx5)
     - 33.9 / 1.9 (ICGx4)
   * - sink
     - 388.3
     - 393.2

The repeated lines bought nothing: a BUFx16f stage costs 24 to 31 ps at SS,
so 130 um pieces cost 0.39 ps per um against 0.40 ps per um for 200 um
pieces. Nor does removing the mids remove a stage. A tap stays near 30 ps
only up to about 8 to 12 leaves, so 288 taps are needed, and hung directly on
the spines (the fishbone) they make every 50 um of spine cost 43 to 48 ps.
The spine buffers that serve them restore the fourth level, and from the
spine to the register trial 5 costs 119.2 ps against 117.3 ps. It gained 22
ps in the central band, whose committed spine carried 12 taps and gave them
a 208 ps slew, but the east band, 597 um of wire from the clock pins, was
already near its floor and now sets the insertion. Larger gate copies
(ICGx8DC) cut the leaf from 34 to 28 ps, but each tap then drove 50 ps.

Summed from these pieces, the east band costs 46.6 ps to the mux output,
about 0.39 ps per um over the 530 um to its last spine buffer, and about 112
ps in three fanout stages with sharp edges: about 364 ps on estimates, or
360 ps routed. By this sum, which was added up and not built, a tree of
these cells and layers fed from the southwest pins stays above 350 ps at the
northeast band. Trial 5 is not in the flow.

Trial 5 was not routed, and was read at SS only, with no timing of setup or
hold, since its estimate was far from the 340 ps that would have justified a
layout.

Outcome
-------

The floor above assumed lines and spines at the least width. The cause of
that width was found after trial 5: the kit's width table on M6 and M7 has
no 0.064 um entry, so the router could not draw the 2x rule. Run ``r19``
gives the committed tree a 0.16 um rule, the next legal width, and its
routed insertion is 317.1 ps with 59.6 ps of skew at SS (run record *Run
r19*). The trials above keep their figures, all at the least width.

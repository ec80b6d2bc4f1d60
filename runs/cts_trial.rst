Clock tree trial on the first placement
=======================================

The clk_core tree was built on the placed database of the first placement,
with 20,465 clk_core sinks (20,451 registers, 14,351 of them behind 40 clock
gates, and 14 SRAM clock pins), and measured at SS with the 5% late derate,
as the design review asks of the clock budget. The trial reads
314.9 ps of insertion in ``full`` and 311.7 ps in ``compat`` against the trial
mark of 330 ps, with 69.6 ps of skew against the limit of 80 ps. All figures
here are placement estimates, and those that involve an SRAM rest on its
typical view.

.. image:: cts_trial.png
   :width: 240

The picture (``make -f tools/cts.mk clock-image``, generated) shows the
macros, the tree cells and, as rulers, the line from the mux and the eight
spines, each to its farthest load.

Structure
---------

The tree follows the floorplan's four logic bands between the macro columns.
The mux's output stage drives one line of 2x-wide M6 and M7 wire east along
the south edge to the link band and north up its axis to half the core's
height, with one repeater on the way. The fabric, central and crossbar bands
branch off its first stretch where it passes below them and run north in the
same way. At half height in each band two buffers drive a spine up and down
the band's axis. The spines carry 45 taps, one or more in each of six rows of
a band, so that each tap serves about the same number of leaves, as
*Reference-based clock distribution architectures* (section II) does with its
taps. A tap drives up to 12 mid buffers, a mid drives up to 8 leaves, and a
leaf drives up to 24 registers within 30 um. Every clock gate is copied once
for each such group of its registers and takes the place of a leaf buffer,
so gated registers see the same number of stages as the others (1,586 copies
of the 40 gates, 356 leaf buffers, 343 mids). Each SRAM takes its clock from
a buffer of its own on the nearest tap of its band. The ring clock gets a
plain tree from the tree builder. The script is ``flow/clock_tree.tcl``.

Trials
------

Trial 0, the first trial tree, read 484.8 ps. Its trunk had a buffer every
100 um (34 to 38 ps each), its centre split drove four distant taps on one
net (113 ps for the split and the wire to a tap), its quadrant subtrees added
four buffer levels below each tap (125 ps), and the gate copies hung one
stage below the subtree leaves, so the gated registers came last::

   19.3   19.3 ^ clk_a (in)
   52.8   72.1 ^ u_clocks.u_core_mux.u_out/Y (AO222x2_ASAP7_75t_R)
   42.6  228.5 ^ clock_split/Y (BUFx24_ASAP7_75t_SL)
   71.0  299.5 ^ clock_tap_north_west/Y (BUFx16f_ASAP7_75t_SL)
   33.9  424.5 ^ clkbuf_leaf_17_clock_tap_north_west_clk/Y (BUFx12f_ASAP7_75t_SL)
   44.5  469.0 ^ u_fabric_out.gen_place[6].u_gate.u_cell_leaf_780/GCLK (ICGx8DC_ASAP7_75t_SL)
   15.8  484.8 ^ u_fabric_out.gen_place[6].data[281]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Attempt 1 built the designed tree: lines and spines on 2x-wide wire, taps on
the band axes, and mids, leaf buffers and gate copies at the leaves. It read
388.6 ps, and its paths showed three causes. The bands other than the link
band took their lines from a second root behind the link band's first line
buffer, one stage more, and their lines were cut into two stages. One
tap for each of eight rows had up to 25 mids, and such a tap took 47 ps. The
pin and the mux took 80.4 ps::

   19.3   19.3 ^ clk_a (in)
   59.1   80.4 ^ u_clocks.u_core_mux.u_out/Y (AO222x2_ASAP7_75t_R)
   27.3  107.8 ^ clock_line_3_0/Y (BUFx16f_ASAP7_75t_SL)
   23.2  135.4 ^ clock_root/Y (BUFx16f_ASAP7_75t_SL)
   21.9  158.5 ^ clock_line_1_0/Y (BUFx16f_ASAP7_75t_SL)
   26.8  196.3 ^ clock_line_1_1/Y (BUFx16f_ASAP7_75t_SL)
   32.3  241.1 ^ clock_spine_1_north/Y (BUFx24_ASAP7_75t_SL)
   47.2  308.3 ^ clock_tap_1_6/Y (BUFx24_ASAP7_75t_SL)
   29.3  350.1 ^ clock_mid_206/Y (BUFx12f_ASAP7_75t_SL)
   34.2  386.4 ^ u_fabric_out.gen_place[6].u_gate.u_cell_leaf_198/GCLK (ICGx4_ASAP7_75t_SL)

Attempt 2 branched the other bands off the link band's line where it passes
below them, each with a single line stage, hung the spine loads on taps of at
most 12 mids in six rows, and gave each SRAM a BUFx12f on its tap. It read
349.8 ps. Two other ways of loading the spines were tried on the way and
left: one driver for each tap at the feed point put 12 to 17 inputs on the
line's end and read 375 to 400 ps, and taps behind small buffers on the spine
came 30 ps later than taps on its end. The path still spent 79.8 ps in the
pin and the mux, against 50 ps in the plan's budget::

   19.3   19.3 ^ clk_a (in)
   58.5   79.8 ^ u_clocks.u_core_mux.u_out/Y (AO222x2_ASAP7_75t_R)
   26.5  106.7 ^ clock_line_3_0/Y (BUFx16f_ASAP7_75t_SL)

Attempt 3 swapped the AO222 output stage to its SLVT twin, 22 ps faster at SS
with the same pins, and gave the mux's own flops (select synchronizers,
reset flops and enable flop) a local BUFx4 on clk_a and on clk_b, so that
each clock pin drives only the output stage and that buffer (5.4 fF down to
3.2 fF, 19.3 ps down to 12.1 ps). It read 314.9 ps::

   12.1   12.1 ^ clk_a (in)
   33.5   46.3 ^ u_clocks.u_core_mux.u_out/Y (AO222x2_ASAP7_75t_SL)
   25.1   71.8 ^ clock_line_3_0/Y (BUFx16f_ASAP7_75t_SL)
   30.1  116.0 ^ clock_line_1_0/Y (BUFx16f_ASAP7_75t_SL)
   32.6  173.4 ^ clock_spine_1_north/Y (BUFx16f_ASAP7_75t_SL)
   41.7  247.5 ^ clock_tap_26/Y (BUFx24_ASAP7_75t_SL)
   23.3  277.8 ^ clock_mid_215/Y (BUFx12f_ASAP7_75t_SL)
   34.1  313.1 ^ u_fabric_out.gen_place[3].u_gate.u_cell_leaf_440/GCLK (ICGx4_ASAP7_75t_SL)
    1.8  314.9 ^ u_fabric_out.gen_place[3].data[503]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The cell and wire delays include the late derate. Measured against the
plan's nominal budget, the pin and mux take 46.3 ps (50), the lines to the
spine 94.5 ps (95), the spine to the tap 65.0 ps (55) and the tap, mid and
leaf 109.1 ps (110).

.. list-table:: SS, late derate, ``full``
   :header-rows: 1

   * - tree
     - insertion (ps)
     - falling edge (ps)
     - skew (ps)
   * - trial 0
     - 484.8
     - 523.2
     - 92.1
   * - attempt 1
     - 388.6
     - 424.9
     - 72.3
   * - attempt 2
     - 349.8
     - 386.4
     - 69.6
   * - attempt 3
     - 314.9
     - 342.6
     - 69.6

Insertion is the latest arrival of the rising edge, on which every clk_core
sink acts, from the clock pins with the mux included. Skew is the spread of
those arrivals over every sink, SRAM clock pins included, at one corner and
derate. The falling edge is given for reference. ASAP7's buffers are slower
falling at SS, and no clk_core sink acts on that edge. The figures of the
earlier trees come from the same measurement on the databases that their
scripts wrote.

Result
------

``make -f tools/cts.mk clock-tree clock-insertion`` builds the tree and runs
``scripts/clock_insertion.py``, one session for each corner and rate mode:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
     - falling edge (ps)
   * - full
     - SS
     - 314.9
     - 245.3
     - 69.6
     - 342.6
   * - full
     - TT
     - 254.1
     - 191.9
     - 62.2
     - 278.5
   * - full
     - FF
     - 223.1
     - 163.9
     - 59.2
     - 245.4
   * - compat
     - SS
     - 311.7
     - 242.0
     - 69.6
     - 341.3
   * - compat
     - TT
     - 251.8
     - 189.6
     - 62.2
     - 277.5
   * - compat
     - FF
     - 221.3
     - 162.1
     - 59.2
     - 244.7

The latest sink is a fabric-out FIFO register at the north end of the
central band, the earliest a fabric-out port register near the fabric band's
feed. The largest clock slew at a sink is 46 ps at SS. The tree adds 2,359
cells with 655 um2 of area, 1,586 of them gate copies, and SLVT cells go
from 8.2% to 10.8% of the standard cells. With
``CTS_INSERTION_LIMIT=330`` the run passes as well. The same database taken
through the flow's clock stage with ``flow/clock_tree.tcl`` as its
``PRE_CTS_TCL`` hook and ``CTS_ARGS = -keep_tree -apply_ndr none`` gave the
same figures.

The check was seen to fail. With ``CTS_INSERTION_LIMIT=300`` it prints
``FAIL full slow: insertion 314.9 ps over 300 ps`` and exits 1. On the
database of ``make -f tools/cts.mk clock-cut``, in which
``tests/cases/clock_tree_cut.tcl`` takes one leaf buffer off the tree, every
session prints ``23 register clock pins have no clock`` and the run exits 1.

Open points
-----------

* The SRAM clock pins arrive 17 to 27 ps (median 21.5 ps) ahead of the
  registers on their taps, short of the plan's 30 to 40 ps. An SRAM pin hung
  on the tap itself came 17 to 62 ps ahead but loaded the taps and raised
  the insertion to 334 ps.
* The estimator prices a non-default rule's width only for rules made in the
  session. The measurement script therefore makes each rule found on the
  database's nets again before it estimates. Priced at single width, the
  same tree reads 379.5 ps, so the figure depends on the lines and spines
  being routed 2x wide.
* Global routing of the present placement overflows by about 142,000 tracks
  before any tree is built. On that routing 6 of the 13 line and spine nets
  leave M6 and M7 for 7 to 66 um. The estimate from that routing reads
  381.6 ps, the same with the rules made again or not, which is about the
  single-width figure. Only extraction after detailed routing will show
  what the 2x-wide wires give.
* The falling edge reads 342.6 ps at SS, over the trial mark but within the
  350 ps limit.
* Not run: timing repair behind the tree, hold, routing and extraction, and
  an equivalence check of the netlist with the gate copies.

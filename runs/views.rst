Hand-off views of the baseline layout at 9b2fd4b
=================================================

``make views`` wrote the hand-off views from the final layout of the baseline
build of commit 9b2fd4b (RTL 3d64369), whose final report equals run ``r7``'s
(full SS setup -5.5 ps, FF hold +2.2 ps in every mode). The first line of the
abstract and of each timing model names this run as ``base-9b2fd4b`` with the
checksum of its final database (``6_final.odb`` sha256 0a458b8057ff9045).
The views were written in a copy of the build folder, one mode and corner a
session, one thread a session, four sessions at a time.

Commits 04b4f40 and bedc8ab came after the baseline and change the RTL and
the scan scripts, so ``make views`` on the copy would have synthesized and
placed the block again. Make was therefore given the final database, DEF,
netlist, parasitics and GDS as old files (``-o``), and the build folder in the
environment, so that the stages' stamps did not change. No flow stage ran.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size
   * - abstract
     - ``xch.lef``
     - 557,800 bytes
   * - timing models
     - ``xch_{full,compat,shift}_{SS,TT,FF}.lib``
     - 8,419,579 to 8,868,013 bytes each, 78,118,759 bytes together (about 2 MB each when compressed)

The nine models together come to 78 MB and each exceeds 5 MB, which is too
large to keep in the repository, so they stay build products.
``make views-commit`` copies the abstract and the models to ``views/`` and
stops on any file over 5 MB. Each model holds setup and hold tables of 8 by 8
points for about 1,650 inputs and clock-to-output tables for about 1,660
outputs, which is what makes it large.

Correlation check
-----------------

``make view-check`` times a few ports of each interface on the final layout
in a session of the place-and-route tool, one mode and corner a session, and holds the figures against the
models. It also holds the abstract's size and every pin's layers against the
final DEF, and each single-shape pin's edge and position.

The sampled ports are ``link0_rx_flit[5]``, ``link1_rx_side[9]``,
``link2_rx_valid``, ``link3_tx_credit`` and ``link1_rx_credit`` (link
receive), ``link0_tx_flit[5]``, ``link1_tx_flit[200]``, ``link2_tx_side[3]``
and ``link3_tx_valid`` (link transmit), five fabric-in and five fabric-out
ports, ``ring_in_data[0]``, ``ring_in_valid``, ``ring_out_data[31]`` and
``ring_out_valid``, and ``scan_in[0]``, ``scan_in[15]``, ``scan_en``,
``scan_out[0]`` and ``scan_out[15]``. Each port is timed from or to the ideal
edge of the clock port that its arcs name (``clk_a`` in full, ``clk_b`` in
compat, ``clk_scan`` in shift, and ``clk_ring`` for the ring ports outside
shift), without uncertainty.

The model is read as the tool writes it, which the first figures confirmed:

- Setup and hold constraints hold the block's 5% derates and start at the
  port with its slew, so the block's figure leaves out the driving cell's
  delay into the port and the table is read at the port's slew and a clock
  slew of 0.
- Clock-to-output arcs and clock tree paths are written without derates,
  since the level above derates them as cell delays. Late figures stand in
  the arc without ``sdf_cond`` and early ones in the arc with it. The table is
  read at the constraints' 4 fF plus the pin's own capacitance, which is the
  first point of the model's load index.
- The clock tree paths of the clock port cover every register behind it. The
  minimum at ``clk_a`` or ``clk_b`` (21.0 ps at full SS) is the mux's own
  synchronizer flops, and the maximum is clk_core's latest register.

A figure agrees when it is within 1 ps plus 0.5% of the block's.

Results
-------

1,008 figures compared, 2 misses (``make view-check`` on the views above).
Every pin of the abstract (3,331) agrees with the DEF: 2,192 on the east edge,
1,030 on the west edge and 107 on the south edge, on M4 (1,611), M5 (107) and
M6 (1,611), and the supply pins on M9. The size is 214.272 x 423.36 um, the
die's.

.. list-table:: largest difference between model and block (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup and hold
     - clock-to-output
     - clk_core latency, max rise (model and block)
   * - full
     - SS / TT / FF
     - 0.71 / 0.65 / 0.46
     - 0.65 / 0.76 / 0.36
     - 359.82 / 305.41 / 278.60
   * - compat
     - SS / TT / FF
     - 0.69 / 0.65 / 0.46
     - 0.80 / 0.44 / 0.36
     - 358.50 / 304.29 / 277.59
   * - shift
     - SS / TT / FF
     - 13.18 / 8.60 / 2.24
     - 0.92 / 0.49 / 0.48
     - 385.80 / 322.66 / 290.91

The clock tree paths equal the block's latencies to 0.01 ps at every mode and
corner. The two misses are both at ``ring_in_valid`` in shift, whose rising
setup reads higher in the model than on the block::

  MISS  shift SS ring ring_in_valid setup rise  model 751.96  block 738.78  difference +13.18
  MISS  shift TT ring ring_in_valid setup rise  model 476.25  block 467.65  difference +8.60

The block's worst of its 199 ends is ``u_ring.sched_data[119]``, captured by
clk_scan through the ring clock mux at 230.1 ps. The falling setup of the same
port reads 4.3 ps higher in the model at SS, within the tolerance. The same
registers agree to 0.2 ps in full and compat, where clk_ring captures them.
The cause is not found. The model asks more of the level above than the block
needs, so the error is on the safe side.

Not compared
------------

- Ports outside the sample, the combinational arcs from ``core_rst_n`` and
  ``ring_rst_n`` to the outputs, and the models' minimum period and pulse
  width.
- Tables away from the point read: clock slews above 0, other loads and
  other port slews.
- ``scan_en`` has no arc in any mode and no timed path on the block, as case
  analysis holds it in every mode.
- Pin capacitances, the abstract's obstructions and the supply pins' shapes.
- The GDS, netlist, parasitics and SDC views, which are copies of the final
  layout's files and of the constraints.

The bad-input test ``tests/check_views_bad.sh`` scales the late
clock-to-output table of ``link0_tx_flit[5]`` in the full SS model by 1.05 and
moves ``link0_rx_valid`` 1 um along its edge in the abstract. The check
reports both, and the unbroken views agree at those two places.

Run r10
-------

``VIEW_RUN=r10 make views`` wrote the views again from run ``r10``'s final
layout (``6_final.odb`` sha256 494fd7bfcc19f280), in the build folder of that
run. The abstract (557,791 bytes, without the writer's own comment line) is
kept as ``views/xch.lef`` and listed under ``[[rebuilt]]``; the nine models
(8.6 to 9.0 MB each) are not kept.

``make view-check`` compared 1,008 figures with no miss. The misses at
``ring_in_valid`` in shift are gone on this layout: its rising setup reads
1.04 ps higher in the model at SS, 0.85 ps at TT and 0.57 ps at FF, so their
cause on the baseline layout stays unknown. The clk_core latency that the
models give, without derates, is 352.46 ps at full SS, 351.12 ps at compat
SS and 377.72 ps in shift at SS, equal to the block's. The abstract's size
and all 3,331 pins agree with the DEF.

Run r13
-------

``make view-check`` wrote the views again from run ``r13``'s final layout
(``6_final.odb`` sha256 e7dc42c9f6e5843b), in the build folder of the whole
sign-off run, at commit b5e9800. The abstract equals the kept
``views/xch.lef`` byte for byte; the nine models (8.5 to 8.8 MB each) are not
kept.

It compared 1,008 figures with nine misses, in each of which the model is the
more pessimistic:

- ``ring_in_valid`` hold in shift, rise and fall, at SS (+5.69 and +5.96 ps),
  TT (+3.53 and +3.87 ps) and FF (+2.50 and +2.83 ps): the model asks for
  more hold than the block needs;
- ``scan_in[15]`` falling setup at TT in full and compat (+1.14 and +1.18
  ps) and at SS in shift (+1.18 ps), each just over the check's tolerance
  of 1 ps plus 0.5% of the figure.

Run ``r12``'s layout gave six misses, the same ``ring_in_valid`` holds. The
cause of the model's extra hold at ``ring_in_valid`` in shift was not found.
The clk_core latency that the models give, without derates, is 349.73 ps at
full SS, 348.36 ps at compat SS and 375.88 ps in shift at SS, equal to the
block's. The abstract's size and all 3,331 pins agree with the DEF.

Run r18
-------

``make views`` wrote the views from run ``r18``'s final layout
(``6_final.odb`` sha256 4c0786c76ebc3420) at commit 22e1823, one mode and
corner a session at one thread. The abstract equals the kept
``views/xch.lef`` byte for byte. The nine models (8.7 to 9.3 MB each) are now
kept compressed under ``views/`` (``xch_{full,compat,shift}_{SS,TT,FF}.lib.gz``,
18.5 MB together, written with ``gzip -n`` so that a rebuild gives the same
bytes), and listed under ``[[rebuilt]]``: sign-off compares them with the
rebuilt ones byte for byte. Their first line names the generator only, so
that a rebuilt model equals the kept one. Writing one model twice from the
same layout gave the same compressed file.

``make view-check`` compared 1,008 figures with six misses, the
``ring_in_valid`` holds in shift seen on runs ``r12`` and ``r13``, each with
the model the more pessimistic::

  MISS  shift SS ring ring_in_valid hold rise  model 118.73  block 113.05  difference +5.68
  MISS  shift SS ring ring_in_valid hold fall  model 102.85  block 96.87  difference +5.98
  MISS  shift FF ring ring_in_valid hold fall  model 70.38  block 67.57  difference +2.81

The ``scan_in[15]`` setups that missed on ``r13`` by up to 0.18 ps over the
tolerance agree here. The clk_core latency that the models give, without
derates, is 351.93 ps at full SS, 350.57 ps at compat SS and 377.78 ps in
shift at SS, equal to the block's. The abstract's size and all 3,331 pins
agree with the DEF.

Run r19
-------

``make views`` wrote the views from run ``r19``'s final layout
(``6_final.odb`` sha256 0952351a8b221f91) at commit 03d5fc9, and ``make
views-commit`` replaced the nine kept models (8.7 to 9.0 MB each, 18.5 MB
compressed together). The abstract equals the kept ``views/xch.lef`` byte
for byte.

``make view-check`` compared 1,008 figures with nine misses. Six are the
``ring_in_valid`` holds in shift seen since run ``r12``, with the model the
more pessimistic by 2.59 to 6.04 ps. Three are new, at the falling hold of
``ring_in_data[0]`` at TT in every mode, where the model is 1.30 ps the more
optimistic, 0.06 ps past the check's tolerance::

  MISS  full TT ring ring_in_data[0] hold fall  model -49.82  block -48.52  difference -1.30
  MISS  shift SS ring ring_in_valid hold fall  model 96.95  block 90.91  difference +6.04

The ring's port budget is 4.5 ns, so the 1.3 ps does not change the
integration of the ring, but a chip that times ``ring_in_data[0]`` from the
TT model is told 1.3 ps less hold than the block needs. The cause was not
looked for. The clk_core latency that the models give, without derates, is
287.30 ps at full SS, 285.92 ps at compat SS and 313.12 ps in shift at SS,
equal to the block's. The abstract's size and all 3,331 pins agree with the
DEF.

Run r20
-------

``make views`` on run ``r20`` (commit e520e03) wrote models whose
clock-to-output time at every valid, ready and credit output took the core
reset synchronizer's release: ``make view-check`` compared 1,008 figures
with 53 misses, 48 of them at those outputs with the model up to 842 ps
late (``link1_rx_credit`` at full SS: 1,290.02 ps against 447.60 ps). The
path is false in the mode constraints, since the port registers are clear
whenever the synchronizer's output falls, but the model writer keeps no
exception. The model sessions of ``flow/views.tcl`` now disable that
flop's clock arc (commit 4c6d2bd), and the check compares 1,008 figures
with five misses, all the setup of ``scan_in[0]`` falling, where the model
is 1.31 to 1.54 ps the more pessimistic::

  MISS  full SS scan scan_in[0] setup fall  model -47.94  block -49.48  difference +1.54

The ``ring_in_data[0]`` and ``ring_in_valid`` misses of run ``r19`` are gone.
The clk_core latency that the models give, without derates, is 295.63 ps at
full SS, equal to the block's. The abstract equals the kept
``views/xch.lef``, and all 3,331 pins agree with the DEF.

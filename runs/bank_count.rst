Tile bank count
===============

The specification allows six to eight tile banks and plans eight, to be
confirmed once trial synthesis gives the area. Run ``bank_count`` synthesized
the whole block at ``NUM_BANKS`` 6, 7 and 8 and keeps the count at 8.

How it was run
--------------

The RTL is that of commit 3d64369, the RTL freeze. The synthesis script, the
libraries and the flow constraints are those of commit 9b2fd4b, read from a
clean export of that commit. Each bank count was synthesized in a build folder
of its own by the command of the ``synth`` target, run directly, with the SS
libraries and four threads.
Its design settings were made from ``design.json`` with one added line that
sets the top parameter ``NUM_BANKS`` when the RTL is read. ``design.json`` and
the RTL were not changed. Each run took about 8 seconds and stopped after
synthesis.

At eight banks the netlist is identical, byte for byte, to that of a run
without the added line, and its figures are those of the RTL freeze.
Synthesis proved each of the three netlists against the RTL as read, by its
own check.

Seven banks elaborate like six and eight. No bank select assumes a power of
two: the bank fields of a schedule entry are three bits wide, and each bank
compares them with its own index. At six and seven banks the slot checker
treats an entry that names a missing bank as a bank conflict. That behavior
was read in the RTL and not simulated.

Results
-------

Timing is at SS against the flow constraints, at full rate (clk_core 888.9
ps) with scan_en free. The estimate adds synthesis's own allowance for
layout wires, the clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - 6 banks
     - 7 banks
     - 8 banks
   * - synthesized cells
     - 59,046
     - 61,912
     - 64,112
   * - flops
     - 21,499
     - 22,126
     - 22,753
   * - clock gates
     - 48
     - 50
     - 52
   * - SRAMs
     - 12
     - 13
     - 14
   * - cell area (um2)
     - 10,240.8
     - 10,660.0
     - 11,021.8
   * - SRAM area (um2)
     - 25,332.8
     - 28,084.7
     - 30,836.6
   * - worst slack (ps)
     - -40.1
     - -39.5
     - -106.9
   * - total negative slack (ps)
     - -772.8
     - -180.9
     - -7,065.9
   * - clock missed by, estimate with layout (ps)
     - 9
     - 12
     - 11

The summary of the 8-bank run reads::

   cells               64112
   flops               22753
   macros                 14
   cell_area_um2     11021.8
   macro_area_um2    30836.6
   wns_ps             -106.9

Every bank adds 627 flops, 2,200 to 2,900 cells, about 390 um2 of cells and
one SRAM of 2,751.9 um2 (library area). The worst path at eight banks is in
relay 2. The register
``issue_address[2]`` drives 35 loads without a buffer, because synthesis
leaves such buffers to layout, and then feeds the release-slot compare. The
relay logic does not depend on the bank count, and the worst relay paths at
six and seven banks are -40.1 and -39.5 ps, so the gap comes from how that
relay's logic was built and not from the bank count. Run ``r7`` met every
sign-off setup and hold check at eight banks (*Run r7: ECO margins from the
gap between the ECO's timing and sign-off's*).

Decision
--------

``NUM_BANKS`` stays at 8. The outline was frozen at the 8-bank synthesis (die
214.272 x 423.360 um, core 209.952 x 419.040 um), and it holds the fourteen
SRAMs as placed: eight tile banks, two schedule memories and four relay
buffers, at 48.21% utilization at the floorplan (*Babaxa-XCH design plan*,
section *RTL freeze*). Eight banks therefore fit, and the condition for fewer
banks is not met.

Only eight banks give eight bank accesses and four transmits in every cycle,
which carries 288 Gb/s per link in each direction at full rate. At six banks
local traffic falls to 1.5 flits each way per cycle. Six banks would save
5,066 cells, 781.0 um2 of cells and 5,503.8 um2 of SRAM, but the outline is
frozen and the saving would only leave area unused.

Not checked
-----------

The 6-bank and 7-bank netlists were not placed, simulated or proved by the
equivalence checker, and no floorplan exists for them. Hold and the
compatibility and shift modes were not timed in any of the three runs.

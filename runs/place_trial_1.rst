First synthesis and placement
=============================

The RTL at commit 3f66098 was synthesized at SS in LVT and RVT and placed on
the designed floorplan with scan flops swapped in and stitched. This run set
the outline and showed where the RTL and the clock plan fall short.

.. image:: place_trial_1.png
   :width: 240

Synthesis (``make synth``) gave 59,186 cells: 20,727 flops, 27,070 logic
cells, 11,203 inverters, 132 buffers, 40 clock gates and 14 macros, with
10,278 um2 of cells and 30,837 um2 of macros. Eight banks were kept: six would
save about 1,050 flops and their selection logic, about 4% of the cells, and
would drop the bank accesses per slot to 6, below the goal of 8. The netlist
was proved equal to the RTL.

The floorplan script sized the core at 48.00% utilization: 208.224 x 416.880
um, die 212.544 x 421.200 um. Scan swapped 20,710 flops and stitched 16 chains
of 1294 to 1295 flops with 3 lockup latches. Placement reached 52%
utilization.

Placed timing at SS, ideal clocks, placement parasitics (``place-timing``)::

  mode full
  worst slack max -331.6
  tns max -68784.3

  mode compat
  worst slack max -211.6
  tns max -9908.1

Shift mode had +319.2 ps. The worst paths and their causes:

* ``fab_out_tready``, with half the period as input delay, enabled all 513
  fabric-out output registers (-332 ps).
* The ten-place fabric-out FIFO read mux into the output register (-218 ps).
* The raw ``core_rst_n`` reached the fabric-in ready and count logic through
  about 20 gates, 120 ps over its bound.
* The issue decision fanned out to about 230 registers (-120 ps in synthesis).

The trial clock tree (``clock-trial``) read 485 ps rising and 523 ps falling
insertion with 142 ps of skew in both rate modes, against at most 330 ps for
the trial and 350 ps for the target. About 72 ps went to the pin and mux, 200
ps to the trunk and 130 to 235 ps to subtrees of 5 to 8 levels. The trial IR
analysis (``ir-trial``, bumps every 50 um per rail over 16 um pads on M9,
312.5 mW) read 0.80% on VDD and 1.04% on VSS, under the 2% trial limit::

  Worstcase IR drop: 7.25e-03 V
  Percentage drop  : 1.04 %

Not checked in this run: global routing (overflow), hold, and the sign-off
early check on the placed DEF.

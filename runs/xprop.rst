Four-state simulation
=====================

The block is simulated at RTL in four states from an unknown start. No
register has an initial value and the SRAM contents are unknown. With all four
clocks running, both resets are held low together for 50 ns and released
together. From 100 clk_a cycles after the release, every control output is
sampled at both edges of clk_a and of clk_ring and must be 0 or 1, and
clk_core must be 0 or 1 at every change. The testbench first stays idle for
2,000 clk_a cycles, with its data inputs unknown and its control inputs low.
CONFIG is then written, a core reset alone loads the initial credit, and a
12-entry schedule is loaded over the ring, started on ``frame_sync`` and run
for three frames with the links looped back, while the sampling continues.

.. list-table::
   :header-rows: 1

   * - treated as
     - outputs
   * - control
     - ``linkN_rx_credit``, ``linkN_tx_valid``, ``fab_in_tready``, ``fab_out_tvalid``, ``fab_out_tlast``, ``ring_out_valid``, ``scan_out[15:0]``
   * - data
     - ``linkN_tx_flit``, ``linkN_tx_side``, ``fab_out_tdata``, ``ring_out_data``

Data outputs may be unknown while their valid is low. ``linkN_tx_side`` and
``ring_out_data`` are also required to be known while their valid is high,
because the block forms them. ``linkN_tx_flit`` and ``fab_out_tdata`` are not
checked, because they carry SRAM data.

The run was made with ``make xprop`` (seed 1, one thread) and
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - control output samples
     - 134,719
   * - clk_core edges
     - 11,144
   * - unknown samples and edges
     - 0
   * - cycles after the idle window
     - 3,572
   * - frames run, beats out
     - 3, 6

Seeds 2 to 20 (``make xprop XPROP_SEED=N``) also passed. In
11 of the 20 seeds ``fab_out_tlast`` is unknown until the first edge of clk_a
or clk_b in the power-on reset, before the checks start.

The check was seen to fail on bad input. ``tests/xprop/skip_reset.sh`` holds
both resets high from the start, and ``fab_in_tready``, ``fab_out_tvalid`` and
``fab_out_tlast`` are reported unknown from the first idle sample at 138.1 ns,
with FAIL.

With clk_b held low through the power-on reset
(``make xprop XPROP_ARGS=+hold_clk_b``), clk_core is unknown
at every edge after the release and the run fails, although every control
output stays known. The clk_b enable flop of the clock mux has no reset and
takes its value at a falling edge of clk_b, so clk_core starts only if clk_b
toggles during the power-on reset.

Not covered: a rate change, test mode and scan shift, a ring reset alone,
unknown values on control inputs, and the synthesized netlist.

Rate switch simulation
======================

The block is simulated at RTL in four states, with the kit cells of the clock
mux as zero-delay models. A 26-entry schedule is loaded over the ring and
started on ``frame_sync``. In each frame, 16 fabric-in beats numbered in
sequence are written to the banks, sent on two links, looped back by the
testbench to the next link with 4 cycles from the transmit port register to
the receive port register (``rx_lag`` 8), written to the banks again and sent
out on the fabric. Each run is stopped at a frame named in advance and
drained, and the rate command is then written after a random number of ring
cycles and one stretched ring clock phase, so it reaches the block at a random
phase of clk_a and clk_b. The start offsets of all clocks are random. Twenty
switches alternate between the full and the compatibility rate, with two to
four frames of traffic before the first switch, between switches and after the
last. Every high and low phase of clk_core is measured, the clk_core period is
checked after each switch, and every beat at the fabric output must carry the
next sequence number.

The run was made with ``make rate-switch`` (seed 1, one
thread) and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - shortest high phase of clk_core
     - 444.45 ps
     - 444.4 ps
   * - shortest low phase of clk_core
     - 444.45 ps
     - 444.4 ps
   * - switches
     - 20
     - 20
   * - frames, beats out, flits sent
     - 62, 992, 1,984
     - every beat once and in order
   * - clk_core stopped at a switch
     - 1.83 ns to 3.33 ns
     -

Seeds 2 to 40 (``make rate-switch RATE_SWITCH_SEED=N``) also
passed, 780 switches with the same shortest phases.

The checker was seen to fail on bad input. ``tests/rate_switch/bad_phase.sh``
adds a 100 ps pulse to the checker's copy of clk_core at the first switch; the
run reports a high phase of 100.00 ps and a low phase of 122.22 ps and ends
with FAIL. ``make rate-switch RATE_SWITCH_ARGS=+bad_sequence``
leaves sequence number 100 out at the source, and the run reports fabric-out
beat 100 carrying sequence number 101 and ends with FAIL.

Not covered: cell and wire delays of the mux and the clock tree (the phases
are those of zero-delay cells), clock jitter, relay forwarding, fabric stalls,
a core reset alone at the compatibility rate with traffic running, a stop
written while the frame runs, and a rate command refused during a switch.
Beats left in the fabric-in FIFO at the end (6) are not delivered, as
specified.

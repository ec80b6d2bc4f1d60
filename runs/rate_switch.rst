Rate switch simulation
======================

The block is simulated at RTL in four states, with the kit cells of the clock
mux and the reset synchronizers as zero-delay models. A 26-entry schedule is
loaded over the ring and started on ``frame_sync``. In each frame, 16 fabric-in
beats numbered in sequence are written to the banks, sent on two links, looped
back by the testbench to the next link with 4 cycles from the transmit port
register to the receive port register (``rx_lag`` 8), written to the banks
again and sent out on the fabric. Each run is stopped at a frame named in
advance and drained, and the rate command is then written after a random
number of ring cycles and one ring low phase stretched by 0.1 ps to 10 ns, so
it reaches the block at a random phase of clk_a and clk_b. The start offsets of
all four clocks are random. Twenty switches alternate between the full and the
compatibility rate, with two to four frames of traffic before the first
switch, between switches and after the last.

The testbench measures every high and low phase of clk_core at the output of
the mux, checks the clk_core period over eight cycles after each switch and
the rate shown in STATUS0, and requires every beat at the fabric output to
carry the next sequence number and tlast at the end of each frame. At the end
it requires two transmitted flits for every beat out, so a flit lost or sent
twice on a link fails the run, as does a frame that stops with an error code.

Runs
----

The runs were made twice, at commit 9b2fd4b (the RTL of the freeze, commit
3d64369) and at commit d102a48 (RTL commit 04b4f40, whose reset
synchronizers take a scan path). The kit cell models, testbench and check are
the same in both. Each seed ran on one thread in a folder of its own::

  make rate-switch RATE_SWITCH_SEED=N RATE_SWITCH_DIR=BUILD/seed_N

At 3d64369 seeds 1 to 100 ran one after another and seeds 101 to 1000 four
at a time, and at 04b4f40 all 1,000 seeds ran four at a time. A third set
ran at commit b5e9800 (RTL commit bed29ce, whose fabric-out read pointers
step a cycle after the take), all 1,000 seeds three at a time, with the same
testbench and check. A fourth set ran at commit e520e03 (RTL commit 6b9610e,
with the mended ring crossings and port enables), all 1,000 seeds four at a
time: every seed passed its 20 switches, with no unknown phase, and the
shortest high and low phases were 444.45 ps. A seed takes
under a second. Every seed passed on all three, and every figure below is the
same on the three RTL commits, except the time that clk_core is held low at a
switch, which was not read from the third set's logs. The seed-1 log ends::

  rate switch: shortest high phase 444.45 ps at 4196377.35 ps, shortest low phase 444.45 ps at 4198599.60 ps, limit 444.4 ps
  rate switch: 27397 high and 27397 low phases, 0 unknown
  rate switch: 20 of 20 switches, 62 frames, 998 beats in, 992 beats out, 1984 flits
  PASS rate switch

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seeds 1 to 100
     - seeds 1 to 1000
     - limit
   * - seeds passed
     - 1
     - 100
     - 1,000
     - every seed
   * - switches
     - 20
     - 2,000
     - 20,000
     - 20 a seed
   * - shortest high phase of clk_core
     - 444.45 ps
     - 444.45 ps
     - 444.45 ps
     - 444.4 ps
   * - shortest low phase of clk_core
     - 444.45 ps
     - 444.45 ps
     - 444.45 ps
     - 444.4 ps
   * - high phases measured, unknown values
     - 27,397, 0
     - 2,714,210, 0
     - 27,140,521, 0
     - none unknown
   * - frames
     - 62
     - 6,265
     - 63,158
     -
   * - beats out, each in sequence
     - 992
     - 100,240
     - 1,010,528
     - every beat once and in order
   * - flits sent and looped back
     - 1,984
     - 200,480
     - 2,021,056
     - two for each beat out
   * - clk_core held low at a switch
     - 1.83 ns to 3.33 ns
     - 1.78 ns to 3.43 ns
     - 1.78 ns to 3.43 ns
     -

The shortest phase in every seed is half the clk_a period, seen in steady
running at the full rate, so no switch made a phase shorter than the source
clock's own. At a switch clk_core stays low for 1.8 ns to 3.4 ns while the
enables cross their synchronizers. Over seeds 1 to 100 the rate command was
written at phases of clk_a and clk_b spread over the whole period, between 181
and 231 switches in each tenth of it. Six fabric-in beats are left in the
fabric-in FIFO at the end of every seed and are not delivered, as specified
(they stay for the next frame).

Bad inputs
----------

Both bad inputs were run on both RTL commits, with the same reports.
``tests/rate_switch/bad_phase.sh`` adds a 100 ps pulse to the testbench's
copy of clk_core at the first switch. The check failed as it should::

  error at 6153068.48 ps: clk_core low phase of 222.23 ps
  error at 6153168.48 ps: clk_core high phase of 100.00 ps
  error at 6153290.70 ps: clk_core low phase of 122.22 ps
  FAIL rate switch: 3 errors, 20 of 20 switches
  error: a clk_core phase is shorter than the limit
  1 passed, 0 failed

On a fresh checkout the script fails before the simulation starts, because it
writes its log into ``build/rate_switch`` before that folder exists. It ran
once the folder was made, and the script stays as it is until it makes the
folder itself.

``make rate-switch RATE_SWITCH_ARGS=+bad_sequence`` leaves sequence number 100
out at the source. The run reported fabric-out beat 100 carrying sequence
number 101 and the beats after it, 892 errors in all, and ended with FAIL.

Not covered
-----------

- Cell and wire delays. The mux, its synchronizers and enable flops are
  zero-delay models, so the skew between a clock and its enable at the
  output gate, and the mux's own delay, are not in the phases above. No
  netlist, placed or routed, was simulated.
- The routed clock tree. Phases are measured at the mux output, not at the
  sinks, so the tree's duty-cycle distortion is not included. The limit is
  met by 0.05 ps in steady running, so any distortion of the duty cycle in the
  source or the tree would break it whatever the switch does.
- Metastability. A flop that samples a changing input resolves at once to
  the value given by the order of events, never late and never to a middle
  level, so the settling time of the synchronizers and a failure to settle
  are not exercised. The random phases vary only which cycle a request is
  taken in.
- Clock jitter and frequency offset. Both source clocks are ideal, exactly
  888.9 ps and 1142.8 ps.
- A rate command refused while traffic runs, before the drain or during a
  switch, a stop written while the frame runs, relay forwarding, fabric
  stalls, a core reset alone at the compatibility rate with traffic, a power-on
  reset at the compatibility rate, and test mode.

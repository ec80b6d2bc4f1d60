Scan shift simulation
=====================

The block's scan flops are stitched into 16 chains that shift on clk_scan in
test mode. The simulation loads the placed netlist with the kit cell models,
their path delays and timing checks off, and the SRAM models. It holds
``test_mode`` and ``scan_en`` high and both resets released, keeps clk_a,
clk_b and clk_ring low, and clocks clk_scan at 10 ns. A random word (seed 1) is driven on ``scan_in[15:0]`` before each edge
and ``scan_out[15:0]`` is sampled, and every chain must give its input back
after as many edges as it has flops, inverted where the chain has an odd
number of inverting stages. Before the simulation the chain structure is
checked against the chain file, and every register except the clock mux's own
must sit in exactly one chain.

The run was made with ``make scan-shift`` on the placed netlist of the first
placement build, whose RTL is that of commit a13680b (the netlist holds the
bank select registers that commit added). The RTL has changed since in the
slot checker only. The run ended with FAIL.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - chains
     - 16 (15 of 1,421 flops, 1 of 1,422)
   * - lockup latches
     - 5 (chains 3, 8, 9, 10 and 11)
   * - registers by clock root
     - core 22,477, ring 266, clk_a 5, clk_b 5
   * - chains with inverted output
     - 15 (chain 15 is not inverted)
   * - clk_scan cycles simulated
     - 2,944 (29.4 us)
   * - bits compared per chain, misses
     - 1,523 to 1,524, none
   * - registers outside the chains
     - 6
   * - run time, 2 threads
     - 4.8 s (simulation 2 s)

The run time is that of a repeat of the same run with
``SCAN_THREADS=2``, which gave the same result, because the first run did not
log its time. The ten clk_a and clk_b registers are the clock mux's own and
are meant to stay outside the chains.

Result
------

Every chain gave back its pattern with no miss, but the structure check failed
on six registers::

  MISS u_clocks.u_core_sync.u_stage_0 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_core_mux.u_out) is in 0 chains
  MISS u_clocks.u_core_sync.u_stage_1 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_core_mux.u_out) is in 0 chains
  MISS u_clocks.u_por_sync.u_stage_0 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_core_mux.u_out) is in 0 chains
  MISS u_clocks.u_por_sync.u_stage_1 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_core_mux.u_out) is in 0 chains
  MISS u_clocks.u_ring_sync.u_stage_0 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_ring_mux) is in 0 chains
  MISS u_clocks.u_ring_sync.u_stage_1 (DFFASRHQNx1_ASAP7_75t_R, clock u_clocks.u_ring_mux) is in 0 chains
  FAIL scan_shift: 6 misses

These are the two stages of the core, power-on and ring reset synchronizers.
They are DFFASRHQNx1 cells, with asynchronous set and reset, and the kit has
no scan flop with both, so the scan swap left them as they are. In ``shift``
mode ``test_mode`` bypasses the synchronizers, so they do not disturb the
shift, but they can be neither loaded nor observed through the chains. The
specification's *Scan* section asks for every flop except the clock mux's own
in a chain, so the item stays open until the synchronizers are built from
cells that can be scanned or the specification names them as an exception.

Bad inputs
----------

``make scan-shift-bad`` breaks two copies of the same netlist, and the check
failed on both as expected.

.. list-table::
   :header-rows: 1

   * - case
     - break
     - reported
   * - bypass
     - the SI pin of the flop at position 102 of chain 5 is fed from position
       100, so one flop is skipped
     - the wrong SI driver, 758 misses on chain 5 from sample 1,424, the
       pattern back after 1,420 cycles instead of 1,421, FAIL with 10 misses
   * - truncated
     - the netlist cut off after 5,000,000 bytes
     - no module xch found, the simulation inputs not made, FAIL

Not run
-------

The routed netlist was not simulated, and no netlist of the present RTL was.
The netlist carries no cell or wire delays, so hold on the shift paths and the lockup latches'
timing are not checked here. Capture with ``scan_en`` low was not run, and
seed 1 is the only seed.

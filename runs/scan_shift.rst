Scan shift simulation
=====================

The block's scan flops are stitched into 16 chains that shift on clk_scan in
test mode. The simulation loads the placed netlist with the kit cell models,
their path delays and timing checks off, and the SRAM models. It holds
``test_mode`` and ``scan_en`` high and both resets released, keeps clk_a,
clk_b and clk_ring low, and clocks clk_scan at 10 ns. A random word (seed 1)
is driven on ``scan_in[15:0]`` before each edge and ``scan_out[15:0]`` is
sampled, and every chain must give its input back after as many edges as it
has flops, inverted where the chain has an odd number of inverting stages.
Before the simulation the chain structure is checked against the chain file,
and every register except the clock mux's own must sit in exactly one chain.

Reset synchronizers
-------------------

The core, power-on and ring reset synchronizers are built from DFFASRHQNx1
cells, which have asynchronous set and reset, and the kit has no scan flop
with either. An earlier run of this check, on the placed netlist of RTL
commit a13680b, found every chain shifting but these six flops outside the
chains, and failed on them.

From RTL commit 04b4f40 each synchronizer forms its own scan cell. An AND2 of
``scan_en`` and a scan input drives the first stage's D, which is the former
constant 0 while ``scan_en`` is low. The scan input is tied low in the RTL
and joined to the chain when the chains are stitched. The second stage takes
D from the first, so the two stages shift as a pair, and both invert. An OR2
of the raw reset and ``test_mode`` drives the set and reset pins, so they are
held off in test mode, where the synchronizer's output already bypasses both
stages.

The stitch puts each pair at the head of the nearest chain that starts in
the pair's clock domain, right after ``scan_in``, so a first stage never ends
a chain and the pairs add no lockup latch. The check accepts a flop with
asynchronous set or reset only as such a pair: a first stage whose D comes
from an AND2 of ``scan_en`` and the chain's previous stage, and a second
stage directly behind it whose D is the first stage's output, both with set
and reset held off by ``test_mode``.

A first build of this change stitched chain 8 with a lockup latch directly
behind ``u_ring.u_status_request_sync.first``, the first stage of a ring
synchronizer, and the sign-off crossings check failed on it, since the first
stage then fed the latch as well as its second stage. The stitch kept only the
end of each chain off such a flop. It now hands the end of every clock
domain's run within a chain, which feeds a lockup latch or the scan output, to
a flop that receives no crossing, or else to one that is not a synchronizer's
first stage.

Run
---

The run was made with ``make scan-shift`` on the placed netlist of RTL commit
04b4f40, from a synthesis and placement build of that commit with the stitch
as committed with this record (build folder ``build_scan``). It ended with
PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a13680b)
     - after (04b4f40)
   * - chains
     - 16 (15 of 1,421 flops, 1 of 1,422)
     - 16 (9 of 1,421 flops, 7 of 1,422)
   * - synchronizer pairs at a chain's head
     - none
     - chain 2 (power-on), chain 3 (ring), chain 4 (core)
   * - lockup latches
     - 5 (chains 3, 8, 9, 10 and 11)
     - 7 (chains 3, 8, 9, 10, 11, 13 and 14)
   * - registers by clock root
     - core 22,477, ring 266, clk_a 5, clk_b 5
     - core 22,477, ring 266, clk_a 5, clk_b 5
   * - chains with inverted output
     - 15
     - 9 (the chains of 1,421 flops)
   * - clk_scan cycles simulated
     - 2,944 (29.4 us)
     - 2,944 (29.4 us)
   * - bits compared per chain, misses
     - 1,523 to 1,524, none
     - 1,523 to 1,524, none
   * - registers outside the chains
     - 6
     - 0
   * - run time
     - 4.8 s with 2 threads (simulation 2 s)
     - 6.0 s with 4 threads (simulation 3 s)

The ten clk_a and clk_b registers are the clock mux's own and are meant to
stay outside the chains. The two further lockup latches are not the pairs'.
The stitch log of a placement of the RTL before commit 04b4f40 (22,737 flops
in the chains) also shows seven, as the placement has moved since the earlier
run. The result lines::

  registers by clock root: clk_a 5, clk_b 5, u_clocks.u_core_mux.u_out 22477, u_clocks.u_ring_mux 266
  chains: 16, 1421 to 1422 flops, 7 lockup latches, 0 registers outside the chains
  PASS scan_shift: 16 chains of 1421 to 1422 flops, 2944 shift cycles

The same build's synthesized netlist and placed netlist, the latter with
``scan_en`` held at 0, were proved equal to the RTL by the equivalence
checker, and the RTL passed the testbench and the four-state simulation. The
sign-off crossings check, run alone on the placed netlist, passed all 10
items, the reset entry among them. It did not search the shift mode.

Bad inputs
----------

``make scan-shift-bad`` breaks four copies of the same netlist, and the check
failed on each as expected.

.. list-table::
   :header-rows: 1

   * - case
     - break
     - reported
   * - bypass
     - the SI pin of the flop at position 102 of chain 5 is fed from position
       100, so one flop is skipped
     - the wrong SI driver, the pattern back after 1,420 cycles instead of
       1,421, FAIL with 4 misses
   * - gate_enable
     - the enable input of the power-on synchronizer's scan gate (chain 2,
       position 0) is taken from ``test_mode``
     - the enable input not from ``scan_en``, FAIL with 1 miss
   * - set_free
     - the set pin of the same first stage is taken straight from
       ``core_rst_n``
     - the set not held off in test mode, FAIL with 1 miss
   * - truncated
     - the netlist cut off after 5,000,000 bytes
     - no endmodule for module xch, the simulation inputs not made, FAIL

In the gate_enable and set_free cases the simulation itself passes, since it
holds ``test_mode`` high, so only the structure check catches them.

Not run
-------

The routed netlist of the present RTL was not simulated. The netlist carries
no cell or wire delays, so hold on the shift paths and the lockup latches'
timing are not checked here. Capture with ``scan_en`` low was not run, and
seed 1 is the only seed. The rules that a lockup latch does not part a pair
and that no chain ends on a first stage have no bad case of their own, and
the check does not look for a lockup latch behind a synchronizer's first
stage inside a chain, which the crossings check found. The
floorplan check (``make check-floorplan``) failed on the same build, because
it counts only SDF cells as scan flops and follows each chain into SI pins,
which the synchronizer stages lack.

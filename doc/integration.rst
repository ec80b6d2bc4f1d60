Babaxa-XCH integration notes
============================

Babaxa-XCH (level ``xch``) is placed with its east edge against the link layer
and its west edge against the fabric, with the clock and ring pins at the
southwest corner next to the PLLs. Its core is planned at 210 x 420 um, long
side north to south, and is set from the first synthesis. Port behaviour is
specified in *Babaxa-XCH interface*.

Pins
----

==================  =====  =========================================================
side                pins   order
==================  =====  =========================================================
east                2,192  links 0 to 3 from north to south, each in its own quarter
                           of the edge with its receive and transmit pins interleaved
west                1,030  fabric in and fabric out
south               101    ring nearest the corner, ``frame_sync`` and the test pins
                           beside it
southwest corner    6      ``clk_a``, ``clk_b``, ``clk_ring``, ``clk_scan``,
                           ``core_rst_n``, ``ring_rst_n``
==================  =====  =========================================================

Signal pins are on M4 and M6 and are placed by script, and their exact
positions are given in the LEF. Every data port is registered within a few
microns of its pin. The supply pins are on M9.

Clocks
------

==============  =============================  =========  =============================
pin             driven by                      period     use
==============  =============================  =========  =============================
``clk_a``       PLL A                          888.9 ps   clk_core in ``full``
``clk_b``       PLL B, asynchronous to clk_a   1142.8 ps  clk_core in ``compat``
``clk_ring``    ring clock                     10 ns      ring node and registers
``clk_scan``    tester                         10 ns      every flop in ``shift``
==============  =============================  =========  =============================

clk_core is made inside the block by a glitch-free mux and is not brought out.
Its insertion from the corner pins to every sink is at most 350 ps, and the
link layer matches that figure on its side. Every clk_core port is timed
against the mean arrival of clk_core at the port registers. The link layer and
the fabric must therefore run at the block's rate from the same PLL, with
their own insertion matched, and must meet 40% (links) and 50% (fabric) of the
period as the block does. ``frame_sync`` is synchronous to clk_core.

Both PLLs must run while the resets are held low at power-on. The mux's enable
flops clear on the falling edges of their own clocks, so a clk_b that is
stopped through power-on leaves clk_core unknown in simulation and can hold the
mux on the dead clock in silicon (seen in the four-state run with clk_b held
low).

Slots and frames
----------------

Each entry of the schedule has one access edge. A flit that the entry receives
must be presented in the cycle that ends two edges before it, and the entry's
transmits leave two edges after it. These offsets and the relay delay of
6 cycles plus padding are given in *Babaxa-XCH interface*, section Slot timing,
and the schedule compiler uses them.

Every received flit is checked against the entry that this engine issued
``rx_lag`` entries earlier (CONFIG, 0 to 15). ``rx_lag`` is the link latency
plus 4, with the latency counted in clk_core cycles from the edge that loads
the sender's transmit port register to the edge that loads this block's
receive port register.

Aligning the engines is the system's task. Every engine of a system runs
schedules of the same frame length. The system sends a start command to every
engine, waits until every engine's status shows it armed, and then gives one
``frame_sync`` pulse that reaches all chips in the same clk_core cycle. Each
engine begins the frame named by its command at that pulse, and a pulse has no
effect on an engine that is not armed. A misaligned engine is seen as a
receive mismatch (code 13) at its neighbours.

Credits
-------

The credit loop of each link is reset as one unit.

* The initial transmit credit is held in CONFIG, which keeps its value across a
  core reset and is written only while the core is in reset or stopped.
* The link layer's credit state is reset by ``core_rst_n``, together with the
  block's credit counters.
* Neither side sends a flit or a credit in the first 16 clk_core cycles after
  ``core_rst_n`` rises.
* The link layer never returns more credits than it was given, and presents a
  flit only in a cycle where the schedule has a receive on that link.

Fabric streams
--------------

The block takes fabric-in beats only while its sequencer is armed or running,
and fills its FIFO before the frame starts. During a frame the fabric supplies
one beat per slot that reads one. It may withhold a beat in up to four cycles,
and each slot without a fabric-in beat earns one cycle back. On fabric-out the
fabric may hold ``fab_out_tready`` low for up to four cycles. A longer stall
on either side stops the frame before any beat is lost. The exact budget is
given in *Babaxa-XCH interface*, section Fabric ports.

The fabric endpoints are reset with ``core_rst_n``. After a core reset both
streams restart at the first beat of a frame, and every fabric-in beat must
carry the tlast that its entry expects.

Rate change
-----------

The rate is changed only with every port idle, in these steps:

#. Send every engine a stop naming one frame, and wait until each shows the
   sequencer stopped with that frame counter.
#. Let the fabric take every fabric-out beat and the link layer return every
   credit.
#. Send the rate command naming the same frame and the new rate. Check that it
   was not refused, and wait until the status shows the new rate and no switch
   in progress.
#. Move the link layer and the fabric to the new rate.
#. Start every engine on a common ``frame_sync`` pulse, as above.

Power and IR
------------

IR drop is analysed with the supply at the chip's bump sites over the block,
50 um apart for each rail, each spread over a 16 um pad on M9. The whole
2.5% limit is used by this flat block. The level above must add its own drop
from the bumps to the block's M9 pins on top of it.

Hand-off views
--------------

These views are planned and are built by the Makefile from the final layout.

===========  =======================================================
view         contents
===========  =======================================================
GDS          full layout, standard cells and macros merged
LEF          abstract with pins, supply pins on M9, and obstructions
Liberty      timing model for each mode and corner
netlist      Verilog netlist with scan chains
SPEF         parasitics for each corner
SDC          constraints for each mode (``full``, ``compat``, ``shift``)
===========  =======================================================

The record of the rate-switch simulation is handed over with the views.

Babaxa-XCH integration notes
============================

Babaxa-XCH is delivered as the flat hard block ``xch``, with a die of
214.272 x 423.360 um and its long side running north to south. It is placed
with its east edge facing the link layer and its west edge facing the fabric,
and its clock, reset, ring and test pins lie at the west end of the south
edge. The behaviour of every port is specified in
*Babaxa-XCH interface*. These notes give what the chip must supply, where the
pins are, how the block is timed, and the sequences that the system software
and the neighbouring blocks must follow.

The present layout is run ``r20``, with the RTL of commit 6b9610e. It meets
every target on the flow's extraction. The sign-off command prices the wires
of the clk_core lines' wide rule at the least width, and in its reading the
port skew and the hold of some ring-to-core paths in shift miss, so the
layout is not signed off. Release 1.0 is run ``r18``'s layout, which
passed the sign-off command but missed the insertion limit. Figures below
name the run that produced them.

Exchange with the chip
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - the chip provides
     - requirement
   * - ``clk_a``, ``clk_b``
     - the full-rate (888.9 ps) and compatibility-rate (1142.8 ps) clocks, asynchronous to each other, both running whenever a reset is asserted
   * - ``clk_ring``
     - the 10 ns ring clock, shared with the ring controller and the other ring nodes
   * - ``clk_scan``
     - the 10 ns tester clock, used only in test mode
   * - link layer
     - four links clocked from the same PLL as clk_core at the block's rate, with its port registers clocked at the block's mean port-register arrival, meeting 40% of the period at the pins
   * - fabric endpoints
     - one AXI4-Stream source and one sink on the same clock, meeting 50% of the period at the pins, and stalling within the budget below
   * - ``frame_sync``
     - a one-cycle pulse on clk_core, reaching every engine of the system in the same cycle
   * - ring controller
     - the ring words, including CONFIG, schedule loads and commands, sent one command at a time
   * - resets
     - ``core_rst_n`` shared with the link layer and the fabric endpoints, and ``ring_rst_n``, sequenced as below
   * - supply
     - VDD and VSS from the bumps over the block, on the block's M9 pins

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - the block provides
     - function
   * - four links
     - one 256-bit flit with a 16-bit sideband in each direction per link and cycle, with credit return
   * - fabric port pair
     - 512-bit AXI4-Stream in and out
   * - ring node
     - forwarding of other nodes' words with one cycle of latency, and the block's own registers
   * - test access
     - 16 scan chains on clk_scan
   * - timing and layout views
     - written from the final layout (section Hand-off views)

Pin map
-------

Signal pins lie on the die edge, and the router uses M1 to M7 for signals
inside the block. The pin script places them from the outline, so their
positions follow from the core (2.16 to 212.112 um west to east, 2.16 to
421.200 um south to north). Exact positions are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - edge
     - pins
     - layers
     - contents
   * - east
     - 2,192
     - M4, M6
     - links 0 to 3, 548 pins each
   * - west
     - 1,030
     - M4, M6
     - fabric in and fabric out
   * - south, west end
     - 107
     - M5
     - 6 clock and reset pins, then 101 ring, frame and test pins
   * - top
     - 2
     - M9
     - VDD and VSS

East and west pins alternate between M4 and M6, about one pin every 0.19 um
on the east edge and every 0.41 um on the west edge.

East edge
~~~~~~~~~

The links follow the link layer's order, link 0 at the north end. Each link
holds one quarter of the core height.

======  ==================
link    span (um, south to north)
======  ==================
0       316.44 to 421.20
1       211.68 to 316.44
2       106.92 to 211.68
3       2.16 to 106.92
======  ==================

Within its quarter each link runs from its control pins at the south end to
bit 255 of the flits at the north end. Every receive pin sits beside the
transmit pin of the same bit. The ``linkN_tx_*`` pins are on M4 and the
``linkN_rx_*`` pins on M6.

==============  ==========================================================
position        pins, south to north
==============  ==========================================================
south end       ``tx_credit``, ``rx_credit``, ``tx_valid``, ``rx_valid``
then            ``tx_side[0]``, ``rx_side[0]`` up to ``tx_side[15]``, ``rx_side[15]``
then            ``tx_flit[0]``, ``rx_flit[0]`` up to ``tx_flit[255]``, ``rx_flit[255]``
==============  ==========================================================

West edge
~~~~~~~~~

The fabric pins cover the whole core height. ``fab_out_*`` pins are on M4 and
``fab_in_*`` pins on M6, and each bit of the two streams sits side by side.

==============  ==========================================================
position        pins, south to north
==============  ==========================================================
south end       ``fab_out_tready``, ``fab_in_tready``, ``fab_out_tlast``, ``fab_in_tlast``, ``fab_out_tvalid``, ``fab_in_tvalid``
then            ``fab_out_tdata[0]``, ``fab_in_tdata[0]`` up to ``fab_out_tdata[511]``, ``fab_in_tdata[511]``
==============  ==========================================================

South edge
~~~~~~~~~~

Every south pin is on M5, west end first. The clock and reset pins take a
2 um pitch to leave room for wide clock wires, and the others 0.5 um.

=====================  ==================================================================
x (um)                 pins, west to east
=====================  ==================================================================
about 5 to 15          ``clk_a``, ``clk_b``, ``clk_scan``, ``clk_ring``, ``core_rst_n``, ``ring_rst_n``
about 16.4 to 48       ``ring_in_data[0]``, ``ring_out_data[0]`` up to ``ring_in_data[31]``, ``ring_out_data[31]``
about 48.4 to 50.4     ``ring_in_valid``, ``ring_out_valid``, ``frame_sync``, ``test_mode``, ``scan_en``
about 50.9 to 66.4     ``scan_in[0]``, ``scan_out[0]`` up to ``scan_in[15]``, ``scan_out[15]``
=====================  ==================================================================

Supply pins
~~~~~~~~~~~

The supply mesh has M8 and M9 straps 1.6 um wide. The M9 straps run north to
south over the whole core height and are the block's VDD and VSS pins. VDD and
VSS alternate, each rail repeating every 5.2 um. Run ``r20`` found 40 VDD and
41 VSS pin shapes on M9. The block draws no supply ring. M8 and M9 carry the
block's mesh, and the LEF abstract blocks every layer that the block uses, so
no chip wiring passes over it.

Clocks
------

================  =============  ===========================  ==============================
pin               period         source                       clocks
================  =============  ===========================  ==============================
``clk_a``         888.9 ps       PLL A                        clk_core in ``full``
``clk_b``         1142.8 ps      PLL B, asynchronous          clk_core in ``compat``
``clk_ring``      10 ns          ring clock                   ring node and registers
``clk_scan``      10 ns          tester                       every flop in ``shift``
================  =============  ===========================  ==============================

clk_core is selected inside the block from clk_a or clk_b by a glitch-free
mux in the southwest corner and is not brought out. After a power-on reset it
runs from clk_a. In test mode both clk_core and the ring clock come from
clk_scan. The constraints derate cells and nets by 5% early and late (the
SRAMs by 10%), and give a setup uncertainty of 27 ps on clk_a, 34 ps on clk_b
and 300 ps on clk_ring and clk_scan, with 8 ps of hold uncertainty.

The mux's enable flops take their value on falling edges of their own clock,
so both PLLs must toggle while the resets are held at power-on. In run
``xprop`` with clk_b held low through the power-on reset, clk_core was
unknown at every edge after the release.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The link layer matches the block's clk_core insertion, so that both sides of
each link are clocked together. The insertion limit is 350 ps at SS with the
late derate, in both rate modes. The figures below are those of run ``r20``'s
final layout, measured on its final extraction with ``make
clock-insertion-final``, port skew included.

Insertion is the latest arrival of the rising edge over all clk_core sinks,
from the clock pins and through the mux, with the constraints' derates. Skew
is the spread over every sink, SRAM clock pins included. Port skew is the
largest distance of a port register's clock arrival, at the midpoint of its
early and late arrival, from their mean. The sign-off clocks check reads 57.5
ps at full and compat SS on its own extraction, which prices the lines at
least width.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 12 22 18

   * - mode
     - corner
     - insertion (ps)
     - earliest sink (ps)
     - skew (ps)
     - port skew (ps)
     - run
   * - full
     - SS
     - 324.5
     - 253.1
     - 71.4
     - 26.1, mean arrival 264.1
     - r20
   * - full
     - TT
     - 252.6
     - 192.9
     - 59.7
     - 23.1, mean arrival 204.3
     - r20
   * - full
     - FF
     - 215.3
     - 161.1
     - 54.3
     - 22.0, mean arrival 173.1
     - r20
   * - compat
     - SS
     - 323.0
     - 251.6
     - 71.4
     - 26.1, mean arrival 262.4
     - r20
   * - compat
     - TT
     - 251.3
     - 191.6
     - 59.7
     - 23.1, mean arrival 202.8
     - r20
   * - compat
     - FF
     - 214.2
     - 160.0
     - 54.3
     - 22.0, mean arrival 171.8
     - r20
   * - limit
     -
     - 350 at SS
     -
     - 80
     - 44.4 full, 57.1 compat
     -

Insertion, skew and port skew meet their limits on this layout. The latest
sink at SS is a write-data register of bank 4 behind its clock gate copy.
The falling edge, on which the lockup latches act, arrives up to 345.8 ps at
SS.

Port timing
-----------

Each clocked port has a budget outside the block, counted from the mean
arrival of its clock at the block's port registers. An input may arrive at
its pin up to the budget after that clock edge, and an output is at its pin
early enough to leave the budget before the next edge. Minimum input and
output delays are zero, so the neighbour's hold is met with its own clock
arriving at the mean. Every data port is registered within a few microns of
its pin.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 14 14

   * - interface
     - ports
     - clock
     - ``full`` 888.9 ps
     - ``compat`` 1142.8 ps
     - ``shift`` 10 ns
   * - links
     - ``linkN_*``
     - clk_core
     - 355.6 ps (40%)
     - 457.1 ps (40%)
     - 4.0 ns (40%)
   * - fabric
     - ``fab_in_*``, ``fab_out_*``
     - clk_core
     - 444.5 ps (50%)
     - 571.4 ps (50%)
     - 4.0 ns (40%)
   * - frame sync
     - ``frame_sync``
     - clk_core
     - 355.6 ps (40%)
     - 457.1 ps (40%)
     - 4.0 ns (40%)
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk_core
     - 355.6 ps (40%)
     - 457.1 ps (40%)
     - 4.0 ns (40%)
   * - ring
     - ``ring_*``
     - clk_ring, clk_scan in ``shift``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns

The constraints model every input as driven by a BUFx2 cell and every output
as loaded by 4 fF. The reset pins have no clocked budget. Inside the block a
raw reset reaches its synchronizers within one clk_core period, and
``core_rst_n`` gates the valid, ready and credit outputs within two clk_core
periods, which includes the output's own budget. The output of its
synchronizer gates them too, from the assertion until the internal reset has
cleared the port registers. Its release at a clock edge never reaches a pin,
so the constraints take that path off the outputs, and an assertion at each
port register checks it in simulation. ``ring_rst_n`` and its synchronizer
gate ``ring_out_valid`` within one ring period in the same way.

The flow's final timing on run ``r20`` meets every setup and hold check in
the three modes at SS and FF: setup +2.6 ps (full SS) and hold +17.0 ps
(full FF) at the worst. Sign-off timing reads setup +0.1 ps
(``fab_in_tvalid`` into a fabric-in clock gate, full SS), and hold met in
every mode and corner but shift at FF, where 167 paths from ring registers
into core registers read down to -36.0 ps, because its extraction has
clk_core arrive up to 65 ps late. The flow's timing reads +36.2 ps on the
worst of them.

Frames and alignment
--------------------

Every engine of a system runs schedules of the same frame length, and their
frames must begin in the same clk_core cycle. The system aligns them in three
steps:

#. Send every engine a start command naming the same frame number.
#. Read STATUS0 of every engine until each shows the sequencer armed.
#. Give one ``frame_sync`` pulse that reaches every engine in the same cycle.

An engine that is not armed ignores the pulse. Each received flit carries the
sender's frame bit and slot in its sideband, and the receiving engine
compares them with the entry that it issued ``rx_lag`` entries earlier.
``rx_lag`` is written in CONFIG as the link's latency plus 4, counted in
clk_core cycles from the edge that loads the sender's transmit port register
to the edge that loads the receiver's receive port register. An engine that
starts a frame early or late, or with another frame number, therefore
receives flits whose sideband does not match, and its frame stops with a
receive mismatch (code 13). Only a core reset clears that stop.

The first frame after a start receives nothing in its first ``rx_lag``
entries, and the last frame before a stop transmits nothing in its last
``rx_lag`` entries. The schedule compiler places these frames.

Credits
-------

Each link's credit loop is reset as one unit with ``core_rst_n``. The
initial credit in CONFIG is at most the number of places in the link layer's
transmit buffer, and the link layer never returns more credits than it was
given. The link layer presents a flit only in a cycle where the schedule has
a receive on that link, since an unexpected flit stops the frame (code 14).

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain and another in the other
domain, and holding both low together is a power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - power-on (both low)
     - everything that the two resets do alone, and the rate returns to full with clk_core restarting on clk_a
   * - ``core_rst_n`` alone
     - abandons the frame, stops the sequencer at frame 0 with buffer 0 active and no error, empties the relay buffers and fabric FIFOs, takes the core's copy of CONFIG and loads every credit counter from it. The schedules, the bank contents, the rate and CONFIG are kept. From its fall until the internal reset ends the valid, ready and credit outputs are low and nothing is taken from the ports, however short the pulse.
   * - ``ring_rst_n`` alone
     - resets the ring node and every ring register, CONFIG included, while the core runs on with its copy of CONFIG. A command whose data word the node took before ``ring_rst_n`` fell executes once, and a later one is lost. While it is low ``ring_out_valid`` is low and no ring word is taken, nor at the first two clk_ring edges after it rises.

The link layer and the fabric endpoints are reset with ``core_rst_n``. The
power-on sequence is:

#. Hold both resets low with clk_a, clk_b and clk_ring running.
#. Release ``ring_rst_n``, then read STATUS0 until a read is answered. Busy
   stays high while ``core_rst_n`` is low, so it is not waited for here.
#. Write CONFIG with the initial credit and ``rx_lag``, and read CONFIG back
   until it shows the value written. Since the read of step 2 comes first,
   the write's header is not the first word that the node takes after the
   ring reset, and the write then reaches the core in time whatever the
   synchronizers do (*Babaxa-XCH interface*, Resets).
#. Release ``core_rst_n``. For the first 19 clk_core cycles after it rises,
   the block takes no flit, beat or ring command, and neither the block nor
   the link layer nor the fabric sends a flit, beat or credit. The RTL holds
   its internal core reset for 16 clk_core cycles after the two-flop
   synchronizer releases it, and one more in a register. The core keeps the
   CONFIG that has reached it by the end of that reset.
#. Wait for busy to clear, load the schedule with write entry commands, and
   start the frames as above.

The interface gives no minimum length for the power-on reset or for
``core_rst_n`` alone. Run ``xprop`` held both resets for 50 ns with every
clock running. A ring reset alone clears CONFIG but not the core's copy, so
the frames run on, and CONFIG is written again before the next core reset, as
in steps 2 and 3. A new CONFIG takes effect only at a core reset.

Rate switch
-----------

The rate is changed by a ring write of the rate command at a frame boundary,
with every port idle. The block refuses the command, and sets the refused
flag in STATUS0, unless the sequencer is stopped without error and not armed,
its frame counter equals the command's frame, no issued entry is still in
flight, the fabric-out FIFO is empty and every credit counter is back at its
initial value.

#. Send every engine a stop naming the same frame, and read STATUS0 until
   each shows the sequencer stopped with that frame number.
#. Let the fabric take every fabric-out beat and the link layer return every
   credit.
#. Write CMD with the rate command, the stopped frame number and the new
   rate. Read STATUS0 until busy clears, and check that the command was not
   refused.
#. Read STATUS0 until the rate bit shows the new rate and the switch is no
   longer in progress (64 clk_core cycles, during which another rate command
   is refused).
#. Move the link layer and the fabric to the new rate.
#. Start every engine again on one ``frame_sync`` pulse.

During the switch the old clock stops on its falling edge and the new one
starts on its own. In the RTL simulation (run ``rate_switch``, 1,000 seeds of
20 switches) clk_core stayed low for 1.8 to 3.4 ns at each switch, the
shortest high and low phase was 444.45 ps against the 444.4 ps limit, and no
flit or beat was lost or repeated. That simulation uses zero-delay cells and
ideal clocks with a 50% duty cycle, so the clock tree's duty-cycle distortion
and the synchronizers' settling are not in these figures.

Fabric stalls
-------------

The fabric-in FIFO fills before the frame starts, since ``fab_in_tready``
rises only once the sequencer is armed. During a frame the fabric may
withhold a beat in up to four cycles in all. Each slot that takes no fabric-in
beat restores one cycle of that allowance, up to a full FIFO, and a fifth
missing cycle stops the frame (code 9). The fabric-out sink may hold
``fab_out_tready`` low for up to four cycles, and a fifth stops the frame
(code 11). Beats already taken are delivered in order in both cases. After a
core reset both streams begin again at the first beat of a frame, and every
fabric-in beat carries the tlast that its entry expects.

Test
----

================================  ===============================================================
pin                               use
================================  ===============================================================
``test_mode``                     static, selects clk_scan for clk_core and the ring clock, forces both rate enables low and bypasses the reset synchronizers
``scan_en``                       shift enable, held low outside shift
``scan_in[15:0]``                 chain inputs, timed on clk_scan
``scan_out[15:0]``                chain outputs, timed on clk_scan
``clk_scan``                      10 ns tester clock
================================  ===============================================================

The scan flops form 16 chains, which start and end at the south test pins,
with a lockup latch wherever a chain passes between the ring tree and the
core tree.
The clock mux's own flops are outside the chains by design. Each reset and
power-on synchronizer pair shifts as a scan cell of its own, through a gate on
its first stage's D pin, since the kit has no scan flop with asynchronous set
and reset. In run ``r20`` the chains hold 1,422 to 1,423 flops each, every
register but the clock mux's own is in a chain, and every chain shifted its
pattern in a simulation of the routed netlist. Each chain opens and ends on
clk_core's registers, with its ring registers, where it has any, in one run
between two lockup latches (15 latches in all); chain 3 opens on the ring
clock's reset synchronizer pair beside the test pins.
The flow writes the order of each chain to a chain file, which is not among
the hand-off views.

Supply and IR
-------------

The IR analysis assumes that the chip supplies the block from its bump sites
over the block, at a 50 um pitch for each rail, each bump spread over a 16 um
pad on M9. The block's limit of 2.5% per rail is used entirely by this flat
level, so the chip adds its own drop from the bumps to the M9 pins on top.

=======================  =====================  =======  =====
figure                   result                 limit    run
=======================  =====================  =======  =====
static IR drop, VDD      0.63%                  2.5%     r20
static IR drop, VSS      0.63%                  2.5%     r20
power at full rate       206.6 mW               none     r20
=======================  =====================  =======  =====

The power figure is that of the sign-off power check at the full rate, with
the activity of the workload bench at TT, recorded as ``power_mw``. The sign-off
configuration sets the SRAMs at 128 mW at the full rate (8 x 12, 2 x 6 and
4 x 5 mW).

Hand-off views
--------------

``make views`` writes the views from the final layout, and ``make
view-check`` holds the timing models and the abstract against the layout.
The LEF abstract and the nine timing models, compressed, are kept in the
repository under ``views/``, and sign-off compares them with the ones that it
rebuilds. The other views are build products. On run ``r20`` the check
compared 1,008 figures with five misses, all at the falling setup of
``scan_in[0]``, where the model asks for up to 1.5 ps more than the block
needs. The models leave out the core reset synchronizer's clock arc to the
valid, ready and credit outputs, which the constraints hold false.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - use
   * - LEF abstract
     - placement and chip routing: pins, the M9 supply pins and obstructions over every occupied layer
   * - Liberty, ``full``
     - timing at the full rate, one model each at SS, TT and FF
   * - Liberty, ``compat``
     - timing at the compatibility rate, one model each at SS, TT and FF
   * - Liberty, ``shift``
     - timing of the test ports in scan shift, one model each at SS, TT and FF
   * - SDC ``full``, ``compat``, ``shift``
     - the block's constraints for each mode
   * - netlist
     - the routed netlist with the scan chains
   * - SPEF
     - the final extraction, copied for each corner since the kit has one set of extraction rules
   * - GDS
     - the full layout with the standard cells and macros merged

Each Liberty model is written in a session with only its corner's libraries
and from constraints that leave the clock ports undriven, so the chip's own
clock driver is not counted twice.

Not checked
-----------

- Run ``r20`` is not signed off: the sign-off extraction misprices its wide
  clock wires, and its port skew and shift hold at FF rest on the flow's
  extraction. No release run was made on it. Release 1.0 (run ``r18``)
  passed the sign-off command and missed the insertion limit.
- Every SRAM timing figure rests on typical-only macro views with twice the
  cells' derate.
- The rate switch was simulated at RTL only, with zero-delay cells and ideal
  clocks.
- Scan capture with ``scan_en`` low was never simulated.
- The IR figure is static only. Drop from the bumps to the M9 pins, and the
  bump plan itself, belong to the chip.
- Sign-off DRC ran on 190 of the die's 946 windows (run ``r20``), and
  286,329 markers in 13 rules that stock blocks break too were not judged.
  Sign-off LVS traced the metal and vias to the cells' pins, with the SRAMs
  as their LEF pins, and extracted no device.

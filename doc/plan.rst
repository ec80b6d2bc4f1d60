Babaxa-XCH design plan
======================

Babaxa-XCH is the all-to-all exchange engine of the training accelerator.
Every accelerator carries two engines, one for each group of four package
links. An engine moves 256-bit flits between its four links, a 512-bit
AXI4-Stream fabric port pair and eight tile banks. A compiled schedule fixes
every bank access and every transmit source of every slot. A shard reaches its
destination chip either directly or through one relay chip, which holds the
flit in a relay buffer until its release slot.

With eight banks a slot can carry eight bank accesses, four transmits and four
receives. Two local flits leave and two arrive in each cycle, and relayed flits
fill the other two transmit slots. Each link then carries 288 Gb/s in each
direction at full rate. The bank count is the parameter ``NUM_BANKS``, set
at 8. Six or seven banks were allowed if the first synthesis showed that eight
do not fit, at the cost of local traffic (1.5 flits each way per cycle at six).
Eight fit, and the trial synthesis at six, seven and eight banks is recorded
in *Tile bank count*.

The ports, the schedule entry, the slot timing and every check are specified
in *Babaxa-XCH interface*. This plan gives the structure, clocking, floorplan
and budgets behind that specification.

Levels and names
----------------

The block is hardened as one flat level. At 64,112 synthesized cells
(*Tile bank count*, eight banks) a flat layout runs in minutes, and one clock
tree under the insertion cap is easier to balance without an abstract
boundary. Flat timing is therefore the sign-off timing.

======================  ===========================================================
item                    name
======================  ===========================================================
level and top module    ``xch``
sign-off configuration  ``signoff/xch.toml``, including the locked ``signoff/xch.limits.toml``
source clocks           ``clk_a`` 888.9 ps, ``clk_b`` 1142.8 ps (asynchronous to clk_a),
                        ``clk_ring`` 10 ns, ``clk_scan`` 10 ns
generated clock         ``clk_core`` on pin Y of ``u_clocks.u_core_mux.u_out`` (AO222x2_ASAP7_75t_SL)
ring clock              output of the test mux ``u_clocks.u_ring_mux``
corners                 SS (0.63 V, 100 C), TT and FF
sizing parameter        ``NUM_BANKS``, 6 to 8, planned 8
======================  ===========================================================

The three modes share one layout and one clock tree. In ``full`` clk_core is
taken from clk_a and in ``compat`` from clk_b, with the ring on clk_ring. In
``shift`` (``test_mode`` high) clk_core and the ring clock are both taken from
clk_scan.

Units and pipeline
------------------

==================================  ==============================================================
unit                                contents
==================================  ==============================================================
``xch_clocks``                      core clock mux, ring test mux, reset synchronizers (kit cells
                                    behind wrappers)
``xch_ring``                        ring node, ring registers, schedule staging, ring half of each
                                    crossing
``xch_sequencer``                   slot time, frame counter, both schedule macros, read-ahead,
                                    decode, swap
``xch_slot_checker``                checks on each entry before it issues, frame stop
``xch_bank`` (``NUM_BANKS``)        one 256x256 macro with its control, write-data and read registers
``xch_relay`` (4)                   one 64x256 macro, 64 release slots in flops, pointers, release
                                    decision
``xch_link_rx``, ``xch_link_tx``    port registers, credit return and credit counters (4 each)
``xch_crossbar``                    local transmit, relay read and bank write-data selection
``xch_fabric_in``                   port register, six-place FIFO and stage register in flops
``xch_fabric_out``                  ten-place FIFO in flops
==================================  ==============================================================

An entry is read from the schedule macro four cycles before its access edge,
checked, and issued two cycles before it. Every bank and relay access of the
entry happens at that one edge, and its transmits reach the port registers two
cycles after it. The offsets seen at the ports are given in *Babaxa-XCH
interface*, section Slot timing.

A relayed flit leaves its transmit port register 6 cycles plus its padding
after it entered its receive port register, within the 8 cycles that the
schedule compiler assumes. The release decision must close in one cycle at
each transmit port. The head flit's release slot is held in a register, the
slot time is copied beside each relay, and the scheduled source arrives
decoded. What remains is an 8-bit compare, the fill check and a pointer
increment. The longest other stages at SS are the bank read (218 ps typical,
240 ps with the SRAM derate) and the read crossbar wire of about 140 um, which
crosses bank column E on M5 to M7.

Memories
--------

=============  ================  =====  ============  =============================================
use            macro             count  size (um)     placement and pin edge
=============  ================  =====  ============  =============================================
tile banks     fakeram7_256x256  8      33.25 x 84.0  two columns of four, pins facing the central
                                                      channel (column W mirrored)
schedule       fakeram_256x128   2      16.72 x 84.0  stacked mid-height in the macro column against
                                                      its west side, pins facing west
relay buffers  fakeram7_64x256   4      33.25 x 46.8  macro column, two north and two south of the
                                                      schedule pair, pins facing east (mirrored)
=============  ================  =====  ============  =============================================

Every macro has its pins on M4 along its left edge in the LEF. The kit's views
are typical only and its models do not write correctly. The project therefore
keeps a behavioural model of each macro, and every timing figure that depends
on an SRAM is an estimate. The wrappers are ``xch_sram_bank``, ``xch_sram_relay``
and ``xch_sram_schedule``.

Clocking
--------

``clk_a`` and ``clk_b`` meet in a glitch-free mux placed beside their pins at
the southwest corner. Each side has a two-flop select synchronizer on its own
clock, which also takes the other side's enable, and a falling-edge enable
flop. The old clock stops on its falling edge before the new one starts on its
own. The output stage is one AO222 cell that combines each clock with its
enable and ``clk_scan`` with ``test_mode``, and both enables are forced low in
test mode. All mux cells are instantiated in one wrapper to keep synthesis from
restructuring them. The ring logic runs on the output of its own test mux, and
every scan flop therefore shifts on ``clk_scan``. The select synchronizers are
the only crossings between clk_a and clk_b.

The tree is a designed trunk on M7 and M6 (double width, double spacing) from
the mux to the centre of the core, one 1:4 split there into four quadrant taps,
and subtrees built by the tree builder below each tap. As built, the tree
differs from this: a line of repeaters runs from the mux along the south edge
and up the axis of each of the four logic bands to a feed at half height,
each feed drives a spine up and one down its band's axis, and the spines
carry taps, mid buffers and leaf buffers or clock gate copies, so that the
latest sink is seven cells from the clock pin. Lines and spines are routed
0.16 um wide on M6 and M7 with 0.072 um spacing. The kit's width table on
these layers allows 0.032 um and then 0.16 um, so the double width of the
first plan could not be drawn, and the router wrote it at the least width
(run record *Run r19*). The stage delays and the trials of other structures
are in the run record *Clock tree trials*. Clock buffers are SLVT, and clock
gates sit at the leaves, where they add no stage. The taps near each feed
can reach their sinks early, so two steps are kept to hold the skew. After
the tree is built, pad buffers go between the spine and each tap that is
early on placement estimates (run record *Runs r14 to r17*). On the routed
block, before the timing ECO, each tap still early at SS or FF has its tap
buffer, then its mid buffers, swapped to LVT and then RVT, which delays it
without moving a wire (run record *Run r18*). With the wide lines, neither
step finds an early tap on run ``r19``. The farthest sinks
are the link band's registers at the northeast corner, about 630 um of
Manhattan wire from the pins. Background on tree topology and on skew from
distant drivers is in *Clock skew and signal reflection* (part 2, Clock
Distribution Network) and *Serial Reconfigurable Mismatch-tolerant Clock
Distribution* (section 3).

The insertion delay of clk_core must stay within 350 ps from the corner pins to
every sink, mux included, in both rate modes. The cap is matched by the link
layer and cannot be traded. It must hold at SS with the 5% late derate, which
leaves 333 ps of nominal delay.

=========================================  ============
stage                                      nominal (ps)
=========================================  ============
port buffer and mux                        50
trunk to the centre                        95
centre split                               55
quadrant subtrees                          110
margin                                     23
total (350 ps with the 5% late derate)     333
=========================================  ============

A trial tree on the first placement must read at most 330 ps at SS with the
late derate before the outline is frozen. If it does not, the floorplan is changed (a second trunk branch
along the south edge to the link band, for example), never the cap.

On run ``r19``'s routed and extracted layout the latest sink reads 317.1 ps,
stage by stage as follows (run record *Run r19*):

=========================================  ============
stage                                      SS, derated (ps)
=========================================  ============
clock pin and mux                          44.1
two lines to the central band's feed       96.3
spine, 198 um with 12 taps                 65.2
tap                                        47.1
mid                                        24.6
leaf (clock gate copy)                     39.8
total                                      317.1
=========================================  ============

Lines and spine take 161.5 ps against the 157.5 ps that the budget gives the
trunk and split with the derate, and the three fanout stages 111.5 ps
against 115.5 ps. At the least width the same lines and spine took 231 ps
(run ``r18``, 386.9 ps routed), since a repeated line then cost about 0.39
ps per um at SS. The 0.16 um wire has a fifth of that resistance, and the
buffers that drive it are 5 to 7 ps slower for its larger capacitance.

Skew must stay within 80 ps over every clk_core sink, which is 9% of the clk_a
period. The SRAM clock pins are taken from an earlier point on their tap, 30 to
40 ps ahead of the flops around them. This meets the 50 ps hold time at the
SRAM inputs without thousands of hold buffers, and the offset is counted inside
the 80 ps. On run ``r19`` the lead is 11.5 to 24.5 ps at SS, against the mean of
the registers within 40 um of each SRAM.

Resets
------

``core_rst_n`` reaches the core domain except the rate and the clock mux, and
``ring_rst_n`` reaches the ring domain. Each is asserted at once and released
through a two-flop synchronizer in its own domain and another in the other
domain. A power-on reset is both resets asserted together, and only a power-on
reset returns the rate to full and resets the clock mux's flops. Their reset is
released through one synchronizer on clk_a and one on clk_b with the select
forced to clk_a, and clk_core therefore runs while the rest of the core is
still in reset.

Each reset alone leaves the other domain running. Its synchronizer in the other
domain clears that domain's half of every ring and core handshake and masks its
request synchronizer. A domain releases its half of a handshake only once the
other domain has seen the reset end, and no handshake can then see a toggle
made by one side's reset. Control registers use the synchronized reset
synchronously because no ASAP7 scan flop has an asynchronous reset, and data
registers have none. Ready, valid and credit outputs are also gated by the
asynchronous reset state. In ``shift`` mode ``test_mode`` bypasses the reset
synchronizers. The effect of each reset at the ports is given in *Babaxa-XCH
interface*, section Resets.

Timing
------

===========================================  =========  =================  ================
clock                                        period     setup uncertainty  hold uncertainty
===========================================  =========  =================  ================
clk_a, and clk_core in ``full``              888.9 ps   27 ps              8 ps
clk_b, and clk_core in ``compat``            1142.8 ps  34 ps              8 ps
clk_ring, clk_scan, clk_core in ``shift``    10 ns      300 ps             8 ps
===========================================  =========  =================  ================

Cells and nets are derated by 5% early and late. The SRAMs are derated by 10%
because they have a typical view only. Setup and hold must close in all three
modes at SS, and hold also at FF.

=================  ==========================  ===========  ===========
ports              input and output delay      ``full``     ``compat``
=================  ==========================  ===========  ===========
link ports         40% of the period           356 ps       457 ps
fabric ports       50% of the period           444 ps       571 ps
ring ports         against clk_ring            4.5 ns       4.5 ns
every other port   40% of its clock's period   356 ps       457 ps
=================  ==========================  ===========  ===========

Port delays count from the mean arrival of the clock at the port registers,
and every data port is registered within a few microns of its pin. The other
ports' figures above are for clk_core ports such as ``frame_sync``. In
``shift`` the test ports take 40% of 10 ns. At most 35% of instances may be
SLVT. Synthesis maps to LVT and RVT, and repair picks SLVT cells by slack.

Power grid and IR
-----------------

M1 and M2 carry the rails, M5 and M6 the straps, M7 straps only where they
carry vias, and M8 and M9 a mesh with the block's supply pins on M9. M5 straps
cross the SRAMs' M4 rails in a macro grid. M6 is the only east-west layer above
the macros, where every bank's read data and the receive data cross bank
column E, so its straps stand 8.64 um apart, as M7's do. At half that pitch
they took about a fifth of M6's tracks, and global routing overflowed most
on M6 (run records *Run r9* and *Run r10*).

At full rate the SRAMs take 128 mW (8 x 12 mW, 2 x 6 mW and 4 x 5 mW), and the
logic is expected to bring the block to 230 to 300 mW. At 300 mW over about
88,000 um2 the block draws 3.4 W/mm2, more than twice the density of any grid
measured on this kit. The grid is sized for that with wide
M8 and M9 straps and dense M5 to M7 straps, and clock gating on every large
register group keeps the logic's share down. The supply is assumed at the
chip's bump sites over the block, at a 50 um pitch for each rail, each spread
over a 16 um pad on M9. A trial analysis on the first placement with a grid
must read under 2% before the grid is frozen. The limit is 2.5% of the supply
on each rail. Because the block is flat, all of that limit belongs to this
level.

Scan
----

Every flop except the clock mux's own is a scan flop. The flops are swapped by
a database script after the floorplan, because the kit's scan replacement does
not work here, and stitched by location after the first global placement into
16 chains whose lengths differ by at most 10 flops. At about 20,900 flops a
chain holds about 1,300. Chains start and end at the south test pins. A lockup
latch is placed where a chain passes from the ring tree to the core tree. No
chain ends on the first stage of a synchronizer, and the macros are not in the
chains.

Size and outline
----------------

=====================  =========================================================  ============
group                  derivation                                                 flops
=====================  =========================================================  ============
link ports             4 links x 273 bits x 2 port registers                      2,184
credit logic           4 links x (8-bit counter, credit in, credit out, return)   44
bank registers         8 banks x (256 write-data + 256 read)                      4,096
relay data registers   4 relays x (256 write + 256 read)                          2,048
relay release slots    4 relays x 64 places x 8 bits                              2,048
fabric in              513 port register + 6 x 513 FIFO + 512 stage register      4,103
fabric out             10 x 513 FIFO                                              5,130
control                ring, sequencer, checker, receive history, pointers,       1,200
                       clocks and resets (estimate)
total                                                                             about 20,900
=====================  =========================================================  ============

Because the kit has neither a 2:1 mux cell nor an enable flop, about 31,000
other cells were expected. Synthesis at eight banks gives 64,112 cells, 22,753
of them flops (*Tile bank count*), before the clock tree and repair buffers.
The scan flops (1.35 x 0.27 um each) take about 7,600 um2 and the other cells
about 2,800 um2.

The macros cover 31,377 um2 (8 x 33.25 x 84.0, 2 x 16.72 x 84.0 and
4 x 33.25 x 46.8 um). With about 10,400 um2 of standard cells at 48%
utilization the core needs about 87,000 um2. A 2:1 outline with its long side
north to south gives a core of about 209 x 417 um, planned as 210 x 420 um.
These outline figures are planned. They are set from the first synthesis and
frozen with the RTL.

RTL freeze
----------

The RTL is frozen at commit 3d64369 ("Stop the frame when a relay head is due
and not read"), with ``NUM_BANKS`` at 8. From that commit (run ``r4`` in
``runs/first_pass.rst``):

=================================  ==============================================
item                               figure
=================================  ==============================================
synthesized cells                  64,112 (22,753 flops, 52 clock gates), 14 SRAMs
synthesized cell area              11,021.8 um2 (SRAMs 30,836.6 um2)
die                                214.272 x 423.360 um
core                               209.952 x 419.040 um (87,978 um2)
utilization at the floorplan       48.21% (cells and SRAMs over the core)
utilization as routed              55% (48,715 um2 of cells and SRAMs)
=================================  ==============================================

The synthesized count is above the specification's estimate of about 52,000
instances: the kit has no 2:1 mux and no enable flop, so every held register
takes a mux built from AO cells. Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

Floorplan
---------

::

   north                                                         link 0
   +--------+--------+---------+--------+----------+-------+------+
   | fabric | bank 0 |         | bank 4 |          | relay |      |
   |  band  | bank 1 | central | bank 5 | crossbar | relay | link |  link 1
   |        |        | channel |        | channel  | sched | band |
   |        | bank 2 |         | bank 6 |          | sched |      |  link 2
   |        | bank 3 |         | bank 7 |          | relay |      |
   |        |        |         |        |          | relay |      |  link 3
   +--------+---- clock mux, ring node, resets, test ---------+------+
   southwest corner: clock, reset, ring, frame_sync and test pins

=================  ==========  ==========================================================
column             width (um)  contents
=================  ==========  ==========================================================
fabric band        16.52       fabric port registers (8 um deep regions beside their
                               pins) and the fabric-in FIFO
bank column W      33.25       banks 0 to 3
central channel    33.06       control, write-data and read registers of every bank,
                               write-data selection, and the fabric-out FIFO as placed
bank column E      33.25       banks 4 to 7
crossbar channel   27.55       local transmit selection, sequencer decode, slot checker
macro column       33.25       relay and schedule macros; the schedule macros are
                               16.72 um wide, and relay logic fills the 16.53 um
                               east of them
link band          33.06       link port registers, credit logic, relay data registers
                               and release slots
total              209.95      the core width, from x = 2.16 to 212.11 um
=================  ==========  ==========================================================

The columns are listed from west to east, as built by ``flow/macros.tcl`` on
the frozen outline (runs ``r8`` to ``r12``). The first plan gave the fabric
band 25 um for both fabric FIFOs (9,233 flops, about 4,600 um2 of cells, 44%
of the band). As built, the macro columns sit so that the band is 16.52 um
wide, and the placer puts the fabric-out FIFO in the central channel beside
the bank read registers that feed it. Run ``r11`` tried to hold the
fabric-out registers and clock gates (5,118 cells) in the band by a region;
detailed placement failed on 4,747 cells, so the FIFO stays where the placer
puts it (``runs/r11.rst``).

The macro column holds relay 0, relay 1, schedule 0, schedule 1, relay 2 and
relay 3 from north to south. The macros are 355.2 um high together
(4 x 46.8 + 2 x 84.0 um), and five gaps of 12.77 um bring the column to the
core's full height of 419.04 um. The bank columns are
398 um high (four macros of 84.0 um and three gaps of 20.7 um, from y =
23.14 um), and the strip below them holds
the clock mux at the corner pins, the ring node and the reset and test logic.
Channels between macros are at least 10 um wide and are kept free of stray
logic by placement blockages. Pins, macros and blockages are placed by scripts
that find their objects by query, and the widths above are set again from the
first synthesis.

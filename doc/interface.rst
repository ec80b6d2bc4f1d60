Babaxa-XCH interface
====================

Babaxa-XCH moves 256-bit flits between four package links, a 512-bit
AXI4-Stream fabric port pair and eight tile banks, in the slots of a compiled
schedule. This document specifies what is seen at the ports and in the ring
registers, fully enough to verify the block from it. Sizes and clocks are
derived in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 46

   * - port
     - dir
     - clock
     - function
   * - ``linkN_rx_flit[255:0]``, ``linkN_rx_side[15:0]``
     - in
     - clk_core
     - received flit and sideband of link N (0 to 3), taken when ``linkN_rx_valid`` is high
   * - ``linkN_rx_valid``
     - in
     - clk_core
     - a flit is presented in this cycle
   * - ``linkN_rx_credit``
     - out
     - clk_core
     - one credit returned to the link layer per cycle high
   * - ``linkN_tx_flit[255:0]``, ``linkN_tx_side[15:0]``
     - out
     - clk_core
     - transmitted flit and sideband, valid when ``linkN_tx_valid`` is high
   * - ``linkN_tx_valid``
     - out
     - clk_core
     - a flit is sent in this cycle (one cycle per flit)
   * - ``linkN_tx_credit``
     - in
     - clk_core
     - one credit returned by the link layer per cycle high
   * - ``fab_in_tdata[511:0]``, ``fab_in_tvalid``, ``fab_in_tlast``
     - in
     - clk_core
     - AXI4-Stream beats into the block
   * - ``fab_in_tready``
     - out
     - clk_core
     - the block takes a beat at each edge where tvalid and tready are high
   * - ``fab_out_tdata[511:0]``, ``fab_out_tvalid``, ``fab_out_tlast``
     - out
     - clk_core
     - AXI4-Stream beats out of the block
   * - ``fab_out_tready``
     - in
     - clk_core
     - the fabric takes a beat at each edge where tvalid and tready are high
   * - ``ring_in_data[31:0]``, ``ring_in_valid``
     - in
     - clk_ring
     - ring words from the previous node
   * - ``ring_out_data[31:0]``, ``ring_out_valid``
     - out
     - clk_ring
     - ring words to the next node
   * - ``frame_sync``
     - in
     - clk_core
     - one-cycle pulse, common to all engines, that starts an armed schedule
   * - ``clk_a``, ``clk_b``
     - in
     -
     - full-rate (888.9 ps) and compatibility-rate (1142.8 ps) clocks
   * - ``clk_ring``, ``clk_scan``
     - in
     -
     - ring clock and tester clock, 10 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - async
     - core and ring resets, active low; any time during which both are low is a power-on reset
   * - ``test_mode``, ``scan_en``
     - in
     - static, clk_scan
     - test mode (clk_core and the ring clock from clk_scan, reset synchronizers bypassed) and scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_scan
     - 16 scan chains

Every data port is registered next to its pin. ``clk_core`` is ``clk_a``
after a power-on reset and ``clk_b`` after a rate change to the compatibility
rate. All clk_core ports are timed against the mean arrival of clk_core at the
port registers.

Schedule entry
--------------

The schedule is held in two buffers of 256 entries of 128 bits, one entry per
slot. Entry ``i`` of a frame describes slot ``i``. The frame ends with the
first entry whose end bit is set, and the next slot reads entry 0 again.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 13:0
     - ``tx0``
     - local transmit 0: [0] valid, [3:1] bank, [11:4] address, [13:12] link
   * - 27:14
     - ``tx1``
     - local transmit 1, same layout
   * - 41:28
     - ``rx0``
     - local receive 0: [0] valid, [3:1] bank, [11:4] address, [13:12] link
   * - 55:42
     - ``rx1``
     - local receive 1, same layout
   * - 70:56
     - ``fin``
     - fabric-in beat: [0] valid, [3:1] bank of tdata[255:0], [6:4] bank of tdata[511:256], [14:7] address in both
   * - 85:71
     - ``fout``
     - fabric-out beat, same layout; the two banks give tdata[255:0] and tdata[511:256]
   * - 96:86
     - ``rw0``
     - relay write 0: [0] valid, [2:1] relay buffer, [4:3] receive link, [10:5] padding
   * - 107:97
     - ``rw1``
     - relay write 1, same layout
   * - 112:108
     - ``rr0``
     - relay read 0: [0] valid, [2:1] relay buffer, [4:3] transmit link
   * - 117:113
     - ``rr1``
     - relay read 1, same layout
   * - 118
     - ``end``
     - last entry of the frame
   * - 119
     - ``tx0_relay``
     - local transmit 0 goes to a relay chip (sideband kind 2 instead of 1)
   * - 120
     - ``tx1_relay``
     - local transmit 1 goes to a relay chip
   * - 121
     - ``fin_last``
     - the fabric-in beat of this entry must carry tlast
   * - 122
     - ``fout_last``
     - the fabric-out beat of this entry is sent with tlast
   * - 127:123
     - reserved
     - written as zero, ignored

Bit ranges inside a field count from the field's lowest bit. A field whose
valid bit is clear is ignored entirely.

Slot timing
-----------

All bank and relay accesses of an entry happen at one clock edge, its access
edge A. Edges are counted in clk_core cycles from A.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - A-4
     - the schedule macro reads the entry
   * - A-3
     - the entry is registered and checked in the following cycle
   * - A-2
     - issue: the entry passes the checks, or the frame stops here. Credits, relay places and fabric FIFO places are taken. The receive port registers hold the entry's received flits.
   * - A-1
     - bank and relay control and write-data registers are loaded
   * - A
     - access edge: every bank and relay macro of the entry is read or written
   * - A+1
     - bank and relay read registers are loaded
   * - A+2
     - transmit port registers and the fabric-out FIFO are loaded

This gives the offsets that the schedule compiler uses:

* A flit for a receive of the entry must be presented on ``linkN_rx_*`` in the
  cycle that ends at edge A-2.
* The flits of the entry's transmits are driven on ``linkN_tx_*`` from edge
  A+2, for one cycle.
* The fabric-out beat of the entry enters the fabric-out FIFO at edge A+2. With
  the FIFO empty, ``fab_out_tvalid`` rises at edge A+2.

One entry issues in every cycle while the sequencer runs. An entry written to a
bank at edge A is read by any later entry, so entries see each other's bank
data in entry order.

A start command arms the sequencer. At the first edge S at which the
``frame_sync`` port register captures a 1 while armed, the frame named by the
command begins: entry 0 is read at edge S+1, issues at S+3 and has its access
edge at S+5. A pulse has no effect on an engine that is not armed, so every
engine is armed before the pulse that starts them together.

Relay forwarding
----------------

Each of the four relay buffers is a 64-place FIFO of flits. A relay write
appends the flit of its receive link and records its release slot. A relay read
removes the oldest flit and sends it on its transmit link.

The sequencer keeps an 8-bit slot time that advances by one for every entry
issued and, unlike the entry index, does not restart at the end of a frame.
The release slot of a flit is the slot time of its relay write plus 2 plus the
padding count, modulo 256. A relay read in an entry with slot time ``t``
releases the head flit only if its release slot equals ``t``. A flit therefore
leaves the transmit port register ``6 + padding`` cycles after it was in the
receive port register.

The head's release slot is held in a register, so the release decision at issue
is an 8-bit compare, the fill check and a pointer increment. The relay's copy of
the slot time equals the slot time of the entry under check. The release slot
is formed from the issuing entry's slot time, and a flit written into an empty
buffer becomes the head at once. Relay places are taken and released at issue,
in entry order, and the data follows at the access edge. The flits of one
buffer must have increasing release slots, since they leave in the order they
were written. A head that is not read in its release slot stops the frame
(code 6), so no flit can wait 256 slots and pass the 8-bit compare late.

Sideband
--------

Every transmitted flit carries a 16-bit sideband that the block forms itself.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - meaning
   * - 15:14
     - kind: 1 direct (a local transmit to its destination), 2 to a relay (a local transmit whose ``txN_relay`` bit is set), 3 forwarded (a relay read)
   * - 13
     - frame bit: bit 0 of the sender's frame counter for the transmitting entry
   * - 12:5
     - slot: the index of the transmitting entry in its frame
   * - 4:0
     - zero when sent, ignored when received

A received flit is checked against the entry that receives it. A local receive
takes kind 1 or 3, and a relay write takes kind 2. The frame bit and slot must
equal those of the entry that this engine issued ``rx_lag`` entries before the
receiving entry (``rx_lag`` is a ring register, 0 to 15). Because all engines run
the same frame length and start on the same ``frame_sync`` pulse, this is the
sender's slot when the link takes ``rx_lag`` slots from transmit to receive
(``rx_lag`` is the number of cycles from the edge that loads the sender's
transmit port register to the edge that loads this block's receive port
register, plus 4). An entry issued fewer than
``rx_lag`` entries after the last core reset has no reference, and its
receives are mismatches.

Frame checks and stops
----------------------

Each entry is checked in the cycle before it issues. If a check fails, the
entry does not issue, the sequencer stops with the error code and the entry's
index in status, and no later entry issues. Entries that issued before it
complete normally, so every flit or beat that was taken is delivered. The
checks are:

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - code
     - name
     - failing case
   * - 1
     - bank conflict
     - two valid bank accesses of the entry (tx0, tx1, rx0, rx1 and both banks of fin and fout) name one bank, or an access names a bank that is not built (``NUM_BANKS`` below 8)
   * - 2
     - relay conflict
     - two valid relay accesses of the entry (rw0, rw1, rr0, rr1) name one relay buffer
   * - 3
     - transmit link conflict
     - two of tx0, tx1, rr0 and rr1 name one link
   * - 4
     - receive link conflict
     - two of rx0, rx1, rw0 and rw1 name one link
   * - 5
     - relay empty
     - a relay read names an empty relay buffer
   * - 6
     - relay mistimed
     - a relay read's head flit has a release slot other than the entry's slot time (early or late), or a buffer's head flit reaches its release slot in an entry that does not read that buffer (late)
   * - 7
     - relay full
     - a relay write names a buffer that holds 64 flits
   * - 8
     - no credit
     - a transmit names a link whose credit counter is zero
   * - 9
     - fabric-in empty
     - the entry has a fabric-in beat and the fabric-in FIFO is empty
   * - 10
     - fabric-in framing
     - the head beat's tlast differs from the entry's ``fin_last``
   * - 11
     - fabric-out full
     - the entry has a fabric-out beat and every fabric-out FIFO place is taken
   * - 12
     - receive missing
     - a receive of the entry finds ``linkN_rx_valid`` low
   * - 13
     - receive mismatch
     - a received flit has the wrong kind, frame bit or slot
   * - 14
     - receive unexpected
     - ``linkN_rx_valid`` is high in a cycle where no issued entry receives on that link

Codes 1 to 11 stop the frame before the entry issues. Codes 12 to 14 are found
in the cycle after the receive port registers are loaded, so the entry with the
bad receive and the next entry complete, and the frame stops before the entry
after that, never later: a relay write with a bad receive and padding 0 can be
read two entries later, and that read must not issue. Status then gives the
index of the first entry that did not issue, and the frame counter holds the
frame of that entry. Receive errors are found in every state but a stop by
error, so a flit that arrives while the sequencer is stopped or armed stops it
too. An error found while no entry is under check (stopped, armed, or after
the end entry of the last frame before a stop) gives index 0. Where several
checks fail in one cycle, status holds the lowest code. A receive error is
found a cycle before the entry after next is checked, so if that entry also
fails its own check, status holds the lower of the two codes. A transmit and a
receive on the same link in one entry are not a conflict. The same bank in two
different entries is not a conflict.

Once stopped with an error, the sequencer stays stopped until a core reset,
which is the recovery from any frame stop. A buffer without an end bit in its
256 entries runs as one endless frame, and its frame counter does not advance.

Credits
-------

Each transmit link has an 8-bit credit counter. It is set to the initial credit
by a core reset, falls by one at the issue of every
transmit on the link (local or relay read), and rises by one at each edge where
``linkN_tx_credit`` is high. A transmit is checked against the counter's value
at issue, so a credit arriving in the same cycle is used from the next cycle
on. The link layer never returns more credits than it was given, and the
initial credit is at most the number of places in the link layer's transmit
buffer. The initial credit is the credit field of the core's copy of CONFIG
(see Resets), so a CONFIG written after a core reset changes neither the
counters nor the value that a rate command compares them with until the next
core reset. A core reset also empties the link layer's transmit buffer and
cancels every credit it owes, because the link layer is reset with
``core_rst_n``.

On the receive side the block takes every flit in the cycle it arrives.
``linkN_rx_credit`` is high in the cycle that follows the edge at which the
flit is taken, for that cycle only, and is low during a core reset.

Fabric ports
------------

``fab_in_tready`` is registered and is high while the six-place fabric-in FIFO
has a free place after the current edge's transfers, and the sequencer is
armed or running, and the core is out of reset. Beats therefore enter the FIFO
only after a start command, and fill it before the frame starts. At a stop,
``fab_in_tready`` may stay high for one more cycle, and a beat taken then stays
in the FIFO. Each entry with
a fabric-in beat takes the oldest beat at issue. At one beat per slot the FIFO
holds five beats, so the fabric may withhold a beat in up to four cycles; each
slot without a fabric-in beat earns one cycle back, up to a full FIFO. A fifth
missed cycle stops the frame with code 9 before any beat is lost. Beats left in
the FIFO when the sequencer stops stay there for the next frame, across a rate
change too. Only a core reset empties the FIFO.

``fab_out_tvalid`` and ``fab_out_tdata`` come from a ten-place fabric-out FIFO.
A place is taken at issue and freed at the edge where its beat is transferred.
A beat stays in flight for six cycles from issue until the checker sees its
place free again, so six places keep one beat per slot and four more absorb
four cycles of ``fab_out_tready`` low. While tvalid is high and tready low,
tdata and tlast are held. A fifth cycle of stall stops the frame with code 11;
the beats already taken are still delivered in order.

Ring
----

The ring carries 32-bit words, one per ``clk_ring`` cycle with ``ring_in_valid``
high. Each node forwards every word with one cycle of latency. A packet starts
with a header word.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - header field
   * - 31:24
     - hop count: 0 addresses this node; a write or read with any other value is decremented and forwarded
   * - 23:20
     - operation: 1 write (header and one data word), 2 read (header only), 3 read response (header and one data word)
   * - 19:8
     - zero
   * - 7:0
     - register address

A read addressed to this node is replaced on the ring by a read response with
hop count 0 and the register's value as its data word. The response takes the
word slot after the read as well, so the ring controller leaves that slot
empty; a word sent there is lost. Every node forwards
read responses unchanged, so they reach the ring controller. A write addressed
to this node is taken off the ring. Packets of other operations are forwarded
unchanged, as one-word packets. During a ring reset the node takes no word and
``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - register
     - access
     - fields
   * - 0x00 to 0x03
     - SCHED_DATA0 to 3
     - RW
     - schedule entry staging, bits 31:0, 63:32, 95:64 and 127:96
   * - 0x04
     - CMD
     - RW
     - [31:28] command, [24] schedule buffer, [20] rate (0 full, 1 compatibility), [15:8] frame, [7:0] entry index. A write sends the command to the core.
   * - 0x05
     - CONFIG
     - RW
     - [7:0] initial transmit credit, [11:8] ``rx_lag``. The core takes its own copy during a core reset (see Resets).
   * - 0x06
     - STATUS0
     - RO
     - [1:0] sequencer state (0 stopped, 1 armed, 2 running, 3 stopped by error), [2] rate, [3] last command refused, [4] command busy, [5] rate switch in progress, [11:8] error code, [23:16] error entry index, [31:24] frame counter
   * - 0x07
     - STATUS1
     - RO
     - [15:0] commands executed since the last core reset, [31:16] zero

Bits not named in a register read as zero. Reads of unused addresses return
zero, and writes to them are ignored.

The status registers are refreshed from the core continuously, a few ring
cycles behind it. A write to CMD sets busy, and busy clears only once the
status registers hold the command's result, so the first STATUS0 read with
busy clear shows the refused flag of that command and STATUS1 counts it. A
write to CMD while busy, or to SCHED_DATA while busy, is ignored. Busy is also
high from at most three clk_ring cycles after either reset falls until the
clearing of the ring handshakes that follows it has ended and the status
registers have been refreshed. During a core reset, from one clk_ring cycle
after busy rises, STATUS0 reads the state that the reset gives (stopped, frame
0, no error, refused clear, rate kept) and STATUS1 reads zero. After a reset
the controller therefore reads STATUS0 and waits for busy to clear before it
writes a command, and the first read with busy clear shows the core's present
state.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - command
     - effect
   * - 1
     - write entry
     - writes SCHED_DATA into entry ``index`` of buffer ``buffer``. Refused if that buffer is the active one and the sequencer is armed or running.
   * - 2
     - start
     - when stopped without error, arms; at the next ``frame_sync`` the frame counter is set to ``frame`` and entry 0 of the active buffer starts. Refused otherwise.
   * - 3
     - stop
     - the sequencer does not begin frame ``frame``: it stops after the end entry of the frame before it and keeps ``frame`` as its frame counter. Refused when stopped.
   * - 4
     - swap
     - frame ``frame`` and later frames read the other buffer. When stopped, the swap takes effect at once. Decided where the read-ahead crosses into that frame, so no frame mixes two schedules.
   * - 5
     - rate
     - sets clk_core to ``rate``. Taken only when the sequencer is stopped without error, not armed, with its frame counter equal to ``frame``, with no issued entry still in flight, the fabric-out FIFO empty and every credit counter at its initial value; refused otherwise.

A later stop replaces a pending stop, and a later swap a pending swap; a stop
and a swap can be pending together. A stop or swap naming a frame that has
already begun waits until the 8-bit frame counter reaches that frame again.
While armed, a stop naming the start frame leaves the sequencer armed until
the ``frame_sync`` pulse, which leaves it stopped at that frame. A rate command
naming the present rate is taken as any other and leaves clk_core unchanged.

Every command is acknowledged. A refused command changes nothing but the
refused flag. An unknown command code is refused. A stop is refused while
stopped. A swap is never refused. The count of commands executed counts the
commands that were not refused.

A command takes effect in the core at the fifth or sixth clk_core edge after
the ring edge that takes its data word (the sixth where the core's
synchronizer first resolves to the old value), and busy clears at most eight
clk_ring cycles after that ring edge. A stop or swap therefore names a frame
that the read-ahead enters at least six clk_core cycles after that ring edge.

Starting and stopping
---------------------

A flit sent in the last ``rx_lag`` entries of a frame is received in the next
frame, and a relay flit can be released in the next frame too. The frames at
either side of a start or a stop must therefore be compiled for it, and the
swap command puts such a frame in place:

* The first frame after a start has no receive in its first ``rx_lag``
  entries, because no engine transmitted before it, and no relay read of a
  flit written before the start. After a core reset the stamp history is empty,
  so these receives would be mismatches in any case.
* The last frame before a stop has no transmit in its last ``rx_lag`` entries
  and releases every relay flit that it writes. A flit that arrives after the
  sequencer stopped is a receive unexpected (code 14), and relay flits still
  held after a stop stay in their buffer until a core reset.

Rate change
-----------

A rate change is accepted only with every port idle: no transmit, no fabric-out
beat, ``fab_in_tready`` low (the sequencer is not armed) and no credit owed.
The clock mux then stops the old clock on its falling edge and starts the new
one on its own, so that no high or low phase of clk_core is shorter than half a
clk_a period. Status shows the switch in progress for 64 clk_core cycles, during which
another rate command is refused. The ports stay idle until the next start
command, which the system sends only when every engine and its fabric have
switched.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - effect
   * - power-on (both resets low at once)
     - everything below, and the rate returns to full and the clock mux restarts on clk_a
   * - ``core_rst_n`` alone
     - the frame is abandoned; the sequencer stops with frame counter 0, slot time 0, buffer 0 active and no error; the refused flag and the count of commands executed clear; relay buffers, FIFOs, history and pointers empty; the core takes its copy of CONFIG and the credit counters take the initial credit; the core half of the command and status handshakes clears. Schedule and bank contents and the rate are kept. From the fall of ``core_rst_n`` until the internal reset ends, whatever the length of the pulse, ``fab_in_tready``, every valid output and every credit output are low, and no received flit or beat is taken.
   * - ``ring_rst_n`` alone
     - the ring node, its registers and the ring half of each handshake reset. The core keeps running, with its copy of CONFIG. A command whose data word the node took before ``ring_rst_n`` fell is executed once; a later one is lost, as is a staging write. From the fall of ``ring_rst_n``, ``ring_out_valid`` is low, and after ``ring_rst_n`` rises the node takes no word at the first two clk_ring edges.
   * - ``test_mode`` high
     - reset synchronizers are bypassed so that scan controls every flop

Each reset is asserted at once and released through a two-flop synchronizer in
its own domain. It is also synchronized into the other domain, where it clears
that domain's half of the command and status handshakes. A domain leaves its
handshake reset only after the other domain has seen the reset end, so no
handshake sees a toggle that only one side's reset made. A command is
therefore executed at most once whatever the reset timing.

CONFIG reaches the core by a handshake of its own, which only the ring reset
clears, so a CONFIG write reaches the core's staging copy also while the core
is in reset. It gets there within five clk_ring cycles and four clk_core
cycles of the clk_ring edge that takes its data word. The ring half sends a
value only once the core has acknowledged the one before, and after a ring
reset only once its handshake reset has ended. It sends its first value at
the latest at the fifth clk_ring edge after the data word of a write whose
header is the first word that the node takes after the ring reset, and that
write is the worst case. Any other write, one that meets an earlier CONFIG
still in flight included, gets there within four clk_ring cycles and four
clk_core cycles. These bounds, counted from the RTL's registers, allow one
late edge for each synchronizer on the way; where each resolves at its first
edge they are three clk_ring cycles and three clk_core cycles.

The core's working copy, which holds the initial credit and ``rx_lag`` that
the core uses, follows the staging copy during the internal core reset, up to
the 19th clk_core edge after ``core_rst_n`` rises, and is kept from then until
the next core reset. The credit counters load the staging copy at the same
edges, so they start from the credit that the working copy keeps. A read of
CONFIG answers the controller at the third clk_ring edge after the write's
data word at the earliest, and the 19th clk_core edge after ``core_rst_n``
rises comes more than 18 clk_core cycles after its release. From the data
word to that edge there are therefore more than three clk_ring cycles and 18
clk_core cycles, 46.0 ns at full rate, which covers four clk_ring cycles and
four clk_core cycles (43.6 ns) but not five clk_ring cycles and four clk_core
cycles (53.6 ns).
A CONFIG write that the controller has read back before it releases
``core_rst_n`` is therefore always taken unless its header is the first word
that the node takes after a ring reset; the power-on sequence in
*Babaxa-XCH integration notes*, Resets, reads STATUS0 before it writes
CONFIG, so its write is never that word. A CONFIG write at any other time takes
effect at the next core reset. Ring registers hold CONFIG across a core
reset. A ring reset clears every ring register, CONFIG and the staging copy
included, but not the working copy, so a running core is not disturbed, and
CONFIG is written again before the next core reset.

After ``core_rst_n`` rises, the block takes no flit, beat or ring command for
the first 19 clk_core cycles (two synchronizer stages, 16 cycles and a
register), and the link layer and fabric, which are reset with
``core_rst_n``, send nothing in that time. Cycle 1 ends at the first clk_core
edge after the rise. Fabric streams restart at the first beat of a frame.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two accesses of one entry to one bank, relay buffer or link
     - conflict, the frame stops (codes 1 to 4)
   * - accesses of different entries to one bank address
     - performed in entry order
   * - relay write and relay read of one buffer in different entries
     - in entry order; a flit written in one entry can be read two slots later at the earliest
   * - fabric-in beat arriving while an entry takes the head beat
     - both happen; the FIFO keeps arrival order
   * - fabric-out beat transferred while an entry takes a place
     - both happen; the freed place is usable from the next cycle
   * - credit returned while a transmit takes one
     - both happen; the counter moves by their sum
   * - ring command while the previous one is busy
     - the later write is ignored
   * - write entry to the buffer being read
     - refused while armed or running
   * - start, stop, swap and rate commands
     - executed in arrival order, one at a time

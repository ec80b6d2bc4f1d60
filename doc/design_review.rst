Babaxa-XCH design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Only faults shown with a failing case were kept.
Rows DR-01 to DR-11 come from that review, and their fixes are in the plan and
the interface specification. Rows DR-12 to DR-17 come from a second review of
the revised design, and their fixes are in *Babaxa-XCH interface*. Rows DR-18
to DR-27 come from a review of the clk_core tree as built (lines, spines, pad
buffers and the threshold trim), read against the requirements and the plan
alone, after run ``r18``. Names in
literal type are testbench runs, and the others are project scripts or flow
steps. A row stays open until the run that covers it has passed on the current
design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - A fabric-out beat in every slot overflows a two-beat skid buffer after two short ``fab_out_tready`` drops, with six beats already committed. One missing fabric-in beat stops the frame.
     - serious
     - Fabric FIFOs in flops, places reserved at issue counting beats in flight, fabric-in filled before the frame starts, stall budget stated.
     - ``stalls``
     - open
   * - DR-02
     - A local flit has no sideband and a relayed flit no release slot, since the entry has no field for them. The first relay read stops the frame.
     - serious
     - The relay forms the release slot at write from the slot time and a 6-bit padding count. The fabric lanes share one address. The block forms every transmitted sideband.
     - ``relay``, ``receive``
     - open
   * - DR-03
     - Commands cross the ring with a cycle of uncertainty, so two engines swap one frame apart, or a swap inside the read-ahead mixes two schedules in a frame.
     - serious
     - A frame counter. Commands name their frame and are written ahead. The swap is decided where the read-ahead enters that frame.
     - ``swap``
     - open
   * - DR-04
     - The sustained pattern names each link once to transmit and once to receive, which one shared link check counts as a conflict in every slot.
     - moderate
     - Transmit links and receive links are checked apart (codes 3 and 4).
     - ``workload``, ``conflicts``
     - open
   * - DR-05
     - With accesses at different edges, a relay write of slot s and a relay read of slot s+5 meet in one single-port macro, which no per-entry check sees.
     - moderate
     - Every access of an entry happens at one edge, and the receive and transmit offsets are specified.
     - ``random``, with the SRAM models asserting one access per cycle
     - open
   * - DR-06
     - A ring reset alone flips the request toggle and the core runs a phantom command. A core reset alone makes the core repeat the last command.
     - serious
     - Each reset is synchronized into the other domain and clears that domain's half of every handshake. Schedule writes carry absolute addresses.
     - ``core_reset``, ``ring_reset``
     - open
   * - DR-07
     - A core reset returns the rate to full while the link layer stays at the compatibility rate. A mux reset released on clk_core can stop clk_core, leave it unknown, or cut a clk_b high phase to about 180 ps.
     - serious
     - Only a power-on reset resets the rate and the mux. The mux reset is released on clk_a and clk_b with the select forced to clk_a.
     - ``core_reset`` at the compatibility rate with the phase checker, four-state simulation
     - open
   * - DR-08
     - After a core reset alone the link layer keeps sending and loses its credits, or late credits overflow its buffer. Credits are checked without the flits in flight.
     - serious
     - The link layer's credit state resets with ``core_rst_n``, counters take the initial credit, nothing is sent for 19 cycles, and credits are taken at issue.
     - ``credits``, ``core_reset``
     - open
   * - DR-09
     - The bands and macro columns add up to 215 to 225 um in a 205 um core, and side-by-side schedule macros hide one macro's pins.
     - serious
     - The schedule macros are stacked against the west side of the macro column, and the logic bands come to 100 um.
     - first placement and the floorplan check in CI
     - open
   * - DR-10
     - The mux takes 66 to 87 ps instead of 45, an H-tree is no faster per micron than the trunk, and insertion reaches 376 to 396 ps before derate.
     - serious
     - One AO222 output stage, one centre split, clock gates at the leaves, 333 ps nominal, and a trial tree of at most 330 ps before the outline is frozen.
     - trial clock tree and the insertion script at SS in both rate modes
     - open
   * - DR-11
     - At 3.6 W/mm2 and a 50 um bump pitch per rail, the only grid measured on the kit scales to 2.9 to 6% static drop.
     - serious
     - A grid sized for that density, sources spread over each pad, clock gating on large register groups, and a trial under 2% before the grid is frozen.
     - trial IR analysis, then the sign-off IR check
     - open
   * - DR-12
     - Start commands reach the engines over the asynchronous ring at different times, and the engines' frames begin on different slots.
     - serious
     - The ``frame_sync`` input. A start only arms, and the frame begins at the next ``frame_sync`` pulse.
     - ``receive`` cases 11 and 12, one pulse after a start sent long before it and after one sent a few ring cycles before it, and case 1, a pulse before the start
     - closed
   * - DR-13
     - A release slot formed from the entry index is wrong across the end of a frame shorter than 256 entries.
     - serious
     - An 8-bit slot time that does not restart at the frame end.
     - ``relay`` case 7, a flit written in entry 198 of a 200-entry frame and read in entry 0 of the next, and case 8, a flit due 258 slots before its read (code 6)
     - closed
   * - DR-14
     - After a core reset alone, fabric-in beats left over from the abandoned frame are written as the next frame's data.
     - serious
     - The fabric endpoints reset with ``core_rst_n``, streams restart at a frame's first beat, and each entry's ``fin_last`` must match the beat's tlast (code 10).
     - ``core_reset`` case 1, a core reset with four or more beats in the fabric-in FIFO and the next frame's fabric-out data checked
     - closed
   * - DR-15
     - A rate change accepted while a port can still transfer loses or duplicates a beat or a flit.
     - serious
     - The rate command is taken only when stopped and not armed, with nothing in flight, the fabric-out FIFO empty and every credit back. ``fab_in_tready`` is high only while armed or running.
     - ``rate`` cases 1 to 5, a rate command refused while armed, running, with a credit owed or a fabric-out beat waiting, and taken when drained
     - closed
   * - DR-16
     - A reset of one domain alone makes the other domain repeat a command or take the reset as data.
     - serious
     - Each reset reaches the other domain only through a synchronizer, and a domain holds its half of each handshake cleared until the other has seen the reset end.
     - ``core_reset`` case 7 and ``ring_reset`` case 2, a reset of 3 ns after an odd number of commands
     - closed
   * - DR-17
     - A four-beat fabric-out FIFO cannot keep one beat per slot, because six beats are in flight from issue until the freed place is seen, and cannot take four stall cycles either.
     - serious
     - Ten places for fabric-out and six for fabric-in.
     - ``workload``, a fabric-out beat in every entry, and ``stalls`` cases 2 and 3, four stall cycles absorbed, and cases 5 and 8, the fifth stopped with code 11
     - closed
   * - DR-18
     - A tap that is early at FF but not at SS is swapped to RVT, which costs more at SS, so it could become the late end of the SS skew.
     - serious
     - The trim reads every tap in every scene of the ECO together (full and compat, SS and FF), and undoes a step that makes any sink later than the tree's latest in any scene.
     - ``make own-clock`` on run ``r18``: skew 71.2 to 78.5 ps at SS, TT and FF in full and compat. Shift mode is not measured.
     - closed
   * - DR-19
     - The plan derives the 350 ps cap only for the designed trunk with a centre split, not for the lines and spines as built, and the latest sink misses it.
     - serious
     - State the stages as built up to the latest sink, for both mux inputs, with their SS delays.
     - ``make own-clock``: 386.9 ps at SS (run ``r18``), a pending row
     - open
   * - DR-20
     - The SRAM clock lead may shrink at FF against the macro's fixed 50 ps hold, and the trim's mid-buffer step delays flops on a bank tap but not its SRAM.
     - minor
     - None beyond the ECO's hold repair.
     - Sign-off slack on run ``r18``: FF hold +20.2 ps at worst, on a bank's write data into its SRAM; SS setup met
     - closed
   * - DR-21
     - With the SRAM lead inside the 80 ps, flop skew near the feeds could pass while the skew over all sinks, SRAM pins included, does not.
     - minor
     - The skew is measured over every sink, SRAM clock pins included.
     - ``make own-clock`` on run ``r18``
     - closed
   * - DR-22
     - In shift, a leaf clock gate whose enable comes from shifting flops could drop shift pulses and break chains.
     - serious
     - Every clock gate takes ``scan_en`` as its test enable, so all gates are open while the chains shift, and every chain is shifted on the routed netlist.
     - ``make scan-shift`` on run ``r18``: 16 chains of 1,421 to 1,422 flops, no miss
     - closed
   * - DR-23
     - A lockup latch on a core mid buffer that is open while the clock is low could lose a bit at each ring-to-core hop at FF in shift.
     - minor
     - The lockup latches are placed where a chain changes clock, and shift is timed and simulated.
     - ``make scan-shift`` and sign-off hold in shift at FF (+13.2 ps) on run ``r18``
     - closed
   * - DR-24
     - Both the pads and the trim only add delay, so a tap that comes out late after routing has no step that makes it earlier.
     - minor
     - None. The trim leaves the latest sinks as they are, so it cannot worsen the insertion.
     - Insertion unchanged by the trim on run ``r18`` (386.9 ps)
     - open
   * - DR-25
     - The flat 5% derate covers LVT and RVT cells in trimmed taps, which vary more at low supply, and the hold buffers that the trim causes are not budgeted.
     - note
     - None. The derates are the specification's.
     - not covered
     - open
   * - DR-26
     - No clock slew limit is stated, while each feed drives two long spines at least width and RVT tap buffers drive more weakly.
     - note
     - Sign-off holds clock slew at its own limit.
     - Sign-off clocks check on run ``r18``: 34.3 ps at TT (60 ps)
     - closed
   * - DR-27
     - The integration notes give no clock arrival per link, while the link band's feed sits beside links 1 and 2 and the spine ends at links 0 and 3.
     - note
     - State the arrival range at each link's port registers.
     - not covered
     - open

Third routing trial: the schedule macros against the link band
==============================================================

Runs ``r11`` and ``r12`` left about 31,500 tracks of global-route overflow.
Their worst gcells lie at x = 160 to 162 um, y = 205 to 218 um: the east
mouth of the 12.77 um channel between the two schedule macros, where 36
wires use a horizontal edge of 26 tracks, beside a 16.53 um pocket of relay
logic between the schedule macros (16.72 um wide, against the west side of
the macro column) and the link band. This trial asked whether the pocket,
which wires must leave through that channel or over the macros on M6, was
the cause.

Change
------

``flow/macros.tcl`` placed the two schedule macros against the east side of
the macro column (x = 162.33 um) instead of the west side, pins still
facing west, so that the 16.53 um west of them joined the crossbar channel
and no pocket stayed east of them. Everything else was the flow at commit
c72bfef (the flow of run ``r12``), run to global routing on 8 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - layer
     - run r12
     - trial
   * - M2
     - 924
     - 388
   * - M3
     - 8,385
     - 11,028
   * - M4
     - 767
     - 325
   * - M5
     - 4,457
     - 6,744
   * - M6
     - 11,803
     - 9,465
   * - M7
     - 5,157
     - 7,823
   * - total
     - 31,493
     - 35,773

The trial overflowed more. The worst gcells moved with the macros, to
x = 177.8 to 179.6 um at the same heights (the channel's new east mouth, 36
wires on 26 tracks), and the bank channels' mouths at x = 51.3 and 84.4 um
(y = 127, 212 and 232 um) stayed as they were. The crowding follows the
east-west wires that pass between stacked macros, not the pocket: over a
macro only M6 runs east-west for signals (M8 carries power), so the wires
between the crossbar channel and the link band crowd into the channels
between the macros. The change was not kept.

Attempts at the overflow so far: the M6 straps at half density (run
``r10``, 87,373 to 48,389 tracks after the scan change), the fabric-out
registers held in the fabric band (run ``r11``, placement failed), and this
trial. The overflow stays on the pending list with this cause.

Not checked
-----------

The trial was not routed in detail or timed.

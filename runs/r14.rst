Runs r14 to r17: tap balance, lockup latches on mids, and the wide rule
=======================================================================

These runs change only the clk_core tree, on run ``r13``'s placement (the
flow, RTL and constraints of commit 7622216 up to placement; 8 threads
unless said otherwise). Each run's tree is described, then its figures:
estimates are the balance script's own (placement, clock nets priced at M6
and at least width, SS, late derate); routed figures come from the flow's
final extraction at SS with the late derate in the full mode, read by the
same per-sink dump as ``r13``'s, unless a sign-off run is named. Run ``r16``
is the committed flow at commit f4db7c2 (rebuilt there as ``r16b``, with
every sink's arrival identical to ``r16``'s).

.. image:: r16_units.png
   :width: 240

Run ``r16``: cells coloured by unit, with the clk_core lines, spines, taps
and pads in yellow (``make unit-picture``).

Causes read on run r13
----------------------

- Port skew at full rate (sign-off 54.9 ps against 44.4 ps): the fabric
  band's taps next to its feed drive the earliest port registers. In the
  flow's reading, taps 3 and 4 in the fabric band had sinks from 262.8 ps and
  the band's end taps from about 300 ps, while the link band's port
  registers reached 356 ps. The same taps set the skew's early end.
- The latest sinks of r13 (391.8 ps) were two scan lockup latches on one leaf
  in the link band: a latch acts on the falling edge, which comes through the
  tree about 35 ps after the rising one. A third lockup latch hung behind a
  fabric-out clock gate copy.
- Priced at M6 and at least width, the estimate of r13's placed tree came
  within 3.7 ps of the routed tree on average over the 56 taps (standard
  deviation 6.6 ps; latest sink 392.7 ps against 391.8 ps). Priced at M5 it
  read 63 ps late, at M7 12 ps early.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - skew at SS (routed)
     - port registers, largest gap from their mean (flow / sign-off)
     - ECO's reading (setup / hold)
     - kept
   * - r13
     - as committed before
     - 129.0 ps (262.8 to 391.8)
     - 39.8 / 54.9 ps
     - +17.9 / +30.1 ps
     - replaced
   * - r14
     - spines with more than six taps split into a near and a far spine,
       lockup latches on mids, taps padded up to the latest sink less 85 ps
     - 100.6 ps (293.3 to 393.9)
     - 41.6 ps / not run (stopped)
     - +15.8 / +30.1 ps
     - no
   * - r15
     - no split; taps padded up to the latest sink less 85 ps and port
       registers up to the latest one less 60 ps
     - 94.7 ps (293.4 to 388.2)
     - 34.0 / 37.7 ps (sign-off clocks check: every port skew item passes)
     - +17.8 / +30.1 ps
     - no
   * - r16
     - as r15, latest sink less 66 ps
     - 83.1 ps (303.8 to 386.9)
     - 27.7 ps / not read (run stopped)
     - +15.6 / +30.1 ps
     - yes
   * - r17
     - as r16, latest sink less 63 ps, tolerance 3 ps
     - 82.1 ps (303.3 to 385.4)
     - 23.5 ps / not run
     - +21.5 / +9.1 ps (hold 21 ps short of the ECO's margin)
     - no

A first version of r14 set its floor from the latest sink while one lockup
latch still hung behind a clock gate (408.7 ps on estimates): it padded taps
by up to four buffers and was stopped after the tree stage.

Findings
--------

- The spine split (r14) gained nothing at the far taps: the far spine's
  buffer sits at the feed, its wire still runs the whole half band, and the
  two added loads on each feed made every spine input 5 to 9 ps later
  (central channel 172.9 to 182.3 ps, link band 192.6 to 201.5 ps on
  estimates). The far tap of the central channel read 273.0 ps at its input
  against 272.7 ps. It is not in the flow.
- Lockup latches on mids: the latch behind a clock gate left it; the four
  clk_core latches now hang one stage higher. The routed latest sink of
  ``r16`` is still a lockup latch (``scan_lockup_13_7``, 386.9 ps), within
  1 ps of the latest register. Scan shift passes on ``r16``'s routed netlist
  with the latches moved (16 chains, 9 lockup latches).
- Tap balance (r15, r16): 32 pad buffers (BUFx2, SLVT) on 16 taps in ``r16``,
  each 16 to 18 ps at SS. The ECO still closes with the same readings as in
  ``r13``. Setup repair behind the tree read -47.6 ps in r15 (clock-gate
  enables in the fabric band) before routing, against -10.0 ps in r13, and
  the routed design then met it.
- The routed tree reads more skew than the estimates: ``r16`` 73.0 ps
  estimated, 83.1 ps routed. The taps beside the crossbar channel's feed
  (taps 35 and 36) read 15 to 22 ps earlier routed than estimated, so they
  are padded too little. A tighter floor (r17) moved the skew by 1 ps and left
  the ECO 21 ps short of its hold margin.
- Insertion is unchanged by the balance (386.9 ps in ``r16``), as meant: the
  latest sinks are not moved.

The wide rule with vias (trial ``ndr_vias``)
--------------------------------------------

The lines and spines carry a rule of twice the width and spacing on M6 and
M7, but run ``r13``'s router wrote them at least width (TAPER). The trial gave
the rule the library's vias (``create_ndr ... -via {VIA12 ... VIA78}``) on
r14's flow and routed to the detailed route (4 threads, placement redone):
the lines and spines were again written 99.5 to 100% TAPER
(``scripts/clock_wires.py``), so the router draws no wide wire with or
without the rule's vias, and the lines' resistance stays that of least
width. In that trial the north spines ran within 6% of their boxes.

Sign-off readings
-----------------

Run r15, ``signoff run signoff/xch.toml --only clocks -j 4`` (76 minutes,
beside other runs)::

    port_skew/full/SS/clk_core   pass  0.035025 ns (at most 0.044445), 0 of 5805 port registers over
    port_skew/full/TT/clk_core   pass  0.034454 ns (at most 0.044445)
    port_skew/full/FF/clk_core   pass  0.037695 ns (at most 0.044445)
    port_skew/compat/SS/clk_core pass  0.035025 ns (at most 0.05714)
    FAIL  clocks  24 of 25 items passed
          fail pending/*: nothing fails under the pending row xch:clocks: remove the row

Run ``r16``: ``--only clocks,slack -j 8`` on the committed flow's layout was
started and had not ended after 100 minutes, when the session's runs were
stopped; ``r16`` has no sign-off reading yet, and the ``xch:clocks`` row
stays in ``signoff/pending`` until one shows its port skew.

Run r16's own checks (``make own-checks``)
------------------------------------------

- Clock insertion and skew: FAIL. Insertion 386.9 ps full, 386.4 ps compat
  (350 ps); skew 83.1 / 83.5 / 86.8 ps at SS / TT / FF in full, 84.4 / 84.4 /
  87.7 ps in compat (80 ps).
- Outline and chains: PASS. SLVT: PASS, 10.04% of 122,570 cells. Scan shift:
  PASS, 16 chains of 1,421 to 1,422 flops, 9 lockup latches.
- Flow report after the ECO, in ps: full setup at SS +15.4, compat +145.7,
  shift +310.9; hold at FF +8.8 full, +8.4 compat, +6.0 shift (the input
  ``fab_out_tready`` into ``u_fabric_out.stored_q[0]``, whose clock comes 55
  ps after the mean in shift at FF). Global routing overflowed by 32,832
  tracks; the second detailed routing call was not needed (0 markers).

What was not checked
--------------------

Runs r14, r17 and the trial were not signed off; r15 was read by the clocks
check alone; no run here went through the whole sign-off.

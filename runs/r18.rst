Run r18: tap trim on the routed block
=====================================

Run ``r18`` is the committed flow at commit ad93d0b (views and sign-off
settings at 22e1823), built from synthesis at 8 threads. Up to the routed
database it equals run ``r16``: the tap balance after the tree printed the
same figures and global routing the same congestion table. The only change
is a trim of the clk_core taps on the routed and extracted block, made by the
ECO after its port buffers are routed and before its timing repair
(``flow/clock_trim.tcl``).

.. image:: r18_units.png
   :width: 240

Run ``r18``: cells coloured by unit, with the clk_core lines, spines, taps
and pads in yellow (``make unit-picture``).

Cause
-----

The balance after the tree works on placement estimates. On run ``r16`` the
taps beside the crossbar channel's feed (35, 32 and 36) read 15 to 22 ps
earlier routed than estimated, and at FF the fabric band's taps 1 to 7, next
to the mux, held the earliest sinks (``u_fabric_in.slice_pointer_q[50]`` at
212.9 ps), which are not the earliest at SS. A trim at SS alone, tried on
``r16``'s final database outside the flow, gave 71.2 ps at SS but still 85.6
ps at FF.

Fix
---

Each tap is read from the routed extraction in every scene of the ECO (full
and compat, SS and FF), with the late arrival of the edge on which each sink
acts. A tap whose earliest sink lies more than 1 ps under the latest sink
less 72 ps, in any scene, is slowed by one threshold step a round: the tap
buffer first, then every mid buffer under it, from SLVT to LVT to RVT. A swap
keeps the footprint and the pins, so no wire changes. A step that would make
the tap's latest sink later than the tree's latest in any scene is undone.

A step costs about three times as much at SS as at FF, so the fabric band's
taps, slowed for FF, moved 20 to 27 ps at SS and 7 to 9 ps at FF. Taps 2 and
3 ran out of slower cells (tap and mids at RVT).

.. list-table:: earliest sink of the trimmed taps, full mode (ps)
   :header-rows: 1

   * - tap
     - steps
     - SS before
     - SS after
     - FF before
     - FF after
   * - 35
     - 2
     - 303.9
     - 326.7
     - 223.4
     - 232.9
   * - 32
     - 1
     - 307.7
     - 316.6
     - 228.2
     - 231.5
   * - 36
     - 1
     - 309.4
     - 318.4
     - 229.6
     - 233.0
   * - 3
     - 4 (last)
     - 311.0
     - 338.6
     - 212.9
     - 222.1
   * - 2
     - 4 (last)
     - 315.9
     - 342.6
     - 217.7
     - 226.6
   * - 1, 4 to 7, 33
     - 1 to 4
     - 313.5 to 325.8
     - 318.9 to 352.2
     - 220.4 to 227.0
     - 227.8 to 230.2

Results
-------

The project's clock check on the final database (``make own-clock``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ps)
     - skew, ``r18`` (ps)
     - skew, ``r16`` (ps)
   * - full
     - SS / TT / FF
     - 386.9 / 330.0 / 299.7
     - 71.2 / 72.2 / 77.6
     - 83.1 / 83.5 / 86.8
   * - compat
     - SS / TT / FF
     - 386.4 / 329.5 / 299.4
     - 72.5 / 73.1 / 78.5
     - 84.4 / 84.4 / 87.7

The skew target (80 ps) is met at every corner, with 1.5 ps to spare at
compat FF. The insertion delay is unchanged, as meant, and still misses 350
ps: its latest sinks are ``scan_lockup_13_7`` (386.9 ps) and the fabric-out
clock gate copies (384.1 ps).

The ECO then closed setup and hold in its own reading (full SS setup +15.4
ps, FF hold +30.1 ps in every mode). The flow's final report, one mode and
corner a session on the final extraction, reads:

.. list-table:: flow final report (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - full
     - +4.6
     - +56.1
     - +30.1
   * - compat
     - +124.1
     - +56.1
     - +30.1
   * - shift
     - +310.8
     - +56.1
     - +30.1

Hold at FF rose from +6.0 ps (``r16``, shift) to +30.1 ps. The worst setup,
+4.6 ps, is ``fab_out_tready`` into the enable of a fabric-out clock gate
copy (``u_fabric_out.u_output_gate.u_cell_leaf_62``), an input whose budget
counts from the register nearest the mean clock arrival.

SLVT share 9.92% of 123,900 cells (``r16`` 10.04%); scan shift and the
outline and chains check pass.

Weakness found
--------------

The ECO's main pass read setup +15.5 ps and FF hold +30.1 ps after its
repair, but the shift pass, a fresh session on the same database, read the
full mode at +0.2 ps setup and -8.2 ps hold before repairing it again; on
``r16`` the two readings were equal. The final report then reads 11 ps less
setup than the ECO's last reading. The likely cause is that the ECO reads the
constraints before any parasitics, so that the port budgets count from a
mean clock arrival on unrouted wires, which the trim then moved. The trial
below read them again.

Trial r18b: constraints read again in the ECO
----------------------------------------------

A trial copy of the flow (not committed) read each mode's constraints again
in the ECO after the first extraction and again after the trim, so that the
port budgets count from the mean arrival on routed wires. The ECO's two
passes then read alike, and the final report's setup matched the ECO's (+15.5
ps at full SS). But the final report read +13.7 ps of hold at full FF and
+13.5 ps in shift at FF, on link outputs (``link1_tx_flit[57]``, launched at
209.8 ps against a reference register at 258.4 ps), where the ECO had read
+30.1 ps. The likely cause is that the ECO times both corners in one
session, so that its reference register is chosen once for both, while the
final report and sign-off choose it at each corner alone. The trial was not
kept. Neither version gives the ECO the reading of a session with one
corner, which stays a weakness of the ECO's margins.

Sign-off
--------

``make signoff`` at commit 22e1823 (81 minutes, ``-j 6``) ran the project's
own checks and the whole sign-off run with ``--record``. Own checks: clock
insertion FAIL (386.9 ps), skew within 80 ps at every corner, outline and
chains PASS, SLVT PASS, scan shift PASS. Sign-off ended SIGNOFF FAIL with 30
checks passed, antenna and levels not applicable and the record written: its
one failure was the pending row ``xch:clocks``, under which nothing failed
any more::

    port_skew/full/SS/clk_core    pass  0.029759 ns (at most 0.044445), u_fabric_in.count_q[2]$_DFF_P_/CLK at 0.3059, mean 0.3357; 0 of 5805 port registers over
    port_skew/full/FF/clk_core    pass  0.031919 ns (at most 0.044445), u_fabric_in.beat_kept_q$_DFF_P_/CLK at 0.2173, mean 0.2493
    port_skew/compat/FF/clk_core  pass  0.031918 ns (at most 0.05714)
    FAIL  clocks       24 of 25 items passed, 4732 s
          fail pending/*: nothing fails under the pending row xch:clocks: remove the row

.. list-table:: sign-off timing, worst of each kind (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
   * - full
     - +8.5 (``fab_in_tvalid`` into a fabric-in clock gate enable)
     - +57.6
     - +20.2 (bank write data into the SRAM's ``wd_in``)
   * - compat
     - +128.4
     - +57.6
     - +20.2
   * - shift
     - +313.6
     - +57.6
     - +13.2 (``u_ring.config_q[10]`` into its synchronizer)

Static IR drop 0.63% on VDD and VSS, power 207.2 mW at full rate on the
workload (TT). DRC passed on the 190 of the die's 946 windows that the deck
ran on, with 290,296 markers in 14 rules that stock blocks break too, which
sign-off does not judge. LVS found no
open and no short. The sdc, constrained and exceptions checks passed (32, 26
and 3 items). The row ``xch:clocks`` was then
removed from ``signoff/pending``.

``make signoff`` again at commit c94e4ea, with the row removed (95 minutes,
``-j 6``), ended::

    PASS  clocks       24 of 24 items passed, 5570 s
    PASS  faults       2 of 2 items passed, 78 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xch: 31 passed; not applicable: antenna, levels, record

It wrote the same figures to ``runs/signoff.csv``. The own clock check failed
on insertion alone, as before, so the make target exited with an error.

Release run
-----------

``signoff run signoff/xch.toml --release -j 10`` on this layout at commit
10e54d1 (views, settings and record as at c94e4ea) ran for 234 minutes with
no other run beside it, 193 of them in the faults check::

    PASS  faults       3 of 3 items passed, 11562 s
          note: the project is over 3 GB, so its copies lack 131 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xch: 32 passed; not applicable: antenna, levels

The three planted faults were caught: the two RTL faults by the bench (the
relay and compat tests), and the cut clock uncertainty by the constraint
audit (``uncertainty/full: clk_a setup, clk_core setup: 0.007 ns (above 0 and
at least 0.027)``). Every other check gave the figures of the whole run above,
and the record check found all 21 recorded figures equal.

What was not run
----------------

The trim's effect on skew in shift mode was not measured, since the own
clock check reads the two rate modes only.

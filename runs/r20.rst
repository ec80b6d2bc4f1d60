Run r20: the mended ring crossings and port enables
====================================================

Run ``r20`` is the committed flow at commit 7fd298b (views at e520e03, and
the timing models written again at 4c6d2bd),
built at 8 threads from the RTL at commit 6b9610e. It lays out four mends of
the RTL: busy clears only once a status snapshot carries the command's
acknowledge, a receive error with no entry under check gives index 0, CONFIG
crosses into the core by a handshake and the core keeps its own copy through
a ring reset, and the reset synchronizers' outputs gate the valid, ready and
credit outputs. The outline, the floorplan settings and the clock tree rules
are run ``r19``'s.

.. image:: r20_units.png
   :width: 240

Run ``r20``: cells coloured by unit, with the clk_core lines, spines and
taps in yellow (``make unit-picture``).

Changes on the way
------------------

The first layout of the mended RTL (commit 9765768) stopped in the scan
stitch after global placement. Timing-driven placement had rebuffered
``scan_en`` in front of the core reset synchronizer's scan gate with two
inverters, and the stitch followed buffers only
(``u_clocks.u_core_sync.u_scan_gate takes no scan_en``). It now counts an
even number of inverters as a buffer (``flow/scan_stitch.tcl``).

That layout then passed the project's own checks, and a partial sign-off
(``--only slack,clocks,electrical,crossings``, stopped before the clocks
check reported) failed two items that the mend had caused:

- crossings, ``reset/core_rst_n``: synthesis mapped the synchronizer's test
  bypass (``test_mode ? ~reset_n : synced``) to an OA222 with a consensus
  term, through which the raw reset reached ``u_clocks.core_rst`` and 240
  other registers outside test mode. Synthesis had not mapped it so before
  the port enable took the synchronizer's output beside the raw pin. The
  bypass is now built from two inverters and an AO22 in
  ``rtl/xch_reset_sync.sv`` (commit 6b9610e).
- electrical, ``port_buffers``: ``ring_in_data[15]`` drove a buffer and an
  AO32 gate, and the ECO buffered only ports with no buffer at all. It now
  buffers every input port whose net reaches a gate (commit 4f4c7c0).

The first ECO with that rule also buffered ``clk_a`` and ``clk_b``, whose
pins feed the clock mux's output gate beside the tree's first buffer, and
the clk_core insertion rose to 352.8 ps. A clock net is again buffered only
where it has no buffer at all (commit 7fd298b), which gives run ``r20``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r19
     - run r20
   * - synthesized cells (SRAMs)
     - 64,685 (14)
     - 64,487 (14)
   * - insertion at SS, full / compat (``make clock-insertion-final``)
     - 317.1 / 315.0 ps
     - 324.5 / 323.0 ps
   * - skew at SS / TT / FF, full
     - 59.6 / 50.2 / 46.8 ps
     - 71.4 / 59.7 / 54.3 ps
   * - port skew at SS / TT / FF, full
     - 19.7 / 16.8 / 15.4 ps
     - 26.1 / 23.1 / 22.0 ps
   * - flow's final report, setup full SS / hold, worst mode at FF
     - +32.5 / +24.5 ps (shift)
     - +2.6 / +17.0 ps (full)
   * - global-route overflow (tracks)
     - 30,278 (M6 11,472, M3 8,139, M7 4,789, M5 4,251)
     - 47,310 (M3 14,603, M6 14,578, M7 9,216, M5 8,011)
   * - router markers
     - 0
     - 0
   * - cell area with SRAMs
     - 49,434 um2
     - 50,058 um2
   * - SLVT share (``scripts/slvt_share.py``)
     - 9.32% of 119,832
     - 10.87% of 128,922

Lines from the ECO's report::

    eco main after scene full_slow setup 16.5 hold 69.3
    eco main after scene full_fast setup 107.5 hold 30.1
    eco shift after scene shift_slow setup 311.7 hold 58.1
    eco shift after scene shift_fast setup 368.4 hold 30.1

The latest sink is ``gen_bank[4].u_bank.write_data_q[138]``, as on run
``r19`` a write data register of bank 4. The earliest sink arrives 4.4 ps
earlier and the latest 7.4 ps later than on run ``r19`` (257.5 and 317.1 ps
there). The flow's setup margin at full SS fell from 32.5 to 2.6 ps, with
placement changed by the new logic and the global route more congested. No
cause was looked for beyond these figures.

Sign-off
--------

``make signoff`` in the working tree at commit e520e03 (``-j 6``, 156
minutes, on the build of ``make gds`` at 7fd298b) passed every own check and
ended with SIGNOFF FAIL on one check::

    PASS insertion within 350 ps, skew within 80 ps and port skew within 5% of the period in 6 sessions
    PASS flow timing: 24 figures in 6 sessions, none negative
    FAIL  clocks       20 of 24 items passed, 9059 s
          fail port_skew/compat/SS/clk_core: 0.057491 ns (at most 0.05714), u_fabric_out.fab_out_tdata[278]$_DFF_P_/CLK at 0.2501, mean 0.3076; 6 of 5806 port registers over
          fail port_skew/full/SS/clk_core: 0.057491 ns (at most 0.044445), ...; 561 of 5806 port registers over [open: tool: ...]
    OPEN  slack        71 of 72 items passed, 1561 s
          fail hold/shift/FF: -0.03598 ns (at least 0), u_ring.config_hold[10]$_DFFE_PP_/QN to u_ring.config_staged[10]$_SDFFE_PP0P_/D; 167 of 50841 endpoints miss
    SIGNOFF FAIL xch (not signed off): 29 passed; failed: clocks; open: slack; not applicable: antenna, levels, record

It wrote ``runs/signoff.csv``: setup +0.125 ps (``fab_in_tvalid`` into a
fabric-in clock gate, full SS), 206.6 mW, 64,473 synthesized cells as the
sign-off command counts them.

Every miss comes from the extraction fault of run ``r19``. At the worst hold
endpoint clk_core reaches ``u_ring.config_staged[10]`` at 276.7 ps in
sign-off's reading and at 211.2 ps in the flow's (shift, FF), while the ring
clock at the launch register reads 121.9 and 122.1 ps. Its line and spine
stages read 55.3 and 66.9 ps, as on run ``r19``. The flow's timing reads
+36.2 ps on that path. The port skew of the compatibility rate at SS, which
passed on run ``r19``, now misses by 0.35 ps, with the same early register
as the full rate's. That item was not in ``signoff/pending`` during the run
and was added after it as a fault of the command. The project's clock check
reads 26.1 ps at SS on the flow's extraction.

Every other check passed: crossings (the reset item now mended), the
electrical check's port buffers, equivalence and the RTL check, IR 0.63% on
each rail, DRC on the 190 of 946 windows that the deck ran on (286,329
markers in 13 rules that stock blocks break too, not judged), and LVS.

``make view-check`` on the first models found the clock-to-output time of
the valid, ready and credit outputs up to 842 ps late, because the model
writer took the false path from the reset synchronizer's release. The models
were written again without that arc (commit 4c6d2bd, ``runs/views.rst``).
The sign-off ``rebuilt`` check was run again on them alone and passed.

Second whole sign-off
---------------------

``make signoff`` was run again from commit 672b154 with a clean working tree
(on the same build, ``-j 6``, 121 minutes; two documents changed during the
run, commit 95516a3), with the compatibility-rate port skew
listed as pending and every ``tool:`` row tried again under sign-off 1.6d.
Every own check passed, every figure repeated the first run's (the record
``runs/signoff.csv`` was written again unchanged), and the verdict was::

    OPEN  slack        71 of 72 items passed, 1307 s
          fail hold/shift/FF: -0.03598 ns (at least 0), u_ring.config_hold[10]$_DFFE_PP_/QN to u_ring.config_staged[10]$_SDFFE_PP0P_/D; 167 of 50841 endpoints miss [open: tool: ...]
    OPEN  clocks       20 of 24 items passed, 7218 s
          fail port_skew/full/SS/clk_core: 0.057491 ns (at most 0.044445) ...; 561 of 5806 port registers over [open: tool: ...]
          fail port_skew/full/TT/clk_core: 0.055617 ns (at most 0.044445) ...
          fail port_skew/full/FF/clk_core: 0.055097 ns (at most 0.044445) ...
          fail port_skew/compat/SS/clk_core: 0.057491 ns (at most 0.05714) ...; 6 of 5806 port registers over [open: tool: ...]
    SIGNOFF OPEN xch (not signed off): 29 passed; open: slack, clocks; not applicable: antenna, levels, record

The ``tool:`` rows read as before, so the extraction fault stands. Run
``r20`` is not signed off.

What was not checked
--------------------

- No release run was made on this layout; with items open it could not
  pass.
- Both whole runs used the build of ``make gds`` at 7fd298b, not a build
  made afresh in a clean checkout (the stages repeat exactly at a fixed
  thread count). The first was made in the working tree before the models
  were rewritten; the second from commit 672b154 with a clean working tree,
  on the rewritten models.
- The scan, stitch and ECO changes were made for this layout alone and were
  not tried on run ``r19``.
- The SRAM clock lead was not read again.

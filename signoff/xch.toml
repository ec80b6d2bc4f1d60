include = "signoff/xch.limits.toml"
design = "design.json"

# The exception and constraint audit at SS took over an hour on the routed
# block (run r5) and ended at the time-out of patience 3 (60 minutes).
patience = 8

# the final layout: the routed block after its timing ECO
[vars]
final = "build/route/results/asap7/xch/eco"

# modes
[[mode]]
name = "full"
sdc = ["constraints/xch_full.sdc"]

[[mode]]
name = "compat"
sdc = ["constraints/xch_compat.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xch_shift.sdc"]

[files]
synth = "build/synth/xch.v"
def = "$final/6_final.def"
gds = "$final/6_final.gds"

# The timing ECO on the routed block may only size, buffer and swap like pins:
# its result is held against the routed design that it starts from (written
# by the ECO once nets have names of their own).
[frozen]
start = "$final/6_0_eco_start.def"
keep = ["logic", "pins", "outline"]

# SRAM macros with the project's behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; the RTL ties the scan outputs low"

# The abstract and the nine timing models are kept in the repository and
# compared with the ones that make views writes from the final layout. The
# models are kept compressed (about 2 MB each against 8.7 MB), so they are
# compared byte for byte.
[[rebuilt]]
committed = "views/xch.lef"
built = "build/views/xch.lef"

[[rebuilt]]
committed = "views/xch_*.lib.gz"
built = "build/views/xch_*.lib.gz"

# faults of this project
[[fault]]
patch = "tests/faults/late_relay_head_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_lost_after_transmit.patch"
fails = "bench"

# Caught by the constraint audit, which takes hours at SS on this block, so it
# is planted only in the release run.
[[fault]]
patch = "tests/faults/core_uncertainty_cut.patch"
fails = "sdc"
release = true

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the ring and core clock trees (specification, Scan)"

[[allow]]
what = "unread_input"
names = ["link*_rx_side[0]", "link*_rx_side[1]", "link*_rx_side[2]", "link*_rx_side[3]", "link*_rx_side[4]"]
reason = "sideband bits 4:0 are ignored when received (interface, Sideband)"

# clock-domain crossings and asynchronous inputs found in the final netlist
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.core_handshake_reset", "u_clocks.ring_handshake_reset", "u_clocks.u_core_seen_ring.q", "u_clocks.u_ring_seen_core.q"]
reason = "reset handshakes between the core and ring domains: each side's reset is held until the other side has seen it and echoed it (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "u_clocks.u_por_sync.u_stage_1"]
reason = "asynchronous resets and the power-on reset, asserted at once and released through two-flop synchronizers in each domain (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_request", "u_ring.status_ack", "u_ring.cmd_request", "u_ring.config_request", "u_ring.config_ack"]
gated_by = ["u_clocks.core_handshake_reset", "u_clocks.ring_handshake_reset", "u_clocks.core_rst", "u_clocks.u_core_echo.q", "u_clocks.u_ring_echo.q", "u_clocks.u_core_seen_ring.q", "u_clocks.u_ring_seen_core.q"]
reason = "request and acknowledge toggles of the ring command, status and CONFIG handshakes, each into a two-flop synchronizer that the resets, as their handshake passes them across, clear (the CONFIG handshake only the ring reset)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_snapshot", "u_ring.cmd_rate_q", "u_ring.cmd_index_q", "u_ring.cmd_frame_q", "u_ring.sched_data", "u_ring.cmd_code_q", "u_ring.cmd_buffer_q", "u_ring.config_hold"]
reason = "command fields and CONFIG held on the ring side and the status snapshot held on the core side, taken only when the synchronized request or acknowledge toggle of their handshake arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_mux.u_enable_a", "u_clocks.u_core_mux.u_enable_b", "u_sequencer.rate"]
gated_by = ["u_sequencer.rate"]
reason = "glitch-free clock mux: the rate select and each side's enable reach the other side's two-flop synchronizer (specification, Clocking)"

include = "signoff/xch.limits.toml"
design = "design.json"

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

# faults of this project
[[fault]]
patch = "tests/faults/late_relay_head_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_uncertainty_cut.patch"
fails = "sdc"

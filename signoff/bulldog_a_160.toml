include = "signoff/bulldog_a_160.limits.toml"
design = "build/release_160/src/design.json"

[files]
synth = "build/release_160/flow/synth/bulldog_acp.v"
def = "build/release_160/flow/a/final.def"
gds = "build/release_160/flow/a/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { SPEED_GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]
vars = { SPEED_GRADE = "160" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan; the RTL declares the scan ports and ties the chain ends low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift mode the synchronizer is bypassed and the reset pin drives the flops' resets directly; the tester holds it inactive while shifting"

# The kit's extra DRC rules run on one core each and took over half an hour on this die; the main
# rules run in full, as at a release of a block over 10,000 cells.
[decks]
extra_rules = false

[power]
mode = "func"

# Ports in the mode where they carry no traffic. The specification budgets each port only in its own
# mode. These entries state the budgets that the SDC gives elsewhere, so that no path is unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 3.125]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.125]

[[timing.port]]
name = "ddc_*"
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = "swp_trigger"
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = "swp_gate"
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "swp_overrun"
modes = ["shift"]
output_ns = [0.0, 10.0]

include = "signoff/bulldog_a.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/bulldog_acp.v"
def = "build/eco/a/final.def"
gds = "build/eco/a/final.gds"

[frozen]
start = "build/eco/a/start.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "ports"]
except = [
  "_056593_", "_056858_", "_056861_", "_056862_", "_056869_", "_056870_", "_056876_", "_056877_",
  "_056878_", "_056879_", "_056887_", "_056892_", "_056894_", "_056902_", "_056912_", "_056920_",
  "_056921_", "_056928_", "_056932_", "_056933_", "_056934_", "_056939_", "_056944_", "_056949_",
  "_056950_", "_056958_", "_056961_", "_056962_", "_056965_", "_056970_", "_056971_", "_056972_",
  "_056979_", "_056989_", "_056990_", "_056995_", "_056996_", "_056997_", "_057001_", "_057002_",
  "_057006_", "_057007_", "_057016_", "_057024_", "_057028_", "_057031_", "_057034_", "_057036_",
  "_057040_", "_057043_", "_057044_", "_057045_", "_057046_", "_057047_", "_057048_", "_057049_",
  "_057050_", "_057051_", "_057052_", "_057055_", "_057056_", "_057058_", "_057059_", "_084485_",
  "_091873_", "_098301_", "remap11756", "remap11757", "remap11780", "remap12223", "remap12224",
  "remap12249", "remap12250", "remap12284", "remap12285", "remap12286", "remap12287", "remap12323",
  "remap12324", "remap12791", "remap12792", "remap13770", "remap13771", "remap13772"
]
reason = "Release 1.2 fails a mask region whose peak equals its limit. The functional ECO replaces the comparator behind the fail bit of the mask result, and these are the cells of the old comparator, as synthesis and the layout repair left them in this revision, that only it used."

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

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
input_ns = [0.1, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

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

# FUNCTIONAL ECO
[[goal]]
figure = "cells_added"
max = 125        # the patch's 101 cells, and up to 24 buffers that timing repair puts on the new nets alone

[[goal]]
figure = "cells_removed"
max = 105        # the patch's list of dead cells, which holds those of both revisions

[[goal]]
figure = "cells_moved"
max = 0          # every cell of the release is locked while the new cells are placed

[[goal]]
figure = "nets_rerouted"
max = 450        # about 220 nets that the patch touches, and as many neighbours that the router moves aside

include = "signoff/bulldog_a.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/bulldog_acp.v"
def = "build/spare/a/final.def"
gds = "build/spare/a/final.gds"

# Release 1.2's routed layout is the start. The spare flops' clock pins are tied low, yet each counts as
# a new sink of the clock tree.
[frozen]
start = "build/spare/a/start.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "ports"]
except = ["spare_*_flop_*"]
reason = "Release 1.3 adds spare-cell groups. Each spare flop has its clock pin tied low through its group's tie cell, so it adds no load to the clock tree, but it is counted as a new sink of the tree."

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

# SPARE CELLS
[[goal]]
figure = "cells_added"
max = 1250       # 55 groups in A and 56 in B of 22 cells (16 spares and 6 tie cells), as coverage needs them

[[goal]]
figure = "cells_removed"
max = 0          # fill is taken out only under the groups, and no release cell is removed

[[goal]]
figure = "cells_moved"
max = 0          # every release cell is locked while the groups are placed

[[goal]]
figure = "nets_rerouted"
max = 600        # the groups' tie nets, and the neighbours that the router moves aside

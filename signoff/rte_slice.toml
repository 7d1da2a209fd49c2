# Slice partition sign-off
include = "signoff/rte_slice.limits.toml"
design = "designs/rte_slice.json"

[files]
synth = "build/rte_slice/synth/rte_slice.v"
odb = "build/rte_slice/final/rte_slice.odb"
gds = "build/rte_slice/final/rte_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rte_slice.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rte_slice.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# port budgets in every mode
# scan ports run at the shift clock
[[timing.port]]
name = "scan_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
optional = true

# output loads of the slice SDC, from the top's wires in top back end 7
[[timing.port]]
name = "blk_*"
load_ff = 24

[[timing.port]]
name = "crd_*"
load_ff = 25

[[timing.port]]
name = "evt_*"
load_ff = 17

[[timing.port]]
name = "ret_*"
load_ff = 14

[[timing.port]]
name = "rpl_*"
load_ff = 16

[[timing.port]]
name = "scan_out*"
load_ff = 25

# Every slice port is registered on both sides, and the top's wires need about
# 360 ps in and 260 ps out of each cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through the slice's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode hands the reset pin straight to the tester, bypassing the synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

# credits
[[allow]]
what = "constant_output"
names = ["crd_entries[1]"]
reason = "slc_bank retires at most one entry a cycle, so the upper bit of the two-bit free-entry credit return is always 0; the port keeps the width of the top's per-slice credit inputs"

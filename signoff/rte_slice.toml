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

# Mutant survivors
# Two mutants of the slice survive every test. Neither changes what the ports
# show against the specification, by the arguments below, which are reasoned
# from the RTL and not proved, so both stay listed as unproved.
#
# rtl/slice/slc_record.sv line 108, the record buffer's shift keeping slot 0's
# descriptor instead of taking slot 1's. It acts only when the buffer holds two
# and pops one. A record waits in the buffer only if neither bank offers a
# fresh free entry, which needs the free vector of the cycle before to hold no
# entry but the one allocated in that cycle. The top sends a record only
# against a free-entry credit, and a freed entry is back in the free vector
# when its credit leaves the slice, so the free vector holds one entry for
# every record between the top's ingress and its allocation. The waiting record
# left the ingress at least three cycles earlier, so that free vector also held
# an entry for it. A record therefore never waits, and a marker never does, so
# the buffer never holds two. A monitor bound into slc_record, outside the
# repository, saw at most one in each of the twelve bench runs with seed 1.
#
# rtl/slice/slc_find_first.sv line 28, in bank 0's search from the bottom,
# entries 238 and 239 found as free from entry 239 alone. The search then
# misses entry 238 when entries 0 to 237 and 239 are in use, and the bank
# allocates another free entry, which the specification leaves to the design.
# Lists, descriptors and order at the ports stay the same. Only when bank 1 is
# full and bank 0 holds entry 238 and one entry above 239 do both searches
# offer the same entry, and the next record then waits one cycle for its bank,
# which the specification allows.

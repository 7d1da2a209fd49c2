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
# Three mutants of the slice survive every test on the current RTL. The first
# two cannot change any output, by the invariants below, which are reasoned
# from the RTL and not proved. The bench reads only the ports, so neither
# invariant is asserted. The third changes only a cycle that the specification
# leaves free.
#
# rtl/slice/slc_ack.sv line 321, the context compare of retire job slot 1
# inverted in the search for NACK and flush walks of the replay candidate. The
# job slots fill from slot 0 and shift down as jobs end, so slot 1 holds a job
# only while slot 0 does. The candidate's start counts only through
# start_ready in slc_ctx, which also needs at most one retire job queued. In
# every cycle where slot 1 holds a job, two are queued, start_ready is low
# with or without the mutant, and no output can differ.
#
# rtl/slice/slc_record.sv line 108, the record buffer's shift keeping slot 0's
# descriptor instead of taking slot 1's. The buffer holds two records only
# when its head record finds no fresh bank candidate. The free vector holds
# one entry for every record that has taken a free-entry credit and is not yet
# allocated, because a freed entry is in the vector before its credit leaves
# the slice. A record at the head of the buffer in cycle t was on its way in
# cycle t-1. The bank candidates of cycle t are found from the vector of cycle
# t-1, which held a free entry for that record, and two with a write in cycle
# t-1, so they include one that the write did not take. Every record is
# therefore written in its first cycle at the head, the buffer never holds two, and the shifted slot is
# overwritten or unused.
#
# rtl/slice/slc_find_first.sv line 28, in bank 0's search from the bottom,
# entries 238 and 239 found as free from entry 239 alone. The search from the
# top is a separate tree and still finds entry 238, so no free entry is lost.
# The bank then allocates another free entry, which the specification leaves
# to the design. Only when bank 1 is full and bank 0 holds no free entry but
# 238 and one above 239 do both searches offer the same entry. A second
# record in the next cycle then waits one cycle for its bank, which delays the
# append, the record credit and a walker read of that bank by one cycle. The
# slice then has no free entry, so no latency bound of the specification
# covers the cycles that move, and no test that the specification supports
# can tell the two apart.

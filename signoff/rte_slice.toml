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
# The draw on the RTL of slice back end 20 left three survivors on
# rtl/slice/slc_timer.sv line 235, the expiry search, each on one context's
# bit: local context 231's new-expiry term stuck at 0 (mutant 4), bit 2 of
# local context 68's counter inverted in it (97), and the round parity stuck
# at 0 in local context 240's parked term (105). The scenarios
# expiry_behind_sixteen_parked (4 and 97: the new expiry comes 83 to 105
# cycles after its first send, bound 73) and
# expiry_parked_behind_duplicate_ack (105: the parked expiry is never offered
# again and the time-out is lost) fail on the check's mutant netlist and on a
# hand-mutated copy of the RTL, and pass on the design.
#
# Three mutants of the slice survive every bench run. make formal-slice checks
# them with SymbiYosys on patched copies of the RTL (tests/formal/mutants),
# proves by k-induction from reset, and fails when a proof does not pass or a
# wrong variant is not caught. It takes about 3.5 minutes on two cores and
# runs in CI.
#
# rtl/slice/slc_record.sv line 108, the record buffer's shift keeping slot 0's
# descriptor instead of taking slot 1's, changes nothing that a user reads.
# tests/formal/record_hold.sby proves the intact and the mutated slc_record
# equal on write_request, record_found, crd_record and append_valid, on
# write_desc with a request and on the append fields with append_valid,
# given a bank grant for every request, appends popped only when offered and
# the top's REC_QUEUE record credits. Without the grant it finds the lost
# descriptor. tests/formal/bank_grant.sby proves that grant for slc_record and
# slc_bank under the top's free-entry credits, returned after any delay: the
# free vector holds an entry for every credit that the top holds, gets back
# or has spent on a record not yet written, so the buffer never holds two. It
# assumes that the retire walker frees only entries that are allocated, which
# the lists of slc_ctx and slc_link keep but no check proves.
#
# rtl/slice/slc_ack.sv line 331, the compare of retire job slot 1 with the
# replay candidate inverted, changes nothing either. tests/formal/ack_query.sby
# proves every register and output of the two slc_ack copies equal, except the
# candidate's answer while two or three retire jobs are queued, because slot 1
# holds a job only while slot 0 does. slc_ctx reads that answer only through
# start_ready, which also needs retire_none or retire_one, so at most one job.
# The same check catches the slot 0 compare inverted.
#
# rtl/slice/slc_find_first.sv line 28, entry 238 hidden from bank 0's search
# from the bottom while entry 239 is taken, does change outputs.
# tests/formal/bank_grant.sby shows it: with bank 1 full and bank 0 free only
# at 238 and one entry above 239, both searches offer that entry, and the
# second of two back-to-back records waits one cycle for its bank. Its append,
# its record credit and a walker read of that bank then come one cycle later.
# The specification lets a record wait one cycle for its bank (Bank and
# context-table access) and leaves the choice of entry to the design. No port
# bound covers the moved cycles except the time-out of a first send, which can
# grow by one cycle within the 8 cycles that its interface bound leaves for
# other work. A second wait while the buffer holds two would need a record or
# marker on rec_ in every cycle between the two waits at a full slice, which
# the top does not send, but no check proves that.

# Top level sign-off
include = "signoff/rte_top.limits.toml"
design = "designs/rte_top.json"

[files]
synth = "build/rte_top/synth/rte_top.v"
odb = "build/rte_top/final/rte_top.odb"
gds = "build/rte_top/final/rte_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rte_top.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rte_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rte_slice"
lef = "build/rte_slice/views/rte_slice.lef"
gds = "build/rte_slice/final/rte_slice.gds"
lib = { slow = "build/rte_slice/views/rte_slice_SS.lib", typical = "build/rte_slice/views/rte_slice_TT.lib", fast = "build/rte_slice/views/rte_slice_FF.lib" }

[timing]

# port budgets in every mode
[[timing.port]]
name = "sch_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pe_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "an_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ret_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["capture", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports run at the shift clock, 40% of its period either side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
optional = true

# driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# reset release
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
modes = ["func"]
reason = "each slice releases the core reset through its own two-stage synchronizer, which the slice's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both reset pins assert asynchronously and are released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture", "shift"]
reason = "test_mode hands the reset pins straight to the tester, bypassing the synchronizers"

# register-block handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus.config_request_reg", "u_regs.u_bus.count_request_reg"]
reason = "request levels of the configuration and counter handshakes, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.config_acknowledge_reg", "u_regs.u_core.count_acknowledge_reg"]
reason = "acknowledge echoes of both handshakes, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.config_stale_reg"]
reason = "flag raised by every core reset until a configuration copy arrives that was sent after the flag was seen, clk to hclk, so that the registers are sent again and waiting accesses end with ERROR after a reset that hclk does not see"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_reg"]
reason = "core reset state into hclk for STATUS and the counter error response"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus.held_tick[*]_reg", "u_regs.u_bus.held_timeout[*]_reg", "u_regs.u_bus.held_backoff[*]_reg", "u_regs.u_bus.held_jitter[*]_reg", "u_regs.u_bus.held_retry[*]_reg", "u_regs.u_bus.held_resume_reg", "u_regs.u_bus.held_resume_ctx[*]_reg", "u_regs.u_bus.held_refresh_reg", "u_regs.u_bus.count_index[*]_reg"]
reason = "held in hclk until acknowledged and loaded in clk through clock gates, or with the enables of the resume pulse and of the stale flag's clear, that follow from the synchronized requests"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.count_value[*]_reg"]
reason = "counter snapshot held until the next request and loaded in hclk through a clock gate on the synchronized acknowledge"

# slice credits
[[crossing]]
scheme = "static"
from = ["u_slice*.crd_entries[1]"]
to = ["crd_entries[1]_reg", "crd_entries[3]_reg", "crd_entries[5]_reg", "crd_entries[7]_reg"]
reason = "bit 1 of each slice's credit return is a constant 0 (the bank retires one entry a cycle), so its timing view gives that pin no arc and it reads as asynchronous; its capture registers are bit 2s+1 of crd_entries for slice s, and bit 0 stays timed as a registered slice output"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

# Each slice draws its own sign-off power at its M6 supply pins: 28.62 mW at
# TT on the workload test, its SRAMs included (slice back end 10, an estimate,
# since the SRAMs' power rests on their typical views). Each rail is fed at
# the bumps that the specification states, every 40 um, through the M9 straps
# under each 16 um pad. scripts/power_sources.py writes the points from the
# power grid.
[power]
macro_mw.rte_slice = 28.7
sources.VDD = [
  ["M9", 24.000, 12.000], ["M9", 24.000, 16.000], ["M9", 24.000, 20.000], ["M9", 24.000, 24.000],
  ["M9", 24.000, 28.000], ["M9", 16.000, 12.000], ["M9", 16.000, 16.000], ["M9", 16.000, 20.000],
  ["M9", 16.000, 24.000], ["M9", 16.000, 28.000], ["M9", 24.000, 52.000], ["M9", 24.000, 56.000],
  ["M9", 24.000, 60.000], ["M9", 24.000, 64.000], ["M9", 24.000, 68.000], ["M9", 16.000, 52.000],
  ["M9", 16.000, 56.000], ["M9", 16.000, 60.000], ["M9", 16.000, 64.000], ["M9", 16.000, 68.000],
  ["M9", 24.000, 92.000], ["M9", 24.000, 96.000], ["M9", 24.000, 100.000], ["M9", 24.000, 104.000],
  ["M9", 24.000, 108.000], ["M9", 16.000, 92.000], ["M9", 16.000, 96.000], ["M9", 16.000, 100.000],
  ["M9", 16.000, 104.000], ["M9", 16.000, 108.000], ["M9", 24.000, 132.000], ["M9", 24.000, 136.000],
  ["M9", 24.000, 140.000], ["M9", 24.000, 144.000], ["M9", 24.000, 148.000], ["M9", 16.000, 132.000],
  ["M9", 16.000, 136.000], ["M9", 16.000, 140.000], ["M9", 16.000, 144.000], ["M9", 16.000, 148.000],
  ["M9", 24.000, 172.000], ["M9", 24.000, 176.000], ["M9", 24.000, 180.000], ["M9", 24.000, 184.000],
  ["M9", 24.000, 188.000], ["M9", 16.000, 172.000], ["M9", 16.000, 176.000], ["M9", 16.000, 180.000],
  ["M9", 16.000, 184.000], ["M9", 16.000, 188.000], ["M9", 24.000, 212.000], ["M9", 24.000, 216.000],
  ["M9", 24.000, 220.000], ["M9", 24.000, 224.000], ["M9", 24.000, 228.000], ["M9", 16.000, 212.000],
  ["M9", 16.000, 216.000], ["M9", 16.000, 220.000], ["M9", 16.000, 224.000], ["M9", 16.000, 228.000],
  ["M9", 24.000, 252.000], ["M9", 24.000, 256.000], ["M9", 24.000, 260.000], ["M9", 24.000, 264.000],
  ["M9", 24.000, 268.000], ["M9", 16.000, 252.000], ["M9", 16.000, 256.000], ["M9", 16.000, 260.000],
  ["M9", 16.000, 264.000], ["M9", 16.000, 268.000], ["M9", 24.000, 292.000], ["M9", 24.000, 296.000],
  ["M9", 24.000, 300.000], ["M9", 24.000, 304.000], ["M9", 24.000, 308.000], ["M9", 16.000, 292.000],
  ["M9", 16.000, 296.000], ["M9", 16.000, 300.000], ["M9", 16.000, 304.000], ["M9", 16.000, 308.000],
  ["M9", 24.000, 332.000], ["M9", 24.000, 336.000], ["M9", 24.000, 340.000], ["M9", 24.000, 344.000],
  ["M9", 24.000, 348.000], ["M9", 16.000, 332.000], ["M9", 16.000, 336.000], ["M9", 16.000, 340.000],
  ["M9", 16.000, 344.000], ["M9", 16.000, 348.000], ["M9", 24.000, 372.000], ["M9", 24.000, 376.000],
  ["M9", 24.000, 380.000], ["M9", 24.000, 384.000], ["M9", 24.000, 388.000], ["M9", 16.000, 372.000],
  ["M9", 16.000, 376.000], ["M9", 16.000, 380.000], ["M9", 16.000, 384.000], ["M9", 16.000, 388.000],
  ["M9", 64.000, 12.000], ["M9", 64.000, 16.000], ["M9", 64.000, 20.000], ["M9", 64.000, 24.000],
  ["M9", 64.000, 28.000], ["M9", 56.000, 12.000], ["M9", 56.000, 16.000], ["M9", 56.000, 20.000],
  ["M9", 56.000, 24.000], ["M9", 56.000, 28.000], ["M9", 64.000, 52.000], ["M9", 64.000, 56.000],
  ["M9", 64.000, 60.000], ["M9", 64.000, 64.000], ["M9", 64.000, 68.000], ["M9", 56.000, 52.000],
  ["M9", 56.000, 56.000], ["M9", 56.000, 60.000], ["M9", 56.000, 64.000], ["M9", 56.000, 68.000],
  ["M9", 64.000, 92.000], ["M9", 64.000, 96.000], ["M9", 64.000, 100.000], ["M9", 64.000, 104.000],
  ["M9", 64.000, 108.000], ["M9", 56.000, 92.000], ["M9", 56.000, 96.000], ["M9", 56.000, 100.000],
  ["M9", 56.000, 104.000], ["M9", 56.000, 108.000], ["M9", 64.000, 132.000], ["M9", 64.000, 136.000],
  ["M9", 64.000, 140.000], ["M9", 64.000, 144.000], ["M9", 64.000, 148.000], ["M9", 56.000, 132.000],
  ["M9", 56.000, 136.000], ["M9", 56.000, 140.000], ["M9", 56.000, 144.000], ["M9", 56.000, 148.000],
  ["M9", 64.000, 172.000], ["M9", 64.000, 176.000], ["M9", 64.000, 180.000], ["M9", 64.000, 184.000],
  ["M9", 64.000, 188.000], ["M9", 56.000, 172.000], ["M9", 56.000, 176.000], ["M9", 56.000, 180.000],
  ["M9", 56.000, 184.000], ["M9", 56.000, 188.000], ["M9", 64.000, 212.000], ["M9", 64.000, 216.000],
  ["M9", 64.000, 220.000], ["M9", 64.000, 224.000], ["M9", 64.000, 228.000], ["M9", 56.000, 212.000],
  ["M9", 56.000, 216.000], ["M9", 56.000, 220.000], ["M9", 56.000, 224.000], ["M9", 56.000, 228.000],
  ["M9", 64.000, 252.000], ["M9", 64.000, 256.000], ["M9", 64.000, 260.000], ["M9", 64.000, 264.000],
  ["M9", 64.000, 268.000], ["M9", 56.000, 252.000], ["M9", 56.000, 256.000], ["M9", 56.000, 260.000],
  ["M9", 56.000, 264.000], ["M9", 56.000, 268.000], ["M9", 64.000, 292.000], ["M9", 64.000, 296.000],
  ["M9", 64.000, 300.000], ["M9", 64.000, 304.000], ["M9", 64.000, 308.000], ["M9", 56.000, 292.000],
  ["M9", 56.000, 296.000], ["M9", 56.000, 300.000], ["M9", 56.000, 304.000], ["M9", 56.000, 308.000],
  ["M9", 64.000, 332.000], ["M9", 64.000, 336.000], ["M9", 64.000, 340.000], ["M9", 64.000, 344.000],
  ["M9", 64.000, 348.000], ["M9", 56.000, 332.000], ["M9", 56.000, 336.000], ["M9", 56.000, 340.000],
  ["M9", 56.000, 344.000], ["M9", 56.000, 348.000], ["M9", 64.000, 372.000], ["M9", 64.000, 376.000],
  ["M9", 64.000, 380.000], ["M9", 64.000, 384.000], ["M9", 64.000, 388.000], ["M9", 56.000, 372.000],
  ["M9", 56.000, 376.000], ["M9", 56.000, 380.000], ["M9", 56.000, 384.000], ["M9", 56.000, 388.000],
  ["M9", 104.000, 12.000], ["M9", 104.000, 16.000], ["M9", 104.000, 20.000], ["M9", 104.000, 24.000],
  ["M9", 104.000, 28.000], ["M9", 96.000, 12.000], ["M9", 96.000, 16.000], ["M9", 96.000, 20.000],
  ["M9", 96.000, 24.000], ["M9", 96.000, 28.000], ["M9", 104.000, 52.000], ["M9", 104.000, 56.000],
  ["M9", 104.000, 60.000], ["M9", 104.000, 64.000], ["M9", 104.000, 68.000], ["M9", 96.000, 52.000],
  ["M9", 96.000, 56.000], ["M9", 96.000, 60.000], ["M9", 96.000, 64.000], ["M9", 96.000, 68.000],
  ["M9", 104.000, 92.000], ["M9", 104.000, 96.000], ["M9", 104.000, 100.000], ["M9", 104.000, 104.000],
  ["M9", 104.000, 108.000], ["M9", 96.000, 92.000], ["M9", 96.000, 96.000], ["M9", 96.000, 100.000],
  ["M9", 96.000, 104.000], ["M9", 96.000, 108.000], ["M9", 104.000, 132.000], ["M9", 104.000, 136.000],
  ["M9", 104.000, 140.000], ["M9", 104.000, 144.000], ["M9", 104.000, 148.000], ["M9", 96.000, 132.000],
  ["M9", 96.000, 136.000], ["M9", 96.000, 140.000], ["M9", 96.000, 144.000], ["M9", 96.000, 148.000],
  ["M9", 104.000, 172.000], ["M9", 104.000, 176.000], ["M9", 104.000, 180.000], ["M9", 104.000, 184.000],
  ["M9", 104.000, 188.000], ["M9", 96.000, 172.000], ["M9", 96.000, 176.000], ["M9", 96.000, 180.000],
  ["M9", 96.000, 184.000], ["M9", 96.000, 188.000], ["M9", 104.000, 212.000], ["M9", 104.000, 216.000],
  ["M9", 104.000, 220.000], ["M9", 104.000, 224.000], ["M9", 104.000, 228.000], ["M9", 96.000, 212.000],
  ["M9", 96.000, 216.000], ["M9", 96.000, 220.000], ["M9", 96.000, 224.000], ["M9", 96.000, 228.000],
  ["M9", 104.000, 252.000], ["M9", 104.000, 256.000], ["M9", 104.000, 260.000], ["M9", 104.000, 264.000],
  ["M9", 104.000, 268.000], ["M9", 96.000, 252.000], ["M9", 96.000, 256.000], ["M9", 96.000, 260.000],
  ["M9", 96.000, 264.000], ["M9", 96.000, 268.000], ["M9", 104.000, 292.000], ["M9", 104.000, 296.000],
  ["M9", 104.000, 300.000], ["M9", 104.000, 304.000], ["M9", 104.000, 308.000], ["M9", 96.000, 292.000],
  ["M9", 96.000, 296.000], ["M9", 96.000, 300.000], ["M9", 96.000, 304.000], ["M9", 96.000, 308.000],
  ["M9", 104.000, 332.000], ["M9", 104.000, 336.000], ["M9", 104.000, 340.000], ["M9", 104.000, 344.000],
  ["M9", 104.000, 348.000], ["M9", 96.000, 332.000], ["M9", 96.000, 336.000], ["M9", 96.000, 340.000],
  ["M9", 96.000, 344.000], ["M9", 96.000, 348.000], ["M9", 104.000, 372.000], ["M9", 104.000, 376.000],
  ["M9", 104.000, 380.000], ["M9", 104.000, 384.000], ["M9", 104.000, 388.000], ["M9", 96.000, 372.000],
  ["M9", 96.000, 376.000], ["M9", 96.000, 380.000], ["M9", 96.000, 384.000], ["M9", 96.000, 388.000],
  ["M9", 144.000, 12.000], ["M9", 144.000, 16.000], ["M9", 144.000, 20.000], ["M9", 144.000, 24.000],
  ["M9", 144.000, 28.000], ["M9", 136.000, 12.000], ["M9", 136.000, 16.000], ["M9", 136.000, 20.000],
  ["M9", 136.000, 24.000], ["M9", 136.000, 28.000], ["M9", 144.000, 52.000], ["M9", 144.000, 56.000],
  ["M9", 144.000, 60.000], ["M9", 144.000, 64.000], ["M9", 144.000, 68.000], ["M9", 136.000, 52.000],
  ["M9", 136.000, 56.000], ["M9", 136.000, 60.000], ["M9", 136.000, 64.000], ["M9", 136.000, 68.000],
  ["M9", 144.000, 92.000], ["M9", 144.000, 96.000], ["M9", 144.000, 100.000], ["M9", 144.000, 104.000],
  ["M9", 144.000, 108.000], ["M9", 136.000, 92.000], ["M9", 136.000, 96.000], ["M9", 136.000, 100.000],
  ["M9", 136.000, 104.000], ["M9", 136.000, 108.000], ["M9", 144.000, 132.000], ["M9", 144.000, 136.000],
  ["M9", 144.000, 140.000], ["M9", 144.000, 144.000], ["M9", 144.000, 148.000], ["M9", 136.000, 132.000],
  ["M9", 136.000, 136.000], ["M9", 136.000, 140.000], ["M9", 136.000, 144.000], ["M9", 136.000, 148.000],
  ["M9", 144.000, 172.000], ["M9", 144.000, 176.000], ["M9", 144.000, 180.000], ["M9", 144.000, 184.000],
  ["M9", 144.000, 188.000], ["M9", 136.000, 172.000], ["M9", 136.000, 176.000], ["M9", 136.000, 180.000],
  ["M9", 136.000, 184.000], ["M9", 136.000, 188.000], ["M9", 144.000, 212.000], ["M9", 144.000, 216.000],
  ["M9", 144.000, 220.000], ["M9", 144.000, 224.000], ["M9", 144.000, 228.000], ["M9", 136.000, 212.000],
  ["M9", 136.000, 216.000], ["M9", 136.000, 220.000], ["M9", 136.000, 224.000], ["M9", 136.000, 228.000],
  ["M9", 144.000, 252.000], ["M9", 144.000, 256.000], ["M9", 144.000, 260.000], ["M9", 144.000, 264.000],
  ["M9", 144.000, 268.000], ["M9", 136.000, 252.000], ["M9", 136.000, 256.000], ["M9", 136.000, 260.000],
  ["M9", 136.000, 264.000], ["M9", 136.000, 268.000], ["M9", 144.000, 292.000], ["M9", 144.000, 296.000],
  ["M9", 144.000, 300.000], ["M9", 144.000, 304.000], ["M9", 144.000, 308.000], ["M9", 136.000, 292.000],
  ["M9", 136.000, 296.000], ["M9", 136.000, 300.000], ["M9", 136.000, 304.000], ["M9", 136.000, 308.000],
  ["M9", 144.000, 332.000], ["M9", 144.000, 336.000], ["M9", 144.000, 340.000], ["M9", 144.000, 344.000],
  ["M9", 144.000, 348.000], ["M9", 136.000, 332.000], ["M9", 136.000, 336.000], ["M9", 136.000, 340.000],
  ["M9", 136.000, 344.000], ["M9", 136.000, 348.000], ["M9", 144.000, 372.000], ["M9", 144.000, 376.000],
  ["M9", 144.000, 380.000], ["M9", 144.000, 384.000], ["M9", 144.000, 388.000], ["M9", 136.000, 372.000],
  ["M9", 136.000, 376.000], ["M9", 136.000, 380.000], ["M9", 136.000, 384.000], ["M9", 136.000, 388.000],
  ["M9", 184.000, 12.000], ["M9", 184.000, 16.000], ["M9", 184.000, 20.000], ["M9", 184.000, 24.000],
  ["M9", 184.000, 28.000], ["M9", 176.000, 12.000], ["M9", 176.000, 16.000], ["M9", 176.000, 20.000],
  ["M9", 176.000, 24.000], ["M9", 176.000, 28.000], ["M9", 184.000, 52.000], ["M9", 184.000, 56.000],
  ["M9", 184.000, 60.000], ["M9", 184.000, 64.000], ["M9", 184.000, 68.000], ["M9", 176.000, 52.000],
  ["M9", 176.000, 56.000], ["M9", 176.000, 60.000], ["M9", 176.000, 64.000], ["M9", 176.000, 68.000],
  ["M9", 184.000, 92.000], ["M9", 184.000, 96.000], ["M9", 184.000, 100.000], ["M9", 184.000, 104.000],
  ["M9", 184.000, 108.000], ["M9", 176.000, 92.000], ["M9", 176.000, 96.000], ["M9", 176.000, 100.000],
  ["M9", 176.000, 104.000], ["M9", 176.000, 108.000], ["M9", 184.000, 132.000], ["M9", 184.000, 136.000],
  ["M9", 184.000, 140.000], ["M9", 184.000, 144.000], ["M9", 184.000, 148.000], ["M9", 176.000, 132.000],
  ["M9", 176.000, 136.000], ["M9", 176.000, 140.000], ["M9", 176.000, 144.000], ["M9", 176.000, 148.000],
  ["M9", 184.000, 172.000], ["M9", 184.000, 176.000], ["M9", 184.000, 180.000], ["M9", 184.000, 184.000],
  ["M9", 184.000, 188.000], ["M9", 176.000, 172.000], ["M9", 176.000, 176.000], ["M9", 176.000, 180.000],
  ["M9", 176.000, 184.000], ["M9", 176.000, 188.000], ["M9", 184.000, 212.000], ["M9", 184.000, 216.000],
  ["M9", 184.000, 220.000], ["M9", 184.000, 224.000], ["M9", 184.000, 228.000], ["M9", 176.000, 212.000],
  ["M9", 176.000, 216.000], ["M9", 176.000, 220.000], ["M9", 176.000, 224.000], ["M9", 176.000, 228.000],
  ["M9", 184.000, 252.000], ["M9", 184.000, 256.000], ["M9", 184.000, 260.000], ["M9", 184.000, 264.000],
  ["M9", 184.000, 268.000], ["M9", 176.000, 252.000], ["M9", 176.000, 256.000], ["M9", 176.000, 260.000],
  ["M9", 176.000, 264.000], ["M9", 176.000, 268.000], ["M9", 184.000, 292.000], ["M9", 184.000, 296.000],
  ["M9", 184.000, 300.000], ["M9", 184.000, 304.000], ["M9", 184.000, 308.000], ["M9", 176.000, 292.000],
  ["M9", 176.000, 296.000], ["M9", 176.000, 300.000], ["M9", 176.000, 304.000], ["M9", 176.000, 308.000],
  ["M9", 184.000, 332.000], ["M9", 184.000, 336.000], ["M9", 184.000, 340.000], ["M9", 184.000, 344.000],
  ["M9", 184.000, 348.000], ["M9", 176.000, 332.000], ["M9", 176.000, 336.000], ["M9", 176.000, 340.000],
  ["M9", 176.000, 344.000], ["M9", 176.000, 348.000], ["M9", 184.000, 372.000], ["M9", 184.000, 376.000],
  ["M9", 184.000, 380.000], ["M9", 184.000, 384.000], ["M9", 184.000, 388.000], ["M9", 176.000, 372.000],
  ["M9", 176.000, 376.000], ["M9", 176.000, 380.000], ["M9", 176.000, 384.000], ["M9", 176.000, 388.000],
  ["M9", 224.000, 12.000], ["M9", 224.000, 16.000], ["M9", 224.000, 20.000], ["M9", 224.000, 24.000],
  ["M9", 224.000, 28.000], ["M9", 216.000, 12.000], ["M9", 216.000, 16.000], ["M9", 216.000, 20.000],
  ["M9", 216.000, 24.000], ["M9", 216.000, 28.000], ["M9", 224.000, 52.000], ["M9", 224.000, 56.000],
  ["M9", 224.000, 60.000], ["M9", 224.000, 64.000], ["M9", 224.000, 68.000], ["M9", 216.000, 52.000],
  ["M9", 216.000, 56.000], ["M9", 216.000, 60.000], ["M9", 216.000, 64.000], ["M9", 216.000, 68.000],
  ["M9", 224.000, 92.000], ["M9", 224.000, 96.000], ["M9", 224.000, 100.000], ["M9", 224.000, 104.000],
  ["M9", 224.000, 108.000], ["M9", 216.000, 92.000], ["M9", 216.000, 96.000], ["M9", 216.000, 100.000],
  ["M9", 216.000, 104.000], ["M9", 216.000, 108.000], ["M9", 224.000, 132.000], ["M9", 224.000, 136.000],
  ["M9", 224.000, 140.000], ["M9", 224.000, 144.000], ["M9", 224.000, 148.000], ["M9", 216.000, 132.000],
  ["M9", 216.000, 136.000], ["M9", 216.000, 140.000], ["M9", 216.000, 144.000], ["M9", 216.000, 148.000],
  ["M9", 224.000, 172.000], ["M9", 224.000, 176.000], ["M9", 224.000, 180.000], ["M9", 224.000, 184.000],
  ["M9", 224.000, 188.000], ["M9", 216.000, 172.000], ["M9", 216.000, 176.000], ["M9", 216.000, 180.000],
  ["M9", 216.000, 184.000], ["M9", 216.000, 188.000], ["M9", 224.000, 212.000], ["M9", 224.000, 216.000],
  ["M9", 224.000, 220.000], ["M9", 224.000, 224.000], ["M9", 224.000, 228.000], ["M9", 216.000, 212.000],
  ["M9", 216.000, 216.000], ["M9", 216.000, 220.000], ["M9", 216.000, 224.000], ["M9", 216.000, 228.000],
  ["M9", 224.000, 252.000], ["M9", 224.000, 256.000], ["M9", 224.000, 260.000], ["M9", 224.000, 264.000],
  ["M9", 224.000, 268.000], ["M9", 216.000, 252.000], ["M9", 216.000, 256.000], ["M9", 216.000, 260.000],
  ["M9", 216.000, 264.000], ["M9", 216.000, 268.000], ["M9", 224.000, 292.000], ["M9", 224.000, 296.000],
  ["M9", 224.000, 300.000], ["M9", 224.000, 304.000], ["M9", 224.000, 308.000], ["M9", 216.000, 292.000],
  ["M9", 216.000, 296.000], ["M9", 216.000, 300.000], ["M9", 216.000, 304.000], ["M9", 216.000, 308.000],
  ["M9", 224.000, 332.000], ["M9", 224.000, 336.000], ["M9", 224.000, 340.000], ["M9", 224.000, 344.000],
  ["M9", 224.000, 348.000], ["M9", 216.000, 332.000], ["M9", 216.000, 336.000], ["M9", 216.000, 340.000],
  ["M9", 216.000, 344.000], ["M9", 216.000, 348.000], ["M9", 224.000, 372.000], ["M9", 224.000, 376.000],
  ["M9", 224.000, 380.000], ["M9", 224.000, 384.000], ["M9", 224.000, 388.000], ["M9", 216.000, 372.000],
  ["M9", 216.000, 376.000], ["M9", 216.000, 380.000], ["M9", 216.000, 384.000], ["M9", 216.000, 388.000],
  ["M9", 264.000, 12.000], ["M9", 264.000, 16.000], ["M9", 264.000, 20.000], ["M9", 264.000, 24.000],
  ["M9", 264.000, 28.000], ["M9", 256.000, 12.000], ["M9", 256.000, 16.000], ["M9", 256.000, 20.000],
  ["M9", 256.000, 24.000], ["M9", 256.000, 28.000], ["M9", 264.000, 52.000], ["M9", 264.000, 56.000],
  ["M9", 264.000, 60.000], ["M9", 264.000, 64.000], ["M9", 264.000, 68.000], ["M9", 256.000, 52.000],
  ["M9", 256.000, 56.000], ["M9", 256.000, 60.000], ["M9", 256.000, 64.000], ["M9", 256.000, 68.000],
  ["M9", 264.000, 92.000], ["M9", 264.000, 96.000], ["M9", 264.000, 100.000], ["M9", 264.000, 104.000],
  ["M9", 264.000, 108.000], ["M9", 256.000, 92.000], ["M9", 256.000, 96.000], ["M9", 256.000, 100.000],
  ["M9", 256.000, 104.000], ["M9", 256.000, 108.000], ["M9", 264.000, 132.000], ["M9", 264.000, 136.000],
  ["M9", 264.000, 140.000], ["M9", 264.000, 144.000], ["M9", 264.000, 148.000], ["M9", 256.000, 132.000],
  ["M9", 256.000, 136.000], ["M9", 256.000, 140.000], ["M9", 256.000, 144.000], ["M9", 256.000, 148.000],
  ["M9", 264.000, 172.000], ["M9", 264.000, 176.000], ["M9", 264.000, 180.000], ["M9", 264.000, 184.000],
  ["M9", 264.000, 188.000], ["M9", 256.000, 172.000], ["M9", 256.000, 176.000], ["M9", 256.000, 180.000],
  ["M9", 256.000, 184.000], ["M9", 256.000, 188.000], ["M9", 264.000, 212.000], ["M9", 264.000, 216.000],
  ["M9", 264.000, 220.000], ["M9", 264.000, 224.000], ["M9", 264.000, 228.000], ["M9", 256.000, 212.000],
  ["M9", 256.000, 216.000], ["M9", 256.000, 220.000], ["M9", 256.000, 224.000], ["M9", 256.000, 228.000],
  ["M9", 264.000, 252.000], ["M9", 264.000, 256.000], ["M9", 264.000, 260.000], ["M9", 264.000, 264.000],
  ["M9", 264.000, 268.000], ["M9", 256.000, 252.000], ["M9", 256.000, 256.000], ["M9", 256.000, 260.000],
  ["M9", 256.000, 264.000], ["M9", 256.000, 268.000], ["M9", 264.000, 292.000], ["M9", 264.000, 296.000],
  ["M9", 264.000, 300.000], ["M9", 264.000, 304.000], ["M9", 264.000, 308.000], ["M9", 256.000, 292.000],
  ["M9", 256.000, 296.000], ["M9", 256.000, 300.000], ["M9", 256.000, 304.000], ["M9", 256.000, 308.000],
  ["M9", 264.000, 332.000], ["M9", 264.000, 336.000], ["M9", 264.000, 340.000], ["M9", 264.000, 344.000],
  ["M9", 264.000, 348.000], ["M9", 256.000, 332.000], ["M9", 256.000, 336.000], ["M9", 256.000, 340.000],
  ["M9", 256.000, 344.000], ["M9", 256.000, 348.000], ["M9", 264.000, 372.000], ["M9", 264.000, 376.000],
  ["M9", 264.000, 380.000], ["M9", 264.000, 384.000], ["M9", 264.000, 388.000], ["M9", 256.000, 372.000],
  ["M9", 256.000, 376.000], ["M9", 256.000, 380.000], ["M9", 256.000, 384.000], ["M9", 256.000, 388.000],
  ["M9", 296.000, 12.000], ["M9", 296.000, 16.000], ["M9", 296.000, 20.000], ["M9", 296.000, 24.000],
  ["M9", 296.000, 28.000], ["M9", 296.000, 54.000], ["M9", 296.000, 58.000], ["M9", 296.000, 62.000],
  ["M9", 296.000, 66.000], ["M9", 296.000, 92.000], ["M9", 296.000, 96.000], ["M9", 296.000, 100.000],
  ["M9", 296.000, 104.000], ["M9", 296.000, 108.000], ["M9", 296.000, 134.000], ["M9", 296.000, 138.000],
  ["M9", 296.000, 142.000], ["M9", 296.000, 146.000], ["M9", 296.000, 172.000], ["M9", 296.000, 176.000],
  ["M9", 296.000, 180.000], ["M9", 296.000, 184.000], ["M9", 296.000, 188.000], ["M9", 296.000, 214.000],
  ["M9", 296.000, 218.000], ["M9", 296.000, 222.000], ["M9", 296.000, 226.000], ["M9", 296.000, 252.000],
  ["M9", 296.000, 256.000], ["M9", 296.000, 260.000], ["M9", 296.000, 264.000], ["M9", 296.000, 268.000],
  ["M9", 296.000, 294.000], ["M9", 296.000, 298.000], ["M9", 296.000, 302.000], ["M9", 296.000, 306.000],
  ["M9", 296.000, 332.000], ["M9", 296.000, 336.000], ["M9", 296.000, 340.000], ["M9", 296.000, 344.000],
  ["M9", 296.000, 348.000], ["M9", 296.000, 374.000], ["M9", 296.000, 378.000], ["M9", 296.000, 382.000],
  ["M9", 296.000, 386.000],
]
sources.VSS = [
  ["M9", 44.000, 32.000], ["M9", 44.000, 36.000], ["M9", 44.000, 40.000], ["M9", 44.000, 44.000],
  ["M9", 44.000, 48.000], ["M9", 36.000, 32.000], ["M9", 36.000, 36.000], ["M9", 36.000, 40.000],
  ["M9", 36.000, 44.000], ["M9", 36.000, 48.000], ["M9", 44.000, 72.000], ["M9", 44.000, 76.000],
  ["M9", 44.000, 80.000], ["M9", 44.000, 84.000], ["M9", 44.000, 88.000], ["M9", 36.000, 72.000],
  ["M9", 36.000, 76.000], ["M9", 36.000, 80.000], ["M9", 36.000, 84.000], ["M9", 36.000, 88.000],
  ["M9", 44.000, 112.000], ["M9", 44.000, 116.000], ["M9", 44.000, 120.000], ["M9", 44.000, 124.000],
  ["M9", 44.000, 128.000], ["M9", 36.000, 112.000], ["M9", 36.000, 116.000], ["M9", 36.000, 120.000],
  ["M9", 36.000, 124.000], ["M9", 36.000, 128.000], ["M9", 44.000, 152.000], ["M9", 44.000, 156.000],
  ["M9", 44.000, 160.000], ["M9", 44.000, 164.000], ["M9", 44.000, 168.000], ["M9", 36.000, 152.000],
  ["M9", 36.000, 156.000], ["M9", 36.000, 160.000], ["M9", 36.000, 164.000], ["M9", 36.000, 168.000],
  ["M9", 44.000, 192.000], ["M9", 44.000, 196.000], ["M9", 44.000, 200.000], ["M9", 44.000, 204.000],
  ["M9", 44.000, 208.000], ["M9", 36.000, 192.000], ["M9", 36.000, 196.000], ["M9", 36.000, 200.000],
  ["M9", 36.000, 204.000], ["M9", 36.000, 208.000], ["M9", 44.000, 232.000], ["M9", 44.000, 236.000],
  ["M9", 44.000, 240.000], ["M9", 44.000, 244.000], ["M9", 44.000, 248.000], ["M9", 36.000, 232.000],
  ["M9", 36.000, 236.000], ["M9", 36.000, 240.000], ["M9", 36.000, 244.000], ["M9", 36.000, 248.000],
  ["M9", 44.000, 272.000], ["M9", 44.000, 276.000], ["M9", 44.000, 280.000], ["M9", 44.000, 284.000],
  ["M9", 44.000, 288.000], ["M9", 36.000, 272.000], ["M9", 36.000, 276.000], ["M9", 36.000, 280.000],
  ["M9", 36.000, 284.000], ["M9", 36.000, 288.000], ["M9", 44.000, 312.000], ["M9", 44.000, 316.000],
  ["M9", 44.000, 320.000], ["M9", 44.000, 324.000], ["M9", 44.000, 328.000], ["M9", 36.000, 312.000],
  ["M9", 36.000, 316.000], ["M9", 36.000, 320.000], ["M9", 36.000, 324.000], ["M9", 36.000, 328.000],
  ["M9", 44.000, 352.000], ["M9", 44.000, 356.000], ["M9", 44.000, 360.000], ["M9", 44.000, 364.000],
  ["M9", 44.000, 368.000], ["M9", 36.000, 352.000], ["M9", 36.000, 356.000], ["M9", 36.000, 360.000],
  ["M9", 36.000, 364.000], ["M9", 36.000, 368.000], ["M9", 44.000, 392.000], ["M9", 44.000, 396.000],
  ["M9", 44.000, 400.000], ["M9", 44.000, 404.000], ["M9", 44.000, 408.000], ["M9", 36.000, 392.000],
  ["M9", 36.000, 396.000], ["M9", 36.000, 400.000], ["M9", 36.000, 404.000], ["M9", 36.000, 408.000],
  ["M9", 84.000, 32.000], ["M9", 84.000, 36.000], ["M9", 84.000, 40.000], ["M9", 84.000, 44.000],
  ["M9", 84.000, 48.000], ["M9", 76.000, 32.000], ["M9", 76.000, 36.000], ["M9", 76.000, 40.000],
  ["M9", 76.000, 44.000], ["M9", 76.000, 48.000], ["M9", 84.000, 72.000], ["M9", 84.000, 76.000],
  ["M9", 84.000, 80.000], ["M9", 84.000, 84.000], ["M9", 84.000, 88.000], ["M9", 76.000, 72.000],
  ["M9", 76.000, 76.000], ["M9", 76.000, 80.000], ["M9", 76.000, 84.000], ["M9", 76.000, 88.000],
  ["M9", 84.000, 112.000], ["M9", 84.000, 116.000], ["M9", 84.000, 120.000], ["M9", 84.000, 124.000],
  ["M9", 84.000, 128.000], ["M9", 76.000, 112.000], ["M9", 76.000, 116.000], ["M9", 76.000, 120.000],
  ["M9", 76.000, 124.000], ["M9", 76.000, 128.000], ["M9", 84.000, 152.000], ["M9", 84.000, 156.000],
  ["M9", 84.000, 160.000], ["M9", 84.000, 164.000], ["M9", 84.000, 168.000], ["M9", 76.000, 152.000],
  ["M9", 76.000, 156.000], ["M9", 76.000, 160.000], ["M9", 76.000, 164.000], ["M9", 76.000, 168.000],
  ["M9", 84.000, 192.000], ["M9", 84.000, 196.000], ["M9", 84.000, 200.000], ["M9", 84.000, 204.000],
  ["M9", 84.000, 208.000], ["M9", 76.000, 192.000], ["M9", 76.000, 196.000], ["M9", 76.000, 200.000],
  ["M9", 76.000, 204.000], ["M9", 76.000, 208.000], ["M9", 84.000, 232.000], ["M9", 84.000, 236.000],
  ["M9", 84.000, 240.000], ["M9", 84.000, 244.000], ["M9", 84.000, 248.000], ["M9", 76.000, 232.000],
  ["M9", 76.000, 236.000], ["M9", 76.000, 240.000], ["M9", 76.000, 244.000], ["M9", 76.000, 248.000],
  ["M9", 84.000, 272.000], ["M9", 84.000, 276.000], ["M9", 84.000, 280.000], ["M9", 84.000, 284.000],
  ["M9", 84.000, 288.000], ["M9", 76.000, 272.000], ["M9", 76.000, 276.000], ["M9", 76.000, 280.000],
  ["M9", 76.000, 284.000], ["M9", 76.000, 288.000], ["M9", 84.000, 312.000], ["M9", 84.000, 316.000],
  ["M9", 84.000, 320.000], ["M9", 84.000, 324.000], ["M9", 84.000, 328.000], ["M9", 76.000, 312.000],
  ["M9", 76.000, 316.000], ["M9", 76.000, 320.000], ["M9", 76.000, 324.000], ["M9", 76.000, 328.000],
  ["M9", 84.000, 352.000], ["M9", 84.000, 356.000], ["M9", 84.000, 360.000], ["M9", 84.000, 364.000],
  ["M9", 84.000, 368.000], ["M9", 76.000, 352.000], ["M9", 76.000, 356.000], ["M9", 76.000, 360.000],
  ["M9", 76.000, 364.000], ["M9", 76.000, 368.000], ["M9", 84.000, 392.000], ["M9", 84.000, 396.000],
  ["M9", 84.000, 400.000], ["M9", 84.000, 404.000], ["M9", 84.000, 408.000], ["M9", 76.000, 392.000],
  ["M9", 76.000, 396.000], ["M9", 76.000, 400.000], ["M9", 76.000, 404.000], ["M9", 76.000, 408.000],
  ["M9", 124.000, 32.000], ["M9", 124.000, 36.000], ["M9", 124.000, 40.000], ["M9", 124.000, 44.000],
  ["M9", 124.000, 48.000], ["M9", 116.000, 32.000], ["M9", 116.000, 36.000], ["M9", 116.000, 40.000],
  ["M9", 116.000, 44.000], ["M9", 116.000, 48.000], ["M9", 124.000, 72.000], ["M9", 124.000, 76.000],
  ["M9", 124.000, 80.000], ["M9", 124.000, 84.000], ["M9", 124.000, 88.000], ["M9", 116.000, 72.000],
  ["M9", 116.000, 76.000], ["M9", 116.000, 80.000], ["M9", 116.000, 84.000], ["M9", 116.000, 88.000],
  ["M9", 124.000, 112.000], ["M9", 124.000, 116.000], ["M9", 124.000, 120.000], ["M9", 124.000, 124.000],
  ["M9", 124.000, 128.000], ["M9", 116.000, 112.000], ["M9", 116.000, 116.000], ["M9", 116.000, 120.000],
  ["M9", 116.000, 124.000], ["M9", 116.000, 128.000], ["M9", 124.000, 152.000], ["M9", 124.000, 156.000],
  ["M9", 124.000, 160.000], ["M9", 124.000, 164.000], ["M9", 124.000, 168.000], ["M9", 116.000, 152.000],
  ["M9", 116.000, 156.000], ["M9", 116.000, 160.000], ["M9", 116.000, 164.000], ["M9", 116.000, 168.000],
  ["M9", 124.000, 192.000], ["M9", 124.000, 196.000], ["M9", 124.000, 200.000], ["M9", 124.000, 204.000],
  ["M9", 124.000, 208.000], ["M9", 116.000, 192.000], ["M9", 116.000, 196.000], ["M9", 116.000, 200.000],
  ["M9", 116.000, 204.000], ["M9", 116.000, 208.000], ["M9", 124.000, 232.000], ["M9", 124.000, 236.000],
  ["M9", 124.000, 240.000], ["M9", 124.000, 244.000], ["M9", 124.000, 248.000], ["M9", 116.000, 232.000],
  ["M9", 116.000, 236.000], ["M9", 116.000, 240.000], ["M9", 116.000, 244.000], ["M9", 116.000, 248.000],
  ["M9", 124.000, 272.000], ["M9", 124.000, 276.000], ["M9", 124.000, 280.000], ["M9", 124.000, 284.000],
  ["M9", 124.000, 288.000], ["M9", 116.000, 272.000], ["M9", 116.000, 276.000], ["M9", 116.000, 280.000],
  ["M9", 116.000, 284.000], ["M9", 116.000, 288.000], ["M9", 124.000, 312.000], ["M9", 124.000, 316.000],
  ["M9", 124.000, 320.000], ["M9", 124.000, 324.000], ["M9", 124.000, 328.000], ["M9", 116.000, 312.000],
  ["M9", 116.000, 316.000], ["M9", 116.000, 320.000], ["M9", 116.000, 324.000], ["M9", 116.000, 328.000],
  ["M9", 124.000, 352.000], ["M9", 124.000, 356.000], ["M9", 124.000, 360.000], ["M9", 124.000, 364.000],
  ["M9", 124.000, 368.000], ["M9", 116.000, 352.000], ["M9", 116.000, 356.000], ["M9", 116.000, 360.000],
  ["M9", 116.000, 364.000], ["M9", 116.000, 368.000], ["M9", 124.000, 392.000], ["M9", 124.000, 396.000],
  ["M9", 124.000, 400.000], ["M9", 124.000, 404.000], ["M9", 124.000, 408.000], ["M9", 116.000, 392.000],
  ["M9", 116.000, 396.000], ["M9", 116.000, 400.000], ["M9", 116.000, 404.000], ["M9", 116.000, 408.000],
  ["M9", 164.000, 32.000], ["M9", 164.000, 36.000], ["M9", 164.000, 40.000], ["M9", 164.000, 44.000],
  ["M9", 164.000, 48.000], ["M9", 156.000, 32.000], ["M9", 156.000, 36.000], ["M9", 156.000, 40.000],
  ["M9", 156.000, 44.000], ["M9", 156.000, 48.000], ["M9", 164.000, 72.000], ["M9", 164.000, 76.000],
  ["M9", 164.000, 80.000], ["M9", 164.000, 84.000], ["M9", 164.000, 88.000], ["M9", 156.000, 72.000],
  ["M9", 156.000, 76.000], ["M9", 156.000, 80.000], ["M9", 156.000, 84.000], ["M9", 156.000, 88.000],
  ["M9", 164.000, 112.000], ["M9", 164.000, 116.000], ["M9", 164.000, 120.000], ["M9", 164.000, 124.000],
  ["M9", 164.000, 128.000], ["M9", 156.000, 112.000], ["M9", 156.000, 116.000], ["M9", 156.000, 120.000],
  ["M9", 156.000, 124.000], ["M9", 156.000, 128.000], ["M9", 164.000, 152.000], ["M9", 164.000, 156.000],
  ["M9", 164.000, 160.000], ["M9", 164.000, 164.000], ["M9", 164.000, 168.000], ["M9", 156.000, 152.000],
  ["M9", 156.000, 156.000], ["M9", 156.000, 160.000], ["M9", 156.000, 164.000], ["M9", 156.000, 168.000],
  ["M9", 164.000, 192.000], ["M9", 164.000, 196.000], ["M9", 164.000, 200.000], ["M9", 164.000, 204.000],
  ["M9", 164.000, 208.000], ["M9", 156.000, 192.000], ["M9", 156.000, 196.000], ["M9", 156.000, 200.000],
  ["M9", 156.000, 204.000], ["M9", 156.000, 208.000], ["M9", 164.000, 232.000], ["M9", 164.000, 236.000],
  ["M9", 164.000, 240.000], ["M9", 164.000, 244.000], ["M9", 164.000, 248.000], ["M9", 156.000, 232.000],
  ["M9", 156.000, 236.000], ["M9", 156.000, 240.000], ["M9", 156.000, 244.000], ["M9", 156.000, 248.000],
  ["M9", 164.000, 272.000], ["M9", 164.000, 276.000], ["M9", 164.000, 280.000], ["M9", 164.000, 284.000],
  ["M9", 164.000, 288.000], ["M9", 156.000, 272.000], ["M9", 156.000, 276.000], ["M9", 156.000, 280.000],
  ["M9", 156.000, 284.000], ["M9", 156.000, 288.000], ["M9", 164.000, 312.000], ["M9", 164.000, 316.000],
  ["M9", 164.000, 320.000], ["M9", 164.000, 324.000], ["M9", 164.000, 328.000], ["M9", 156.000, 312.000],
  ["M9", 156.000, 316.000], ["M9", 156.000, 320.000], ["M9", 156.000, 324.000], ["M9", 156.000, 328.000],
  ["M9", 164.000, 352.000], ["M9", 164.000, 356.000], ["M9", 164.000, 360.000], ["M9", 164.000, 364.000],
  ["M9", 164.000, 368.000], ["M9", 156.000, 352.000], ["M9", 156.000, 356.000], ["M9", 156.000, 360.000],
  ["M9", 156.000, 364.000], ["M9", 156.000, 368.000], ["M9", 164.000, 392.000], ["M9", 164.000, 396.000],
  ["M9", 164.000, 400.000], ["M9", 164.000, 404.000], ["M9", 164.000, 408.000], ["M9", 156.000, 392.000],
  ["M9", 156.000, 396.000], ["M9", 156.000, 400.000], ["M9", 156.000, 404.000], ["M9", 156.000, 408.000],
  ["M9", 204.000, 32.000], ["M9", 204.000, 36.000], ["M9", 204.000, 40.000], ["M9", 204.000, 44.000],
  ["M9", 204.000, 48.000], ["M9", 196.000, 32.000], ["M9", 196.000, 36.000], ["M9", 196.000, 40.000],
  ["M9", 196.000, 44.000], ["M9", 196.000, 48.000], ["M9", 204.000, 72.000], ["M9", 204.000, 76.000],
  ["M9", 204.000, 80.000], ["M9", 204.000, 84.000], ["M9", 204.000, 88.000], ["M9", 196.000, 72.000],
  ["M9", 196.000, 76.000], ["M9", 196.000, 80.000], ["M9", 196.000, 84.000], ["M9", 196.000, 88.000],
  ["M9", 204.000, 112.000], ["M9", 204.000, 116.000], ["M9", 204.000, 120.000], ["M9", 204.000, 124.000],
  ["M9", 204.000, 128.000], ["M9", 196.000, 112.000], ["M9", 196.000, 116.000], ["M9", 196.000, 120.000],
  ["M9", 196.000, 124.000], ["M9", 196.000, 128.000], ["M9", 204.000, 152.000], ["M9", 204.000, 156.000],
  ["M9", 204.000, 160.000], ["M9", 204.000, 164.000], ["M9", 204.000, 168.000], ["M9", 196.000, 152.000],
  ["M9", 196.000, 156.000], ["M9", 196.000, 160.000], ["M9", 196.000, 164.000], ["M9", 196.000, 168.000],
  ["M9", 204.000, 192.000], ["M9", 204.000, 196.000], ["M9", 204.000, 200.000], ["M9", 204.000, 204.000],
  ["M9", 204.000, 208.000], ["M9", 196.000, 192.000], ["M9", 196.000, 196.000], ["M9", 196.000, 200.000],
  ["M9", 196.000, 204.000], ["M9", 196.000, 208.000], ["M9", 204.000, 232.000], ["M9", 204.000, 236.000],
  ["M9", 204.000, 240.000], ["M9", 204.000, 244.000], ["M9", 204.000, 248.000], ["M9", 196.000, 232.000],
  ["M9", 196.000, 236.000], ["M9", 196.000, 240.000], ["M9", 196.000, 244.000], ["M9", 196.000, 248.000],
  ["M9", 204.000, 272.000], ["M9", 204.000, 276.000], ["M9", 204.000, 280.000], ["M9", 204.000, 284.000],
  ["M9", 204.000, 288.000], ["M9", 196.000, 272.000], ["M9", 196.000, 276.000], ["M9", 196.000, 280.000],
  ["M9", 196.000, 284.000], ["M9", 196.000, 288.000], ["M9", 204.000, 312.000], ["M9", 204.000, 316.000],
  ["M9", 204.000, 320.000], ["M9", 204.000, 324.000], ["M9", 204.000, 328.000], ["M9", 196.000, 312.000],
  ["M9", 196.000, 316.000], ["M9", 196.000, 320.000], ["M9", 196.000, 324.000], ["M9", 196.000, 328.000],
  ["M9", 204.000, 352.000], ["M9", 204.000, 356.000], ["M9", 204.000, 360.000], ["M9", 204.000, 364.000],
  ["M9", 204.000, 368.000], ["M9", 196.000, 352.000], ["M9", 196.000, 356.000], ["M9", 196.000, 360.000],
  ["M9", 196.000, 364.000], ["M9", 196.000, 368.000], ["M9", 204.000, 392.000], ["M9", 204.000, 396.000],
  ["M9", 204.000, 400.000], ["M9", 204.000, 404.000], ["M9", 204.000, 408.000], ["M9", 196.000, 392.000],
  ["M9", 196.000, 396.000], ["M9", 196.000, 400.000], ["M9", 196.000, 404.000], ["M9", 196.000, 408.000],
  ["M9", 244.000, 32.000], ["M9", 244.000, 36.000], ["M9", 244.000, 40.000], ["M9", 244.000, 44.000],
  ["M9", 244.000, 48.000], ["M9", 236.000, 32.000], ["M9", 236.000, 36.000], ["M9", 236.000, 40.000],
  ["M9", 236.000, 44.000], ["M9", 236.000, 48.000], ["M9", 244.000, 72.000], ["M9", 244.000, 76.000],
  ["M9", 244.000, 80.000], ["M9", 244.000, 84.000], ["M9", 244.000, 88.000], ["M9", 236.000, 72.000],
  ["M9", 236.000, 76.000], ["M9", 236.000, 80.000], ["M9", 236.000, 84.000], ["M9", 236.000, 88.000],
  ["M9", 244.000, 112.000], ["M9", 244.000, 116.000], ["M9", 244.000, 120.000], ["M9", 244.000, 124.000],
  ["M9", 244.000, 128.000], ["M9", 236.000, 112.000], ["M9", 236.000, 116.000], ["M9", 236.000, 120.000],
  ["M9", 236.000, 124.000], ["M9", 236.000, 128.000], ["M9", 244.000, 152.000], ["M9", 244.000, 156.000],
  ["M9", 244.000, 160.000], ["M9", 244.000, 164.000], ["M9", 244.000, 168.000], ["M9", 236.000, 152.000],
  ["M9", 236.000, 156.000], ["M9", 236.000, 160.000], ["M9", 236.000, 164.000], ["M9", 236.000, 168.000],
  ["M9", 244.000, 192.000], ["M9", 244.000, 196.000], ["M9", 244.000, 200.000], ["M9", 244.000, 204.000],
  ["M9", 244.000, 208.000], ["M9", 236.000, 192.000], ["M9", 236.000, 196.000], ["M9", 236.000, 200.000],
  ["M9", 236.000, 204.000], ["M9", 236.000, 208.000], ["M9", 244.000, 232.000], ["M9", 244.000, 236.000],
  ["M9", 244.000, 240.000], ["M9", 244.000, 244.000], ["M9", 244.000, 248.000], ["M9", 236.000, 232.000],
  ["M9", 236.000, 236.000], ["M9", 236.000, 240.000], ["M9", 236.000, 244.000], ["M9", 236.000, 248.000],
  ["M9", 244.000, 272.000], ["M9", 244.000, 276.000], ["M9", 244.000, 280.000], ["M9", 244.000, 284.000],
  ["M9", 244.000, 288.000], ["M9", 236.000, 272.000], ["M9", 236.000, 276.000], ["M9", 236.000, 280.000],
  ["M9", 236.000, 284.000], ["M9", 236.000, 288.000], ["M9", 244.000, 312.000], ["M9", 244.000, 316.000],
  ["M9", 244.000, 320.000], ["M9", 244.000, 324.000], ["M9", 244.000, 328.000], ["M9", 236.000, 312.000],
  ["M9", 236.000, 316.000], ["M9", 236.000, 320.000], ["M9", 236.000, 324.000], ["M9", 236.000, 328.000],
  ["M9", 244.000, 352.000], ["M9", 244.000, 356.000], ["M9", 244.000, 360.000], ["M9", 244.000, 364.000],
  ["M9", 244.000, 368.000], ["M9", 236.000, 352.000], ["M9", 236.000, 356.000], ["M9", 236.000, 360.000],
  ["M9", 236.000, 364.000], ["M9", 236.000, 368.000], ["M9", 244.000, 392.000], ["M9", 244.000, 396.000],
  ["M9", 244.000, 400.000], ["M9", 244.000, 404.000], ["M9", 244.000, 408.000], ["M9", 236.000, 392.000],
  ["M9", 236.000, 396.000], ["M9", 236.000, 400.000], ["M9", 236.000, 404.000], ["M9", 236.000, 408.000],
  ["M9", 284.000, 32.000], ["M9", 284.000, 36.000], ["M9", 284.000, 40.000], ["M9", 284.000, 44.000],
  ["M9", 284.000, 48.000], ["M9", 276.000, 32.000], ["M9", 276.000, 36.000], ["M9", 276.000, 40.000],
  ["M9", 276.000, 44.000], ["M9", 276.000, 48.000], ["M9", 284.000, 72.000], ["M9", 284.000, 76.000],
  ["M9", 284.000, 80.000], ["M9", 284.000, 84.000], ["M9", 284.000, 88.000], ["M9", 276.000, 72.000],
  ["M9", 276.000, 76.000], ["M9", 276.000, 80.000], ["M9", 276.000, 84.000], ["M9", 276.000, 88.000],
  ["M9", 284.000, 112.000], ["M9", 284.000, 116.000], ["M9", 284.000, 120.000], ["M9", 284.000, 124.000],
  ["M9", 284.000, 128.000], ["M9", 276.000, 112.000], ["M9", 276.000, 116.000], ["M9", 276.000, 120.000],
  ["M9", 276.000, 124.000], ["M9", 276.000, 128.000], ["M9", 284.000, 152.000], ["M9", 284.000, 156.000],
  ["M9", 284.000, 160.000], ["M9", 284.000, 164.000], ["M9", 284.000, 168.000], ["M9", 276.000, 152.000],
  ["M9", 276.000, 156.000], ["M9", 276.000, 160.000], ["M9", 276.000, 164.000], ["M9", 276.000, 168.000],
  ["M9", 284.000, 192.000], ["M9", 284.000, 196.000], ["M9", 284.000, 200.000], ["M9", 284.000, 204.000],
  ["M9", 284.000, 208.000], ["M9", 276.000, 192.000], ["M9", 276.000, 196.000], ["M9", 276.000, 200.000],
  ["M9", 276.000, 204.000], ["M9", 276.000, 208.000], ["M9", 284.000, 232.000], ["M9", 284.000, 236.000],
  ["M9", 284.000, 240.000], ["M9", 284.000, 244.000], ["M9", 284.000, 248.000], ["M9", 276.000, 232.000],
  ["M9", 276.000, 236.000], ["M9", 276.000, 240.000], ["M9", 276.000, 244.000], ["M9", 276.000, 248.000],
  ["M9", 284.000, 272.000], ["M9", 284.000, 276.000], ["M9", 284.000, 280.000], ["M9", 284.000, 284.000],
  ["M9", 284.000, 288.000], ["M9", 276.000, 272.000], ["M9", 276.000, 276.000], ["M9", 276.000, 280.000],
  ["M9", 276.000, 284.000], ["M9", 276.000, 288.000], ["M9", 284.000, 312.000], ["M9", 284.000, 316.000],
  ["M9", 284.000, 320.000], ["M9", 284.000, 324.000], ["M9", 284.000, 328.000], ["M9", 276.000, 312.000],
  ["M9", 276.000, 316.000], ["M9", 276.000, 320.000], ["M9", 276.000, 324.000], ["M9", 276.000, 328.000],
  ["M9", 284.000, 352.000], ["M9", 284.000, 356.000], ["M9", 284.000, 360.000], ["M9", 284.000, 364.000],
  ["M9", 284.000, 368.000], ["M9", 276.000, 352.000], ["M9", 276.000, 356.000], ["M9", 276.000, 360.000],
  ["M9", 276.000, 364.000], ["M9", 276.000, 368.000], ["M9", 284.000, 392.000], ["M9", 284.000, 396.000],
  ["M9", 284.000, 400.000], ["M9", 284.000, 404.000], ["M9", 284.000, 408.000], ["M9", 276.000, 392.000],
  ["M9", 276.000, 396.000], ["M9", 276.000, 400.000], ["M9", 276.000, 404.000], ["M9", 276.000, 408.000],
]

# register bus
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register block's widest register holds 16 bits, so write data above bit 15 is not stored, and the slave answers SEQ and NONSEQ transfers alike, so only htrans[1] is decoded"

# Mutant survivors
# The scenarios third_nack_waits_for_abort.scn, flush_put_off_second_slice3.scn,
# expiry_behind_five_acks_slice2.scn and timeout_to_flush_slice2.scn catch
# the first four mutants below, drawn on the RTL of commit a9a4e91 (line
# numbers of that RTL). The other three survive every test: two cannot
# change any output, and one changes only cycles that the specification
# leaves free.
#
# The draw on the RTL of commit 2db31aa (28 of 30 and 17 of 20 caught) left
# slc_record line 111, slc_bank line 146, rte_merge line 91 (below) and two
# new survivors:
#
# rtl/top/rte_ingress.sv line 239, in slice 3's count of replay heads,
# bit 1 stuck at 1, so a held descriptor of a walked context is let through
# after at most one replay head. replay_end_alternating_slices_slice3.scn
# feeds contexts 3 and 0 in turn after a CRC NACK of context 3. Under the
# mutant the appends keep pace with the walk, context 3 never leaves its
# replay and 275 descriptors are still offered at the end.
#
# rtl/slice/slc_timer.sv line 216, in u_slice1, the count-down of local
# context 218 no longer stopped while the context is expired. It changes
# only a parked expiry's code: 0101 to 0100 flips its round parity, and
# 0100 to 0011 makes it a new expiry, offered once more after the tick and
# parked again. Nothing is lost, duplicated or reordered within a context;
# a higher-numbered expiry of the slice is taken up to two cycles later in
# that tick, which the interface specification's Latency section counts
# among the items that may come ahead of an expiry. With sixteen parked
# expiries and a time-out at each of 16 tick phases the hold was counted 55
# to 69 cycles after the first send on the RTL and 57 to 71 under the
# mutant, against 73. No test catches it; the argument is reasoned, not
# proved.
#
# rtl/top/rte_ackdisp.sv line 411, the third NACK slot marked as holding a
# NACK that has loaded its abort register, whether it has or not.
# third_nack_waits_for_abort.scn queues a NACK of context 5 in that slot
# while both abort registers of slice 1 hold earlier NACKs and the slice
# replays context 5. Under the mutant the merge stops discarding the heads
# of that replay once the NACK leaves the second stage, and PSN 3 of context
# 5 enters the egress queue more than 6 cycles after the NACK.
#
# rtl/slice/slc_ctx.sv line 474, in u_slice3, register 0 picked for a miss
# when register 1 is the only spare one and was used last, although a
# walker, a retire job or the pipeline holds register 0.
# flush_put_off_second_slice3.scn runs the put-off flushes of
# flush_put_off_second.scn on slice 3. Under the mutant a miss takes a held
# register, ret_ returns PSN 0 of context 47 with other data, and 2 of the 4
# flushed descriptors have left by cycle 640.
#
# rtl/slice/slc_ctx.sv line 358, in u_slice2, an expiry no longer held back
# by an ACK or NACK of its own context in slc_ack or in the first two stages
# of the context pipeline. expiry_behind_five_acks_slice2.scn runs the five
# waiting expiries on slice 2, whose ACKs carry progress and reach the slice
# before the expiries. Under the mutant those five contexts time out too,
# and CNT_TIMEOUT reads 6 instead of 1.
#
# rtl/slice/slc_timer.sv line 195, in u_slice2, the tick inverted in the
# count-down of the timer of local context 89, which then counts down
# between ticks and expires only when a tick finds it at 1.
# timeout_to_flush_slice2.scn leaves context 358 (local context 89 of slice
# 2) unanswered with TICK 3, TIMEOUT 4 and RETRY 2. Under the mutant its
# second time-out never comes, so it has replayed once instead of twice by
# cycle 410 and is never flushed.
#
# rtl/slice/slc_record.sv line 111, in u_slice0, an arriving record written
# into slot 0 of the record buffer even when slot 0 keeps its record. The
# buffer never holds two records, which tests/formal/bank_grant.sby proves
# (make formal-slice) under its assumption that the retire walker frees only
# allocated entries, so slot 0 never keeps a record when another arrives.
# The draw on the RTL of commit df3228c finds the same condition stuck at 1
# at line 118, in the logic of the slots' context fields, and the same proof
# covers it.
#
# rtl/slice/slc_bank.sv line 146, in u_slice1, the retire walker never given
# the turn after losing a meeting, so the replay walker wins every meeting.
# The replay walker reads at most five heads in seven cycles on its credits,
# so the retire walker still reads in the other cycles and only retires later.
# The specification sets no bound from ACK to ret_, and the ports show the
# change only as later retire records and free-entry credits.
#
# rtl/top/rte_merge.sv line 91, in slice 2's replay buffer, the context
# compare of the second position inverted in the search for heads of the
# context whose clear request waits. The search is read only while a request
# of slice 2 waits in rte_blocked (request_valid or waiting). Every request
# comes from the slice's replay walker and names the walked context, also
# after a dropped NACK, which only makes its context pending. A walk starts
# only once every replay credit of the last walk is back, so no head of
# another context is left in the top, and no walk starts between a request
# and its marker, which the top sends after the decision that ends the wait.
# While a request waits, every buffered head of the slice therefore belongs
# to the requested context. The buffer fills from position 0, so position 1
# holds a head only when position 0 does, and the intact compare of position
# 0 then gives the same answer. The argument is reasoned from the RTL and is
# not proved.
#
# The draw on the RTL of commit df3228c left slc_record line 118 (line 111
# above), slc_bank line 146 and rte_merge line 91 standing, and six new
# survivors:
#
# rtl/slice/rte_slice.sv line 259, in u_slice3, the append queue's valid
# inverted in record_busy, so the slice reports a backlog beside a long
# retire job while no record waits, and stays quiet while records wait only
# in the append queue. retire_walk_beside_offers_slice3.scn offers pairs of
# descriptors to slice 3 during a retire walk of 40. Under the mutant the
# second of a pair waits 8 cycles on sch_ with sch_ready low, and on the RTL
# none waits.
#
# rtl/slice/slc_record.sv line 195, in u_slice0, ack_found stuck at 0, so an
# ACK that a record kept out of the context pipeline goes ahead of a queued
# record whose PSN it names. ack_beside_own_records.scn answers 40
# descriptors of one context, offered back to back, one cycle after each
# leaves pe_. Under the mutant CNT_DROP reads 14 and 9 of the 40 retire.

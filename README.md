# Niobrara-RTE

Niobrara-RTE is the retry engine of a NIC for a lossy fabric. It keeps a copy
of every descriptor that the NIC sends until the destination acknowledges it,
and sends the copies again after a NACK or a time-out, in order per
destination. It is built in ASAP7 at 800 MHz as four identical hardened slices
(`rte_slice`) under one top (`rte_top`), with 14 SRAMs.

![Routed top level on views of the slice, top back end 4](runs/images/top_route_4.png)

The design is **not signed off**. The RTL is frozen (below). Both levels now
have a routed database, extraction, GDS and a full `signoff` run of the slice
(slice back end 5, top back end 4):

- The slice was routed in three passes of the detailed router, which left
  1,911 violations (about an hour a pass on 10 threads). Its extracted setup
  slack is +51.4 ps at SS and its hold -0.5 ps at FF on one SRAM input.
  `signoff run signoff/rte_slice.toml` gave SIGNOFF FAIL, with 15 checks
  passed and 12 failed; every miss stands in `signoff/pending`.
- The top was routed in one pass on views of the globally routed slice, which
  left 14,998 violations, most of them in the band of its own logic. Its
  extracted setup slack is +50.1 ps at SS and its hold -35.2 ps at FF.
  Its `signoff` run on the routed slice's views had not ended when this was
  written; it had passed setup everywhere and failed hold by up to 70.8 ps
  on paths out of the slices, since the top was built on the slice's earlier
  views. Flat timing across both routed levels reads +15.7 ps of setup and
  -83.7 ps of hold at SS, and differs from the slice's views by up to 171 ps
  at the slices' ports, which is not yet explained.
- The slice's route, extraction, GDS and views ran partly by hand with make's
  commands, and the top's extraction and GDS too (see the run records), so
  `make` will run those stages again.

![Routed slice, slice back end 5](runs/images/slice_route_5.png)

## RTL freeze

The RTL is frozen at commit 4c80b0d. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message. The
outlines that go with the freeze come from 54% routed utilization of the slice
and from the top floorplan script:

| Level | Die | Core |
|---|---|---|
| `rte_slice` | 145.584 x 149.04 um (21,697.8 um2) | 143.424 x 144.72 um (20,756.3 um2) |
| `rte_top` | 301.536 x 414.72 um (125,053.0 um2) | 301.536 x 410.4 um (123,750.4 um2) |

The slice core follows from the third slice back-end run, whose cells grew
4.6% from global placement to global routing and filled the previous
145.152 x 146.88 um core to 52.6%. The top outline follows from the slice
outline by the floorplan script's rules (10.368 and 10.8 um channels, a
101.52 um band, a 93.744 um keep-out of 7.03%). Both outlines have now been
placed (slice back end 4, top back end 3) and routed (slice back end 5, top
back end 4). The routed slice fills its core to 54.0% with taps and SRAMs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup slack at SS | not negative at sign-off | +38.9 ps after global route, +51.4 ps extracted; sign-off passes setup in every mode and corner | slice back end 5 |
| Slice hold slack | not negative at SS and FF | +22.7 ps (SS), -0.5 ps (FF, one SRAM input, estimate) extracted and at sign-off | slice back end 5 |
| Top setup slack at SS | not negative at sign-off | +36.1 ps after global route, +50.1 ps extracted, on views of the globally routed slice | top back end 4 |
| Top hold slack | not negative at SS and FF | -13.2 ps (SS), -35.2 ps (FF) extracted, on views of the globally routed slice | top back end 4 |
| Slice and top global route | no overflow | 0 and 0 | slice back end 5, top back end 4 |
| Detailed route | no violation | slice 19,683, 2,763 and 1,911 after three passes; top 14,998 after one | slice back end 5, top back end 4 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: 15 checks passed, 12 failed (`signoff/pending`) | slice back end 5 |
| Spread throughput | at least 744 descriptors per 1,000 cycles | 1,000 | bench run `workload` |
| Bursts to one slice | at least 744 descriptors per 1,000 cycles | 977 | bench run `full` |
| One destination | at least 500 descriptors per 1,000 cycles | 724 | bench run `single` |
| Coverage | 90% of lines and of branches | 99.26% and 99.07% at the top; 85.1% and 80.1% at the slice with one test of twelve | `signoff run --only coverage` at commit 1fba929; slice back end 5 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | `signoff run --only mutants` at commit 1fba929 |
| Slice cells | about 24,000 | 50,635 synthesized, 48,047 placed, 50,939 routed | slice back end 5 |
| Top's own cells | about 16,000 | 44,512 placed, 49,152 routed | top back end 4 |
| SLVT share | at most 28% | slice 14.1% routed (`scripts/slvt_share.py`), top 14.9% after placement | slice back end 5, top back end 4 |
| Slice utilization, routed | 54% | 54.0% of the 143 x 145 um core | slice back end 5 |
| Channels between slices | at most 12 um | 10.368 and 10.8 um | top back end 3 |
| Monitor keep-out | about 7% of the top outline | 7.03% | top back end 3 |
| Scan shift through every chain | every chain passes | slice 10 of 10, top 50 of 50 through the slices | `make scan-shift-slice`, `make scan-shift-top` on the placed levels |
| Static IR drop | slice 1.0%, top 1.5% | slice not measured: sign-off's activity run fails on the final netlist (scan_out) | slice back end 5 |
| Pre-route to extracted slack | within 25 ps on 90% of 1,000 endpoints | slice 74.8%, top 47.8% | slice back end 5, top back end 4 |
| Flat timing across the hierarchy | no negative slack; views within 25 ps of it | setup +15.7 ps and hold -83.7 ps at SS, hold -53.5 ps at FF; at the slices' ports flat and view timing differ by up to 171 ps | `make flat-timing`, top back end 4 on slice back end 5 |

Figures before detailed routing are estimates, and so is every figure on a
path through an SRAM, whose view is typical only. Slice back end 5 ran on the
frozen RTL (commit 4c80b0d) on the core of the freeze. Top back end 4 ran on
the same RTL with views of that slice after global routing; its sign-off
reads the routed slice's views, so the top's own figures above will change
once it is rebuilt on them.
The bench figures come from `signoff run --only bench` on the frozen RTL with the bench of commit 1fba929. The two mutants that survive (in `rte_merge` and `slc_record`) are thought unreachable from the ports, by an argument that has not been proved. The
runs table is in [runs/index.rst](runs/index.rst).

## Using the repository

You need the tools installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants, the slice flow through global placement, floorplan and scan targets, early sign-off of both levels, four-state simulation |
| `make place-slice`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make backend-slice`, `make backend-top` | clock tree, routing, fill, extraction, GDS and views of a level |
| `make signoff` | both levels to GDS from a clean build, then `signoff` on each level and the project's own checks |
| `make scan-shift-slice`, `make scan-shift-top`, `make flat-timing` | scan shift simulation of every chain, and flat timing across the hierarchy |
| `make model` | the Murphi protocol models |

`make ci` is the test command. Build results go to `build/`, which is never
committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`top/`, `slice/`, wrappers in `common/`) |
| `tb/`, `model/ref/` | self-checking top-level bench and its reference model |
| `model/` | Murphi models of the retry protocol and of the pipeline |
| `constraints/` | SDC by level and mode (`func`, `capture`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the kit set-up generator |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design files |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, constraints, integration notes |
| `runs/` | runs table and records |

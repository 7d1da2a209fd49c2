# Niobrara-RTE

Niobrara-RTE is the retry engine of a NIC for a lossy fabric. It keeps a copy
of every descriptor that the NIC sends until the destination acknowledges it,
and sends the copies again after a NACK or a time-out, in order per
destination. It is built in ASAP7 at 800 MHz as four identical hardened slices
(`rte_slice`) under one top (`rte_top`), with 14 SRAMs.

![Placed top level with the frozen RTL on the outline of the freeze, top back end 3](runs/images/top_place_3.png)

The design is **not signed off**. The RTL is frozen (below). The slice has
been placed and globally routed without overflow on the core of the freeze
(slice back end 4). Its detailed routing still takes about an hour a pass: it
left 21,750 violations after the first pass, 3,215 after the second and 2,238
after the third. A pass costs 7.5 to 11 hours of processor time on this
machine; on 14 threads the first pass took 41 minutes against 59 on 8. It was stopped in its fourth
pass, so no routed database was written. The route stage now stops after six
passes and writes what it has. The top has been taken to global routing on views of
the globally routed slice (top back end 3), as a rehearsal. There is
therefore no routed database, GDS, extraction, timing view from a routed
slice or full `signoff` run of either level yet.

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
placed (slice back end 4, top back end 3), and the slice's cells fill its
core to 52.5% after placement; its routed utilization is not yet measured.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup slack at SS | not negative at sign-off | +36.1 ps after placement, +54.5 ps after the tree, +31.8 ps after global route | slice back end 4 |
| Slice hold slack | not negative at SS and FF | +13.6 ps (SS), +2.3 ps (FF) after global route | slice back end 4 |
| Top setup slack at SS | not negative at sign-off | +24.2 ps after the tree, -9.3 ps after global route, on views of the globally routed slice | top back end 3 |
| Slice and top global route | no overflow | 0 and 0 | slice back end 4, top back end 3 |
| Slice detailed route | no violation | 21,750, 3,215 and 2,238 after the first three passes, then stopped in the fourth | slice back end 4 |
| Spread throughput | at least 744 descriptors per 1,000 cycles | 1,000 | bench run `workload` |
| Bursts to one slice | at least 744 descriptors per 1,000 cycles | 977 | bench run `full` |
| One destination | at least 500 descriptors per 1,000 cycles | 724 | bench run `single` |
| Coverage | 90% of lines and of branches | 99.26% and 99.07% | `signoff run --only coverage` at commit 1fba929 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 20 of 20 | `signoff run --only mutants` at commit 1fba929 |
| Slice cells | about 24,000 | 50,635 synthesized, 48,047 placed, 50,973 after global route | slice back end 4 |
| Top's own cells | about 16,000 | 44,290 placed, 49,075 after global route | top back end 3 |
| SLVT share | at most 28% | slice 14.9%, top 14.9% after placement | slice back end 4, top back end 3 |
| Slice utilization, routed | 54% | 52.5% after placement on the 143 x 145 um core | slice back end 4 |
| Channels between slices | at most 12 um | 10.368 and 10.8 um | top back end 3 |
| Monitor keep-out | about 7% of the top outline | 7.03% | top back end 3 |
| Scan shift through every chain | every chain passes | slice 10 of 10, top 50 of 50 through the slices | `make scan-shift-slice`, `make scan-shift-top` on the placed levels |
| Static IR drop | slice 1.0%, top 1.5% | not run | |
| Pre-route to extracted slack | within 25 ps on 90% of 1,000 endpoints | not run | |

Figures before detailed routing are estimates, and so is every figure on a
path through an SRAM, whose view is typical only. Slice back end 4 ran on the
frozen RTL (commit 4c80b0d) on the core of the freeze. Top back end 3 ran on
the same RTL with views of that slice after global routing, so its timing
will change once the slice is routed.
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

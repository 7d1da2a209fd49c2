Top placement trial on the mend of bursts to one slice
=======================================================

Two trials placed the top with the RTL that mends bursts to one slice,
in which ``rte_ackdisp`` keeps waiting ACKs and NACKs in 39 clock-gated
rows, on the views of the slice's placement (``make
SLICE_VIEW_STAGE=place TOP_THREADS=3 place-top report-band-top``, beside
the slice's back end). They check the scan chains, the band's room and the
timing of the new rows before the top is laid out; the figures before the
clock tree are estimates.

First trial, commit 393134e
---------------------------

Global placement stopped in scan stitching::

    ERROR: 10007 flops on clk exceed 9 chains of 1100

The rows hold 1,482 flip-flops (32 data and 6 link bits each), which took
the top's own ``clk`` flip-flops over nine chains of at most 1,100. Commit
a9a4e91 gives the top a tenth ``clk`` chain: ``scan_in`` and ``scan_out``
grow to 51 bits, the ``hclk`` chain moves to bit 50, and the chains hold
about 1,000 flip-flops each.

Second trial, commit a9a4e91
----------------------------

Scan stitching, global and detailed placement passed::

    placement: check_placement is clean
    timing: WNS -311.2 ps, TNS -7838.2 ps at ss; place margin 40 ps leaves WNS -351.2 ps
    placement: placed cells 49449, SLVT 8.1%, cell area 7906 um2, taps 166 um2, macros 89600 um2, core 123750 um2, utilization 78.9%
    band: 48099 cells, 7687 um2 of cells, 98 um2 of taps, 2809 um2 of banks
    band utilization: 48.5% (cells, taps and banks over the band outside the keep-out)

Top back end 17, on the routed slice's views, placed 45,203 cells with
6,985 um2 of cells. The band keeps room: 48.5% of it outside the keep-out.

Every path that misses runs from ``scan_in`` or an input port into a slice
pin, where the placed slice's view puts 667.3 ps of macro clock tree delay
against the top's ideal clock; the top's clock tree balances the slices
against that delay, and top back end 17 read -100.9 ps at the same stage
on the routed views. Timing reports on the placed trial (OpenROAD,
``estimate_parasitics -placement``, ideal clocks, SS) through the new
unit::

    worst path into a u_ackdisp register:  an_valid -> u_ackdisp.an_ready_q_reg     +98.4 ps
    worst path out of u_ackdisp:           u_ackdisp.ack_abort_reg -> u_slice1      +54.3 ps

The trial's stages stay in the build folder only; the top is built again
on the routed slice's views.

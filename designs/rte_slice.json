{
 "top": "rte_slice",
 "files": [
  "rtl/rte_pkg.sv",
  "rtl/common/rte_clock_gate.sv",
  "rtl/common/rte_reset_sync.sv",
  "rtl/common/rte_sram_256x128.sv",
  "rtl/common/rte_sram_256x64.sv",
  "rtl/common/rte_sync2.sv",
  "rtl/slice/rte_slice.sv",
  "rtl/slice/slc_ack.sv",
  "rtl/slice/slc_bank.sv",
  "rtl/slice/slc_ctx.sv",
  "rtl/slice/slc_find_first.sv",
  "rtl/slice/slc_link.sv",
  "rtl/slice/slc_record.sv",
  "rtl/slice/slc_replay.sv",
  "rtl/slice/slc_timer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rte_tb",
  "files": [
   "rtl/top/rte_ackdisp.sv",
   "rtl/top/rte_blocked.sv",
   "rtl/top/rte_egress.sv",
   "rtl/top/rte_ingress.sv",
   "rtl/top/rte_merge.sv",
   "rtl/top/rte_regs.sv",
   "rtl/top/rte_regs_bus.sv",
   "rtl/top/rte_regs_core.sv",
   "rtl/top/rte_retire.sv",
   "rtl/top/rte_shift_fifo.sv",
   "rtl/top/rte_top.sv",
   "model/ref/rte_ref_pkg.sv",
   "tb/rte_tb_pkg.sv",
   "tb/rte_tb.sv",
   "tb/rte_tb_ahb_master.sv",
   "tb/rte_tb_an_driver.sv",
   "tb/rte_tb_assertions.sv",
   "tb/rte_tb_fabric.sv",
   "tb/rte_tb_pe_sink.sv",
   "tb/rte_tb_ret_sink.sv",
   "tb/rte_tb_sch_driver.sv",
   "tb/rte_tb_scoreboard.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=single",
   "+test=nack",
   "+test=timeout",
   "+test=flush",
   "+test=stale",
   "+test=cumulative",
   "+test=full",
   "+test=reset_core",
   "+test=reset_ahb",
   "+test=regs",
   "+test=cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/ref/rte_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rte_slice.sdc"
  ]
 },
 "goal": {
  "figure": "placed_cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

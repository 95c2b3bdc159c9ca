{
 "top": "dubline_hao",
 "files": [
  "rtl/dubline_pkg.sv",
  "rtl/cell_store.sv",
  "rtl/clock_gate.sv",
  "rtl/config_agent.sv",
  "rtl/dubline_hao.sv",
  "rtl/egress_control.sv",
  "rtl/egress_fifo.sv",
  "rtl/fabric_rx.sv",
  "rtl/fabric_tx.sv",
  "rtl/flow_round.sv",
  "rtl/line_rx.sv",
  "rtl/line_tx.sv",
  "rtl/pacer.sv",
  "rtl/packer.sv",
  "rtl/playout.sv",
  "rtl/ramp.sv",
  "rtl/reassembly.sv",
  "rtl/regfile_64x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_64x256.sv",
  "rtl/sync_bits.sv",
  "rtl/sync_reset.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "clk_lrx",
   "period_ns": 2.222222,
   "target_ns": 2.222222
  },
  {
   "port": "clk_ltx",
   "period_ns": 2.222222,
   "target_ns": 2.222222
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_lrx_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ltx_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dubline_hao_tb",
  "files": [
   "model/dubline_model.sv",
   "tb/dubline_tb_pkg.sv",
   "tb/line_source.sv",
   "tb/line_sink.sv",
   "tb/fabric_model.sv",
   "tb/protocol_checks.sv",
   "tb/dubline_hao_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random_ready +seed=1",
   "+test=ppm",
   "+test=ramp +seed=1",
   "+test=collision +seed=1",
   "+test=reset_lrx +seed=1",
   "+test=reset_ltx",
   "+test=reset_core",
   "+test=config",
   "+test=fill_tracking",
   "+test=credit",
   "+test=burst"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/dubline_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

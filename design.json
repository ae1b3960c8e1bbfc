{
 "top": "tdr_top",
 "files": [
  "rtl/common/tdr_clock_gate.sv",
  "rtl/tile/tdr_check_window.sv",
  "rtl/tile/tdr_skid.sv",
  "rtl/tile/tdr_wr_port.sv",
  "rtl/tile/tdr_dn_array.sv",
  "rtl/tile/tdr_up_array.sv",
  "rtl/tile/tdr_rd_port.sv",
  "rtl/tile/tdr_lane_map.sv",
  "rtl/tile/tdr_tile_ctrl.sv",
  "rtl/tile/tdr_tbus_stage.sv",
  "rtl/tile/tdr_tile.sv",
  "rtl/common/tdr_clock_mux.sv",
  "rtl/common/tdr_sync.sv",
  "rtl/top/tdr_clock_divider.sv",
  "rtl/top/tdr_reset_pipeline.sv",
  "rtl/top/tdr_axi_slave.sv",
  "rtl/top/tdr_counter_totals.sv",
  "rtl/top/tdr_ring_master.sv",
  "rtl/top/tdr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tdr_tb",
  "files": [
   "tb/tdr_model.sv",
   "tb/tdr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=3",
   "+test=repair",
   "+test=axi",
   "+test=drain",
   "+test=flush",
   "+test=order",
   "+test=seq_split",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/tdr_model.sv",
 "macros": [
  "tdr_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/tdr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_write_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
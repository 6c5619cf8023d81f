{
 "top": "disp_top",
 "files": [
  "rtl/disp_pkg.sv",
  "rtl/disp_secded_pkg.sv",
  "rtl/disp_sync.sv",
  "rtl/disp_clock_gate.sv",
  "rtl/disp_sram_64x256.sv",
  "rtl/disp_map_128x64.sv",
  "rtl/disp_secded_encoder.sv",
  "rtl/disp_secded_decoder.sv",
  "rtl/disp_write_queue.sv",
  "rtl/disp_bank_write.sv",
  "rtl/disp_bank_read.sv",
  "rtl/disp_bank.sv",
  "rtl/disp_reset_sync.sv",
  "rtl/disp_reset_pipeline.sv",
  "rtl/disp_saturating_counter.sv",
  "rtl/disp_lane_port.sv",
  "rtl/disp_lane.sv",
  "rtl/disp_lane_phase.sv",
  "rtl/disp_route_store.sv",
  "rtl/disp_histogram.sv",
  "rtl/disp_segment_scan.sv",
  "rtl/disp_segment_table.sv",
  "rtl/disp_rank.sv",
  "rtl/disp_half_control.sv",
  "rtl/disp_crossbar.sv",
  "rtl/disp_write_relay.sv",
  "rtl/disp_read_relay.sv",
  "rtl/disp_read_control.sv",
  "rtl/disp_reg_bridge.sv",
  "rtl/disp_registers.sv",
  "rtl/disp_top.sv"
 ],
 "inc": [],
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "disp_bank"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "reg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "disp_tb",
  "files": [
   "tb/disp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=idle",
   "+test=same_expert +seed=3",
   "+test=capacity +seed=4",
   "+test=ecc +seed=5",
   "+test=registers +seed=6",
   "+test=resets +seed=7",
   "+test=reset_handshake +seed=8",
   "+test=protocol +seed=9",
   "+test=strip_end +seed=10",
   "+test=stalls +seed=11",
   "+test=stalls +seed=12"
  ]
 },
 "flow": {
  "config": "flow/disp_top/config.mk",
  "sdc": [
   "constraints/disp_top.sdc"
  ]
 },
 "platform": "asap7",
 "spec": "doc/specification.rst",
 "model": "model/disp_model.py",
 "goal": {
  "figure": "strip_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

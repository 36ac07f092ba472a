{
 "top": "ldm_demapper",
 "files": [
  "rtl/ldm_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/tile_store.sv",
  "rtl/cell_ingress.sv",
  "rtl/prior_ingress.sv",
  "rtl/tile_dispatcher.sv",
  "rtl/level_table.sv",
  "rtl/search_lane_start.sv",
  "rtl/search_lane_first_child.sv",
  "rtl/search_lane_radius.sv",
  "rtl/search_lane_update.sv",
  "rtl/search_lane_tests.sv",
  "rtl/search_lane.sv",
  "rtl/llr_unit.sv",
  "rtl/ring_node.sv",
  "rtl/config_sync.sv",
  "rtl/ldm_demapper.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.004694,
   "target_ns": 1.004694
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ldm_demapper_tb",
  "files": [
   "tb/ldm_demapper_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=modulation +seed=1",
   "+test=partial +seed=2",
   "+test=budget +seed=3",
   "+test=config_change +seed=4",
   "+test=ring_reset +seed=5",
   "+test=core_reset +seed=6",
   "+test=resets +seed=7",
   "+test=mismatch +seed=8",
   "+test=workload",
   "+test=sign +seed=10",
   "+test=order +seed=11"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ldm_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_cell",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
{
 "top": "firenzo_sfs",
 "files": [
  "rtl/sfs_pkg.sv",
  "rtl/firenzo_sfs.v",
  "rtl/sfs_accumulator.v",
  "rtl/sfs_clock_ctrl.v",
  "rtl/sfs_clock_divider.v",
  "rtl/sfs_clock_gate.v",
  "rtl/sfs_clock_mux.v",
  "rtl/sfs_cordic.v",
  "rtl/sfs_correlator.v",
  "rtl/sfs_derotator.v",
  "rtl/sfs_diff_product.v",
  "rtl/sfs_dwell_buffer.v",
  "rtl/sfs_fht.v",
  "rtl/sfs_fht_stage.v",
  "rtl/sfs_hop_sequencer.v",
  "rtl/sfs_loop.v",
  "rtl/sfs_loop_carrier.v",
  "rtl/sfs_memory_port.v",
  "rtl/sfs_packer.v",
  "rtl/sfs_reference.v",
  "rtl/sfs_replay.v",
  "rtl/sfs_report.v",
  "rtl/sfs_reset_sync.v",
  "rtl/sfs_ring.v",
  "rtl/sfs_search.v",
  "rtl/sfs_search_ctl.v",
  "rtl/sfs_sine_table.v",
  "rtl/sfs_sram_sp256x64.v",
  "rtl/sfs_sram_sp512x32.v",
  "rtl/sfs_sram_tp512x32.v",
  "rtl/sfs_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fast",
   "period_ns": 5.555,
   "target_ns": 5.555
  },
  {
   "port": "clk_ring",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "clk_scan",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "firenzo_sfs_tb",
  "files": [
   "tb/firenzo_sfs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shared",
   "+test=overlap",
   "+test=reports",
   "+test=reset_fast",
   "+test=reset_ring",
   "+test=sffi",
   "+test=ring",
   "+test=directed"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/sfs_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "sfs_search"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "constraints/firenzo_sfs.sdc"
  ]
 },
 "goal": {
  "figure": "bench_search_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

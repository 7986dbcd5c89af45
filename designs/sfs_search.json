{
 "top": "sfs_search",
 "files": [
  "rtl/sfs_pkg.sv",
  "rtl/sfs_search.v",
  "rtl/sfs_packer.v",
  "rtl/sfs_dwell_buffer.v",
  "rtl/sfs_replay.v",
  "rtl/sfs_derotator.v",
  "rtl/sfs_diff_product.v",
  "rtl/sfs_correlator.v",
  "rtl/sfs_accumulator.v",
  "rtl/sfs_search_ctl.v",
  "rtl/sfs_cordic.v",
  "rtl/sfs_sine_table.v",
  "rtl/sfs_sram_sp512x32.v",
  "rtl/sfs_sram_tp512x32.v",
  "rtl/sfs_reset_sync.v",
  "rtl/sfs_sync.v",
  "rtl/sfs_clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fast",
   "period_ns": 5.555,
   "target_ns": 5.555
  },
  {
   "port": "clk_half",
   "period_ns": 11.11,
   "target_ns": 11.11
  },
  {
   "port": "clk_quarter",
   "period_ns": 22.22,
   "target_ns": 22.22
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sfs_search_tb",
  "files": [
   "tb/sfs_search_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/partition"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=searches",
   "+test=late",
   "+test=cancel",
   "+test=reset",
   "+test=no_sffi",
   "+test=reference",
   "+test=sffi",
   "+test=spacing"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/sfs_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sfs_search/config.tcl",
  "sdc": [
   "constraints/sfs_search_func.sdc",
   "constraints/sfs_search_shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "gce_slice",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/label_bank.sv",
  "rtl/hash_engine.sv",
  "rtl/hash_sched.sv",
  "rtl/label_prep.sv",
  "rtl/issue_window.sv",
  "rtl/wire_table.sv",
  "rtl/free_queue.sv",
  "rtl/assembly.sv",
  "rtl/xchg_port.sv",
  "rtl/record_port.sv",
  "rtl/gce_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "gce_cluster_tb",
  "files": [
   "rtl/ahb_regs.sv",
   "rtl/cdc_handshake.sv",
   "rtl/desc_steer.sv",
   "rtl/gce_cluster.sv",
   "rtl/label_xbar.sv",
   "rtl/merge_stage.sv",
   "rtl/rand_dist.sv",
   "rtl/record_merge.sv",
   "rtl/reset_sync.sv",
   "rtl/round_robin.sv",
   "rtl/skid_buffer.sv",
   "rtl/stream_register.sv",
   "rtl/sync_bit.sv",
   "tb/gce_tb_pkg.sv",
   "tb/gce_cluster_tb.sv"
  ],
  "inc": [],
  "defines": [
   "GCE_BANK_COUNT"
  ],
  "instance": "dut.u_slice_0",
  "plusargs": [
   "+test=random +seed=1",
   "+test=exchange +seed=2",
   "+test=reuse +seed=3",
   "+test=same_bank +seed=4",
   "+test=write_buffer +seed=5",
   "+test=core_reset +seed=6 +verilator+rand+reset+2",
   "+test=fab_reset +seed=7",
   "+test=both_resets +seed=8 +verilator+rand+reset+2",
   "+test=registers +seed=9",
   "+test=latency +seed=10",
   "+test=workload +seed=11",
   "+test=random +seed=12"
  ],
  "data": [
   "tests/cases/hash_engine.vec",
   "tests/cases/garble_and.vec",
   "tests/cases/reuse.memh"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/garble.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice.mk",
  "sdc": [
   "constraints/gce_slice.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
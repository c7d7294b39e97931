{
 "top": "gce_cluster",
 "files": [
  "build/eco/source/rtl/ahb_regs.sv",
  "build/eco/source/rtl/assembly.sv",
  "build/eco/source/rtl/cdc_handshake.sv",
  "build/eco/source/rtl/clock_gate.sv",
  "build/eco/source/rtl/desc_steer.sv",
  "build/eco/source/rtl/free_queue.sv",
  "build/eco/source/rtl/gce_cluster.sv",
  "build/eco/source/rtl/gce_slice.sv",
  "build/eco/source/rtl/hash_engine.sv",
  "build/eco/source/rtl/hash_sched.sv",
  "build/eco/source/rtl/issue_window.sv",
  "build/eco/source/rtl/label_bank.sv",
  "build/eco/source/rtl/label_prep.sv",
  "build/eco/source/rtl/label_xbar.sv",
  "build/eco/source/rtl/merge_stage.sv",
  "build/eco/source/rtl/rand_dist.sv",
  "build/eco/source/rtl/record_merge.sv",
  "build/eco/source/rtl/record_port.sv",
  "build/eco/source/rtl/reset_sync.sv",
  "build/eco/source/rtl/round_robin.sv",
  "build/eco/source/rtl/skid_buffer.sv",
  "build/eco/source/rtl/stream_register.sv",
  "build/eco/source/rtl/sync_bit.sv",
  "build/eco/source/rtl/wire_table.sv",
  "build/eco/source/rtl/xchg_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gce_cluster_tb",
  "files": [
   "build/eco/source/tb/gce_tb_pkg.sv",
   "build/eco/source/tb/gce_cluster_tb.sv"
  ],
  "inc": [
   "build/eco/source/tb"
  ],
  "defines": [
   "GCE_BANK_COUNT"
  ],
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
   "+test=offset_hidden +seed=13"
  ],
  "data": [
   "build/eco/source/tests/cases/hash_engine.vec",
   "build/eco/source/tests/cases/garble_and.vec",
   "build/eco/source/tests/cases/reuse.memh"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cluster.py",
 "macros": [
  "fakeram_256x128",
  "gce_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster.mk",
  "sdc": [
   "constraints/gce_cluster.sdc"
  ]
 },
 "goal": {
  "figure": "bench_and_gates_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
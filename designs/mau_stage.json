{
 "top": "mau_stage",
 "files": [
  "rtl/mau_pkg.sv",
  "rtl/mau_stage.sv",
  "rtl/mau_skid.sv",
  "rtl/mau_key_extractor.sv",
  "rtl/mau_hash_unit.sv",
  "rtl/mau_bank_crossbar.sv",
  "rtl/mau_bank_ram.sv",
  "rtl/mau_sram_clock_gate.sv",
  "rtl/mau_way_compare.sv",
  "rtl/mau_hit_select.sv",
  "rtl/mau_action_unit.sv",
  "rtl/mau_gated_register.sv",
  "rtl/mau_command_decode.sv",
  "rtl/mau_setting_store.sv",
  "rtl/mau_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mau_tb",
  "files": [
   "rtl/mau_top.sv",
   "rtl/mau_reset_control.sv",
   "rtl/mau_config_decoder.sv",
   "rtl/mau_loop_count.sv",
   "rtl/mau_pass_arbiter.sv",
   "rtl/mau_egress_split.sv",
   "rtl/mau_egress_skid.sv",
   "rtl/mau_return_channel.sv",
   "rtl/mau_resubmit_queue.sv",
   "rtl/mau_monitor_control.sv",
   "rtl/mau_sync2.sv",
   "rtl/mau_queue_ram.sv",
   "models/fakeregfile_64x64.sv",
   "tb/mau_tb_pkg.sv",
   "tb/tv_monitor_env.sv",
   "models/tv_monitor.sv",
   "tb/mau_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=freeze +seed=2",
   "+test=ranges +seed=3",
   "+test=config_order +seed=4",
   "+test=reset +seed=5",
   "+test=monitor +seed=6",
   "+test=resubmit +seed=7",
   "+test=config +seed=8 +then=readback",
   "+test=random +seed=9",
   "+test=settings +seed=10",
   "+test=stalls +seed=11"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_stage1"
 },
 "spec": "doc/interface.rst",
 "model": "model/mau_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mau_stage.sdc"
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

{
 "top": "snoop_agent",
 "files": [
  "rtl/snoop_agent_pkg.sv",
  "rtl/bank_writer.sv",
  "rtl/buffer_ram.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/control_registers.sv",
  "rtl/directory_bank.sv",
  "rtl/directory_ram.sv",
  "rtl/inflight_table.sv",
  "rtl/intervention_unit.sv",
  "rtl/place_store.sv",
  "rtl/refresh_table.sv",
  "rtl/register_ring_slave.sv",
  "rtl/reset_sync.sv",
  "rtl/response_unit.sv",
  "rtl/scrub_queue.sv",
  "rtl/secded_decoder.sv",
  "rtl/snoop_input.sv",
  "rtl/sync_cell.sv",
  "rtl/update_queue.sv",
  "rtl/snoop_agent.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_nest",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_reg",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_scan",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_nest_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "snoop_agent_tb",
  "files": [
   "tb/cells/AO22x2_ASAP7_75t_R.v",
   "tb/cells/ICGx1_ASAP7_75t_R.sv",
   "tb/macros/fakeram_256x128.v",
   "tb/macros/fakeregfile_128x64.v",
   "model/snoop_agent_model.sv",
   "tb/tb_base.sv",
   "tb/ring_agent.sv",
   "tb/l2_agent.sv",
   "tb/reg_agent.sv",
   "tb/scoreboard.sv",
   "tb/snoop_agent_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=collide",
   "+test=stride",
   "+test=ecc",
   "+test=exhaust",
   "+test=own",
   "+test=reset_nest",
   "+test=reset_reg",
   "+test=cases",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=scan"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/snoop_agent_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "constraints/func/snoop_agent.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

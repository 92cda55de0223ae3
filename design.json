{
  "top": "upw_top",
  "files": [
    "rtl/common/upw_pkg.sv",
    "rtl/common/upw_sync.sv",
    "rtl/common/upw_clock_gate.sv",
    "rtl/common/upw_sram_256x64.sv",
    "rtl/common/upw_sram_256x32.sv",
    "rtl/group/upw_group_registers.sv",
    "rtl/group/upw_group_ingress.sv",
    "rtl/group/upw_segment_writer.sv",
    "rtl/group/upw_skid_buffer.sv",
    "rtl/group/upw_read_interlock.sv",
    "rtl/group/upw_bank_arbiter.sv",
    "rtl/group/upw_read_engine.sv",
    "rtl/group/upw_free_list.sv",
    "rtl/group/upw_group.sv",
    "rtl/packetizer/upw_pkt_input.sv",
    "rtl/packetizer/upw_pkt_regbus.sv",
    "rtl/packetizer/upw_pkt_queue_table.sv",
    "rtl/packetizer/upw_pkt_timer.sv",
    "rtl/packetizer/upw_pkt_scheduler.sv",
    "rtl/packetizer/upw_pkt_command.sv",
    "rtl/packetizer/upw_pkt_response.sv",
    "rtl/packetizer/upw_pkt_header_queue.sv",
    "rtl/packetizer/upw_pkt_checksum.sv",
    "rtl/packetizer/upw_pkt_header_builder.sv",
    "rtl/packetizer/upw_pkt_egress.sv",
    "rtl/packetizer/upw_pkt_output_slice.sv",
    "rtl/packetizer/upw_packetizer.sv",
    "rtl/top/upw_reset_control.sv",
    "rtl/top/upw_apb_slave.sv",
    "rtl/top/upw_register_bus.sv",
    "rtl/top/upw_flow_counters.sv",
    "rtl/top/upw_return_fifo.sv",
    "rtl/top/upw_return_merge.sv",
    "rtl/top/upw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upw_tb",
    "files": [
      "model/upw_model.sv",
      "tb/upw_tb_apb.sv",
      "tb/upw_tb_demod.sv",
      "tb/upw_tb_mac.sv",
      "tb/upw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,pressure",
      "+test=stalls,reset_min",
      "+test=admission",
      "+test=registers,apb_reset",
      "+test=core_reset",
      "+test=flush,queue_map",
      "+test=sessions",
      "+test=free_list_refill,early_tlast,cut_follow",
      "+test=random +seed=7",
      "+test=random +seed=1",
      "+test=pressure +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/upw_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "upw_group",
    "upw_packetizer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/upw_top/config.tcl",
    "sdc": [
      "flow/upw_top/upw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
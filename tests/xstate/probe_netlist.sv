// Four-state bench probe, netlist

module xstate_probe (
  output logic [3:0] writes_held
);

  // The write registers keep their names in the netlist, and their flops have an inverting output only
  assign writes_held[0] = ~xstate_tb.dut.\u_softbit.g_queue[0].u_write_queue.held$_SDFF_PP0_ .QN;
  assign writes_held[1] = ~xstate_tb.dut.\u_softbit.g_queue[1].u_write_queue.held$_SDFF_PP0_ .QN;
  assign writes_held[2] = ~xstate_tb.dut.\u_softbit.g_queue[2].u_write_queue.held$_SDFF_PP0_ .QN;
  assign writes_held[3] = ~xstate_tb.dut.\u_softbit.g_queue[3].u_write_queue.held$_SDFF_PP0_ .QN;

endmodule

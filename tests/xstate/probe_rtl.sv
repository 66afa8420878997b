// Four-state bench probe, RTL

module xstate_probe (
  output logic [3:0] writes_held
);

  for (genvar i = 0; i < 4; i++) begin : g_queue
    assign writes_held[i] = xstate_tb.dut.u_softbit.g_queue[i].u_write_queue.held;
  end

endmodule

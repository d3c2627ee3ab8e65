// Trace for the power windows

module power_window_probe;

  tce_tb tb ();

  int requests = 0;
  int same_word = 0;

  // Print the events that place the windows
  always @(posedge tb.core_clk) begin
    if (tb.dut.l2_req_valid && tb.dut.l2_req_ready) begin
      $display("PROBE request %0d %0.3f", requests, $realtime);
      requests <= requests + 1;
    end
    if (tb.dut.desc_valid && tb.dut.desc_ready) begin
      $display("PROBE descriptor %0.3f", $realtime);
    end
  end

  always @(tb.dut.core_rst_n) $display("PROBE core_rst_n %0d %0.3f", tb.dut.core_rst_n, $realtime);
  always @(tb.dut.power_state) $display("PROBE power_state %0d %0.3f", tb.dut.power_state, $realtime);
  always @(tb.dut.pwr_vddx_good) $display("PROBE vddx_good %0d %0.3f", tb.dut.pwr_vddx_good, $realtime);
  always @(tb.dut.engine_idle) $display("PROBE engine_idle %0d %0.3f", tb.dut.engine_idle, $realtime);
  always @(tb.dut.u_regs.busy_q) $display("PROBE bist_busy %0d %0.3f", tb.dut.u_regs.busy_q, $realtime);

  // Count cycles that read and write one word of a register file
  // The lanes of each buffer share their enables and addresses, so lane 0
  // stands for its buffer.
  `define PROBE_SAME_WORD(part) \
    always @(posedge tb.core_clk) begin \
      if (tb.dut.part.u_rob.g_lane[0].u_ram.rd_en && tb.dut.part.u_rob.g_lane[0].u_ram.wr_en && \
          tb.dut.part.u_rob.g_lane[0].u_ram.rd_addr == tb.dut.part.u_rob.g_lane[0].u_ram.wr_addr) begin \
        $display("PROBE same_word %s reorder %0.3f", `"part`", $realtime); \
        same_word <= same_word + 1; \
      end \
      if (tb.dut.part.u_stage.g_lane[0].u_ram.rd_en && tb.dut.part.u_stage.g_lane[0].u_ram.wr_en && \
          tb.dut.part.u_stage.g_lane[0].u_ram.rd_addr == tb.dut.part.u_stage.g_lane[0].u_ram.wr_addr) begin \
        $display("PROBE same_word %s staging %0.3f", `"part`", $realtime); \
        same_word <= same_word + 1; \
      end \
    end

  `PROBE_SAME_WORD(u_part0)
  `PROBE_SAME_WORD(u_part1)
  `PROBE_SAME_WORD(u_part2)
  `PROBE_SAME_WORD(u_part3)

  final begin
    $display("PROBE same_words %0d", same_word);
    $display("PROBE end %0.3f", $realtime);
  end

endmodule

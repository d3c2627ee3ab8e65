// March C- memory test

module tce_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         fail,

  // Macro access while the test runs
  output logic         test_en,
  output logic [6:0]   test_addr,
  output logic         test_data,
  output logic         rob_wr_en,
  output logic         rob_rd_en,
  output logic         stage_wr_en,
  output logic         stage_rd_en,
  input  logic [127:0] rob_rd_data,
  input  logic [255:0] stage_rd_data
);

  // Elements, in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // down r0, then two cycles to compare the last read.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISH       = 3'd7;

  logic [2:0] element;
  logic       write_phase;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       read_now;
  logic       write_now;
  logic       step;
  logic       last_addr;
  logic       stage_addr;

  logic       check;
  logic       check_value;
  logic       check_stage;
  logic [5:0] lane_mismatch;
  logic [5:0] lane_failed;

  // Decode the element
  assign has_read    = (element != 3'd0) && (element <= LAST_ELEMENT);
  assign has_write   = (element < LAST_ELEMENT);
  assign descending  = (element >= 3'd3);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  // Read first, then write the same word in the next cycle
  assign read_now  = test_en && has_read && !write_phase;
  assign write_now = test_en && has_write && (write_phase || !has_read);
  assign step      = read_now ? !has_write : write_now;
  assign last_addr = descending ? (test_addr == 7'd0) : (test_addr == 7'd127);

  // Drive the macros
  // The staging macros have 64 words, so they take part in the lower half of
  // the address range only.
  assign stage_addr  = !test_addr[6];
  assign test_data   = write_value;
  assign rob_wr_en   = write_now;
  assign rob_rd_en   = read_now;
  assign stage_wr_en = write_now && stage_addr;
  assign stage_rd_en = read_now && stage_addr;

  // Walk the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_en     <= 1'b0;
      element     <= 3'd0;
      test_addr   <= 7'd0;
      write_phase <= 1'b0;
    end else if (!test_en) begin
      if (start) begin
        test_en     <= 1'b1;
        element     <= 3'd0;
        test_addr   <= 7'd0;
        write_phase <= 1'b0;
      end
    end else if (element == FINISH) begin
      test_en <= 1'b0;
    end else if (element > LAST_ELEMENT) begin
      element <= element + 3'd1;
    end else if (!step) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      if (last_addr) begin
        element   <= element + 3'd1;
        test_addr <= (element >= 3'd2) ? 7'd127 : 7'd0;
      end else if (descending) begin
        test_addr <= test_addr - 7'd1;
      end else begin
        test_addr <= test_addr + 7'd1;
      end
    end
  end

  // Compare each macro's word in the cycle after the read
  // The six macros sit at opposite edges of the partition, so each compare is
  // registered on its own before the results are joined. A word of all zeros
  // or all ones is checked by reduction, so the expected value selects only at
  // the end.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_mismatch[lane] = check_value ? !(&rob_rd_data[64*lane +: 64]) : (|rob_rd_data[64*lane +: 64]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_mismatch[2+lane] = check_stage &&
                              (check_value ? !(&stage_rd_data[64*lane +: 64]) : (|stage_rd_data[64*lane +: 64]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check       <= 1'b0;
      lane_failed <= '0;
    end else begin
      check       <= read_now;
      lane_failed <= check ? lane_mismatch : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
    check_stage <= stage_addr;
  end

  // Report the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!test_en && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (test_en && (element == FINISH)) begin
        done <= 1'b1;
      end
      if (lane_failed != 6'd0) begin
        fail <= 1'b1;
      end
    end
  end

endmodule

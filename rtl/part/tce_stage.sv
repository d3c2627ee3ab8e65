// Staging buffer and shared-memory port

module tce_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beat from the swizzle
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_group,
  input  logic [9:0]   in_row,
  input  logic         in_slot,
  input  logic [5:0]   in_bytes,
  input  logic         in_err,
  input  logic [3:0]   in_bar,

  // Shared-memory port
  input  logic         smem_ready,
  output logic [7:0]   smem_valid,
  output logic [1:0]   smem_group,
  output logic [79:0]  smem_row,
  output logic [255:0] smem_data,
  output logic [31:0]  smem_strb,

  // Commit reports and credit return
  output logic         cmt_valid,
  output logic [3:0]   cmt_bar,
  output logic [5:0]   cmt_bytes,
  output logic         cmt_err,
  output logic         crd_valid,

  // Memory test access
  input  logic         test_en,
  input  logic         test_wr_en,
  input  logic         test_rd_en,
  input  logic [5:0]   test_addr,
  input  logic         test_data,
  output logic [255:0] test_rd_data
);

  localparam int DEPTH = 64;
  localparam int SIDE  = 24;

  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [6:0]       filled;
  logic [6:0]       filled_kept;
  logic [6:0]       filled_read;
  logic             read_enable;

  logic             ram_wr_en;
  logic [5:0]       ram_wr_addr;
  logic [255:0]     ram_wr_data;
  logic             ram_rd_en;
  logic [5:0]       ram_rd_addr;
  logic [255:0]     ram_rd_data;

  logic [SIDE-1:0]  side_in;
  logic [SIDE-1:0]  side [DEPTH];
  logic [DEPTH-1:0] side_clk;
  logic [SIDE-1:0]  side_out;

  // Entry read out, waiting in the macro output and in these flops
  logic             held_valid;
  logic [SIDE-1:0]  held_side;
  logic             held_moves;

  // Entry moved aside while the port is stalled
  logic             skid_valid;
  logic [SIDE-1:0]  skid_side;
  logic [255:0]     skid_data;
  logic             skid_load;

  // Entry that the port loads next
  logic             next_valid;
  logic [255:0]     next_data;
  logic [1:0]       next_group;
  logic [9:0]       next_row;
  logic             next_slot;
  logic [5:0]       next_bytes;
  logic             next_err;
  logic [3:0]       next_bar;

  // Beat on the port
  logic             beat_valid;
  logic [3:0]       beat_bar;
  logic [5:0]       beat_bytes;
  logic             beat_err;
  logic             beat_load;
  logic             beat_taken;

  logic [31:0]      byte_on;
  logic [7:0]       bank_on;

  // Advance the port and the entries behind it
  // smem_ready arrives late, so it reaches only the load enables of the port and
  // the skid register. The macro is read while the port, the macro output and the
  // skid register together hold at most two beats, which leaves room for the
  // read whatever smem_ready does, and keeps one beat a cycle while it is high.
  assign beat_load   = !beat_valid || smem_ready;
  assign beat_taken  = beat_valid && smem_ready;
  assign read_enable = (filled != 7'd0) && !(beat_valid && held_valid && skid_valid);

  // Select the memory test on the macro pins
  // The buffer is empty while the test runs, so the enables need only an OR,
  // which keeps the late read enable one gate from the macros.
  assign ram_wr_en   = in_valid || test_wr_en;
  assign ram_wr_addr = test_en ? test_addr : write_pointer;
  assign ram_wr_data = test_en ? {256{test_data}} : in_data;
  assign ram_rd_en   = read_enable || test_rd_en;
  assign ram_rd_addr = test_en ? test_addr : read_pointer;

  // Store the 32 data bytes across four macros
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tce_ram_64x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (ram_wr_en),
      .wr_addr (ram_wr_addr),
      .wr_data (ram_wr_data[64*lane +: 64]),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr),
      .rd_data (ram_rd_data[64*lane +: 64])
    );
  end

  assign test_rd_data = ram_rd_data;

  // Keep the placement of each entry in gated flops
  // Only written entries are ever read, so the side flops need no reset.
  assign side_in = {in_bar, in_err, in_bytes, in_slot, in_row, in_group};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_side
    tce_clkgate u_side_gate (
      .clk     (clk),
      .en      (in_valid && (write_pointer == entry)),
      .test_en (scan_en),
      .gclk    (side_clk[entry])
    );

    logic [SIDE-1:0] stored;

    always_ff @(posedge side_clk[entry]) begin
      stored <= side_in;
    end

    assign side[entry] = stored;
  end

  // Count entries and move the pointers
  // The read enable only selects between counts worked out ahead, because it
  // follows smem_ready.
  assign filled_kept = filled + {6'd0, in_valid};
  assign filled_read = filled_kept - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_select   <= DEPTH'(1);
      filled        <= '0;
      held_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      crd_valid     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
        read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      filled     <= read_enable ? filled_read : filled_kept;
      held_valid <= read_enable || (held_valid && !held_moves);
      skid_valid <= skid_load ? held_valid : (skid_valid && !beat_load);
      crd_valid  <= read_enable;
    end
  end

  // Read the placement beside the macro
  // A one-hot copy of the read pointer selects the entry, which keeps the
  // pointer decode out of the path into the held flops.
  always_comb begin
    side_out = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      side_out = side_out | (side[entry] & {SIDE{read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      held_side <= side_out;
    end
  end

  // Move the macro output aside or to the port
  // The macro output moves unless the skid register is full and the port is
  // stalled. It goes to the skid register when the port is stalled, or when the
  // port takes the skid register's beat.
  assign held_moves = !(skid_valid && !beat_load);
  assign skid_load  = skid_valid ? beat_load : !beat_load;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_side <= held_side;
      skid_data <= ram_rd_data;
    end
  end

  // Choose the port's next beat, the skid register first
  assign next_valid = skid_valid || held_valid;
  assign next_data  = skid_valid ? skid_data : ram_rd_data;
  assign {next_bar, next_err, next_bytes, next_slot, next_row, next_group} = skid_valid ? skid_side : held_side;

  // Expand the placement into strobes and bank valids
  // A placement of 32 bytes covers both chunks, and a smaller one covers the
  // leading bytes of the chunk in its slot.
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      byte_on[position] = next_valid && !next_err &&
                          (next_bytes[5] ||
                           ((position / 16 == int'(next_slot)) && (position % 16 < int'(next_bytes[4:0]))));
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_on[bank] = |byte_on[4*bank +: 4];
    end
  end

  // Load the port registers
  // The port reads 0 on every bank without a valid and byte without a strobe,
  // and reads 0 throughout while no beat is presented.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      smem_valid <= '0;
      smem_group <= '0;
      smem_row   <= '0;
      smem_data  <= '0;
      smem_strb  <= '0;
    end else if (beat_load) begin
      beat_valid <= next_valid;
      smem_valid <= bank_on;
      smem_group <= next_valid ? next_group : 2'd0;
      smem_strb  <= byte_on;
      for (int bank = 0; bank < 8; bank++) begin
        smem_row[10*bank +: 10] <= bank_on[bank] ? next_row : 10'd0;
      end
      for (int position = 0; position < 32; position++) begin
        smem_data[8*position +: 8] <= byte_on[position] ? next_data[8*position +: 8] : 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_bar   <= next_bar;
      beat_bytes <= next_bytes;
      beat_err   <= next_err;
    end
  end

  // Report each beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid <= 1'b0;
      cmt_bar   <= '0;
      cmt_bytes <= '0;
      cmt_err   <= 1'b0;
    end else begin
      cmt_valid <= beat_taken;
      cmt_bar   <= beat_taken ? beat_bar : 4'd0;
      cmt_bytes <= beat_taken ? beat_bytes : 6'd0;
      cmt_err   <= beat_taken && beat_err;
    end
  end

  // Check the credit bound and the idle test
  // The checks start once a reset has cleared the registers. Before the
  // first one, as at power-up, the registers and the reset itself may hold
  // any value.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!in_valid || (filled < 7'(DEPTH)));
      assert (!read_enable || (filled != 7'd0));
      assert (read_select == (DEPTH'(1) << read_pointer));
      assert (!test_en || ((filled == 7'd0) && !in_valid && !held_valid && !skid_valid));
      assert (!skid_valid || beat_valid);
    end
  end
`endif

endmodule

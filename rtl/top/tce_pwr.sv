// Power sequencer

module tce_pwr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  // Board handshake
  output logic       pwr_vddx_en,
  input  logic       pwr_vddx_good,

  // Request and drained condition
  input  logic       vddx_on,
  input  logic       walk_idle,
  input  logic       release_idle,
  output logic       idle,

  // Switched domain
  output logic       clamp,
  output logic       clamp_n,
  output logic [3:0] port_clamp_n,
  output logic       part_rst_n,
  output logic       part_run,

  // Status
  output logic [2:0] state,
  output logic       on_next,
  output logic       run_next,
  output logic       lost
);

  localparam logic [2:0] OFF_WAIT  = 3'd0;
  localparam logic [2:0] OFF       = 3'd1;
  localparam logic [2:0] UP_WAIT   = 3'd2;
  localparam logic [2:0] UP_RESET  = 3'd3;
  localparam logic [2:0] ON        = 3'd4;
  localparam logic [2:0] DRAIN     = 3'd5;
  localparam logic [2:0] DOWN_WAIT = 3'd6;
  localparam logic [2:0] LOST      = 3'd7;

  logic       good;
  logic [2:0] state_q;
  logic [2:0] state_d;
  logic [3:0] reset_count;
  logic [4:0] clamp_q;
  logic       enable_q;
  logic       lost_q;

  // Synchronize the acknowledge
  // This synchronizer has no reset, so that the acknowledge is already current
  // when the core reset ends.
  tce_sync u_sync_good (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pwr_vddx_good),
    .q     (good)
  );

  // Check that the engine is drained
  // The walk is idle with an empty queue and no tag in use, and the release
  // side with every credit back and every released sector's commit counted.
  assign idle = walk_idle && release_idle;

  // Choose the next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      OFF_WAIT:  if (!good) state_d = OFF;
      OFF:       if (vddx_on) state_d = UP_WAIT;
      UP_WAIT:   if (good) state_d = UP_RESET;
      UP_RESET:  if (!good) state_d = LOST;
                 else if (reset_count == 4'd15) state_d = ON;
      ON:        if (!good) state_d = LOST;
                 else if (!vddx_on) state_d = DRAIN;
      DRAIN:     if (!good) state_d = LOST;
                 else if (idle) state_d = DOWN_WAIT;
      DOWN_WAIT: if (!good) state_d = OFF;
      default:   state_d = LOST;
    endcase
  end

  // Count the partition reset
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != UP_RESET) begin
      reset_count <= 4'd0;
    end else begin
      reset_count <= reset_count + 4'd1;
    end
  end

  // Register the state and its outputs
  // The clamps and the partition reset follow one register, because the state
  // table opens the clamps in exactly the states that release the reset. The
  // register has five copies with the same next state: one for the
  // shared-memory clamps of each partition, which stands in the south strip
  // below them, and one for the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= OFF_WAIT;
      clamp_q  <= '1;
      enable_q <= 1'b0;
      lost_q   <= 1'b0;
    end else begin
      state_q  <= state_d;
      clamp_q  <= {5{(state_d != ON) && (state_d != DRAIN)}};
      enable_q <= (state_d == UP_WAIT) || (state_d == UP_RESET) ||
                  (state_d == ON) || (state_d == DRAIN);
      lost_q   <= (state_d == LOST) && (state_q != LOST);
    end
  end

  // Force the outputs in test mode
  // The partition reset also follows the synchronized core reset directly,
  // so that it is asserted one edge before the state register is reset.
  assign clamp        = clamp_q[4] && !scan_mode;
  assign clamp_n      = !clamp;
  assign port_clamp_n = ~(clamp_q[3:0] & {4{!scan_mode}});
  assign pwr_vddx_en  = enable_q || scan_mode;
  assign part_rst_n   = rst_n && (scan_mode || !clamp_q[4]);

  assign part_run = !clamp_q[4];
  assign state    = state_q;
  assign on_next  = (state_d == ON);
  assign run_next = (state_d == ON) || (state_d == DRAIN);
  assign lost     = lost_q;

endmodule

// Window clear and drain sequencer
module lane_drain #(
  parameter int BANKS = proj_pkg::BANKS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_start,
  input  logic             pass_end,
  input  logic             drain_start,
  input  logic             credit,
  input  logic [63:0]      read_data [BANKS],
  output logic             clear,
  output logic [BANKS-1:0] drain,
  output logic [6:0]       access_word,
  output logic             busy,
  output logic             drn_valid,
  output logic [127:0]     drn_data,
  output logic             drn_last,
  output logic             drn_idle
);

  typedef enum logic [2:0] {
    CLEARING,
    IDLE,
    PASS,
    READY,
    DRAINING,
    FLUSHING
  } state_t;

  state_t      state;
  logic [8:0]  count;
  logic [9:0]  credits;
  logic        issue;
  logic        issue_last;
  logic        valid_1;
  logic        valid_2;
  logic        last_1;
  logic        last_2;
  logic [1:0]  pair_1;
  logic [1:0]  pair_2;

  // Issue a clear every cycle, a drain beat for each credit
  assign clear = state == CLEARING;
  assign issue = state == DRAINING && credits != '0;
  assign issue_last = clear ? count[6:0] == 7'd127 : count == 9'd511;
  assign access_word = clear ? count[6:0] : {count[8:7], count[4:0]};

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      drain[j] = issue && count[6:5] == 2'(j / 2);
    end
  end

  assign busy = state == CLEARING || state == DRAINING || state == FLUSHING;

  // Sequence the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEARING;
      count <= '0;
    end
    else begin
      case (state)
        CLEARING: begin
          count <= count + 9'd1;
          if (issue_last) begin
            state <= FLUSHING;
          end
        end
        IDLE: begin
          count <= '0;
          if (pass_start) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (pass_end) begin
            state <= READY;
          end
        end
        READY: begin
          if (drain_start) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (issue) begin
            count <= count + 9'd1;
            if (issue_last) begin
              state <= FLUSHING;
            end
          end
        end
        FLUSHING: begin
          if (last_2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 10'(credit) - 10'(issue);
    end
  end

  // Follow each access to its write, two cycles on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
    end
    else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      last_1 <= (issue | clear) & issue_last;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    pair_1 <= count[6:5];
    pair_2 <= pair_1;
  end

  // Drive the window beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
      drn_idle <= 1'b0;
    end
    else begin
      drn_valid <= valid_2;
      drn_last <= valid_2 & last_2;
      drn_idle <= state == IDLE;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(valid_2),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < 2; k++) begin
      drn_data[64*k +: 32] <= read_data[2*pair_2][32*k +: 32];
      drn_data[64*k+32 +: 32] <= read_data[2*pair_2+1][32*k +: 32];
    end
  end

endmodule

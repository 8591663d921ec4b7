// Lane comb accumulators

module cnp_lane_sum
  import cnp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               busy_clearing,

  input  logic               term_valid,
  input  logic               term_first,
  input  logic signed [15:0] carrier_term,
  input  logic signed [16:0] nuller_term,

  output logic               sum_full,
  output logic signed [15+$clog2(SLOTS):0] carrier_sum,
  output logic signed [16+$clog2(SLOTS):0] nuller_sum
);

  localparam int CARRIER_BITS = 16 + $clog2(SLOTS);
  localparam int NULLER_BITS = 17 + $clog2(SLOTS);
  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);

  logic       sum_valid;
  logic       sum_clk;
  logic [4:0] sum_slot;

  // accumulate slots 0 to 31, loading in slot 0
  assign sum_valid = term_valid & ~busy_clearing;

  cnp_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_sum <= '0;
      nuller_sum <= '0;
      sum_slot <= '0;
    end else if (term_first) begin
      carrier_sum <= CARRIER_BITS'(carrier_term);
      nuller_sum <= NULLER_BITS'(nuller_term);
      sum_slot <= '0;
    end else begin
      carrier_sum <= carrier_sum + CARRIER_BITS'(carrier_term);
      nuller_sum <= nuller_sum + NULLER_BITS'(nuller_term);
      sum_slot <= sum_slot + 5'd1;
    end
  end

  // mark the cycle in which the sums hold all 32 slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_full <= 1'b0;
    end else begin
      sum_full <= sum_valid & ~term_first & (sum_slot == LAST_SLOT - 5'd1);
    end
  end

endmodule

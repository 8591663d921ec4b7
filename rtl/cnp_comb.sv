// Comb total and DAC registers

module cnp_comb
  import cnp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               lane0_sum_full,
  input  logic signed [15+$clog2(SLOTS):0] lane0_carrier_sum,
  input  logic signed [16+$clog2(SLOTS):0] lane0_nuller_sum,
  input  logic               lane1_sum_full,
  input  logic signed [15+$clog2(SLOTS):0] lane1_carrier_sum,
  input  logic signed [16+$clog2(SLOTS):0] lane1_nuller_sum,

  output logic signed [15:0] dac_carrier,
  output logic signed [15:0] dac_nuller,
  output logic               dac_strobe
);

  // each sum grows by one bit for every doubling of the channel count
  localparam int LANE_CARRIER_BITS = 16 + $clog2(SLOTS);
  localparam int LANE_NULLER_BITS = 17 + $clog2(SLOTS);
  localparam int CARRIER_BITS = 16 + $clog2(CHANNELS);
  localparam int NULLER_BITS = 17 + $clog2(CHANNELS);

  logic               lane0_copy_clk;
  logic               lane1_copy_clk;
  logic signed [LANE_CARRIER_BITS-1:0] lane0_carrier_copy;
  logic signed [LANE_NULLER_BITS-1:0] lane0_nuller_copy;
  logic signed [LANE_CARRIER_BITS-1:0] lane1_carrier_copy;
  logic signed [LANE_NULLER_BITS-1:0] lane1_nuller_copy;
  logic               total_full;

  logic signed [CARRIER_BITS-1:0] carrier_total;
  logic signed [NULLER_BITS-1:0] nuller_total;
  logic               dac_clk;
  logic               carrier_fits;
  logic               nuller_fits;
  logic signed [15:0] carrier_word;
  logic signed [15:0] nuller_word;

  // register each lane's full sums at e41
  cnp_clock_gate u_lane0_copy_gate (
    .clk(clk),
    .enable(lane0_sum_full),
    .test_enable(scan_en),
    .gated_clk(lane0_copy_clk)
  );

  cnp_clock_gate u_lane1_copy_gate (
    .clk(clk),
    .enable(lane1_sum_full),
    .test_enable(scan_en),
    .gated_clk(lane1_copy_clk)
  );

  always_ff @(posedge lane0_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_carrier_copy <= '0;
      lane0_nuller_copy <= '0;
    end else begin
      lane0_carrier_copy <= lane0_carrier_sum;
      lane0_nuller_copy <= lane0_nuller_sum;
    end
  end

  always_ff @(posedge lane1_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_carrier_copy <= '0;
      lane1_nuller_copy <= '0;
    end else begin
      lane1_carrier_copy <= lane1_carrier_sum;
      lane1_nuller_copy <= lane1_nuller_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_full <= 1'b0;
    end else begin
      total_full <= lane0_sum_full & lane1_sum_full;
    end
  end

  // add the lanes and saturate to the DAC word
  assign carrier_total = CARRIER_BITS'(lane0_carrier_copy) + CARRIER_BITS'(lane1_carrier_copy);
  assign nuller_total = NULLER_BITS'(lane0_nuller_copy) + NULLER_BITS'(lane1_nuller_copy);
  assign carrier_fits = carrier_total[CARRIER_BITS-1:15] == {(CARRIER_BITS-15){carrier_total[CARRIER_BITS-1]}};
  assign nuller_fits = nuller_total[NULLER_BITS-1:15] == {(NULLER_BITS-15){nuller_total[NULLER_BITS-1]}};
  assign carrier_word = carrier_fits ? carrier_total[15:0]
                                     : {carrier_total[CARRIER_BITS-1], {15{~carrier_total[CARRIER_BITS-1]}}};
  assign nuller_word = nuller_fits ? nuller_total[15:0]
                                   : {nuller_total[NULLER_BITS-1], {15{~nuller_total[NULLER_BITS-1]}}};

  // load the DAC registers at e42
  cnp_clock_gate u_dac_gate (
    .clk(clk),
    .enable(total_full),
    .test_enable(scan_en),
    .gated_clk(dac_clk)
  );

  always_ff @(posedge dac_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_carrier <= '0;
      dac_nuller <= '0;
    end else begin
      dac_carrier <= carrier_word;
      dac_nuller <= nuller_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_strobe <= 1'b0;
    end else begin
      dac_strobe <= total_full;
    end
  end

endmodule

// Sistrum-CNP top level

module cnp
  import cnp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,

  input  logic signed [ADC_BITS-1:0] adc_data,
  input  logic               adc_strobe,

  output logic signed [15:0] dac_carrier,
  output logic signed [15:0] dac_nuller,
  output logic               dac_strobe,

  output logic [39:0]        m_axis_tdata,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,

  input  logic [3:0]         ring_in,
  output logic [3:0]         ring_out,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // clocks and resets
  logic               ring_clock;
  logic               core_rst_n;
  logic               ring_domain_rst_n;
  logic               ring_seen_n;
  logic               ring_seen_late_n;
  logic               core_seen_n;
  logic               core_link_rst_n;
  logic               ring_link_rst_n;

  // input registers
  logic               strobe_in;
  logic signed [ADC_BITS-1:0] adc_sample;
  logic               adc_clk;

  // frame unit
  logic               accept_next;
  logic               unused_start;
  logic [3:0]         unused_sample_count;
  logic               strobe_error_event;
  logic               unused_clear;
  logic [3:0]         unused_clear_addr;
  logic               busy_clearing;

  // configuration
  logic               null_enable;
  logic [3:0]         loop_gain;
  logic [2:0]         loop_delay;
  logic               control_toggle;
  logic               cfg_pending;
  logic [5:0]         cfg_channel;
  logic [1:0]         cfg_field;
  logic [23:0]        cfg_value;
  logic               lane0_cfg_taken;
  logic               lane1_cfg_taken;
  logic               status_strobe_error;
  logic               status_config_overrun;
  logic               status_stream_overrun;

  // write handshake
  logic               request;
  logic [8:0]         request_address;
  logic [23:0]        request_data;
  logic               acknowledge;
  logic               refused;

  // lane outputs
  logic               lane0_sum_full;
  logic signed [15+$clog2(SLOTS):0] lane0_carrier_sum;
  logic signed [16+$clog2(SLOTS):0] lane0_nuller_sum;
  logic               lane0_beat_valid;
  logic [39:0]        lane0_beat;
  logic               lane1_sum_full;
  logic signed [15+$clog2(SLOTS):0] lane1_carrier_sum;
  logic signed [16+$clog2(SLOTS):0] lane1_nuller_sum;
  logic               lane1_beat_valid;
  logic [39:0]        lane1_beat;

  logic               stream_overrun_event;
  logic               unused_scan_in;

  // clock the ring domain from clk in test mode
  cnp_clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(ring_clock)
  );

  // synchronize each reset to its own clock
  cnp_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  cnp_reset_sync u_ring_reset (
    .clk(ring_clock),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_domain_rst_n)
  );

  // show the ring node the core reset; it refuses writes while this is low
  cnp_reset_sync u_ring_core_reset (
    .clk(ring_clock),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_seen_n)
  );

  // Show the core the ring reset, then delay it by two clk edges so that a request
  // already in the core's synchronizer is still taken whole.
  cnp_reset_sync u_core_ring_reset (
    .clk(clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_seen_n)
  );

  cnp_sync u_core_ring_delay (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(ring_seen_n),
    .q(ring_seen_late_n)
  );

  // clear both sides of the handshake on either reset
  assign core_link_rst_n = core_rst_n & (test_mode ? ring_seen_n : ring_seen_late_n);
  assign ring_link_rst_n = ring_domain_rst_n & core_seen_n;

  // Keep this strobe register apart from the lanes' own copies, which synthesis would
  // otherwise merge into one.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_in <= 1'b0;
    end else begin
      strobe_in <= adc_strobe;
    end
  end

  // register the ADC word only for a strobe that will be accepted
  cnp_clock_gate u_adc_gate (
    .clk(clk),
    .enable(adc_strobe & accept_next),
    .test_enable(scan_en),
    .gated_clk(adc_clk)
  );

  always_ff @(posedge adc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_sample <= '0;
    end else begin
      adc_sample <= adc_data;
    end
  end

  cnp_frame u_frame (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .strobe(strobe_in),
    .accept_next(accept_next),
    .start(unused_start),
    .sample_count(unused_sample_count),
    .strobe_error(strobe_error_event),
    .clear(unused_clear),
    .clear_addr(unused_clear_addr),
    .busy_clearing(busy_clearing)
  );

  cnp_lane #(
    .LANE(1'b0)
  ) u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .adc_strobe(adc_strobe),
    .null_enable(null_enable),
    .loop_gain(loop_gain),
    .loop_delay(loop_delay),
    .adc_sample(adc_sample),
    .cfg_pending(cfg_pending),
    .cfg_channel(cfg_channel),
    .cfg_field(cfg_field),
    .cfg_value(cfg_value),
    .cfg_taken(lane0_cfg_taken),
    .sum_full(lane0_sum_full),
    .carrier_sum(lane0_carrier_sum),
    .nuller_sum(lane0_nuller_sum),
    .beat_valid(lane0_beat_valid),
    .beat(lane0_beat)
  );

  cnp_lane #(
    .LANE(1'b1)
  ) u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .adc_strobe(adc_strobe),
    .null_enable(null_enable),
    .loop_gain(loop_gain),
    .loop_delay(loop_delay),
    .adc_sample(adc_sample),
    .cfg_pending(cfg_pending),
    .cfg_channel(cfg_channel),
    .cfg_field(cfg_field),
    .cfg_value(cfg_value),
    .cfg_taken(lane1_cfg_taken),
    .sum_full(lane1_sum_full),
    .carrier_sum(lane1_carrier_sum),
    .nuller_sum(lane1_nuller_sum),
    .beat_valid(lane1_beat_valid),
    .beat(lane1_beat)
  );

  cnp_comb u_comb (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane0_sum_full(lane0_sum_full),
    .lane0_carrier_sum(lane0_carrier_sum),
    .lane0_nuller_sum(lane0_nuller_sum),
    .lane1_sum_full(lane1_sum_full),
    .lane1_carrier_sum(lane1_carrier_sum),
    .lane1_nuller_sum(lane1_nuller_sum),
    .dac_carrier(dac_carrier),
    .dac_nuller(dac_nuller),
    .dac_strobe(dac_strobe)
  );

  cnp_stream u_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .busy_clearing(busy_clearing),
    .lane0_beat_valid(lane0_beat_valid),
    .lane0_beat(lane0_beat),
    .lane1_beat_valid(lane1_beat_valid),
    .lane1_beat(lane1_beat),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .stream_overrun(stream_overrun_event)
  );

  cnp_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_rst_n(core_link_rst_n),
    .scan_en(scan_en),
    .busy_clearing(busy_clearing),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .refused(refused),
    .strobe_error_event(strobe_error_event),
    .stream_overrun_event(stream_overrun_event),
    .null_enable(null_enable),
    .loop_gain(loop_gain),
    .loop_delay(loop_delay),
    .control_toggle(control_toggle),
    .strobe_error(status_strobe_error),
    .config_overrun(status_config_overrun),
    .stream_overrun(status_stream_overrun),
    .cfg_pending(cfg_pending),
    .cfg_channel(cfg_channel),
    .cfg_field(cfg_field),
    .cfg_value(cfg_value),
    .lane0_cfg_taken(lane0_cfg_taken),
    .lane1_cfg_taken(lane1_cfg_taken)
  );

  cnp_ring u_ring (
    .clk(ring_clock),
    .rst_n(ring_domain_rst_n),
    .link_rst_n(ring_link_rst_n),
    .core_rst_n(core_seen_n),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .refused(refused),
    .core_null_enable(null_enable),
    .core_loop_gain(loop_gain),
    .core_loop_delay(loop_delay),
    .core_control_toggle(control_toggle),
    .core_strobe_error(status_strobe_error),
    .core_config_overrun(status_config_overrun),
    .core_stream_overrun(status_stream_overrun)
  );

  // tie the scan outputs low until the chains are stitched
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule

// Core configuration registers

module cnp_config
  import cnp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        busy_clearing,

  // write handshake with the ring node; address and data are held there
  input  logic        request,
  input  logic [8:0]  request_address,
  input  logic [23:0] request_data,
  output logic        acknowledge,
  output logic        refused,

  // status events
  input  logic        strobe_error_event,
  input  logic        stream_overrun_event,

  // CONTROL
  output logic        null_enable,
  output logic [3:0]  loop_gain,
  output logic [2:0]  loop_delay,
  output logic        control_toggle,

  // STATUS bits kept in the core
  output logic        strobe_error,
  output logic        config_overrun,
  output logic        stream_overrun,

  // pending channel write
  output logic        cfg_pending,
  output logic [5:0]  cfg_channel,
  output logic [1:0]  cfg_field,
  output logic [23:0] cfg_value,
  input  logic        lane0_cfg_taken,
  input  logic        lane1_cfg_taken
);

  logic request_sync;
  logic take;
  logic accept;
  logic write_channel;
  logic write_control;
  logic write_status;
  logic load_pending;
  logic config_overrun_event;
  logic control_clk;
  logic pending_clk;

  // synchronize the request and answer each rising edge once
  cnp_sync u_request_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign take = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      acknowledge <= 1'b0;
      refused <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (take) begin
        refused <= busy_clearing;
      end
    end
  end

  // decode the held address; the ring node sends only these three kinds
  assign accept = take & ~busy_clearing;
  assign write_channel = accept & ~request_address[8];
  assign write_control = accept & request_address[8] & ~request_address[0];
  assign write_status = accept & request_address[8] & request_address[0];

  // Load CONTROL and flip the toggle that tells the ring node to copy it. The register
  // holds still until the next accepted write, long after the toggle has crossed.
  cnp_clock_gate u_control_gate (
    .clk(clk),
    .enable(write_control),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      null_enable <= 1'b0;
      loop_gain <= '0;
      loop_delay <= '0;
      control_toggle <= 1'b0;
    end else begin
      null_enable <= request_data[0];
      loop_gain <= request_data[7:4];
      loop_delay <= request_data[10:8];
      control_toggle <= ~control_toggle;
    end
  end

  // keep one pending channel write and drop any that finds the slot taken
  assign load_pending = write_channel & ~cfg_pending;
  assign config_overrun_event = write_channel & cfg_pending;

  cnp_clock_gate u_pending_gate (
    .clk(clk),
    .enable(load_pending),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_channel <= '0;
      cfg_field <= '0;
      cfg_value <= '0;
    end else begin
      cfg_channel <= request_address[5:0];
      cfg_field <= request_address[7:6];
      cfg_value <= request_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (load_pending) begin
      cfg_pending <= 1'b1;
    end else if (lane0_cfg_taken | lane1_cfg_taken) begin
      cfg_pending <= 1'b0;
    end
  end

  // Check that exactly one lane takes a pending write, once. A second take would repeat the
  // write after the nulling update of that channel.
  always_ff @(posedge clk) begin
    if (rst_n && (lane0_cfg_taken || lane1_cfg_taken)) begin
      assert (cfg_pending && !(lane0_cfg_taken && lane1_cfg_taken))
        else $error("channel write taken without a pending write or by both lanes");
    end
  end

  // sticky status with write-1-to-clear; a set wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_error <= 1'b0;
      config_overrun <= 1'b0;
      stream_overrun <= 1'b0;
    end else begin
      strobe_error <= strobe_error_event | (strobe_error & ~(write_status & request_data[STATUS_STROBE_ERROR]));
      config_overrun <= config_overrun_event | (config_overrun & ~(write_status & request_data[STATUS_CONFIG_OVERRUN]));
      stream_overrun <= stream_overrun_event | (stream_overrun & ~(write_status & request_data[STATUS_STREAM_OVERRUN]));
    end
  end

endmodule

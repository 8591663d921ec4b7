// Configuration ring node

module cnp_ring
  import cnp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,

  // write handshake with the core
  output logic        request,
  output logic [8:0]  request_address,
  output logic [23:0] request_data,
  input  logic        acknowledge,
  input  logic        refused,

  // the core's CONTROL register and the toggle that it flips at each load
  input  logic        core_null_enable,
  input  logic [3:0]  core_loop_gain,
  input  logic [2:0]  core_loop_delay,
  input  logic        core_control_toggle,

  // STATUS bits kept in the core
  input  logic        core_strobe_error,
  input  logic        core_config_overrun,
  input  logic        core_stream_overrun
);

  localparam logic [3:0] LAST_NIBBLE = 4'(FRAME_NIBBLES - 1);
  localparam logic [3:0] RESYNC_LAST = 4'(RESYNC_IDLE - 1);

  logic [3:0]  in_nibble;
  logic [3:0]  out_next;

  // resynchronization after reset
  logic        synced;
  logic [3:0]  idle_run;
  logic        idle_clk;

  // frame parser
  logic        in_frame;
  logic [3:0]  index;
  logic        frame_start;
  logic        active;
  logic [3:0]  position;
  logic        at_command;
  logic        at_hop;
  logic        at_address;
  logic        at_last_address;
  logic        at_data;
  logic        at_check;
  logic        at_end;
  logic        is_write;
  logic        is_read;
  logic        addressed;
  logic        serving;
  logic        check_ok;
  logic [3:0]  check_in;
  logic [3:0]  check_adjust;
  logic        check_enable;
  logic        check_clk;
  logic [11:0] address;
  logic [11:0] full_address;
  logic        address_clk;
  logic [23:0] payload;
  logic        payload_enable;
  logic        payload_clk;
  logic [23:0] read_value;
  logic [3:0]  read_nibble;
  logic        frame_ok;

  // register decode
  logic        to_core;
  logic        write_frame;
  logic        issue;
  logic        refuse_now;
  logic        held_clk;

  // handshake and ring-side registers
  logic        acknowledge_sync;
  logic        busy;
  logic        complete;
  logic        held_status;
  logic        write_refused;
  logic        clear_refused;
  logic        control_toggle_sync;
  logic        control_toggle_seen;
  logic        control_clk;
  logic        null_enable;
  logic [3:0]  loop_gain;
  logic [2:0]  loop_delay;
  logic        strobe_error_sync;
  logic        config_overrun_sync;
  logic        stream_overrun_sync;

  // register the nibble at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_nibble <= '0;
    end else begin
      in_nibble <= ring_in;
    end
  end

  // Count idle nibbles at the pin rather than after the input register, which still holds
  // its reset value in the first cycle, so that exactly the sampled nibbles count.
  cnp_clock_gate u_idle_gate (
    .clk(clk),
    .enable(~synced),
    .test_enable(scan_en),
    .gated_clk(idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_run <= '0;
    end else if (ring_in == 4'h0) begin
      idle_run <= idle_run + 4'd1;
    end else begin
      idle_run <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if ((ring_in == 4'h0) && (idle_run == RESYNC_LAST)) begin
      synced <= 1'b1;
    end
  end

  // track the nibble position; a frame starts at a nonzero nibble
  assign frame_start = synced & ~in_frame & (in_nibble != 4'h0);
  assign active = frame_start | in_frame;
  assign position = in_frame ? index : 4'd0;
  assign at_command = frame_start;
  assign at_hop = in_frame & (index == 4'd1);
  assign at_address = in_frame & (index >= 4'd2) & (index <= 4'd4);
  assign at_last_address = in_frame & (index == 4'd4);
  assign at_data = in_frame & (index >= 4'd5) & (index <= 4'd10);
  assign at_check = in_frame & (index == 4'd11);
  assign at_end = in_frame & (index == LAST_NIBBLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      index <= '0;
    end else begin
      in_frame <= active & ~at_end;
      index <= active ? position + 4'd1 : 4'd0;
    end
  end

  // note the command and whether this node is addressed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_write <= 1'b0;
      is_read <= 1'b0;
      addressed <= 1'b0;
    end else begin
      if (at_command) begin
        is_write <= in_nibble == CMD_WRITE;
        is_read <= in_nibble == CMD_READ;
      end
      if (at_hop) begin
        addressed <= in_nibble == 4'h0;
      end
    end
  end

  assign serving = addressed & is_read;

  // collect the address
  cnp_clock_gate u_address_gate (
    .clk(clk),
    .enable(at_address),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= {address[7:0], in_nibble};
    end
  end

  assign full_address = {address[7:0], in_nibble};

  // read the register at the last address nibble
  always_comb begin
    case (full_address)
      ADDR_CONTROL: read_value = {13'd0, loop_delay, loop_gain, 3'd0, null_enable};
      ADDR_STATUS: read_value = {20'd0, stream_overrun_sync, write_refused, config_overrun_sync, strobe_error_sync};
      ADDR_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // load the read value, then shift the data nibbles through
  assign payload_enable = at_last_address | at_data;

  cnp_clock_gate u_payload_gate (
    .clk(clk),
    .enable(payload_enable),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (at_last_address) begin
      payload <= read_value;
    end else begin
      payload <= {payload[19:0], in_nibble};
    end
  end

  // form the outgoing nibble
  assign read_nibble = payload[23:20];

  always_comb begin
    out_next = in_nibble;
    if (at_hop) begin
      out_next = in_nibble - 4'd1;
    end
    if (at_data && serving) begin
      out_next = read_nibble;
    end
    if (at_check) begin
      out_next = in_nibble ^ check_adjust;
    end
    if (at_end && serving && check_ok && (in_nibble == END_REQUEST)) begin
      out_next = END_SERVED;
    end
  end

  // accumulate the check and the change made to nibbles 0 to 10
  assign check_enable = at_command | at_hop | at_address | at_data;

  cnp_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_enable),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_in <= '0;
      check_adjust <= '0;
    end else if (at_command) begin
      check_in <= in_nibble;
      check_adjust <= '0;
    end else begin
      check_in <= check_in ^ in_nibble;
      check_adjust <= check_adjust ^ in_nibble ^ out_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ok <= 1'b0;
    end else if (at_check) begin
      check_ok <= in_nibble == check_in;
    end
  end

  // hold ring_out idle until the node is synchronized
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= synced ? out_next : 4'h0;
    end
  end

  // act on a correct write after its end nibble
  assign frame_ok = at_end & addressed & check_ok & (in_nibble == END_REQUEST);
  assign write_frame = frame_ok & is_write;
  assign to_core = (address[11:8] == 4'h0) | (address == ADDR_CONTROL) | (address == ADDR_STATUS);
  assign busy = request | acknowledge_sync;
  assign issue = write_frame & to_core & core_rst_n & ~busy;
  assign refuse_now = write_frame & to_core & ~(core_rst_n & ~busy);

  // hold address and data for the core; no reset, so a request already in the core's
  // synchronizer at a ring reset still carries its own data
  cnp_clock_gate u_held_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_address <= address[8:0];
    request_data <= payload;
  end

  // four-phase handshake
  cnp_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign complete = request & acknowledge_sync;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // refused is stable while the acknowledge is high, so it is read without a synchronizer
  assign held_status = request_address[8] & request_address[0];
  assign clear_refused = complete & ~refused & held_status & request_data[STATUS_WRITE_REFUSED];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
    end else begin
      write_refused <= refuse_now | (complete & refused) | (write_refused & ~clear_refused);
    end
  end

  // Copy the core's CONTROL register when its toggle has crossed, so that the copy follows
  // every write that the core takes, one taken after a ring reset included. The register is
  // stable from the toggle's flip until the next accepted write. A ring reset leaves the copy
  // as it is, since the core keeps running on its register; only the core's reset clears both.
  cnp_sync u_control_toggle_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(core_control_toggle),
    .q(control_toggle_sync)
  );

  cnp_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_toggle_sync ^ control_toggle_seen),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_toggle_seen <= 1'b0;
      null_enable <= 1'b0;
      loop_gain <= '0;
      loop_delay <= '0;
    end else begin
      control_toggle_seen <= control_toggle_sync;
      null_enable <= core_null_enable;
      loop_gain <= core_loop_gain;
      loop_delay <= core_loop_delay;
    end
  end

  // bring the core's status bits across
  cnp_sync u_strobe_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_strobe_error),
    .q(strobe_error_sync)
  );

  cnp_sync u_config_overrun_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_config_overrun),
    .q(config_overrun_sync)
  );

  cnp_sync u_stream_overrun_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_stream_overrun),
    .q(stream_overrun_sync)
  );

endmodule

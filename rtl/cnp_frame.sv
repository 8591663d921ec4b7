// Frame unit

module cnp_frame
  import cnp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       strobe,
  output logic       accept_next,
  output logic       start,
  output logic [3:0] sample_count,
  output logic       strobe_error,

  output logic       clear,
  output logic [3:0] clear_addr,
  output logic       busy_clearing
);

  // cycles between accepted strobes; the count stops at IDLE_GAP
  localparam logic [5:0] FRAME_GAP = 6'(SLOTS);
  localparam logic [5:0] IDLE_GAP = 6'd39;

  logic [5:0] elapsed;
  logic       elapsed_enable;
  logic       elapsed_clk;
  logic       window;
  logic       clear_done;
  logic       clear_done_next;
  logic       clear_last;
  logic       sample_clk;
  logic       clear_clk;

  // accept a registered strobe inside the window
  assign start = strobe & window;
  assign strobe_error = strobe & ~window & clear_done;

  // Each lane runs its own copy of this unit, and flat synthesis would merge the copies'
  // equal registers. The keep attributes hold every copy in its own lane.

  // open the window for the strobe sampled at the coming edge
  assign clear_last = clear & (clear_addr == 4'd15);
  assign clear_done_next = clear_done | clear_last;
  assign accept_next = clear_done_next & ~start & ((elapsed == FRAME_GAP - 6'd1) | (elapsed >= IDLE_GAP - 6'd1));

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else begin
      window <= accept_next;
    end
  end

  // count cycles since the last accepted strobe
  assign elapsed_enable = start | (elapsed != IDLE_GAP);

  cnp_clock_gate u_elapsed_gate (
    .clk(clk),
    .enable(elapsed_enable),
    .test_enable(scan_en),
    .gated_clk(elapsed_clk)
  );

  (* keep *)
  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= IDLE_GAP;
    end else if (start) begin
      elapsed <= 6'd1;
    end else begin
      elapsed <= elapsed + 6'd1;
    end
  end

  // advance the sample count with each frame
  cnp_clock_gate u_sample_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 4'd0;
    end else begin
      sample_count <= sample_count + 4'd1;
    end
  end

  // clear words 0 to 15 after reset
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      clear_done <= 1'b0;
      busy_clearing <= 1'b1;
    end else begin
      clear <= ~clear_done_next;
      clear_done <= clear_done_next;
      busy_clearing <= ~clear_done_next;
    end
  end

  cnp_clock_gate u_clear_gate (
    .clk(clk),
    .enable(clear),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  (* keep *)
  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 4'd0;
    end else begin
      clear_addr <= clear_addr + 4'd1;
    end
  end

endmodule

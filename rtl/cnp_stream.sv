// Stream FIFO and AXI4-Stream master

module cnp_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy_clearing,

  input  logic        lane0_beat_valid,
  input  logic [39:0] lane0_beat,
  input  logic        lane1_beat_valid,
  input  logic [39:0] lane1_beat,

  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        stream_overrun
);

  // the head register and the store hold DEPTH beats together
  localparam int DEPTH = 8;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam logic [2:0] LAST_INDEX = 3'(STORE_DEPTH - 1);

  logic              arrive0_valid;
  logic              arrive1_valid;
  logic [39:0]       arrive0_beat;
  logic [39:0]       arrive1_beat;
  logic              arrive0_clk;
  logic              arrive1_clk;

  logic              head_valid;
  logic [39:0]       head;
  logic              head_clk;
  logic              head_load;
  logic [39:0]       head_source;

  logic [39:0]       store [STORE_DEPTH];
  logic [2:0]        store_count;
  logic              store_empty;
  logic [2:0]        read_index;
  logic [2:0]        write_index;
  logic [2:0]        second_index;
  logic [2:0]        write_index_next;
  logic [2:0]        read_index_next;
  logic [2:0]        count_added;
  logic [2:0]        store_count_next;

  logic [3:0]        level;
  logic [1:0]        kept;
  logic              transfer;
  logic              room_one;
  logic              room_two;
  logic              keep0;
  logic              keep1;
  logic              write_first;
  logic              write_second;
  logic [39:0]       first_beat;
  logic              lost;

  // step an index around the store
  function automatic logic [2:0] step(input logic [2:0] index);
    return (index == LAST_INDEX) ? 3'd0 : index + 3'd1;
  endfunction

  // register the lanes' beats at e9 + k
  cnp_clock_gate u_arrive0_gate (
    .clk(clk),
    .enable(lane0_beat_valid),
    .test_enable(scan_en),
    .gated_clk(arrive0_clk)
  );

  cnp_clock_gate u_arrive1_gate (
    .clk(clk),
    .enable(lane1_beat_valid),
    .test_enable(scan_en),
    .gated_clk(arrive1_clk)
  );

  always_ff @(posedge arrive0_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive0_beat <= '0;
    end else begin
      arrive0_beat <= lane0_beat;
    end
  end

  always_ff @(posedge arrive1_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive1_beat <= '0;
    end else begin
      arrive1_beat <= lane1_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive0_valid <= 1'b0;
      arrive1_valid <= 1'b0;
    end else begin
      arrive0_valid <= lane0_beat_valid & ~busy_clearing;
      arrive1_valid <= lane1_beat_valid & ~busy_clearing;
    end
  end

  // count room before this cycle's transfer; lane 0 goes first
  assign level = {1'b0, store_count} + {3'b0, head_valid};
  assign room_one = level < 4'(DEPTH);
  assign room_two = level < 4'(DEPTH - 1);
  assign keep0 = arrive0_valid & room_one;
  assign keep1 = arrive1_valid & (arrive0_valid ? room_two : room_one);
  assign lost = (arrive0_valid & ~keep0) | (arrive1_valid & ~keep1);
  assign write_first = keep0 | keep1;
  assign write_second = keep0 & keep1;
  assign first_beat = arrive0_valid ? arrive0_beat : arrive1_beat;
  assign kept = {1'b0, write_first} + {1'b0, write_second};

  // write kept beats at the write index, whatever the transfer does
  assign second_index = step(write_index);
  assign write_index_next = write_second ? step(second_index) : (write_first ? second_index : write_index);

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic        first_here;
    logic        second_here;
    logic        store_clk;
    logic [39:0] stored;

    assign first_here = write_first & (write_index == 3'(i));
    assign second_here = write_second & (second_index == 3'(i));

    cnp_clock_gate u_store_gate (
      .clk(clk),
      .enable(first_here | second_here),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (first_here) begin
        stored <= first_beat;
      end else begin
        stored <= arrive1_beat;
      end
    end

    assign store[i] = stored;
  end

  // Load the head from the oldest stored beat, else from the first arriving beat, whose
  // slot the read index then steps over. m_axis_tready has only half the cycle, so it
  // reaches no more than the head's load enable, the read index and the counts.
  assign store_empty = store_count == 3'd0;
  assign head_source = store_empty ? first_beat : store[read_index];
  assign transfer = head_valid & m_axis_tready;
  assign head_load = (~head_valid | m_axis_tready) & (~store_empty | write_first);

  cnp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_source;
    end
  end

  // step the read index and the counts
  assign count_added = store_count + {1'b0, kept};
  assign store_count_next = head_load ? count_added - 3'd1 : count_added;
  assign read_index_next = head_load ? step(read_index) : read_index;

  // empty the FIFO while the macros are cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_count <= '0;
      read_index <= '0;
      write_index <= '0;
      stream_overrun <= 1'b0;
    end else begin
      head_valid <= ~busy_clearing & (head_load | (head_valid & ~transfer));
      store_count <= busy_clearing ? 3'd0 : store_count_next;
      read_index <= busy_clearing ? 3'd0 : read_index_next;
      write_index <= busy_clearing ? 3'd0 : write_index_next;
      stream_overrun <= lost;
    end
  end

  assign m_axis_tdata = head;
  assign m_axis_tvalid = head_valid;

endmodule

// Lane datapath

module cnp_lane
  import cnp_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               adc_strobe,

  input  logic               null_enable,
  input  logic [3:0]         loop_gain,
  input  logic [2:0]         loop_delay,

  input  logic signed [13:0] adc_sample,

  input  logic               cfg_pending,
  input  logic [5:0]         cfg_channel,
  input  logic [1:0]         cfg_field,
  input  logic [23:0]        cfg_value,
  output logic               cfg_taken,

  output logic               sum_full,
  output logic signed [15+$clog2(SLOTS):0] carrier_sum,
  output logic signed [16+$clog2(SLOTS):0] nuller_sum,

  output logic               beat_valid,
  output logic [39:0]        beat
);

  localparam int WORD_BITS = 128;
  localparam int INDEX_BITS = TABLE_BITS + 2;

  // place the fields of a channel word in macro bit order, bit 64 * half + macro bit
  function automatic logic [WORD_BITS-1:0] pack_word(
    input logic [23:0] phase,
    input logic [23:0] increment,
    input logic [15:0] carrier,
    input logic [15:0] nuller_i,
    input logic [15:0] integrator_i,
    input logic [15:0] nuller_q,
    input logic [15:0] integrator_q
  );
    logic [WORD_BITS-1:0] word;
    word[15:0] = carrier;
    for (int j = 0; j < 24; j++) begin
      word[16 + 2*j] = phase[j];
      word[17 + 2*j] = increment[j];
    end
    for (int j = 0; j < 16; j++) begin
      word[64 + 2*j] = nuller_i[j];
      word[65 + 2*j] = integrator_i[j];
      word[96 + 2*j] = nuller_q[j];
      word[97 + 2*j] = integrator_q[j];
    end
    return word;
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    if (sum[16] == sum[15]) begin
      return sum[15:0];
    end
    return {sum[16], {15{~sum[16]}}};
  endfunction

  // Shift the saturated sum right by the loop gain. The unsaturated sum is shifted in parallel
  // with the saturation test, and a saturated sum takes the shifted limit instead, which
  // depends only on the sign and the gain.
  function automatic logic [15:0] shift_saturated(input logic [16:0] sum, input logic [3:0] gain);
    logic [15:0] shifted;
    logic [15:0] limit;
    shifted = 16'($signed(sum) >>> gain);
    limit = {16{sum[16]}} ^ (16'h7FFF >> gain);
    return (sum[16] ^ sum[15]) ? limit : shifted;
  endfunction

  // add the shifted dump to a nuller amplitude with saturation
  function automatic logic [15:0] null_step(input logic [15:0] nuller, input logic [16:0] sum,
                                            input logic [3:0] gain);
    logic [15:0] correction;
    correction = shift_saturated(sum, gain);
    return saturate({nuller[15], nuller} + {correction[15], correction});
  endfunction

  // flag the clips of a nulling update, negative in bit 1 and positive in bit 0
  function automatic logic [1:0] null_clip(input logic [15:0] nuller, input logic [16:0] sum,
                                           input logic [3:0] gain);
    logic [15:0] correction;
    logic [16:0] total;
    correction = shift_saturated(sum, gain);
    total = {nuller[15], nuller} + {correction[15], correction};
    return {total[16] & ~total[15], ~total[16] & total[15]};
  endfunction

  // Frame unit copy

  logic       strobe_in;
  logic       start;
  logic [3:0] sample_count;
  logic       clear;
  logic [3:0] clear_addr;
  logic       busy_clearing;
  logic       unused_accept_next;
  logic       unused_strobe_error;

  // register the strobe in the lane, at the same edge as the shared frame unit's
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
    end else begin
      strobe_in <= adc_strobe;
    end
  end

  cnp_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .strobe(strobe_in),
    .accept_next(unused_accept_next),
    .start(start),
    .sample_count(sample_count),
    .strobe_error(unused_strobe_error),
    .clear(clear),
    .clear_addr(clear_addr),
    .busy_clearing(busy_clearing)
  );

  // Pending write copy

  logic        write_pending;
  logic [5:0]  write_channel;
  logic [1:0]  write_field;
  logic [23:0] write_value;
  logic        write_clk;
  logic        write_taken;

  // Take the pending write one edge after the configuration unit. The copy stays clear while
  // the registered cfg_taken is on its way back, so the lane performs each write once.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      cfg_taken <= 1'b0;
    end else begin
      write_pending <= cfg_pending & ~write_taken & ~cfg_taken;
      cfg_taken <= write_taken;
    end
  end

  cnp_clock_gate u_gate_write (
    .clk(clk),
    .enable(cfg_pending),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  (* keep *)
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_channel <= '0;
      write_field <= '0;
      write_value <= '0;
    end else begin
      write_channel <= cfg_channel;
      write_field <= cfg_field;
      write_value <= cfg_value;
    end
  end

  // Sequencer and frame tags

  logic       seq_valid;
  logic       rd_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;
  logic       s6_valid;
  logic [4:0] seq_slot;
  logic       frame_clk;
  logic [3:0] frame_sample_count;
  logic       frame_null_enable;
  logic [3:0] frame_loop_gain;
  logic [2:0] frame_loop_delay;

  // count slots from the start of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_slot <= '0;
    end else begin
      seq_valid <= start | (seq_valid & (seq_slot != 5'd31));
      seq_slot <= start ? 5'd0 : seq_slot + 5'd1;
    end
  end

  // take the frame tags at start
  cnp_clock_gate u_gate_frame (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sample_count <= '0;
      frame_null_enable <= 1'b0;
      frame_loop_gain <= '0;
      frame_loop_delay <= '0;
    end else begin
      frame_sample_count <= sample_count;
      frame_null_enable <= null_enable;
      frame_loop_gain <= loop_gain;
      frame_loop_delay <= loop_delay;
    end
  end

  // RD stage tags, captured with the read address

  logic       rd_clk;
  logic [4:0] rd_slot;
  logic       rd_dump;
  logic       rd_null_enable;
  logic [3:0] rd_loop_gain;
  logic [2:0] rd_loop_delay;

  cnp_clock_gate u_gate_rd (
    .clk(clk),
    .enable(seq_valid),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= seq_valid;
    end
  end

  // decide the dump from the channel's low bits, {LANE, slot}[3:0] = slot[3:0]
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_slot <= '0;
      rd_dump <= 1'b0;
      rd_null_enable <= 1'b0;
      rd_loop_gain <= '0;
      rd_loop_delay <= '0;
    end else begin
      rd_slot <= seq_slot;
      rd_dump <= seq_slot[3:0] == frame_sample_count;
      rd_null_enable <= frame_null_enable;
      rd_loop_gain <= frame_loop_gain;
      rd_loop_delay <= frame_loop_delay;
    end
  end

  // Macros and their access control

  logic [63:0]  bank0_lo_data;
  logic [63:0]  bank0_hi_data;
  logic [63:0]  bank1_lo_data;
  logic [63:0]  bank1_hi_data;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [3:0]   bank_address [2];
  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] write_mask;
  logic [4:0]   s6_slot;
  logic [WORD_BITS-1:0] wb_word;
  logic         wb_mask_increment;
  logic         wb_mask_carrier;
  logic         cfg_lane;
  logic         pipeline_busy;
  logic         direct_write;
  logic [WORD_BITS-1:0] cfg_word;
  logic [WORD_BITS-1:0] cfg_mask;

  // place a configuration value in its field
  assign cfg_word = pack_word(24'd0, write_value, write_value[15:0], write_value[15:0], 16'd0,
                              write_value[15:0], 16'd0);
  assign cfg_mask = pack_word(24'd0, {24{write_field == FIELD_INCREMENT}},
                              {16{write_field == FIELD_CARRIER}}, {16{write_field == FIELD_NULLER_I}},
                              16'd0, {16{write_field == FIELD_NULLER_Q}}, 16'd0);

  // write a pending value directly while no slot is between RD and WB
  assign cfg_lane = write_pending & (write_channel[5] == LANE);
  assign pipeline_busy = seq_valid | rd_valid | s1_valid | s2_valid | s3_valid | s4_valid
                       | s5_valid | s6_valid;
  assign direct_write = cfg_lane & ~pipeline_busy & ~start & ~clear;

  // Reads and write-backs always fall in different banks, and clearing and direct writes only
  // happen while no frame runs, so each bank has at most one access per cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic writeback;
    logic direct;

    assign writeback = s6_valid & (s6_slot[0] == bank[0]);
    assign direct = direct_write & (write_channel[0] == bank[0]);
    assign bank_read[bank] = seq_valid & (seq_slot[0] == bank[0]);
    assign bank_write[bank] = writeback | clear | direct;

    always_comb begin
      if (bank_read[bank]) begin
        bank_address[bank] = seq_slot[4:1];
      end else if (writeback) begin
        bank_address[bank] = s6_slot[4:1];
      end else if (clear) begin
        bank_address[bank] = clear_addr;
      end else begin
        bank_address[bank] = write_channel[4:1];
      end
    end
  end

  // select the write-back word, else zeros for clearing, else the configuration value
  assign write_data = s6_valid ? wb_word : (clear ? '0 : cfg_word);
  assign write_mask = s6_valid ? pack_word('1, {24{wb_mask_increment}}, {16{wb_mask_carrier}}, '1, '1,
                                           '1, '1)
                               : (clear ? '1 : cfg_mask);

  cnp_sram u_bank0_lo (
    .clk(clk),
    .enable(bank_read[0] | bank_write[0]),
    .write(bank_write[0]),
    .read(bank_read[0]),
    .address(bank_address[0]),
    .write_data(write_data[63:0]),
    .write_mask(write_mask[63:0]),
    .read_data(bank0_lo_data)
  );

  cnp_sram u_bank0_hi (
    .clk(clk),
    .enable(bank_read[0] | bank_write[0]),
    .write(bank_write[0]),
    .read(bank_read[0]),
    .address(bank_address[0]),
    .write_data(write_data[127:64]),
    .write_mask(write_mask[127:64]),
    .read_data(bank0_hi_data)
  );

  cnp_sram u_bank1_lo (
    .clk(clk),
    .enable(bank_read[1] | bank_write[1]),
    .write(bank_write[1]),
    .read(bank_read[1]),
    .address(bank_address[1]),
    .write_data(write_data[63:0]),
    .write_mask(write_mask[63:0]),
    .read_data(bank1_lo_data)
  );

  cnp_sram u_bank1_hi (
    .clk(clk),
    .enable(bank_read[1] | bank_write[1]),
    .write(bank_write[1]),
    .read(bank_read[1]),
    .address(bank_address[1]),
    .write_data(write_data[127:64]),
    .write_mask(write_mask[127:64]),
    .read_data(bank1_hi_data)
  );

  // S1 read word after the bank mux

  logic                 s1_clk;
  logic [WORD_BITS-1:0] s1_word;
  logic [4:0]           s1_slot;
  logic                 s1_dump;
  logic                 s1_null_enable;
  logic [3:0]           s1_loop_gain;
  logic [2:0]           s1_loop_delay;

  cnp_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_word <= rd_slot[0] ? {bank1_hi_data, bank1_lo_data} : {bank0_hi_data, bank0_lo_data};
  end

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_slot <= '0;
      s1_dump <= 1'b0;
      s1_null_enable <= 1'b0;
      s1_loop_gain <= '0;
      s1_loop_delay <= '0;
    end else begin
      s1_slot <= rd_slot;
      s1_dump <= rd_dump;
      s1_null_enable <= rd_null_enable;
      s1_loop_gain <= rd_loop_gain;
      s1_loop_delay <= rd_loop_delay;
    end
  end

  // S2 phases and folded table indices

  logic        s2_clk;
  logic        adc_clk;
  logic [23:0] read_phase;
  logic [23:0] read_increment;
  logic [15:0] read_carrier;
  logic [15:0] read_nuller_i;
  logic [15:0] read_integrator_i;
  logic [15:0] read_nuller_q;
  logic [15:0] read_integrator_q;
  logic [23:0] synth_phase;
  logic [23:0] minus_once;
  logic [23:0] minus_twice;
  logic [23:0] minus_four;
  logic [23:0] partial_sum [3];
  logic [23:0] partial_carry [3];
  logic [INDEX_BITS-1:0] demod_index;
  logic [23:0] s2_phase;
  logic [15:0] s2_carrier;
  logic [15:0] s2_nuller_i;
  logic [15:0] s2_integrator_i;
  logic [15:0] s2_nuller_q;
  logic [15:0] s2_integrator_q;
  logic [4:0]  s2_slot;
  logic        s2_dump;
  logic        s2_null_enable;
  logic [3:0]  s2_loop_gain;
  logic signed [13:0] adc_copy;

  // unpack the read word
  always_comb begin
    read_carrier = s1_word[15:0];
    for (int j = 0; j < 24; j++) begin
      read_phase[j] = s1_word[16 + 2*j];
      read_increment[j] = s1_word[17 + 2*j];
    end
    for (int j = 0; j < 16; j++) begin
      read_nuller_i[j] = s1_word[64 + 2*j];
      read_integrator_i[j] = s1_word[65 + 2*j];
      read_nuller_q[j] = s1_word[96 + 2*j];
      read_integrator_q[j] = s1_word[97 + 2*j];
    end
  end

  assign synth_phase = read_phase + read_increment;

  // Form phase + increment - loop_delay * increment in carry-save form. Each subtracted
  // multiple is inverted, and its +1 enters at the free low bit of a carry vector.
  assign minus_once = s1_loop_delay[0] ? ~read_increment : '0;
  assign minus_twice = s1_loop_delay[1] ? ~(read_increment << 1) : '0;
  assign minus_four = s1_loop_delay[2] ? ~(read_increment << 2) : '0;

  assign partial_sum[0] = read_phase ^ read_increment ^ minus_once;
  assign partial_carry[0] = {(read_phase[22:0] & read_increment[22:0])
                           | (read_phase[22:0] & minus_once[22:0])
                           | (read_increment[22:0] & minus_once[22:0]), s1_loop_delay[0]};

  assign partial_sum[1] = partial_sum[0] ^ minus_twice ^ minus_four;
  assign partial_carry[1] = {(partial_sum[0][22:0] & minus_twice[22:0])
                           | (partial_sum[0][22:0] & minus_four[22:0])
                           | (minus_twice[22:0] & minus_four[22:0]), s1_loop_delay[1]};

  assign partial_sum[2] = partial_sum[1] ^ partial_carry[0] ^ partial_carry[1];
  assign partial_carry[2] = {(partial_sum[1][22:0] & partial_carry[0][22:0])
                           | (partial_sum[1][22:0] & partial_carry[1][22:0])
                           | (partial_carry[0][22:0] & partial_carry[1][22:0]), s1_loop_delay[2]};

  // keep the table bits of the demodulation phase
  assign demod_index = INDEX_BITS'((partial_sum[2] + partial_carry[2]) >> (24 - INDEX_BITS));

  cnp_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_phase <= synth_phase;
    s2_carrier <= read_carrier;
    s2_nuller_i <= read_nuller_i;
    s2_integrator_i <= read_integrator_i;
    s2_nuller_q <= read_nuller_q;
    s2_integrator_q <= read_integrator_q;
  end

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_slot <= '0;
      s2_dump <= 1'b0;
      s2_null_enable <= 1'b0;
      s2_loop_gain <= '0;
    end else begin
      s2_slot <= s1_slot;
      s2_dump <= s1_dump;
      s2_null_enable <= s1_null_enable;
      s2_loop_gain <= s1_loop_gain;
    end
  end

  // Load the ADC copy with slot 0 at e4. The next load comes at e36 at the earliest, the edge at
  // which S3 takes the operand of slot 31, so every slot of the frame sees the same sample.
  cnp_clock_gate u_gate_adc (
    .clk(clk),
    .enable(s1_valid & (s1_slot == 5'd0)),
    .test_enable(scan_en),
    .gated_clk(adc_clk)
  );

  always_ff @(posedge adc_clk) begin
    adc_copy <= adc_sample;
  end

  // S3 table values and ADC operand

  logic               s3_clk;
  logic signed [15:0] synth_sine;
  logic signed [15:0] synth_cosine;
  logic signed [15:0] demod_sine;
  logic signed [15:0] demod_cosine;
  logic [23:0]        s3_phase;
  logic [15:0]        s3_carrier;
  logic [15:0]        s3_nuller_i;
  logic [15:0]        s3_integrator_i;
  logic [15:0]        s3_nuller_q;
  logic [15:0]        s3_integrator_q;
  logic signed [13:0] s3_adc;
  logic [4:0]         s3_slot;
  logic               s3_dump;
  logic               s3_null_enable;
  logic [3:0]         s3_loop_gain;

  cnp_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  cnp_sine_table #(.COSINE(1'b0)) u_synth_sine (
    .rst_n(rst_n),
    .index_clk(s2_clk),
    .value_clk(s3_clk),
    .phase(synth_phase[23 -: INDEX_BITS]),
    .value(synth_sine)
  );

  cnp_sine_table #(.COSINE(1'b1)) u_synth_cosine (
    .rst_n(rst_n),
    .index_clk(s2_clk),
    .value_clk(s3_clk),
    .phase(synth_phase[23 -: INDEX_BITS]),
    .value(synth_cosine)
  );

  cnp_sine_table #(.COSINE(1'b0)) u_demod_sine (
    .rst_n(rst_n),
    .index_clk(s2_clk),
    .value_clk(s3_clk),
    .phase(demod_index),
    .value(demod_sine)
  );

  cnp_sine_table #(.COSINE(1'b1)) u_demod_cosine (
    .rst_n(rst_n),
    .index_clk(s2_clk),
    .value_clk(s3_clk),
    .phase(demod_index),
    .value(demod_cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_phase <= s2_phase;
    s3_carrier <= s2_carrier;
    s3_nuller_i <= s2_nuller_i;
    s3_integrator_i <= s2_integrator_i;
    s3_nuller_q <= s2_nuller_q;
    s3_integrator_q <= s2_integrator_q;
    s3_adc <= adc_copy;
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_slot <= '0;
      s3_dump <= 1'b0;
      s3_null_enable <= 1'b0;
      s3_loop_gain <= '0;
    end else begin
      s3_slot <= s2_slot;
      s3_dump <= s2_dump;
      s3_null_enable <= s2_null_enable;
      s3_loop_gain <= s2_loop_gain;
    end
  end

  // S4 and S5 products, the I and Q products with their integrators added

  logic               s4_clk;
  logic               s5_clk;
  logic signed [15:0] product_carrier;
  logic signed [15:0] product_nuller_i;
  logic signed [15:0] product_nuller_q;
  logic signed [16:0] integrator_sum_i;
  logic signed [16:0] integrator_sum_q;
  logic [23:0]        s4_phase;
  logic [15:0]        s4_nuller_i;
  logic [15:0]        s4_nuller_q;
  logic [4:0]         s4_slot;
  logic               s4_dump;
  logic               s4_null_enable;
  logic [3:0]         s4_loop_gain;
  logic [23:0]        s5_phase;
  logic [15:0]        s5_nuller_i;
  logic [15:0]        s5_nuller_q;
  logic [4:0]         s5_slot;
  logic               s5_dump;
  logic               s5_null_enable;
  logic [3:0]         s5_loop_gain;

  cnp_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  cnp_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  // the carrier amplitude is unsigned, so it enters zero-extended
  cnp_multiplier #(.A_BITS(17), .B_BITS(16), .SHIFT(16)) u_multiply_carrier (
    .reduce_clk(s4_clk),
    .add_clk(s5_clk),
    .a({1'b0, s3_carrier}),
    .b(synth_sine),
    .addend(16'sd0),
    .product(product_carrier)
  );

  cnp_multiplier #(.A_BITS(16), .B_BITS(16), .SHIFT(15)) u_multiply_nuller_i (
    .reduce_clk(s4_clk),
    .add_clk(s5_clk),
    .a(s3_nuller_i),
    .b(synth_cosine),
    .addend(16'sd0),
    .product(product_nuller_i)
  );

  cnp_multiplier #(.A_BITS(16), .B_BITS(16), .SHIFT(15)) u_multiply_nuller_q (
    .reduce_clk(s4_clk),
    .add_clk(s5_clk),
    .a(s3_nuller_q),
    .b(synth_sine),
    .addend(16'sd0),
    .product(product_nuller_q)
  );

  // The integrator enters before rounding, since integrator + floor((p + 2**12) / 2**13)
  // equals floor((p + 2**12 + integrator * 2**13) / 2**13). The sum is left unsaturated.
  cnp_multiplier #(.A_BITS(14), .B_BITS(16), .SHIFT(13), .ADDEND(1'b1)) u_multiply_i (
    .reduce_clk(s4_clk),
    .add_clk(s5_clk),
    .a(s3_adc),
    .b(demod_cosine),
    .addend(s3_integrator_i),
    .product(integrator_sum_i)
  );

  cnp_multiplier #(.A_BITS(14), .B_BITS(16), .SHIFT(13), .ADDEND(1'b1)) u_multiply_q (
    .reduce_clk(s4_clk),
    .add_clk(s5_clk),
    .a(s3_adc),
    .b(demod_sine),
    .addend(s3_integrator_q),
    .product(integrator_sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_phase <= s3_phase;
    s4_nuller_i <= s3_nuller_i;
    s4_nuller_q <= s3_nuller_q;
  end

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_slot <= '0;
      s4_dump <= 1'b0;
      s4_null_enable <= 1'b0;
      s4_loop_gain <= '0;
    end else begin
      s4_slot <= s3_slot;
      s4_dump <= s3_dump;
      s4_null_enable <= s3_null_enable;
      s4_loop_gain <= s3_loop_gain;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_phase <= s4_phase;
    s5_nuller_i <= s4_nuller_i;
    s5_nuller_q <= s4_nuller_q;
  end

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_slot <= '0;
      s5_dump <= 1'b0;
      s5_null_enable <= 1'b0;
      s5_loop_gain <= '0;
    end else begin
      s5_slot <= s4_slot;
      s5_dump <= s4_dump;
      s5_null_enable <= s4_null_enable;
      s5_loop_gain <= s4_loop_gain;
    end
  end

  // S6 integrator saturation, dump, nulling and merge

  logic               s6_clk;
  logic               beat_clk;
  logic signed [15:0] integral_i;
  logic signed [15:0] integral_q;
  logic               saturated;
  logic               null_update;
  logic [15:0]        nuller_i_next;
  logic [15:0]        nuller_q_next;
  logic               merge;
  logic [WORD_BITS-1:0] merge_mask;
  logic [WORD_BITS-1:0] result_word;
  logic [31:0]        overflow_flags;
  logic [31:0]        overflow_next;
  logic               overflow;
  logic               first_channel;
  logic               term_valid;
  logic               term_first;
  logic signed [15:0] carrier_term;
  logic signed [16:0] nuller_term;
  logic [1:0]         clip_i;
  logic [1:0]         clip_q;
  logic               beat_overflow;

  // saturate the integrator sums
  assign integral_i = saturate(integrator_sum_i);
  assign integral_q = saturate(integrator_sum_q);
  assign saturated = (integrator_sum_i[16] ^ integrator_sum_i[15])
                   | (integrator_sum_q[16] ^ integrator_sum_q[15]);

  // add the shifted dump to each nuller amplitude
  assign null_update = s5_dump & s5_null_enable;
  assign nuller_i_next = null_update ? null_step(s5_nuller_i, integrator_sum_i, s5_loop_gain)
                                     : s5_nuller_i;
  assign nuller_q_next = null_update ? null_step(s5_nuller_q, integrator_sum_q, s5_loop_gain)
                                     : s5_nuller_q;

  // Increment and carrier amplitude are not carried, so they stay masked unless the pending
  // write replaces them. A dump writes the integrators back as zero.
  assign result_word = pack_word(s5_phase, 24'd0, 16'd0, nuller_i_next,
                                 s5_dump ? 16'd0 : integral_i, nuller_q_next,
                                 s5_dump ? 16'd0 : integral_q);

  // merge the pending write of this slot's channel
  assign merge = cfg_lane & s5_valid & (write_channel[4:0] == s5_slot);
  assign merge_mask = merge ? cfg_mask : '0;
  assign write_taken = merge | direct_write;

  // set the slot's sticky flag, or report and clear it at the dump
  assign overflow = overflow_flags[s5_slot] | saturated;

  always_comb begin
    overflow_next = overflow_flags;
    overflow_next[s5_slot] = overflow & ~s5_dump;
  end

  assign first_channel = (LANE == 1'b0) & (s5_slot == 5'd0);

  // Report a clipped nulling update in the beat as well. The selects are live in every slot,
  // and the beat loads only at a dump, so the term needs no dump qualifier.
  assign clip_i = null_clip(s5_nuller_i, integrator_sum_i, s5_loop_gain);
  assign clip_q = null_clip(s5_nuller_q, integrator_sum_q, s5_loop_gain);
  assign beat_overflow = overflow | (s5_null_enable & (|{clip_i, clip_q}));

  cnp_clock_gate u_gate_s6 (
    .clk(clk),
    .enable(s5_valid),
    .test_enable(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      beat_valid <= s5_valid & s5_dump;
    end
  end

  always_ff @(posedge s6_clk) begin
    wb_word <= (result_word & ~merge_mask) | (cfg_word & merge_mask);
    carrier_term <= product_carrier;
    nuller_term <= {product_nuller_i[15], product_nuller_i} + {product_nuller_q[15], product_nuller_q};
  end

  always_ff @(posedge s6_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_mask_increment <= 1'b0;
      wb_mask_carrier <= 1'b0;
      s6_slot <= '0;
      term_first <= 1'b0;
      overflow_flags <= '0;
    end else begin
      wb_mask_increment <= merge & (write_field == FIELD_INCREMENT);
      wb_mask_carrier <= merge & (write_field == FIELD_CARRIER);
      s6_slot <= s5_slot;
      term_first <= s5_slot == 5'd0;
      overflow_flags <= overflow_next;
    end
  end

  assign term_valid = s6_valid;

  // accumulate the lane's terms beside the lane
  cnp_lane_sum u_sum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .busy_clearing(busy_clearing),
    .term_valid(term_valid),
    .term_first(term_first),
    .carrier_term(carrier_term),
    .nuller_term(nuller_term),
    .sum_full(sum_full),
    .carrier_sum(carrier_sum),
    .nuller_sum(nuller_sum)
  );

  // build the dump beat
  cnp_clock_gate u_gate_beat (
    .clk(clk),
    .enable(s5_valid & s5_dump),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= {beat_overflow, first_channel, integral_q, integral_i, LANE, s5_slot};
  end

endmodule

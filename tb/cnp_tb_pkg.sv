// Sistrum-CNP testbench reference

package cnp_tb_pkg;

  localparam int CHANNELS = 64;
  localparam longint RING_PS = 40000;

  // status items
  localparam int STROBE_ERROR = 0;
  localparam int CONFIG_OVERRUN = 1;
  localparam int WRITE_REFUSED = 2;
  localparam int STREAM_OVERRUN = 3;
  localparam int CONTROL_COPY = 4;
  localparam int ITEMS = 5;

  typedef struct packed {
    logic [15:0]      carrier;
    logic [15:0]      nuller;
    logic [3:0][39:0] beat;
  } frame_words_t;

  typedef struct {
    int          number;
    logic [11:0] address;
    logic [23:0] data;
    longint      decided_ps;
    longint      first;
    longint      last;
  } transit_t;

  typedef struct {
    int          item;
    logic [23:0] value;
    longint      from_ps;
    longint      to_ps;
  } change_t;

  int quarter_table[3][512];

  // build the quarter-wave tables for TABLE_BITS 7, 8 and 9
  function automatic void build_tables();
    for (int size = 0; size < 3; size++) begin
      int entries = 1 << (7 + size);
      for (int i = 0; i < entries; i++)
        quarter_table[size][i] = int'($floor(32767.0 * $sin(3.14159265358979323846 / 2.0 * (real'(i) + 0.5) / real'(entries)) + 0.5));
    end
  endfunction

  function automatic int sine(int table_bits, logic [23:0] phase);
    int entries = 1 << table_bits;
    int index = int'(phase[21:0] >> (22 - table_bits));
    int size = table_bits - 7;
    case (phase[23:22])
      2'd0: return quarter_table[size][index];
      2'd1: return quarter_table[size][entries - 1 - index];
      2'd2: return -quarter_table[size][index];
      default: return -quarter_table[size][entries - 1 - index];
    endcase
  endfunction

  function automatic int cosine(int table_bits, logic [23:0] phase);
    return sine(table_bits, phase + 24'h400000);
  endfunction

  function automatic longint round_shift(longint product, int shift);
    return (product + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // One possible state of the design. The bench keeps every state that the
  // specification allows where timing is left open, and drops a state as soon
  // as an output contradicts it.
  class Reference;
    int          table_bits;
    string       story;

    logic [23:0] phase[CHANNELS];
    logic [23:0] increment[CHANNELS];
    logic [15:0] carrier[CHANNELS];
    logic [15:0] nuller_i[CHANNELS];
    logic [15:0] nuller_q[CHANNELS];
    logic [15:0] integral_i[CHANNELS];
    logic [15:0] integral_q[CHANNELS];
    bit          overflow[CHANNELS];

    logic [10:0] control;
    logic [10:0] frame_control[int];
    frame_words_t result[int];

    bit          pending;
    logic [7:0]  pending_address;
    logic [23:0] pending_data;
    longint      pending_since;
    longint      released_at;

    transit_t    transit[$];
    longint      busy_min_ps;
    longint      busy_max_ps;

    change_t     history[$];
    logic [23:0] base[ITEMS];
    bit          landed[int];

    function new(int bits);
      table_bits = bits;
      story = $sformatf("TABLE_BITS %0d", bits);
      for (int c = 0; c < CHANNELS; c++) begin
        phase[c] = 0;
        increment[c] = 0;
        carrier[c] = 0;
        nuller_i[c] = 0;
        nuller_q[c] = 0;
        integral_i[c] = 0;
        integral_q[c] = 0;
        overflow[c] = 0;
      end
      control = 0;
      pending = 0;
      pending_address = 0;
      pending_data = 0;
      pending_since = 0;
      released_at = -1;
      busy_min_ps = 0;
      busy_max_ps = 0;
      for (int item = 0; item < ITEMS; item++) base[item] = 0;
    endfunction

    function Reference copy(string why);
      Reference twin;
      twin = new this;
      twin.story = {story, "; ", why};
      if (twin.story.len() > 600) twin.story = {"...", twin.story.substr(twin.story.len() - 560, twin.story.len() - 1)};
      return twin;
    endfunction

    // status history, oldest change first
    function void set_item(int item, logic [23:0] value, longint from_ps, longint to_ps);
      change_t change;
      int place;
      change.item = item;
      change.value = value;
      change.from_ps = from_ps;
      change.to_ps = to_ps;
      place = history.size();
      while (place > 0 && history[place - 1].from_ps > from_ps) place--;
      history.insert(place, change);
      while (history.size() > 60) begin
        change_t oldest = history.pop_front();
        base[oldest.item] = oldest.value;
      end
    endfunction

    function logic [23:0] item_now(int item);
      for (int i = history.size() - 1; i >= 0; i--)
        if (history[i].item == item) return history[i].value;
      return base[item];
    endfunction

    // value of an item as sampled somewhere in [from_ps, to_ps], and the bits that are open
    function void item_between(int item, longint from_ps, longint to_ps, output logic [23:0] value, output logic [23:0] open);
      logic [23:0] earlier;
      earlier = base[item];
      open = 0;
      foreach (history[i])
        if (history[i].item == item && history[i].to_ps < from_ps) earlier = history[i].value;
      foreach (history[i])
        if (history[i].item == item && history[i].to_ps >= from_ps && history[i].from_ps <= to_ps) open |= earlier ^ history[i].value;
      value = earlier;
    endfunction

    // core reset: the clearing after it zeroes every channel word
    function void clear_core(longint time_ps);
      for (int c = 0; c < CHANNELS; c++) begin
        phase[c] = 0;
        increment[c] = 0;
        carrier[c] = 0;
        nuller_i[c] = 0;
        nuller_q[c] = 0;
        integral_i[c] = 0;
        integral_q[c] = 0;
        overflow[c] = 0;
      end
      control = 0;
      pending = 0;
      if (item_now(STROBE_ERROR) != 0) set_item(STROBE_ERROR, 0, time_ps, time_ps);
      if (item_now(CONFIG_OVERRUN) != 0) set_item(CONFIG_OVERRUN, 0, time_ps, time_ps);
      if (item_now(STREAM_OVERRUN) != 0) set_item(STREAM_OVERRUN, 0, time_ps, time_ps);
    endfunction

    function void write_channel(logic [7:0] address, logic [23:0] data);
      int c = address[5:0];
      case (address[7:6])
        2'd0: increment[c] = data;
        2'd1: carrier[c] = data[15:0];
        2'd2: nuller_i[c] = data[15:0];
        default: nuller_q[c] = data[15:0];
      endcase
    endfunction

    // one frame for every channel, in the order the lanes leave it
    function void compute_frame(int number, logic [13:0] adc, logic [10:0] used, logic [3:0] sample);
      longint carrier_sum = 0;
      longint nuller_sum = 0;
      longint sample_value = longint'($signed(adc));
      bit null_enable = used[0];
      int gain = used[7:4];
      int delay = used[10:8];
      frame_words_t words;
      words = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [23:0] synthesis;
        logic [23:0] demodulation;
        longint carrier_term, nuller_term, product_i, product_q, sum_i, sum_q;
        longint update_i, update_q;
        bit clipped;
        bit null_clipped;
        synthesis = phase[c] + increment[c];
        phase[c] = synthesis;
        demodulation = synthesis - 24'(delay * increment[c]);
        carrier_term = round_shift(longint'(carrier[c]) * sine(table_bits, synthesis), 16);
        nuller_term = round_shift(signed16(nuller_i[c]) * cosine(table_bits, synthesis), 15)
                    + round_shift(signed16(nuller_q[c]) * sine(table_bits, synthesis), 15);
        product_i = round_shift(sample_value * cosine(table_bits, demodulation), 13);
        product_q = round_shift(sample_value * sine(table_bits, demodulation), 13);
        sum_i = signed16(integral_i[c]) + product_i;
        sum_q = signed16(integral_q[c]) + product_q;
        clipped = (sum_i != saturate(sum_i)) || (sum_q != saturate(sum_q));
        sum_i = saturate(sum_i);
        sum_q = saturate(sum_q);
        carrier_sum += carrier_term;
        nuller_sum += nuller_term;
        if (c[3:0] == sample) begin
          int slot = (c[4] ? 2 : 0) + (c[5] ? 1 : 0);

          // A clipped nulling update sets bit 39 of this beat alone. The bench merges a pending
          // write after this, so the clip is taken from the amplitude read.
          null_clipped = 0;
          if (null_enable) begin
            update_i = signed16(nuller_i[c]) + (sum_i >>> gain);
            update_q = signed16(nuller_q[c]) + (sum_q >>> gain);
            null_clipped = (update_i != saturate(update_i)) || (update_q != saturate(update_q));
            nuller_i[c] = 16'(saturate(update_i));
            nuller_q[c] = 16'(saturate(update_q));
          end
          words.beat[slot] = {overflow[c] | clipped | null_clipped, c == 0, 16'(sum_q), 16'(sum_i), 6'(c)};
          integral_i[c] = 0;
          integral_q[c] = 0;
          overflow[c] = 0;
        end else begin
          integral_i[c] = 16'(sum_i);
          integral_q[c] = 16'(sum_q);
          overflow[c] = overflow[c] | clipped;
        end
      end
      words.carrier = 16'(saturate(carrier_sum));
      words.nuller = 16'(saturate(nuller_sum));
      result[number] = words;
    endfunction

    // data of a served read, with the bits whose value the sampling time leaves open
    function void read_data(logic [11:0] address, longint first_ps, longint last_ps, longint core_lag_ps,
                            output logic [23:0] value, output logic [23:0] open);
      logic [23:0] bit_value, bit_open;
      value = 0;
      open = 0;
      case (address)
        12'h100: begin
          item_between(CONTROL_COPY, first_ps, last_ps, value, open);
          value &= 24'h0007F1;
          open &= 24'h0007F1;
        end
        12'h101: begin
          for (int item = 0; item < 4; item++) begin
            longint from_ps = (item == WRITE_REFUSED) ? first_ps : first_ps - core_lag_ps;
            item_between(item, from_ps, last_ps, bit_value, bit_open);
            value[item] = bit_value[0];
            open[item] = bit_open[0];
          end
        end
        12'h102: value = 24'h434E50;
        default: value = 0;
      endcase
    endfunction

    function bit same(Reference other, int oldest_frame);
      if (table_bits != other.table_bits) return 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (phase[c] != other.phase[c] || increment[c] != other.increment[c] || carrier[c] != other.carrier[c]) return 0;
        if (nuller_i[c] != other.nuller_i[c] || nuller_q[c] != other.nuller_q[c]) return 0;
        if (integral_i[c] != other.integral_i[c] || integral_q[c] != other.integral_q[c]) return 0;
        if (overflow[c] != other.overflow[c]) return 0;
      end
      if (control != other.control || pending != other.pending) return 0;
      // Twins whose write became pending at different edges may merge it in different frames.
      if (pending && (pending_address != other.pending_address || pending_data != other.pending_data || pending_since != other.pending_since)) return 0;
      if (transit.size() != other.transit.size()) return 0;
      foreach (transit[i]) if (transit[i].number != other.transit[i].number) return 0;
      if (busy_min_ps != other.busy_min_ps || busy_max_ps != other.busy_max_ps) return 0;
      if (history.size() != other.history.size()) return 0;
      foreach (history[i])
        if (history[i].item != other.history[i].item || history[i].value != other.history[i].value) return 0;
      foreach (base[item]) if (base[item] != other.base[item]) return 0;
      foreach (result[number])
        if (number >= oldest_frame && (!other.result.exists(number) || result[number] != other.result[number])) return 0;
      foreach (other.result[number])
        if (number >= oldest_frame && !result.exists(number)) return 0;
      foreach (frame_control[number])
        if (number >= oldest_frame && (!other.frame_control.exists(number) || frame_control[number] != other.frame_control[number])) return 0;
      return 1;
    endfunction

    // take over the open times of a twin that differs only in them
    function void widen(Reference other);
      foreach (history[i]) begin
        if (other.history[i].from_ps < history[i].from_ps) history[i].from_ps = other.history[i].from_ps;
        if (other.history[i].to_ps > history[i].to_ps) history[i].to_ps = other.history[i].to_ps;
      end
    endfunction

    // forget what no check can ask for any more
    function void trim(int oldest_frame);
      int numbers[$];
      foreach (result[number]) if (number < oldest_frame) numbers.push_back(number);
      foreach (numbers[i]) result.delete(numbers[i]);
      numbers = {};
      foreach (frame_control[number]) if (number < oldest_frame) numbers.push_back(number);
      foreach (numbers[i]) frame_control.delete(numbers[i]);
    endfunction
  endclass

endpackage

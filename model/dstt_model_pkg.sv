// Kariba-DSTT reference model

package dstt_model_pkg;

  import dstt_pkg::*;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [TIME_W-1:0] time_t;
  typedef logic signed [DEVIATION_W-1:0] deviation_t;
  typedef byte unsigned byte_queue_t[$];

  localparam int KEY_HALF = 1 << (KEY_W - 1);
  localparam time_t RESIDENCE_MAX = (64'd1 << RESIDENCE_W) - 64'd1;

  // Fates of a modem frame at the top
  typedef enum int {
    FATE_SENT,
    FATE_UNMATCHED,
    FATE_LENGTH,
    FATE_TRAILER
  } top_fate_e;

  // Release keys

  function automatic key_t time_key(time_t value);
    return value[KEY_LSB +: KEY_W];
  endfunction

  function automatic bit key_not_after(key_t a, key_t b);
    key_t difference;
    difference = b - a;
    return difference < KEY_HALF;
  endfunction

  function automatic bit key_before(key_t a, key_t b);
    return (a != b) && key_not_after(a, b);
  endfunction

  function automatic time_t release_time(time_t ingress, logic [23:0] hold);
    time_t hold_q;
    hold_q = {24'd0, hold, 16'd0};
    return ingress + hold_q;
  endfunction

  // Clamp as the top does, from the lead of the release time over every bit above the key's unit
  function automatic key_t clamp_release(time_t release_at, time_t now);
    logic signed [TIME_W-KEY_LSB-1:0] lead;
    lead = release_at[TIME_W-1:KEY_LSB] - now[TIME_W-1:KEY_LSB];
    if (lead < 0) begin
      return time_key(now);
    end
    if (lead > KEY_AHEAD_MAX) begin
      return time_key(now) + KEY_AHEAD_MAX;
    end
    return time_key(release_at);
  endfunction

  function automatic bit key_stale(key_t key, key_t now);
    key_t age;
    age = now - key;
    return (age > KEY_STALE) && (age < KEY_HALF);
  endfunction

  // Partition time from the pins, TIME_LATENCY cycles back
  function automatic time_t partition_time(time_t pins_earlier, logic [31:0] time_step);
    time_t advance;
    advance = 64'(TIME_LATENCY) * {32'd0, time_step};
    return pins_earlier + advance;
  endfunction

  // Byte fields

  function automatic logic [63:0] read_be(byte_queue_t frame, int offset, int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[55:0], frame[offset+i]};
    end
    return value;
  endfunction

  function automatic void write_be(ref byte_queue_t frame, input int offset, input int count,
                                   input logic [63:0] value);
    for (int i = 0; i < count; i++) begin
      frame[offset+i] = value[8*(count-1-i) +: 8];
    end
  endfunction

  // Trailer strip

  function automatic byte_queue_t add_trailer(byte_queue_t frame, time_t ingress);
    byte_queue_t modem;
    modem = frame;
    for (int i = 7; i >= 0; i--) begin
      modem.push_back(ingress[8*i +: 8]);
    end
    return modem;
  endfunction

  function automatic void strip_trailer(input byte_queue_t modem, output byte_queue_t frame,
                                        output time_t ingress);
    int length;
    length = modem.size() - 8;
    frame = {};
    ingress = '0;
    if (length < 0) begin
      return;
    end
    for (int i = 0; i < length; i++) begin
      frame.push_back(modem[i]);
    end
    ingress = read_be(modem, length, 8);
  endfunction

  // Header parse

  typedef struct {
    logic [47:0] destination;
    bit          has_tag;
    logic [11:0] vlan;
    logic [15:0] ethertype;
    bit          ptp;
    bit          ptp_event;
    logic [3:0]  message_type;
    logic [1:0]  domain;
    int          correction_offset;
  } header_t;

  function automatic header_t parse_header(byte_queue_t frame);
    header_t header;
    int base;
    header = '{default: '0};
    header.correction_offset = -1;
    if (frame.size() >= 6) begin
      header.destination = read_be(frame, 0, 6);
    end
    if (frame.size() >= 16 && frame[12] == 8'h81 && frame[13] == 8'h00) begin
      header.has_tag = 1'b1;
      header.vlan = read_be(frame, 14, 2);
    end
    base = header.has_tag ? 16 : 12;
    if (frame.size() >= base + 2) begin
      header.ethertype = read_be(frame, base, 2);
    end
    if (header.ethertype == 16'h88F7 && frame.size() >= base + 7) begin
      header.ptp = 1'b1;
      header.message_type = frame[base+2][3:0];
      header.domain = frame[base+6][1:0];
      header.ptp_event = header.message_type <= 4'd3;
      header.correction_offset = base + 10;
    end
    return header;
  endfunction

  // Stream table

  typedef struct {
    logic [31:0] mac_lo;
    logic [31:0] mac_hi;
    logic [31:0] dest;
    logic [31:0] hold;
  } stream_entry_t;

  typedef stream_entry_t stream_table_t[STREAMS];

  function automatic logic [47:0] entry_mac(stream_entry_t entry);
    return {entry.mac_hi[15:0], entry.mac_lo};
  endfunction

  function automatic bit entry_matches(stream_entry_t entry, header_t header);
    if (!entry.mac_hi[31]) begin
      return 1'b0;
    end
    if (entry_mac(entry) != header.destination) begin
      return 1'b0;
    end
    if (entry.mac_hi[28]) begin
      return header.has_tag && (entry.mac_hi[27:16] == header.vlan);
    end
    return !header.has_tag;
  endfunction

  function automatic int lookup(stream_table_t table_state, header_t header);
    for (int e = 0; e < STREAMS; e++) begin
      if (entry_matches(table_state[e], header)) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int sent_class(logic [1:0] entry_class);
    return (int'(entry_class) < HEAPS) ? int'(entry_class) : HEAPS - 1;
  endfunction

  // Top decision for one modem frame

  typedef struct {
    top_fate_e   fate;
    int          stream;
    int          port;
    int          heap_class;
    int          length;
    time_t       ingress;
    time_t       release_at;
    key_t        key;
    header_t     header;
    byte_queue_t frame;
  } verdict_t;

  // Take now as the top's registered 5G time in the trailer's cycle
  function automatic verdict_t top_verdict(byte_queue_t modem, stream_table_t table_state,
                                           time_t now);
    verdict_t verdict;
    stream_entry_t entry;
    verdict.fate = FATE_SENT;
    verdict.stream = -1;
    verdict.port = -1;
    verdict.heap_class = 0;
    strip_trailer(modem, verdict.frame, verdict.ingress);
    verdict.length = verdict.frame.size();
    verdict.header = parse_header(verdict.frame);
    verdict.stream = lookup(table_state, verdict.header);
    verdict.release_at = '0;
    verdict.key = '0;
    if (verdict.stream < 0) begin
      verdict.fate = FATE_UNMATCHED;
      return verdict;
    end
    entry = table_state[verdict.stream];
    if (entry.dest[2:0] >= PORTS) begin
      verdict.fate = FATE_UNMATCHED;
      return verdict;
    end
    verdict.port = entry.dest[2:0];
    verdict.heap_class = sent_class(entry.dest[5:4]);
    verdict.release_at = release_time(verdict.ingress, entry.hold[23:0]);
    verdict.key = time_key(verdict.release_at);
    if (verdict.length < MIN_LENGTH || verdict.length > MAX_LENGTH) begin
      verdict.fate = FATE_LENGTH;
    end else if (verdict.ingress != now
                 && time_t'(verdict.ingress - now) < 64'h8000_0000_0000_0000) begin
      verdict.fate = FATE_TRAILER;
    end
    return verdict;
  endfunction

  // Correction field

  function automatic time_t residence(time_t time_early, time_t latency, time_t ingress);
    logic signed [63:0] value;
    value = time_early + latency - ingress;
    if (value < 0) begin
      return '0;
    end
    if (value > $signed(RESIDENCE_MAX)) begin
      return RESIDENCE_MAX;
    end
    return value;
  endfunction

  function automatic time_t scale(time_t value, deviation_t deviation);
    logic signed [127:0] product;
    logic signed [127:0] wide_value;
    logic signed [127:0] wide_deviation;
    wide_value = $signed({{64{value[63]}}, value});
    wide_deviation = $signed({{96{deviation[31]}}, deviation});
    product = wide_value * wide_deviation;
    product = product >>> DEVIATION_FRACTION;
    return product[63:0];
  endfunction

  function automatic time_t corrected_field(time_t field_in, time_t time_first, time_t time_early,
                                            logic [31:0] egress_latency, time_t ingress,
                                            deviation_t deviation);
    return corrected_field_split(field_in, time_first, time_early, egress_latency,
                                 egress_latency, ingress, deviation);
  endfunction

  // Allow the egress time and the residence to see different EGRESS_LATENCY values
  function automatic time_t corrected_field_split(time_t field_in, time_t time_first,
                                                  time_t time_early, logic [31:0] latency_first,
                                                  logic [31:0] latency_early, time_t ingress,
                                                  deviation_t deviation);
    time_t egress;
    time_t scaled;
    egress = time_first + {32'd0, latency_first};
    scaled = scale(residence(time_early, {32'd0, latency_early}, ingress), deviation);
    return field_in + (egress - ingress) + scaled;
  endfunction

  // Rewrite the field of an event message, leave every other frame as it is
  function automatic byte_queue_t egress_frame(byte_queue_t frame, time_t time_first,
                                               time_t time_early, logic [31:0] egress_latency,
                                               time_t ingress, deviation_t deviation);
    byte_queue_t result;
    header_t header;
    time_t field;
    result = frame;
    header = parse_header(frame);
    if (!header.ptp_event) begin
      return result;
    end
    field = read_be(frame, header.correction_offset, 8);
    field = corrected_field(field, time_first, time_early, egress_latency, ingress, deviation);
    write_be(result, header.correction_offset, 8, field);
    return result;
  endfunction

  // Time domains

  class time_domain;
    time_t      offset;
    logic [31:0] staged_lo;
    time_t      reference;
    deviation_t deviation;

    function new();
      clear();
    endfunction

    function void clear();
      offset = '0;
      staged_lo = '0;
      reference = '0;
      deviation = '0;
    endfunction

    function time_t rate_term(time_t now);
      return scale(now - reference, deviation);
    endfunction

    function time_t tsn(time_t now);
      return now + offset + rate_term(now);
    endfunction

    function void write_offset_lo(logic [31:0] value);
      staged_lo = value;
    endfunction

    function void write_offset_hi(logic [31:0] value, time_t now);
      offset = {value, staged_lo};
      reference = now;
    endfunction

    function void write_deviation(deviation_t value, time_t now);
      offset = offset + rate_term(now);
      reference = now;
      deviation = value;
    endfunction
  endclass

  // Buffer cells a frame takes
  function automatic int cells_for(int length);
    return (length + 63) / 64;
  endfunction

  // Lowest free count since the last FREE_CELLS_MIN write or core reset
  localparam int FREE_CELLS_MIN_RESET = CELLS;

  // Step FREE_CELLS_MIN by one cycle's free count. A write loads the count and ignores its data.
  function automatic int free_cells_min_next(int minimum, int free_count, bit write);
    if (write) begin
      return free_count;
    end
    return (free_count < minimum) ? free_count : minimum;
  endfunction

  // Counters

  class top_counters;
    logic [31:0] frames_in;
    logic [31:0] drop_unmatched;
    logic [31:0] drop_length;
    logic [31:0] drop_trailer;

    function new();
      clear();
    endfunction

    function void clear();
      frames_in = '0;
      drop_unmatched = '0;
      drop_length = '0;
      drop_trailer = '0;
    endfunction

    function void count(top_fate_e fate);
      frames_in++;
      case (fate)
        FATE_UNMATCHED: drop_unmatched++;
        FATE_LENGTH: drop_length++;
        FATE_TRAILER: drop_trailer++;
        default: ;
      endcase
    endfunction
  endclass

  class port_counters;
    logic [31:0] frames_out;
    logic [31:0] drop_no_cell;
    logic [31:0] drop_heap_full;
    logic [31:0] drop_stale;
    logic [31:0] drop_ingress;
    logic [31:0] ptp_corrected;

    function new();
      clear();
    endfunction

    function void clear();
      frames_out = '0;
      drop_no_cell = '0;
      drop_heap_full = '0;
      drop_stale = '0;
      drop_ingress = '0;
      ptp_corrected = '0;
    endfunction
  endclass

endpackage

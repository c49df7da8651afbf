// Kariba-DSTT top testbench

`timescale 1ns / 1ps

module dstt_tb;

  import dstt_pkg::*;
  import dstt_model_pkg::*;

  // Bench margins in clk cycles
  localparam int HISTORY = 32768;
  localparam int INSERT_MARGIN = 64;
  localparam int SETTLE_MARGIN = 96;
  localparam int RELEASE_BOUND = 6;
  localparam int RECENT_WINDOW = 48;
  localparam int MAX_ERRORS = 30;
  localparam int WRITE_SWEEP_FIRST = -4;
  localparam int WRITE_SWEEP_LAST = 15;

  // Settings that change the correction or the partition time
  localparam int SETTINGS = 1 + PORTS + DOMAINS;
  localparam int SETTING_STEP = 0;
  localparam int SETTING_LATENCY = 1;
  localparam int SETTING_DEVIATION = 1 + PORTS;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TIME_STEP = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h010;
  localparam logic [11:0] ADDR_DROP_UNMATCHED = 12'h014;
  localparam logic [11:0] ADDR_DROP_LENGTH = 12'h018;
  localparam logic [11:0] ADDR_DROP_TRAILER = 12'h01C;
  localparam logic [11:0] ADDR_CAPTURE = 12'h020;
  localparam logic [11:0] ADDR_CAPTURE_5G = 12'h028;
  localparam logic [11:0] ADDR_CAPTURE_TSN = 12'h030;
  localparam int PORT_STATUS = 0;
  localparam int PORT_EGRESS_LATENCY = 1;
  localparam int PORT_FREE_CELLS = 2;
  localparam int PORT_HEAP_COUNT = 3;
  localparam int PORT_FRAMES_OUT = 4;
  localparam int PORT_DROP_NO_CELL = 5;
  localparam int PORT_DROP_HEAP_FULL = 6;
  localparam int PORT_DROP_STALE = 7;
  localparam int PORT_DROP_INGRESS = 8;
  localparam int PORT_PTP_CORRECTED = 9;
  localparam int PORT_FREE_CELLS_MIN = 10;
  localparam int PORT_DEV = 16;

  localparam logic [31:0] ID_VALUE = 32'h44535454;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(DOMAINS), 8'(STREAMS), 4'(PORTS), 4'(HEAPS)};
  localparam logic [31:0] PORT_STATUS_VALUE = 32'h0000_0010 | 32'(HEAPS);

  function automatic logic [11:0] port_address(int port, int word);
    return 12'h400 + 12'(port * 256) + 12'(word * 4);
  endfunction

  function automatic logic [11:0] domain_address(int domain, int offset);
    return 12'h100 + 12'(domain * 64) + 12'(offset);
  endfunction

  function automatic logic [11:0] stream_address(int entry, int offset);
    return 12'h200 + 12'(entry * 16) + 12'(offset);
  endfunction

  // Pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] t5g_time;
  logic [63:0] mac_tdata [PORTS];
  logic [7:0] mac_tkeep [PORTS];
  logic mac_tlast [PORTS];
  logic mac_tvalid [PORTS];
  logic mac_tready [PORTS];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Bench drivers behind the pins
  logic modem_valid = 1'b0;
  logic [63:0] modem_data = '0;
  logic [7:0] modem_keep = '0;
  logic modem_last = 1'b0;
  logic mac_ready [PORTS];
  logic apb_select = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write_reg = 1'b0;
  logic [11:0] apb_address_reg = '0;
  logic [31:0] apb_data_reg = '0;
  logic apb_hold_select = 1'b0;
  logic apb_hold_enable = 1'b0;

  // Next values, applied at the falling edge so that no input changes at a rising edge
  logic modem_valid_next = 1'b0;
  logic [63:0] modem_data_next = '0;
  logic [7:0] modem_keep_next = '0;
  logic modem_last_next = 1'b0;
  logic mac_ready_next [PORTS];
  logic apb_select_next = 1'b0;
  logic apb_enable_next = 1'b0;
  logic apb_write_reg_next = 1'b0;
  logic [11:0] apb_address_reg_next = '0;
  logic [31:0] apb_data_reg_next = '0;
  logic [63:0] t5g_next;

  always @(negedge clk) begin
    modem_valid = modem_valid_next;
    modem_data = modem_data_next;
    modem_keep = modem_keep_next;
    modem_last = modem_last_next;
    t5g_time = t5g_next;
    for (int p = 0; p < PORTS; p++) begin
      mac_ready[p] = mac_ready_next[p];
    end
  end

  // Reset the modem and the MACs with rst_n, and the APB master with presetn
  assign s_axis_tvalid = modem_valid & rst_n;
  assign s_axis_tdata = modem_data;
  assign s_axis_tkeep = modem_keep;
  assign s_axis_tlast = modem_last;
  assign apb_psel = (apb_select & presetn) | apb_hold_select;
  assign apb_penable = (apb_enable & presetn) | apb_hold_enable;
  assign apb_pwrite = apb_write_reg;
  assign apb_paddr = apb_address_reg;
  assign apb_pwdata = apb_data_reg;

  for (genvar p = 0; p < PORTS; p++) begin : g_mac_ready
    assign mac_tready[p] = mac_ready[p] & rst_n;
  end

  dstt_top dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .t5g_time       (t5g_time),
    .mac0_tdata     (mac_tdata[0]),
    .mac0_tkeep     (mac_tkeep[0]),
    .mac0_tlast     (mac_tlast[0]),
    .mac0_tvalid    (mac_tvalid[0]),
    .mac0_tready    (mac_tready[0]),
    .mac1_tdata     (mac_tdata[1]),
    .mac1_tkeep     (mac_tkeep[1]),
    .mac1_tlast     (mac_tlast[1]),
    .mac1_tvalid    (mac_tvalid[1]),
    .mac1_tready    (mac_tready[1]),
    .mac2_tdata     (mac_tdata[2]),
    .mac2_tkeep     (mac_tkeep[2]),
    .mac2_tlast     (mac_tlast[2]),
    .mac2_tvalid    (mac_tvalid[2]),
    .mac2_tready    (mac_tready[2]),
    .mac3_tdata     (mac_tdata[3]),
    .mac3_tkeep     (mac_tkeep[3]),
    .mac3_tlast     (mac_tlast[3]),
    .mac3_tvalid    (mac_tvalid[3]),
    .mac3_tready    (mac_tready[3]),
    .mac4_tdata     (mac_tdata[4]),
    .mac4_tkeep     (mac_tkeep[4]),
    .mac4_tlast     (mac_tlast[4]),
    .mac4_tvalid    (mac_tvalid[4]),
    .mac4_tready    (mac_tready[4]),
    .mac5_tdata     (mac_tdata[5]),
    .mac5_tkeep     (mac_tkeep[5]),
    .mac5_tlast     (mac_tlast[5]),
    .mac5_tvalid    (mac_tvalid[5]),
    .mac5_tready    (mac_tready[5]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end

    // Stop a run that has shown enough
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] cycle %0d %s: %s", $realtime, cycle, test_name, message);
  endfunction

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever begin
      pclk = 1'b1;
      #(2.0);
      pclk = 1'b0;
      #(2.0);
    end
  end

  // Judge the design's assertions only from the end of the power-up reset
  // Registers start unknown in a netlist run, and the partitions' reset comes through the
  // top's synchronizer and band registers, so their first edges run on state that no reset
  // has cleared yet.
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    $asserton(0, dut);
  end

  // 5G time
  localparam time_t TIME_BASE = 64'h0009_5000_0000_0000;
  logic [31:0] pins_step = TIME_STEP_RESET;
  time_t pending_jump = '0;
  longint last_jump_cycle = -1000;
  longint scheduled_jump_cycle = -1;
  time_t scheduled_jump = '0;
  time_t pins_history [HISTORY];

  initial begin
    t5g_time = TIME_BASE;
    t5g_next = TIME_BASE;
  end

  function automatic time_t pins_at(longint k);
    if (k < 0) begin
      return TIME_BASE;
    end
    return pins_history[k % HISTORY];
  endfunction

  function automatic time_t ns_to_q(longint value_ns);
    return time_t'(value_ns) << 16;
  endfunction

  // Setting histories
  typedef struct {
    logic [31:0] value;
    longint      start;
    longint      settle;
  } setting_t;

  typedef logic [31:0] word_queue_t[$];

  // Queues a setting, port or domain, held in classes
  class setting_list;
    setting_t items [$];
  endclass

  setting_list settings [SETTINGS];

  function automatic void reset_settings();
    for (int i = 0; i < SETTINGS; i++) begin
      settings[i] = new();
      push_setting(i, '{value: (i == SETTING_STEP) ? TIME_STEP_RESET : 32'd0,
                        start: 0, settle: 0});
    end
  endfunction

  function automatic word_queue_t setting_candidates(int index, longint k);
    word_queue_t values;
    int count;
    count = settings[index].items.size();
    for (int i = 0; i < count; i++) begin
      bit started;
      bit live;
      started = (i == 0) || (settings[index].items[i].start <= k);
      live = (i == count - 1) || (settings[index].items[i+1].settle > k);
      if (started && live) begin
        bit seen;
        seen = 1'b0;
        foreach (values[j]) begin
          if (values[j] == settings[index].items[i].value) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          values.push_back(settings[index].items[i].value);
        end
      end
    end
    return values;
  endfunction

  function automatic logic [31:0] setting_now(int index);
    return settings[index].items[settings[index].items.size() - 1].value;
  endfunction

  // Bound the partition time of cycle k over the TIME_STEP values in force
  function automatic void partition_bounds(longint k, output time_t low, output time_t high);
    word_queue_t steps;
    logic [31:0] step_low;
    logic [31:0] step_high;
    steps = setting_candidates(SETTING_STEP, k);
    step_low = steps[0];
    step_high = steps[0];
    foreach (steps[i]) begin
      if (steps[i] < step_low) begin
        step_low = steps[i];
      end
      if (steps[i] > step_high) begin
        step_high = steps[i];
      end
    end
    low = partition_time(pins_at(k - TIME_LATENCY), step_low);
    high = partition_time(pins_at(k - TIME_LATENCY), step_high);
  endfunction

  // Model state
  stream_table_t table_state;
  time_domain domains [DOMAINS];
  top_counters top_model;
  port_counters port_model [PORTS];
  int generation = 0;

  // Frames
  class frame_record;
    int          id;
    int          generation;
    int          port;
    int          heap_class;
    int          stream;
    int          length;
    byte_queue_t frame;
    header_t     header;
    time_t       ingress;
    key_t        key_lo;
    key_t        key_hi;
    longint      first_cycle;
    longint      last_cycle;
    bit          appeared;
    bit          done;
    bit          stale_possible;
    longint      due_early;
    longint      due_late;
    longint      appear_cycle;
    longint      transfer_cycle;
    bit          latency_judged;
    bit          intact;

    function new();
      due_early = -1;
      due_late = -1;
      appear_cycle = -1;
      transfer_cycle = -1;
    endfunction
  endclass

  class modem_item;
    int          id;
    byte_queue_t frame;
    byte_queue_t modem;
    int          gap;
    time_t       age;
    bit          bad_trailer;
    bit          fixed_ingress;
    bit          trailer_at_bound;
    time_t       bound_margin;
    int          jump_after;
    time_t       jump;
    bit          wrap_check;
    time_t       ingress;
    longint      first_cycle;
    longint      last_cycle;
  endclass

  frame_record frames_by_id [int];
  class frame_list;
    frame_record items [$];
  endclass

  frame_list pending [PORTS];
  modem_item modem_queue [$];
  int next_id = 1;

  // Returned cells a partition may not have seen yet
  typedef struct {
    longint cycle;
    int     cells;
  } recent_t;
  class recent_list;
    recent_t items [$];
  endclass

  recent_list recent_returns [PORTS];

  // Change the queues through a local handle, which Verilator needs
  function automatic void push_pending(int port, frame_record record);
    frame_list list;
    list = pending[port];
    list.items.push_back(record);
  endfunction

  function automatic void delete_pending(int port, int index);
    frame_list list;
    list = pending[port];
    list.items.delete(index);
  endfunction

  function automatic void push_recent(int port, recent_t value);
    recent_list list;
    list = recent_returns[port];
    list.items.push_back(value);
    while (list.items.size() > 0 && list.items[0].cycle + 4 * RECENT_WINDOW < value.cycle) begin
      void'(list.items.pop_front());
    end
  endfunction

  function automatic void push_setting(int index, setting_t value);
    setting_list list;
    list = settings[index];
    list.items.push_back(value);
  endfunction

  function automatic void settle_setting(int index, longint settle);
    setting_list list;
    list = settings[index];
    list.items[list.items.size() - 1].settle = settle;
  endfunction

  // Per-run statistics
  int latency_checked [PORTS];
  int follow_checked [PORTS];
  int ptp_checked = 0;
  int frames_checked = 0;
  int stale_seen [PORTS];

  // FREE_CELLS_MIN must lie between a floor, the count at the last restart less every cell
  // offered to the port since, and a ceiling, the lowest count the bench knows was reached
  int min_floor [PORTS];
  int min_ceiling [PORTS];

  // Stream configuration kept by the bench
  typedef struct {
    logic [47:0] mac;
    bit          has_tag;
    logic [11:0] vlan;
    int          port;
    int          entry_class;
    int          hold_ns;
    bit          valid;
  } stream_config_t;

  stream_config_t streams [STREAMS];

  // Frame building

  function automatic logic [15:0] data_ethertype();
    logic [15:0] choices [5] = '{16'h0800, 16'h86DD, 16'h88B5, 16'h0806, 16'h88F8};
    return choices[$urandom_range(4, 0)];
  endfunction

  function automatic byte_queue_t build_frame(int id, logic [47:0] destination, bit has_tag,
                                              logic [11:0] vlan, int length, bit ptp,
                                              logic [7:0] ptp_first, logic [7:0] ptp_domain,
                                              time_t correction);
    byte_queue_t frame;
    int base;
    for (int i = 0; i < 6; i++) begin
      frame.push_back(destination[8*(5-i) +: 8]);
    end
    frame.push_back(id[15:8]);
    frame.push_back(id[7:0]);
    frame.push_back(8'h5A);
    frame.push_back(8'h3C);
    frame.push_back(8'(generation));
    frame.push_back(8'h01);
    if (has_tag) begin
      logic [3:0] priority_bits;
      priority_bits = 4'($urandom_range(15, 0));
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back({priority_bits, vlan[11:8]});
      frame.push_back(vlan[7:0]);
    end
    base = frame.size();
    if (ptp) begin
      logic [15:0] message_length;
      message_length = 16'(length - base - 2);
      frame.push_back(8'h88);
      frame.push_back(8'hF7);
      frame.push_back(ptp_first);
      frame.push_back(8'h02);
      frame.push_back(message_length[15:8]);
      frame.push_back(message_length[7:0]);
      frame.push_back(ptp_domain);
      frame.push_back(8'h00);
      frame.push_back(8'($urandom_range(255, 0)));
      frame.push_back(8'($urandom_range(255, 0)));
      for (int i = 7; i >= 0; i--) begin
        frame.push_back(correction[8*i +: 8]);
      end
    end else begin
      logic [15:0] ethertype;
      ethertype = data_ethertype();
      frame.push_back(ethertype[15:8]);
      frame.push_back(ethertype[7:0]);
    end
    while (frame.size() < length) begin
      frame.push_back(8'($urandom_range(255, 0)));
    end
    while (frame.size() > length) begin
      void'(frame.pop_back());
    end
    return frame;
  endfunction

  function automatic int take_id();
    int id;
    id = next_id;
    next_id = (next_id % 65535) + 1;
    return id;
  endfunction

  // Queue a frame to a stream, due delta_ns after its first word
  function automatic modem_item queue_stream(int entry, int length, longint delta_ns,
                                             int gap = 0, bit ptp = 1'b0,
                                             logic [7:0] ptp_first = 8'h00,
                                             logic [7:0] ptp_domain = 8'h00,
                                             time_t correction = '0);
    modem_item item;
    longint age_ns;
    item = new();
    item.id = take_id();
    item.frame = build_frame(item.id, streams[entry].mac, streams[entry].has_tag,
                             streams[entry].vlan, length, ptp, ptp_first, ptp_domain,
                             correction);
    item.gap = gap;
    age_ns = longint'(streams[entry].hold_ns) - delta_ns;
    if (age_ns < 20) begin
      age_ns = 20;
    end
    item.age = ns_to_q(age_ns);
    modem_queue.push_back(item);
    return item;
  endfunction

  function automatic modem_item queue_raw(byte_queue_t frame, int id, time_t age, int gap = 0,
                                          bit bad_trailer = 1'b0);
    modem_item item;
    item = new();
    item.id = id;
    item.frame = frame;
    item.gap = gap;
    item.age = age;
    item.bad_trailer = bad_trailer;
    modem_queue.push_back(item);
    return item;
  endfunction

  // Random PTP frame to a stream
  function automatic modem_item queue_ptp(int entry, int length, longint delta_ns, int gap,
                                          bit event_message);
    logic [3:0] message_type;
    logic [3:0] general [5] = '{4'h8, 4'h9, 4'hB, 4'hC, 4'hD};
    logic [7:0] first;
    logic [7:0] domain_number;
    time_t correction;
    message_type = event_message ? 4'($urandom_range(3, 0)) : general[$urandom_range(4, 0)];
    first = {4'($urandom_range(15, 0)), message_type};
    domain_number = 8'($urandom_range(255, 0));
    correction = {$urandom(), $urandom()};
    if ($urandom_range(3, 0) == 0) begin
      correction = '0;
    end
    return queue_stream(entry, length, delta_ns, gap, 1'b1, first, domain_number, correction);
  endfunction

  // Modem driver state
  modem_item modem_current;
  logic [63:0] modem_words [$];
  logic [7:0] modem_keeps [$];
  int modem_index = 0;
  int modem_idle = 0;
  longint burst_cycles = 0;
  longint burst_accepted = 0;
  bit count_bursts = 1'b0;

  // MAC model state
  byte unsigned mac_bytes [PORTS][MAX_LENGTH + 72];
  int mac_count [PORTS];
  frame_record mac_current [PORTS];
  bit mac_in_frame [PORTS];
  bit mac_shown [PORTS];
  logic [72:0] mac_held [PORTS];
  bit mac_held_valid [PORTS];
  longint last_busy [PORTS];
  longint follow_cycle [PORTS];
  int follow_id [PORTS];
  longint last_not_ready [PORTS];
  int ready_mode [PORTS];
  int ready_percent [PORTS];
  int stall_left [PORTS];
  longint window_start = -1;
  longint window_end = -1;
  longint window_bytes [PORTS];

  // Reset tracking
  int core_low = 0;
  int core_high = 0;
  int apb_low = 0;

  // Core reset clears the whole model
  function automatic void model_core_reset();
    generation++;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < pending[p].items.size(); i++) begin
        frame_record record;
        record = pending[p].items[i];
        record.done = 1'b1;
      end
      pending[p] = new();
      recent_returns[p] = new();
      port_model[p].clear();
      mac_in_frame[p] = 1'b0;
      mac_shown[p] = 1'b0;
      mac_count[p] = 0;
      min_floor[p] = FREE_CELLS_MIN_RESET;
      min_ceiling[p] = FREE_CELLS_MIN_RESET;
    end
    frames_by_id.delete();
    top_model.clear();
    for (int e = 0; e < STREAMS; e++) begin
      table_state[e] = '{default: '0};
    end
    for (int d = 0; d < DOMAINS; d++) begin
      domains[d].clear();
    end
    reset_settings();
    modem_current = null;
    modem_index = 0;
  endfunction

  // Restart the bounds of FREE_CELLS_MIN at a known free count, or lower the ceiling to it
  function automatic void min_level(int port, int free_count, bit write);
    min_ceiling[port] = free_cells_min_next(min_ceiling[port], free_count, write);
    if (write) begin
      min_floor[port] = free_count;
    end
  endfunction

  // Lower the bounds for a frame that reaches a port. A stored frame holds all its cells at once.
  function automatic void min_offer(int port, int cells, bit stored);
    min_floor[port] = (min_floor[port] > cells) ? min_floor[port] - cells : 0;
    if (stored) begin
      min_ceiling[port] = free_cells_min_next(min_ceiling[port], CELLS - cells, 1'b0);
    end
  endfunction

  // Cells that the model's queued frames of a port take, with stale candidates taken as dropped
  function automatic int held_cells(int port);
    int cells;
    cells = 0;
    for (int i = 0; i < pending[port].items.size(); i++) begin
      if (!pending[port].items[i].stale_possible) begin
        cells += cells_for(pending[port].items[i].length);
      end
    end
    return cells;
  endfunction

  // Predict a partition's store decision: 0 stored, 1 no cell, 2 heap full, -1 order free
  function automatic int store_outcome(int port, int heap_class, int length, longint start);
    int held;
    int maybe_free;
    int heap_upper;
    int pop_max;
    int recent;
    int needed;
    bit busy;
    held = 0;
    maybe_free = 0;
    heap_upper = 0;
    pop_max = 0;
    recent = 0;
    busy = 1'b0;
    for (int i = 0; i < pending[port].items.size(); i++) begin
      frame_record record;
      record = pending[port].items[i];
      held += cells_for(record.length);
      if (record.stale_possible) begin
        maybe_free += cells_for(record.length);
        busy = 1'b1;
      end
      if (record.appeared || record.due_early >= 0) begin
        busy = 1'b1;
      end
      if (record.heap_class == heap_class && !record.appeared) begin
        heap_upper++;
        if (record.due_early >= 0 || record.stale_possible) begin
          pop_max++;
        end
      end
    end
    for (int i = 0; i < recent_returns[port].items.size(); i++) begin
      if (recent_returns[port].items[i].cycle + RECENT_WINDOW >= start) begin
        recent += recent_returns[port].items[i].cells;
      end
    end
    needed = cells_for(length);
    if (needed > CELLS - held - recent) begin
      if (busy || needed <= CELLS - held + maybe_free) begin
        return -1;
      end
      return 1;
    end
    if (heap_upper < HEAP_ENTRIES) begin
      return 0;
    end
    if (heap_upper - pop_max >= HEAP_ENTRIES) begin
      return 2;
    end
    return -1;
  endfunction

  function automatic void note_return(int port, longint at, int length);
    push_recent(port, '{cycle: at, cells: cells_for(length)});
  endfunction

  // I after T modulo 2^64
  function automatic bit ingress_after(time_t ingress, time_t now);
    time_t ahead;
    ahead = ingress - now;
    return (ahead != '0) && !ahead[63];
  endfunction

  // Model a modem frame whose trailer was accepted in cycle now_cycle
  function automatic void modem_frame_done(modem_item item, longint now_cycle);
    verdict_t verdict;
    frame_record record;
    int outcome;
    time_t clamp_low;
    time_t clamp_high;
    item.last_cycle = now_cycle;
    if (item.trailer_at_bound && item.ingress != pins_at(now_cycle) + item.bound_margin) begin
      fail($sformatf("bench: trailer of frame %0d misses the bound", item.id));
    end

    // Step the pins jump_after cycles after the last word's transfer
    if (item.jump_after > 0) begin
      scheduled_jump_cycle = now_cycle + item.jump_after - 1;
      scheduled_jump = item.jump;
    end
    verdict = top_verdict(item.modem, table_state, pins_at(now_cycle));

    // Judge the trailer modulo 2^64 near the wrap of the 5G time
    if (item.wrap_check && (verdict.fate == FATE_SENT || verdict.fate == FATE_TRAILER)) begin
      verdict.fate = ingress_after(verdict.ingress, pins_at(now_cycle)) ? FATE_TRAILER : FATE_SENT;
    end
    top_model.count(verdict.fate);
    if (verdict.fate == FATE_LENGTH || verdict.fate == FATE_TRAILER) begin
      min_offer(verdict.port, cells_for(verdict.length), 1'b0);
      port_model[verdict.port].drop_ingress++;
      note_return(verdict.port, now_cycle, verdict.length);
      return;
    end
    if (verdict.fate != FATE_SENT) begin
      return;
    end
    outcome = store_outcome(verdict.port, verdict.heap_class, verdict.length,
                            item.first_cycle);
    min_offer(verdict.port, cells_for(verdict.length), outcome == 0);
    if (outcome < 0) begin
      fail($sformatf("bench: store of frame %0d on port %0d is order free", item.id,
                     verdict.port));
      return;
    end
    if (outcome == 1) begin
      port_model[verdict.port].drop_no_cell++;
      note_return(verdict.port, now_cycle, verdict.length);
      return;
    end
    if (outcome == 2) begin
      port_model[verdict.port].drop_heap_full++;
      note_return(verdict.port, now_cycle, verdict.length);
      return;
    end
    record = new();
    record.id = item.id;
    record.generation = generation;
    record.port = verdict.port;
    record.heap_class = verdict.heap_class;
    record.stream = verdict.stream;
    record.length = verdict.length;
    record.frame = verdict.frame;
    record.header = verdict.header;
    record.ingress = verdict.ingress;
    record.first_cycle = item.first_cycle;
    record.last_cycle = now_cycle;
    clamp_low = pins_at(now_cycle - 2);
    clamp_high = pins_at(now_cycle) + 64'(INSERT_MARGIN) * {32'd0, pins_step};

    // Widen the clamp's time by a step that the frame itself schedules
    if (item.jump_after > 0 && item.jump[63]) begin
      clamp_low = clamp_low + item.jump;
    end else if (item.jump_after > 0) begin
      clamp_high = clamp_high + item.jump;
    end
    record.key_lo = clamp_release(verdict.release_at, clamp_low);
    record.key_hi = clamp_release(verdict.release_at, clamp_high);
    if (frames_by_id.exists(item.id) && !frames_by_id[item.id].done) begin
      fail($sformatf("bench: frame id %0d reused while queued", item.id));
    end
    frames_by_id[item.id] = record;
    push_pending(record.port, record);
  endfunction

  // Start the next modem frame and form its words
  function automatic void modem_start(longint now_cycle);
    int words;
    modem_current = modem_queue.pop_front();
    words = (modem_current.frame.size() + 8 + 7) / 8;
    if (modem_current.fixed_ingress) begin
      modem_current.modem = add_trailer(modem_current.frame, modem_current.ingress);
    end else if (modem_current.trailer_at_bound) begin
      // The last word is taken words cycles from now, with the modem back to back
      modem_current.ingress = pins_at(now_cycle) + 64'(words) * {32'd0, pins_step} +
                              modem_current.bound_margin;
      modem_current.modem = add_trailer(modem_current.frame, modem_current.ingress);
    end else if (modem_current.bad_trailer) begin
      modem_current.ingress = pins_at(now_cycle) + 64'(words + 4) * {32'd0, pins_step} +
                              ns_to_q(2000);
      modem_current.modem = add_trailer(modem_current.frame, modem_current.ingress);
    end else begin
      modem_current.ingress = pins_at(now_cycle) - modem_current.age;
      modem_current.modem = add_trailer(modem_current.frame, modem_current.ingress);
    end
    modem_words = {};
    modem_keeps = {};
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      logic [7:0] keep;
      data = '0;
      keep = '0;
      for (int b = 0; b < 8; b++) begin
        int index;
        index = 8 * w + b;
        if (index < modem_current.modem.size()) begin
          data[8*b +: 8] = modem_current.modem[index];
          keep[b] = 1'b1;
        end else begin
          data[8*b +: 8] = 8'($urandom_range(255, 0));
        end
      end
      modem_words.push_back(data);
      modem_keeps.push_back(keep);
    end
    modem_index = 0;
  endfunction

  function automatic void modem_drive();
    modem_data_next = modem_words[modem_index];
    modem_keep_next = modem_keeps[modem_index];
    modem_last_next = (modem_index == modem_words.size() - 1);
    modem_valid_next = 1'b1;
  endfunction

  function automatic void modem_tick(longint now_cycle);
    if (!rst_n) begin
      modem_current = null;
      modem_valid_next = 1'b0;
      modem_idle = 0;
      return;
    end
    if (s_axis_tvalid === 1'b1 && modem_current != null) begin
      if (count_bursts) begin
        burst_cycles++;
        if (s_axis_tready === 1'b1) begin
          burst_accepted++;
        end
      end
      if (s_axis_tready === 1'b1) begin
        if (modem_index == 0) begin
          modem_current.first_cycle = now_cycle;
        end
        if (modem_index == modem_words.size() - 1) begin
          modem_frame_done(modem_current, now_cycle);
          modem_current = null;
          modem_valid_next = 1'b0;
        end else begin
          modem_index++;
          modem_drive();
        end
      end
    end
    if (modem_current == null) begin
      if (modem_queue.size() > 0 && modem_idle >= modem_queue[0].gap) begin
        modem_start(now_cycle);
        modem_drive();
        modem_idle = 0;
      end else begin
        modem_idle++;
      end
    end
  endfunction

  // Compare a received frame with the model
  function automatic int first_difference(byte_queue_t expected, byte_queue_t seen);
    int count;
    count = (expected.size() < seen.size()) ? expected.size() : seen.size();
    for (int i = 0; i < count; i++) begin
      if (expected[i] != seen[i]) begin
        return i;
      end
    end
    if (expected.size() != seen.size()) begin
      return count;
    end
    return -1;
  endfunction

  function automatic void check_frame(int port, frame_record record, byte_queue_t seen,
                                      longint now_cycle);
    byte_queue_t expected;
    int difference;
    frames_checked++;
    if (seen.size() != record.length) begin
      fail($sformatf("port %0d frame %0d: %0d bytes, model has %0d (merged or cut frame)",
                     port, record.id, seen.size(), record.length));
      return;
    end
    if (!record.header.ptp_event) begin
      difference = first_difference(record.frame, seen);
      if (difference >= 0) begin
        fail($sformatf("port %0d frame %0d: byte %0d is %02h, model has %02h", port,
                       record.id, difference, seen[difference], record.frame[difference]));
      end
      record.intact = (difference < 0);
      return;
    end
    begin
      longint c;
      word_queue_t steps_first;
      word_queue_t steps_early;
      word_queue_t latencies;
      word_queue_t latencies_early;
      word_queue_t deviations;
      time_t field_in;
      bit matched;
      time_t field_seen;
      time_t field_model;
      c = record.transfer_cycle;
      steps_first = setting_candidates(SETTING_STEP, c);
      steps_early = setting_candidates(SETTING_STEP, c - 2);
      latencies = setting_candidates(SETTING_LATENCY + port, c);
      latencies_early = setting_candidates(SETTING_LATENCY + port, c - 2);
      deviations = setting_candidates(SETTING_DEVIATION + record.header.domain, c);
      matched = 1'b0;
      field_model = '0;
      field_in = read_be(record.frame, record.header.correction_offset, 8);
      field_seen = read_be(seen, record.header.correction_offset, 8);
      expected = seen;
      write_be(expected, record.header.correction_offset, 8, field_in);
      difference = first_difference(record.frame, expected);
      if (difference >= 0) begin
        fail($sformatf("port %0d frame %0d: byte %0d is %02h, model has %02h", port,
                       record.id, difference, seen[difference], record.frame[difference]));
      end
      foreach (steps_first[a]) begin
        foreach (steps_early[b]) begin
          foreach (latencies[l]) begin
            foreach (latencies_early[m]) begin
              foreach (deviations[d]) begin
                time_t field;
                field = corrected_field_split(field_in,
                          partition_time(pins_at(c - TIME_LATENCY), steps_first[a]),
                          partition_time(pins_at(c - 2 - TIME_LATENCY), steps_early[b]),
                          latencies[l], latencies_early[m], record.ingress, deviations[d]);
                if (field == field_seen) begin
                  matched = 1'b1;
                end
                if (a == 0 && b == 0 && l == 0 && m == 0 && d == 0) begin
                  field_model = field;
                end
              end
            end
          end
        end
      end
      ptp_checked++;
      port_model[port].ptp_corrected++;
      record.intact = (difference < 0) && matched;
      if (!matched) begin
        fail($sformatf("port %0d frame %0d domain %0d cycle %0d: field %016h, model %016h (%0d)",
                       port, record.id, record.header.domain, c, field_seen, field_model,
                       $signed(field_seen - field_model)));
      end
    end
  endfunction

  // Release order at the first word of a frame
  function automatic void check_order(int port, frame_record record, longint now_cycle);
    longint earliest_pop;
    time_t time_low;
    time_t time_high;
    partition_bounds(now_cycle, time_low, time_high);
    if (!key_not_after(record.key_lo, time_key(time_high))) begin
      fail($sformatf("port %0d frame %0d released early: key %0d, partition key %0d", port,
                     record.id, record.key_lo, time_key(time_high)));
    end
    earliest_pop = (record.due_early >= 0) ? record.due_early : now_cycle;
    if (record.last_cycle > earliest_pop) begin
      earliest_pop = record.last_cycle;
    end
    for (int i = 0; i < pending[port].items.size(); i++) begin
      frame_record other;
      other = pending[port].items[i];
      if (other == record || other.appeared || other.stale_possible) begin
        continue;
      end
      if (other.last_cycle + INSERT_MARGIN > earliest_pop) begin
        continue;
      end
      if (other.heap_class == record.heap_class && key_before(other.key_hi, record.key_lo)) begin
        fail($sformatf("port %0d: frame %0d (key %0d) left before frame %0d (key %0d), class %0d",
                       port, record.id, record.key_lo, other.id, other.key_hi,
                       record.heap_class));
      end else if (other.heap_class < record.heap_class && other.due_late >= 0 &&
                   other.due_late <= earliest_pop) begin
        fail($sformatf("port %0d: class %0d frame %0d left while class %0d frame %0d was due",
                       port, record.heap_class, record.id, other.heap_class, other.id));
      end
    end
  endfunction

  function automatic void remove_pending(int port, frame_record record);
    for (int i = 0; i < pending[port].items.size(); i++) begin
      if (pending[port].items[i] == record) begin
        delete_pending(port, i);
        return;
      end
    end
  endfunction

  // One MAC model
  function automatic void mac_tick(int port, longint now_cycle);
    logic valid;
    logic ready;
    logic [72:0] word;
    valid = mac_tvalid[port];
    ready = mac_tready[port];
    word = {mac_tlast[port], mac_tkeep[port], mac_tdata[port]};
    if (!rst_n) begin
      if (core_low > 12 && valid !== 1'b0) begin
        fail($sformatf("mac%0d_tvalid is %b %0d cycles into the core reset", port, valid,
                       core_low));
      end
      mac_in_frame[port] = 1'b0;
      mac_shown[port] = 1'b0;
      mac_held_valid[port] = 1'b0;
      mac_count[port] = 0;
      last_busy[port] = now_cycle;
      last_not_ready[port] = now_cycle;
      follow_cycle[port] = -1;
      return;
    end
    if (core_high < 2) begin
      last_busy[port] = now_cycle;
      last_not_ready[port] = now_cycle;
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("mac%0d_tvalid unknown after reset", port));
      return;
    end
    if (ready !== 1'b1) begin
      last_not_ready[port] = now_cycle;
    end

    // Check that a frame due before the last one ended follows it with no idle cycle
    if (follow_cycle[port] == now_cycle) begin
      follow_cycle[port] = -1;
      follow_checked[port]++;
      if (!valid) begin
        fail($sformatf("port %0d idle in cycle %0d, after a frame ended, with frame %0d due", port,
                       now_cycle, follow_id[port]));
      end
    end
    if (!valid) begin
      if (mac_held_valid[port]) begin
        fail($sformatf("mac%0d_tvalid fell before the word was taken", port));
      end
      mac_held_valid[port] = 1'b0;
      return;
    end
    if (mac_held_valid[port] && mac_held[port] !== word) begin
      fail($sformatf("mac%0d word changed while mac%0d_tready was low", port, port));
    end
    if (!mac_shown[port]) begin
      int id;
      id = {mac_tdata[port][55:48], mac_tdata[port][63:56]};
      mac_shown[port] = 1'b1;
      if (!frames_by_id.exists(id)) begin
        fail($sformatf("port %0d sends a frame (id %0d) that the model has not queued", port,
                       id));
        mac_current[port] = null;
      end else begin
        frame_record record;
        record = frames_by_id[id];
        if (record.port != port || record.appeared || record.done) begin
          fail($sformatf("port %0d sends frame %0d, model has it on port %0d (sent %0b)", port,
                         id, record.port, record.appeared));
          mac_current[port] = null;
        end else begin
          record.appeared = 1'b1;
          record.appear_cycle = now_cycle;
          mac_current[port] = record;
          check_order(port, record, now_cycle);
          if (record.due_late >= 0 && !record.latency_judged) begin
            record.latency_judged = 1'b1;
            if (!latency_waived(port, record, last_busy[port])) begin
              latency_checked[port]++;
            end
          end
        end
      end
    end
    last_busy[port] = now_cycle;
    if (ready) begin
      mac_held_valid[port] = 1'b0;
      if (!mac_in_frame[port]) begin
        mac_in_frame[port] = 1'b1;
        if (mac_current[port] != null) begin
          mac_current[port].transfer_cycle = now_cycle;
        end
      end
      if (window_start >= 0 && now_cycle > window_start && now_cycle <= window_end) begin
        window_bytes[port] += $countones(mac_tkeep[port]);
      end
      begin
        logic [7:0] keep;
        bit gap;
        keep = mac_tkeep[port];
        gap = 1'b0;
        for (int b = 0; b < 8; b++) begin
          if (keep[b]) begin
            if (gap) begin
              fail($sformatf("mac%0d_tkeep %08b is not contiguous", port, keep));
            end
            if (mac_count[port] < MAX_LENGTH + 72) begin
              mac_bytes[port][mac_count[port]] = mac_tdata[port][8*b +: 8];
              mac_count[port]++;
            end
          end else begin
            gap = 1'b1;
          end
        end
        if (keep == 8'h00 || (!mac_tlast[port] && keep != 8'hFF)) begin
          fail($sformatf("mac%0d_tkeep %08b on a word that is not the last", port, keep));
        end
      end
      if (mac_tlast[port]) begin
        if (mac_current[port] != null) begin
          frame_record record;
          byte_queue_t seen;
          record = mac_current[port];
          for (int i = 0; i < mac_count[port]; i++) begin
            seen.push_back(mac_bytes[port][i]);
          end
          check_frame(port, record, seen, now_cycle);
          record.done = 1'b1;
          port_model[port].frames_out++;
          if (record.stale_possible) begin
            stale_seen[port]++;
          end
          remove_pending(port, record);
          note_return(port, now_cycle, record.length);
          follow_id[port] = due_behind(port, now_cycle);
          if (follow_id[port] > 0) begin
            follow_cycle[port] = now_cycle + 1;
          end
        end
        mac_count[port] = 0;
        mac_in_frame[port] = 1'b0;
        mac_shown[port] = 1'b0;
        mac_current[port] = null;
      end else if (mac_count[port] > MAX_LENGTH + 64) begin
        fail($sformatf("port %0d frame runs past %0d bytes", port, MAX_LENGTH + 64));
        mac_count[port] = 0;
      end
    end else begin
      mac_held[port] = word;
      mac_held_valid[port] = 1'b1;
    end
  endfunction

  // Due, stale and release latency of queued frames
  function automatic void scoreboard_tick(longint now_cycle);
    time_t time_low;
    time_t time_high;
    key_t key_low;
    key_t key_high;
    partition_bounds(now_cycle, time_low, time_high);
    key_low = time_key(time_low);
    key_high = time_key(time_high);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < pending[p].items.size(); i++) begin
        frame_record record;
        record = pending[p].items[i];
        if (record.appeared) begin
          continue;
        end
        if (record.due_early < 0 && key_not_after(record.key_lo, key_high)) begin
          record.due_early = now_cycle;
        end
        if (record.due_late < 0 && key_not_after(record.key_hi, key_low)) begin
          record.due_late = now_cycle;
        end
        if (!record.stale_possible && key_stale(record.key_lo, key_high)) begin
          record.stale_possible = 1'b1;
        end
      end
      for (int i = 0; i < pending[p].items.size(); i++) begin
        frame_record record;
        record = pending[p].items[i];
        if (record.appeared || record.latency_judged || record.due_late < 0) begin
          continue;
        end
        if (now_cycle < record.due_late + RELEASE_BOUND) begin
          continue;
        end
        record.latency_judged = 1'b1;
        if (!latency_waived(p, record, last_busy[p])) begin
          fail($sformatf("port %0d frame %0d due in cycle %0d (key %0d) not out %0d cycles later",
                         p, record.id, record.due_late, record.key_hi, RELEASE_BOUND));
        end
      end
    end
  endfunction

  // Release bound applies with the port idle, the MAC ready and no other frame due
  function automatic bit latency_waived(int port, frame_record record, longint busy);
    longint due;
    due = record.due_late;
    if (record.stale_possible || busy >= due || last_not_ready[port] >= due - 1 ||
        record.last_cycle + INSERT_MARGIN > due || record.generation != generation) begin
      return 1'b1;
    end
    for (int j = 0; j < pending[port].items.size(); j++) begin
      frame_record other;
      other = pending[port].items[j];
      if (other != record && (other.appear_cycle < 0 || other.appear_cycle >= due) &&
          (other.stale_possible ||
           (other.due_early >= 0 && other.due_early <= due + RELEASE_BOUND))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Frame that was due long enough before a frame ended to follow it at once, else 0. Stale
  // drops share the release with sent frames, so a port with a stale candidate is left out.
  function automatic int due_behind(int port, longint now_cycle);
    int id;
    id = 0;
    for (int i = 0; i < pending[port].items.size(); i++) begin
      frame_record other;
      longint due;
      other = pending[port].items[i];
      if (other.stale_possible && !other.appeared) begin
        return 0;
      end
      due = other.due_late;
      if (other.last_cycle + INSERT_MARGIN > due) begin
        due = other.last_cycle + INSERT_MARGIN;
      end
      if (!other.appeared && other.generation == generation && other.due_late >= 0 &&
          due + RELEASE_BOUND <= now_cycle) begin
        id = other.id;
      end
    end
    return id;
  endfunction

  // MAC ready patterns: 0 always, 1 random percent, 2 stalled, 3 random with long stalls
  function automatic void ready_tick(int port);
    logic next;
    case (ready_mode[port])
      0: next = 1'b1;
      1: next = ($urandom_range(99, 0) < ready_percent[port]);
      2: next = 1'b0;
      default: begin
        if (stall_left[port] > 0) begin
          stall_left[port]--;
          next = 1'b0;
        end else if ($urandom_range(999, 0) == 0) begin
          stall_left[port] = $urandom_range(600, 100);
          next = 1'b0;
        end else begin
          next = ($urandom_range(99, 0) < ready_percent[port]);
        end
      end
    endcase
    mac_ready_next[port] = next;
  endfunction

  // Every clk edge
  always @(posedge clk) begin
    longint now_cycle;
    cycle = cycle + 1;
    now_cycle = cycle;
    pins_history[now_cycle % HISTORY] = t5g_time;

    // Track the core reset
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end

    // Check the ingress ready
    if (core_low > 3 && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is %b %0d cycles into the core reset", s_axis_tready,
                     core_low));
    end
    if (core_high > 16 && s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b %0d cycles after the core reset", s_axis_tready,
                     core_high));
    end

    modem_tick(now_cycle);
    for (int p = 0; p < PORTS; p++) begin
      mac_tick(p, now_cycle);
    end
    scoreboard_tick(now_cycle);

    // Drive the next cycle
    if (now_cycle == scheduled_jump_cycle) begin
      pending_jump = scheduled_jump;
    end
    t5g_next = t5g_time + {32'd0, pins_step} + pending_jump;
    if (pending_jump != 0) begin
      last_jump_cycle = now_cycle + 1;
    end
    pending_jump = '0;
    for (int p = 0; p < PORTS; p++) begin
      ready_tick(p);
    end
  end

  // APB pready and pslverr during presetn
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low++;
    end else begin
      apb_low = 0;
    end
    if (apb_low > 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_pready %b apb_pslverr %b %0d pclk cycles into presetn", apb_pready,
                     apb_pslverr, apb_low));
    end
  end

  // APB master
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;

  // Requests to the APB master and their outcomes, by ticket
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    longint      start;
    longint      finish;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t apb_results [$];
  apb_request_t apb_current;
  int apb_issued = 0;
  int apb_completed = 0;
  int apb_state = 0;
  int apb_waits = 0;
  longint apb_current_start = 0;

  function automatic void apb_complete(logic [31:0] data, bit error, bit cut);
    apb_results.push_back('{data: data, error: error, cut: cut, start: apb_current_start,
                            finish: cycle});
    apb_completed++;
    apb_state = 0;
    apb_select_next = 1'b0;
    apb_enable_next = 1'b0;
  endfunction

  // Master: setup, then access until pready
  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_state != 0) begin
        apb_complete('0, 1'b0, 1'b1);
      end
      apb_select_next = 1'b0;
      apb_enable_next = 1'b0;
    end else if (apb_state == 1) begin
      apb_enable_next = 1'b1;
      apb_state = 2;
      apb_waits = 0;
    end else if (apb_state == 2) begin
      if (apb_pready === 1'b1) begin
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          fail($sformatf("apb_pslverr unknown at address %03h", apb_current.address));
        end
        if (apb_pslverr === 1'b1 && apb_prdata !== '0) begin
          fail($sformatf("APB error response at %03h carries apb_prdata %08h, not 0",
                         apb_current.address, apb_prdata));
        end
        apb_complete(apb_prdata, apb_pslverr === 1'b1, 1'b0);
      end else begin
        if (apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready unknown at address %03h", apb_current.address));
        end
        apb_waits++;
        if (apb_waits == 16 && core_high > 200) begin
          fail($sformatf("APB access to %03h takes more than 16 pclk cycles",
                         apb_current.address));
        end
        if (apb_waits > 400) begin
          fail($sformatf("APB access to %03h never completes", apb_current.address));
          apb_complete('0, 1'b1, 1'b0);
        end
      end
    end
  end

  // Start the next transfer at the falling edge, so that it follows the last without a gap
  always @(negedge pclk) begin
    if (presetn && apb_state == 0 && apb_requests.size() > 0) begin
      apb_current = apb_requests.pop_front();
      apb_select_next = 1'b1;
      apb_enable_next = 1'b0;
      apb_write_reg_next = apb_current.write;
      apb_address_reg_next = apb_current.address;
      apb_data_reg_next = apb_current.write ? apb_current.data : 32'($urandom());
      apb_current_start = cycle;
      apb_state = 1;
    end
    apb_select = apb_select_next;
    apb_enable = apb_enable_next;
    apb_write_reg = apb_write_reg_next;
    apb_address_reg = apb_address_reg_next;
    apb_data_reg = apb_data_reg_next;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit cut);
    apb_result_t result;
    int ticket;
    apb_issued++;
    ticket = apb_issued;
    apb_requests.push_back('{write: write, address: address, data: data});
    while (apb_completed < ticket) begin
      @(posedge pclk);
      #(0.5);
    end
    result = apb_results.pop_front();
    read_data = result.data;
    error = result.error;
    cut = result.cut;
    apb_start_cycle = result.start;
    apb_end_cycle = result.finish;
  endtask

  // Apply a completed stream table write to the model
  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    int entry;
    if (address < 12'h200 || address >= 12'h400) begin
      return;
    end
    entry = (address - 12'h200) / 16;
    case (address[3:2])
      2'd0: table_state[entry].mac_lo = data;
      2'd1: table_state[entry].mac_hi = data;
      2'd2: table_state[entry].dest = data;
      default: table_state[entry].hold = data;
    endcase
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit cut;
    apb_transfer(1'b1, address, data, ignored, error, cut);
    if (error || cut) begin
      fail($sformatf("APB write %03h = %08h: pslverr %0b cut %0b", address, data, error, cut));
      return;
    end
    model_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    apb_transfer(1'b0, address, '0, data, error, cut);
    if (error || cut) begin
      fail($sformatf("APB read %03h: pslverr %0b cut %0b", address, error, cut));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what,
                             logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%03h) reads %08h, model %08h", what, address, data & mask,
                     expected & mask));
    end
  endtask

  // Read FREE_CELLS, whose value the port's count took in some cycle
  task automatic read_free_cells(int port, output int value);
    logic [31:0] data;
    apb_read(port_address(port, PORT_FREE_CELLS), data);
    value = int'(data);
    if (data > CELLS) begin
      fail($sformatf("port %0d FREE_CELLS reads %0d", port, data));
    end
    min_level(port, value, 1'b0);
  endtask

  // Check FREE_CELLS_MIN against its bounds, exactly where they meet
  task automatic check_free_min(int port, string what, output int value);
    logic [31:0] data;
    apb_read(port_address(port, PORT_FREE_CELLS_MIN), data);
    value = int'(data);
    if (data < min_floor[port] || data > min_ceiling[port]) begin
      fail($sformatf("port %0d FREE_CELLS_MIN %s reads %0d, model %0d..%0d", port, what, data,
                     min_floor[port], min_ceiling[port]));
    end
  endtask

  // Restart FREE_CELLS_MIN on a drained port with data that is not the count
  task automatic restart_free_min(int port, logic [31:0] data, string what);
    int value;
    apb_write_plain(port_address(port, PORT_FREE_CELLS_MIN), data);
    min_level(port, CELLS, 1'b1);
    check_free_min(port, $sformatf("after a write of %03h %s", data, what), value);
  endtask

  task automatic read_time(logic [11:0] address, output time_t value);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(address, low);
    apb_read(address + 12'h4, high);
    value = {high, low};
  endtask

  // Settings that the partitions copy
  task automatic write_latency(int port, logic [31:0] value);
    longint start;
    start = cycle;
    push_setting(SETTING_LATENCY + port, '{value: value, start: start, settle: 64'h7FFF_FFFF_FFFF});
    apb_write_plain(port_address(port, PORT_EGRESS_LATENCY), value);
    settle_setting(SETTING_LATENCY + port, apb_end_cycle + SETTLE_MARGIN);
  endtask

  task automatic write_time_step(logic [31:0] value);
    longint start;
    start = cycle;
    push_setting(SETTING_STEP, '{value: value, start: start, settle: 64'h7FFF_FFFF_FFFF});
    apb_write_plain(ADDR_TIME_STEP, value);
    settle_setting(SETTING_STEP, apb_end_cycle + SETTLE_MARGIN);
  endtask

  // Write with no model side effect
  task automatic apb_write_plain(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit cut;
    apb_transfer(1'b1, address, data, ignored, error, cut);
    if (error || cut) begin
      fail($sformatf("APB write %03h = %08h: pslverr %0b cut %0b", address, data, error, cut));
    end
  endtask

  // Check that a 5G time read back lies in the window of an access
  task automatic check_window(time_t value, longint start, longint finish, string what);
    time_t low;
    time_t high;
    low = pins_at(start - 4);
    high = pins_at(finish);
    if (value < low || value > high) begin
      fail($sformatf("%s 5G time %016h outside the access window %016h..%016h", what, value,
                     low, high));
    end
  endtask

  task automatic write_deviation(int domain, deviation_t value);
    time_t reference;
    longint start;
    start = cycle;
    push_setting(SETTING_DEVIATION + domain,
                 '{value: value, start: start, settle: 64'h7FFF_FFFF_FFFF});
    apb_write_plain(domain_address(domain, 8), value);
    settle_setting(SETTING_DEVIATION + domain, apb_end_cycle + SETTLE_MARGIN);
    read_time(domain_address(domain, 16), reference);
    check_window(reference, start, apb_end_cycle, $sformatf("domain %0d reference", domain));
    domains[domain].write_deviation(value, reference);
    expect_read(domain_address(domain, 8), value, $sformatf("domain %0d DEVIATION", domain));
  endtask

  task automatic write_offset(int domain, time_t value);
    time_t reference;
    longint start;
    apb_write_plain(domain_address(domain, 0), value[31:0]);
    domains[domain].write_offset_lo(value[31:0]);
    start = cycle;
    apb_write_plain(domain_address(domain, 4), value[63:32]);
    read_time(domain_address(domain, 16), reference);
    check_window(reference, start, apb_end_cycle, $sformatf("domain %0d reference", domain));
    domains[domain].write_offset_hi(value[63:32], reference);
  endtask

  // Capture a domain and compare with the model
  task automatic check_capture(int domain, output time_t tsn, output time_t captured);
    longint start;
    start = cycle;
    apb_write_plain(ADDR_CAPTURE, 32'(domain));
    read_time(ADDR_CAPTURE_5G, captured);
    check_window(captured, start, apb_end_cycle, $sformatf("domain %0d capture", domain));
    read_time(ADDR_CAPTURE_TSN, tsn);
    if (tsn !== domains[domain].tsn(captured)) begin
      fail($sformatf("domain %0d TSN time %016h at 5G %016h, model %016h", domain, tsn,
                     captured, domains[domain].tsn(captured)));
    end
  endtask

  // Stream table
  task automatic set_stream(int entry, logic [47:0] mac, bit has_tag, logic [11:0] vlan,
                            int port, int entry_class, int hold_ns, bit valid = 1'b1);
    streams[entry] = '{mac: mac, has_tag: has_tag, vlan: vlan, port: port,
                       entry_class: entry_class, hold_ns: hold_ns, valid: valid};
    apb_write(stream_address(entry, 0), mac[31:0]);
    apb_write(stream_address(entry, 8), {26'd0, 2'(entry_class), 1'b0, 3'(port)});
    apb_write(stream_address(entry, 12), {8'd0, 24'(hold_ns)});
    apb_write(stream_address(entry, 4), {valid, 2'b00, has_tag, vlan, mac[47:32]});
  endtask

  function automatic logic [47:0] stream_mac(int entry);
    return {8'h02, 8'h1A, 8'h2B, 8'h3C, 8'h00, 8'(entry)};
  endfunction

  // Stream table: size 0 has every port in classes 0 and 1, size 1 adds class 2 and a tagged
  // twin of entry 0, size 2 adds the two drop entries and a shadow of entry 2
  int table_size = 19;

  task automatic setup_streams(int hold_ns [3], int size);
    table_size = (size == 0) ? 12 : 19;
    for (int e = 0; e < ((size == 0) ? 12 : 18); e++) begin
      int entry_class;
      entry_class = e / 6;
      if (entry_class == 2 && (e % 2) == 1) begin
        entry_class = 3;
      end
      set_stream(e, stream_mac(e), (e / 6) == 1, 12'(100 + e), e % 6, entry_class,
                 hold_ns[e / 6]);
    end
    if (size > 0) begin
      set_stream(18, stream_mac(0), 1'b1, 12'd218, 0, 0, hold_ns[0]);
    end
    if (size > 1) begin
      set_stream(24, stream_mac(24), 1'b0, 12'd0, 6, 0, hold_ns[0]);
      set_stream(25, stream_mac(25), 1'b1, 12'd77, 7, 1, hold_ns[0]);
      set_stream(26, stream_mac(2), 1'b0, 12'd0, 5, 1, hold_ns[1]);
    end
    note("stream table written");
  endtask

  // Ready patterns
  function automatic void set_ready(int port, int mode, int percent = 100);
    ready_mode[port] = mode;
    ready_percent[port] = percent;
    stall_left[port] = 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_modem_idle(int limit = 200000);
    int waited;
    waited = 0;
    while ((modem_queue.size() > 0 || modem_current != null) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("modem queue does not drain");
    end
  endtask

  // Wait until every frame the model expects has left
  task automatic drain_body(int limit);
    int waited;
    bit busy;
    wait_modem_idle();
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < pending[p].items.size(); i++) begin
          if (!pending[p].items[i].stale_possible) begin
            busy = 1'b1;
          end
        end
      end
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < pending[p].items.size(); i++) begin
        if (!pending[p].items[i].stale_possible) begin
          fail($sformatf("port %0d frame %0d (key %0d..%0d, class %0d) never left", p,
                         pending[p].items[i].id, pending[p].items[i].key_lo,
                         pending[p].items[i].key_hi,
                         pending[p].items[i].heap_class));
        end
      end
    end
  endtask

  // Stale candidates that never left are stale drops
  function automatic int stale_drops(int port);
    int count;
    count = 0;
    for (int i = 0; i < pending[port].items.size(); i++) begin
      if (pending[port].items[i].stale_possible && !pending[port].items[i].appeared) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void settle_stale();
    for (int p = 0; p < PORTS; p++) begin
      port_model[p].drop_stale += stale_drops(p);
      for (int i = pending[p].items.size() - 1; i >= 0; i--) begin
        frame_record record;
        record = pending[p].items[i];
        if (record.stale_possible && !record.appeared) begin
          record.done = 1'b1;
          frames_by_id.delete(record.id);
          delete_pending(p, i);
        end
      end
    end
  endfunction

  // Compare every counter with the model
  bit counters_full = 1'b1;

  task automatic check_counters_body();
    settle_stale();
    expect_read(ADDR_FRAMES_IN, top_model.frames_in, "FRAMES_IN");
    expect_read(ADDR_DROP_UNMATCHED, top_model.drop_unmatched, "DROP_UNMATCHED");
    expect_read(ADDR_DROP_LENGTH, top_model.drop_length, "DROP_LENGTH");
    expect_read(ADDR_DROP_TRAILER, top_model.drop_trailer, "DROP_TRAILER");
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] expected [10];
      int lowest;
      expected[PORT_FRAMES_OUT] = port_model[p].frames_out;
      expected[PORT_DROP_NO_CELL] = port_model[p].drop_no_cell;
      expected[PORT_DROP_HEAP_FULL] = port_model[p].drop_heap_full;
      expected[PORT_DROP_STALE] = port_model[p].drop_stale;
      expected[PORT_DROP_INGRESS] = port_model[p].drop_ingress;
      expected[PORT_PTP_CORRECTED] = port_model[p].ptp_corrected;
      expected[PORT_FREE_CELLS] = CELLS;
      expected[PORT_HEAP_COUNT] = '0;

      // Read the drop counters that should stay 0 only in runs that check every counter
      for (int w = PORT_FREE_CELLS; w <= PORT_PTP_CORRECTED; w++) begin
        if (counters_full || expected[w] != 0 || w == PORT_FRAMES_OUT || w == PORT_FREE_CELLS ||
            w == PORT_HEAP_COUNT) begin
          expect_read(port_address(p, w), expected[w], $sformatf("port %0d word %0d", p, w));
        end
      end
      check_free_min(p, "after the traffic", lowest);
    end
    note($sformatf("counters checked: %0d frames in, %0d out", top_model.frames_in,
                   port_model[0].frames_out + port_model[1].frames_out +
                   port_model[2].frames_out + port_model[3].frames_out +
                   port_model[4].frames_out + port_model[5].frames_out));
  endtask

  // Resets

  // Hold rst_n low for the given clk cycles, starting between edges
  task automatic pulse_core_reset(int cycles, real offset_ns = 0.2);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    model_core_reset();
    repeat (cycles) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles, real offset_ns = 0.5);
    @(posedge pclk);
    #(offset_ns);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(0.5);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.2);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.5);
        presetn = 1'b1;
      end
    join
    model_core_reset();
    wait_core_ready();
  endtask

  // Wait until an access completes without error after a core reset
  task automatic wait_core_ready_body();
    logic [31:0] data;
    bit error;
    bit cut;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 40) begin
      apb_transfer(1'b0, ADDR_ID, '0, data, error, cut);
      tries++;
    end
    if (error || data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h (pslverr %0b) after the core reset", data, error));
    end
    while (core_high < 20) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    begin
      int releases;
      int follows;
      releases = 0;
      follows = 0;
      for (int p = 0; p < PORTS; p++) begin
        releases += latency_checked[p];
        follows += follow_checked[p];
      end
      note($sformatf({"%0d frames, %0d corrections, %0d release bounds and %0d back-to-back ",
                      "starts checked, %0d errors"}, frames_checked, ptp_checked, releases,
                     follows, errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Common setup of a run
  int default_holds [3] = '{1500, 900, 2500};

  task automatic setup_body(int holds [3], int size, bit timed);
    setup_streams(holds, size);
    if (timed) begin
      write_deviation(0, 32'sd109951163);
      write_deviation(1, -32'sd54975581);
      write_deviation(2, 32'sd2147483647);
      write_deviation(3, -32'sd2147483648);
      write_latency(1, 32'h000A_8000);
      write_latency(3, 32'd123456789);
      write_latency(5, 32'd1);
    end
  endtask

  // Shared sequences run in one process, so that each is built once
  typedef enum int {
    SERVICE_SETUP,
    SERVICE_DRAIN,
    SERVICE_COUNTERS,
    SERVICE_CORE_READY
  } service_e;

  service_e service_queue [$];
  int service_holds [3];
  int service_size = 1;
  bit service_timed = 1'b0;
  int service_limit = 50000;
  int service_issued = 0;
  int service_done = 0;

  initial begin
    forever begin
      @(posedge clk);
      while (service_queue.size() > 0) begin
        case (service_queue.pop_front())
          SERVICE_SETUP: setup_body(service_holds, service_size, service_timed);
          SERVICE_DRAIN: drain_body(service_limit);
          SERVICE_COUNTERS: check_counters_body();
          default: wait_core_ready_body();
        endcase
        service_done++;
      end
    end
  end

  task automatic call_service(service_e which);
    int ticket;
    service_issued++;
    ticket = service_issued;
    service_queue.push_back(which);
    while (service_done < ticket) begin
      @(negedge clk);
    end
  endtask

  // Write the stream table, and for timed runs the deviations and egress latencies
  task automatic setup(int holds [3], int size, bit timed);
    service_holds = holds;
    service_size = size;
    service_timed = timed;
    call_service(SERVICE_SETUP);
  endtask

  task automatic drain(int limit = 50000);
    service_limit = limit;
    call_service(SERVICE_DRAIN);
  endtask

  task automatic check_counters();
    call_service(SERVICE_COUNTERS);
  endtask

  task automatic wait_core_ready();
    call_service(SERVICE_CORE_READY);
  endtask

  // Runs

  // Sustained bursts into all six ports
  task automatic run_workload();
    int window;
    int frames_per_port;
    real lowest;
    int lowest_port;
    window = 6000;
    void'($value$plusargs("window=%d", window));
    setup(default_holds, 1, 1'b1);
    counters_full = 1'b0;
    set_ready(0, 0);
    set_ready(1, 1, 75);
    set_ready(2, 1, 50);
    set_ready(3, 1, 40);
    set_ready(4, 1, 30);
    set_ready(5, 1, 25);
    count_bursts = 1'b1;
    fork
      begin
        longint stop;
        stop = cycle + 1000 + window + 300;
        while (cycle < stop) begin
          int order [PORTS];
          int burst_frames;
          burst_frames = 0;
          foreach (order[i]) begin
            order[i] = i;
          end

          // Give every port the same bytes in a burst, in a new port order each round
          for (int round = 0; round < 2; round++) begin
            int length;
            length = (($urandom_range(3, 0) == 0) ? $urandom_range(1522, 1000) :
                      $urandom_range(700, 60));
            order.shuffle();
            foreach (order[i]) begin
              int entry;
              int gap;
              entry = order[i] + 6 * $urandom_range(2, 0);
              if (order[i] == 0 && $urandom_range(1, 0) == 0) begin
                entry = 18;
              end
              gap = (burst_frames == 0) ? 420 : 0;
              if ($urandom_range(9, 0) == 0) begin
                void'(queue_ptp(entry, length, $urandom_range(1200, 100), gap, 1'b1));
              end else begin
                void'(queue_stream(entry, length, $urandom_range(1200, 100), gap));
              end
              burst_frames++;
            end
          end
          while (modem_queue.size() > 2) begin
            @(posedge clk);
          end
        end
      end
      begin
        wait_cycles(1000);
        window_start = cycle;
        window_end = cycle + window;
        note($sformatf("measurement window from cycle %0d for %0d cycles", window_start,
                       window));
        wait_cycles(window / 2);
        note($sformatf("workload half way, %0d frames checked", frames_checked));
        wait_cycles(window / 2);
      end
    join
    count_bursts = 1'b0;
    drain();
    check_counters();
    lowest = 1.0e12;
    lowest_port = 0;
    for (int p = 0; p < PORTS; p++) begin
      real mbps;
      mbps = real'(window_bytes[p]) * 8.0 * 1000.0 / (real'(window) * period_ns);
      note($sformatf("port %0d egress %0.0f Mb/s", p, mbps));
      if (mbps < lowest) begin
        lowest = mbps;
        lowest_port = p;
      end
    end
    $display("FIGURE port_min_mbps %0d", $rtoi(lowest));
    $display("FIGURE ingress_burst_pct %0d",
             (burst_cycles == 0) ? 0 : $rtoi(100.0 * real'(burst_accepted) / real'(burst_cycles)));
    if (lowest < 2500.0) begin
      fail($sformatf("port %0d sustains only %0.0f Mb/s", lowest_port, lowest));
    end
    if (burst_accepted != burst_cycles) begin
      fail($sformatf("ingress took %0d of %0d burst words", burst_accepted, burst_cycles));
    end
  endtask

  // Event messages in every domain, with MAC stalls
  task automatic run_gptp();
    int holds [3] = '{600000, 2000, 1200000};
    setup(holds, 0, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 3, 60);
    end
    set_ready(0, 0);
    for (int n = 0; n < 100; n++) begin
      int entry;
      entry = $urandom_range(table_size - 1, 0);
      void'(queue_ptp(entry, $urandom_range(220, 60), $urandom_range(2500, 150),
                      $urandom_range(40, 0), ($urandom_range(4, 0) != 0)));
      if (n % 10 == 0) begin
        void'(queue_stream($urandom_range(table_size - 1, 0), $urandom_range(300, 60),
                           $urandom_range(2000, 200), 0));
      end
      if (n % 40 == 0) begin
        note($sformatf("%0d PTP frames queued", n));
        while (modem_queue.size() > 4) begin
          @(posedge clk);
        end
      end
    end

    // Residence above 2^48 units, ingress times 150 key wraps back
    for (int n = 0; n < 8; n++) begin
      modem_item item;
      item = queue_ptp(n % 6, 90, 500, 10, 1'b1);
      item.age = item.age + (time_t'(150) << 41);
    end

    // Field straddling two lines in long frames
    for (int n = 0; n < 6; n++) begin
      void'(queue_ptp(6 + n, $urandom_range(1522, 800), 800, 0, 1'b1));
    end
    drain();
    check_counters();
    if (ptp_checked < 60) begin
      fail($sformatf("only %0d corrections checked", ptp_checked));
    end
  endtask

  // Many frames with shuffled keys on one class, and classes due together
  task automatic run_heap_order();
    int holds [3] = '{9000, 700, 700};
    time_t shared;
    setup(holds, 1, 1'b0);
    counters_full = 1'b0;
    set_ready(2, 0);
    set_ready(3, 0);

    // Shuffled and equal keys on port 2, class 0
    for (int n = 0; n < 120; n++) begin
      modem_item item;
      item = queue_stream(2, $urandom_range(64, 60), 1200 + $urandom_range(3000, 0), 0);
      if (n % 9 == 4) begin
        modem_item twin;
        twin = queue_stream(2, 64, 0, 0);
        twin.fixed_ingress = 1'b1;
        twin.ingress = pins_at(cycle) - ns_to_q(7600 - 15 * n);
        item.fixed_ingress = 1'b1;
        item.ingress = twin.ingress;
      end
      if (n % 50 == 0) begin
        note($sformatf("%0d frames queued on one class", n));
      end
    end
    wait_modem_idle();
    note("inserts done, pops continue");
    drain();

    // Three classes due in one cycle on port 3
    set_stream(3, stream_mac(3), 1'b0, 12'd0, 3, 0, 700);
    for (int n = 0; n < 4; n++) begin
      modem_item item;
      shared = pins_at(cycle) - ns_to_q(200);
      item = queue_stream(15, 80, 0, 0);
      item.fixed_ingress = 1'b1;
      item.ingress = shared;
      item = queue_stream(9, 80, 0, 0);
      item.fixed_ingress = 1'b1;
      item.ingress = shared;
      item = queue_stream(3, 80, 0, 0);
      item.fixed_ingress = 1'b1;
      item.ingress = shared;
      wait_modem_idle();
      wait_cycles(820 + n * 3);
    end
    drain();

    // Keep the class 2 heap of port 4 about 50 deep while frames leave as they fall due, so
    // that inserts meet pops (a replace) and each new key, behind every queued one, sifts down
    for (int n = 0; n < 160; n++) begin
      void'(queue_stream(16, $urandom_range(68, 60), 500, $urandom_range(2, 0)));
    end
    wait_modem_idle();
    note("class 2 inserts met pops on port 4");
    drain();
    check_forward_step();
    check_counters();
  endtask

  // Step the 5G time 12 ms forward over 150 frames queued on port 2 class 0, none of them
  // due and none within 0.5 ms of the stale limit after the step, while 60 new frames arrive
  // for the same heap as the stale roots are dropped
  task automatic check_forward_step();
    modem_item stale [$];
    modem_item due [$];
    modem_item waiting [$];
    frame_record sent [$];
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    longint step_cycle;
    int budget;
    int queued;
    set_stream(20, stream_mac(20), 1'b0, 12'd0, 2, 0, 10000000);
    set_ready(2, 0);
    apb_read(port_address(2, PORT_DROP_STALE), stale_before);
    for (int n = 0; n < 150; n++) begin
      if (n % 2 == 0) begin
        stale.push_back(queue_stream(20, $urandom_range(64, 60),
                                     1000 * longint'($urandom_range(4800, 1250)), 0));
      end else begin
        due.push_back(queue_stream(20, $urandom_range(64, 60),
                                   1000 * longint'($urandom_range(8750, 5800)), 0));
      end
    end
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN);
    expect_read(port_address(2, PORT_HEAP_COUNT), 32'd150, "port 2 HEAP_COUNT before the step",
                32'h0000_00FF);

    // Step, then send frames due at once and frames due 2.5 to 8.75 ms later
    note("5G time steps 12 ms forward over 150 queued frames");
    pending_jump = ns_to_q(12000000);
    wait_cycles(2);
    step_cycle = last_jump_cycle;
    for (int n = 0; n < 60; n++) begin
      if (n % 2 == 0) begin
        due.push_back(queue_stream(20, $urandom_range(64, 60), 0, 0));
      end else begin
        waiting.push_back(queue_stream(20, $urandom_range(64, 60),
                                       1000 * longint'($urandom_range(8750, 2500)), 0));
      end
    end

    // Check that the due frames leave back to back behind the stale drops, in key order
    budget = TIME_LATENCY + RELEASE_BOUND + INSERT_MARGIN + 2 * stale.size();
    foreach (due[i]) begin
      budget += (due[i].frame.size() + 7) / 8 + 1;
    end
    wait_modem_idle();
    while (cycle < step_cycle + budget) begin
      @(posedge clk);
    end
    queued = 0;
    foreach (due[i]) begin
      if (!frames_by_id.exists(due[i].id) || !frames_by_id[due[i].id].appeared) begin
        queued++;
      end else begin
        sent.push_back(frames_by_id[due[i].id]);
      end
    end
    if (queued > 0) begin
      fail($sformatf({"forward step of 12 ms: %0d of %0d due frames on port 2 still queued %0d ",
                      "cycles after the step"}, queued, due.size(), budget));
    end
    sent.sort() with (item.appear_cycle);
    for (int i = 1; i < sent.size(); i++) begin
      if ($signed(sent[i].ingress - sent[i-1].ingress) < 0) begin
        fail($sformatf({"forward step of 12 ms: frame %0d left port 2 after frame %0d, whose key ",
                        "is later"}, sent[i].id, sent[i-1].id));
        break;
      end
    end

    // Check that exactly the stale roots were dropped and the waiting frames are queued
    apb_read(port_address(2, PORT_DROP_STALE), stale_after);
    if (stale_after - stale_before != stale.size()) begin
      fail($sformatf({"forward step of 12 ms: DROP_STALE rose by %0d, %0d frames more than ",
                      "6.7 ms overdue"}, stale_after - stale_before, stale.size()));
    end
    expect_read(port_address(2, PORT_HEAP_COUNT), waiting.size(),
                "port 2 HEAP_COUNT after the forward step of 12 ms", 32'h0000_00FF);

    // Step 9 ms forward again, which makes the waiting frames due and none of them stale
    note("5G time steps 9 ms forward over the frames that wait");
    pending_jump = ns_to_q(9000000);
    wait_cycles(2);
    step_cycle = last_jump_cycle;
    budget = TIME_LATENCY + RELEASE_BOUND;
    foreach (waiting[i]) begin
      budget += (waiting[i].frame.size() + 7) / 8 + 1;
    end
    wait_cycles(budget);
    queued = 0;
    foreach (waiting[i]) begin
      if (!frames_by_id.exists(waiting[i].id) || !frames_by_id[waiting[i].id].appeared) begin
        queued++;
      end
    end
    if (queued > 0) begin
      fail($sformatf({"second step of 9 ms: %0d of %0d due frames on port 2 still queued %0d ",
                      "cycles after it"}, queued, waiting.size(), budget));
    end
    drain();
  endtask

  // Deep heaps on every port, filled behind stalled MACs and drained in key order
  task automatic run_heap_fill();
    int holds [3] = '{20000, 20000, 20000};
    int plan [2][PORTS][HEAPS] = '{'{'{0, 240, 0}, '{0, 0, 240}, '{0, 0, 120},
                                     '{240, 0, 0}, '{0, 150, 0}, '{0, 240, 0}},
                                   '{'{100, 0, 156}, '{30, 30, 0}, '{30, 30, 0},
                                     '{0, 30, 30}, '{0, 100, 0}, '{100, 0, 156}}};
    setup(holds, 1, 1'b0);
    counters_full = 1'b0;

    // On a fresh port 3, end a sent frame while stale frames are dropped, first with the cell
    // after its last one still free and then with that cell as the sent frame's last cell
    set_stream(20, stream_mac(20), 1'b0, 12'd0, 3, 1, 5000000);
    set_ready(3, 2);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        void'(queue_stream(3, 64, 100, 0));
      end
      for (int n = 0; n < 16; n++) begin
        void'(queue_stream(20, 64, 5000000, 0));
      end
      if (round == 0) begin
        void'(queue_stream(3, 304, 100, 0));
      end
      wait_modem_idle();
      fork
        wait_cycles(INSERT_MARGIN + 150);
        begin
          int level;
          wait_cycles(INSERT_MARGIN);
          read_free_cells(3, level);
          if (level != CELLS - held_cells(3)) begin
            fail($sformatf("port 3 FREE_CELLS reads %0d with the queue stored, model %0d", level,
                           CELLS - held_cells(3)));
          end
        end
      join

      // Step the time so that the queue goes stale while the frame leaves. The frame ends
      // an odd number of cycles later in the second round, because stale drops come every
      // other cycle and one of the two ends must meet one.
      if (round == 0) begin
        set_ready(3, 0);
        wait_cycles(12);
        pending_jump = ns_to_q(11800000);
      end else begin
        pending_jump = ns_to_q(11800000);
        wait_cycles(17);
        set_ready(3, 0);
      end
      wait_cycles(300);
      set_ready(3, 2);
    end
    settle_stale();
    note("port 3 returns met stale drops");

    for (int phase = 0; phase < 2; phase++) begin
      int entries [$];
      int total;
      int filled [PORTS];
      int samples;

      // Check the minimum that the traffic so far left, then restart it on the drained ports
      for (int p = 0; p < PORTS; p++) begin
        int lowest;
        check_free_min(p, $sformatf("before fill %0d", phase), lowest);
        restart_free_min(p, (p % 2 == 0) ? 32'h0000_0005 : 32'h0000_01FF,
                         $sformatf("before fill %0d", phase));
      end

      // Shuffle the frames of every heap into one modem stream
      entries = {};
      for (int p = 0; p < PORTS; p++) begin
        for (int h = 0; h < HEAPS; h++) begin
          for (int n = 0; n < plan[phase][p][h]; n++) begin
            entries.push_back(p + 6 * h);
          end
        end
      end
      entries.shuffle();
      total = entries.size();

      // Stall the MACs whose heaps fill, and let the others take part of the traffic
      for (int p = 0; p < PORTS; p++) begin
        if (phase == 0 || p == 0 || p == PORTS - 1) begin
          set_ready(p, 2);
        end else begin
          set_ready(p, 1, 30);
        end
      end

      // Spread the keys over the fill, so that a frame can fall due before the ones ahead of it
      foreach (entries[n]) begin
        void'(queue_stream(entries[n], $urandom_range(64, 60),
                           100 + $urandom_range(8 * (total - n), 0), 0));
      end
      note($sformatf("phase %0d: %0d frames queued", phase, total));

      // Check FREE_CELLS_MIN of the stalled ports between two FREE_CELLS reads while they fill,
      // as their counts only fall
      samples = 0;
      while (modem_queue.size() > 0 || modem_current != null) begin
        int p;
        int earlier;
        int later;
        logic [31:0] lowest;
        p = samples % PORTS;
        samples++;
        if (ready_mode[p] != 2) begin
          continue;
        end
        read_free_cells(p, earlier);
        apb_read(port_address(p, PORT_FREE_CELLS_MIN), lowest);
        read_free_cells(p, later);
        if (lowest > earlier || lowest < later) begin
          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d in fill %0d, FREE_CELLS %0d then %0d",
                         p, lowest, phase, earlier, later));
        end
      end
      note($sformatf("phase %0d: FREE_CELLS_MIN followed the fill in %0d reads", phase, samples));
      wait_modem_idle();
      wait_cycles(INSERT_MARGIN);

      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] count;
        apb_read(port_address(p, PORT_HEAP_COUNT), count);
        note($sformatf("port %0d heaps hold %0d, %0d and %0d", p, count[7:0], count[15:8],
                       count[23:16]));
      end

      // Check that the second fill of ports 0 and 5 takes every cell, now linked in the order
      // in which the first drain returned them
      if (phase == 1) begin
        for (int p = 0; p < PORTS; p += PORTS - 1) begin
          expect_read(port_address(p, PORT_FREE_CELLS), 32'd0,
                      $sformatf("port %0d FREE_CELLS with every cell taken", p));
        end
      end

      // Check that each stalled port's minimum is its present count, and bound the others
      for (int p = 0; p < PORTS; p++) begin
        int level;
        read_free_cells(p, level);
        check_free_min(p, $sformatf("after fill %0d", phase), filled[p]);
        if (ready_mode[p] == 2 && (level != CELLS - held_cells(p) || filled[p] != level)) begin
          fail($sformatf("port %0d after fill %0d: FREE_CELLS %0d, FREE_CELLS_MIN %0d, model %0d",
                         p, phase, level, filled[p], CELLS - held_cells(p)));
        end
      end

      // Drain every port and check the order, and that FREE_CELLS_MIN keeps the low count
      // as the cells return
      for (int p = 0; p < PORTS; p++) begin
        set_ready(p, 0);
      end
      samples = 0;
      for (int n = 0; n < 3 * PORTS; n++) begin
        int p;
        int level;
        logic [31:0] lowest;
        p = n % PORTS;
        read_free_cells(p, level);
        apb_read(port_address(p, PORT_FREE_CELLS_MIN), lowest);
        if (lowest != filled[p]) begin
          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d in drain %0d, %0d after the fill",
                         p, lowest, phase, filled[p]));
        end
        if (level > filled[p]) begin
          samples++;
        end
      end
      note($sformatf("phase %0d: FREE_CELLS_MIN held in %0d reads with cells returned", phase,
                     samples));
      if (samples == 0) begin
        fail($sformatf("no cell returned while FREE_CELLS_MIN was read in drain %0d", phase));
      end
      drain();
      note($sformatf("phase %0d drained, %0d frames checked", phase, frames_checked));
    end
    sweep_free_min_write();
    check_counters();
  endtask

  // Sweep a FREE_CELLS_MIN write on port 0 over the cycles in which a stored frame takes its
  // cells. The write restarts the minimum from a count no lower than the one the frame leaves,
  // and the count only falls after it, so the minimum must end at the present count.
  task automatic sweep_free_min_write();
    for (int offset = WRITE_SWEEP_FIRST; offset <= WRITE_SWEEP_LAST; offset++) begin
      int length;
      int lowest;
      logic [31:0] data;
      length = ((offset & 1) == 0) ? 300 : 100;
      data = ((offset & 2) == 0) ? 32'h0000_0005 : 32'h0000_01FF;
      set_ready(0, 2);
      min_level(0, CELLS, 1'b1);
      fork
        begin
          wait_cycles((offset > 0) ? offset : 0);
          apb_write_plain(port_address(0, PORT_FREE_CELLS_MIN), data);
        end
        begin
          wait_cycles((offset < 0) ? -offset : 0);
          void'(queue_stream(0, length, 0, 0));
        end
      join
      wait_modem_idle();
      wait_cycles(16);
      check_free_min(0, $sformatf("after a write %0d cycles after the frame", offset), lowest);

      // Let the frame leave and its cells return
      set_ready(0, 0);
      while (pending[0].items.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(RECENT_WINDOW);
    end
    note($sformatf("FREE_CELLS_MIN writes swept from %0d to %0d cycles after a frame",
                   WRITE_SWEEP_FIRST, WRITE_SWEEP_LAST));
  endtask

  // Late frames, a long MAC stall, clamped holds and stale drops
  task automatic run_late_stall();
    int holds [3] = '{1000, 1500, 2000};
    longint lateness_ns [4] = '{18000000, 24000000, 30000000, 40000000};
    modem_item widest_holds [$];
    setup(holds, 1, 1'b0);
    set_stream(27, stream_mac(27), 1'b0, 12'd0, 4, 0, 12000000);
    set_stream(28, stream_mac(28), 1'b0, 12'd0, 1, 2, 12000000);
    set_stream(29, stream_mac(29), 1'b0, 12'd0, 3, 0, 16777215);
    set_stream(30, stream_mac(30), 1'b0, 12'd0, 2, 0, 0);
    set_ready(1, 2);

    // Late frames on a stalled port
    for (int n = 0; n < 30; n++) begin
      int entry;
      entry = (n % 3 == 0) ? 7 : 1;
      void'(queue_stream(entry, $urandom_range(200, 60), -longint'($urandom_range(20000, 10)),
                         $urandom_range(30, 0)));
      if (n % 4 == 0) begin
        void'(queue_stream(4, $urandom_range(200, 60), -longint'($urandom_range(5000, 10)), 0));
      end
    end
    wait_modem_idle();
    note("late frames queued behind the stall");
    wait_cycles(1200);
    set_ready(1, 0);
    wait_cycles(300);
    set_ready(1, 2);
    note("port 1 stalled again");

    // Stall port 0 with frames of mixed lengths, which go stale at the step
    set_ready(0, 2);
    for (int n = 0; n < 12; n++) begin
      void'(queue_stream(0, $urandom_range(900, 60), $urandom_range(800, 100), 0));
    end

    // Clamped keys and more queued frames
    for (int n = 0; n < 3; n++) begin
      void'(queue_stream(27, 100, 12000000, 0));
      void'(queue_stream(28, 100, 12000000, 0));
    end
    for (int n = 0; n < 12; n++) begin
      void'(queue_stream(1, $urandom_range(200, 60), $urandom_range(800, 100), 0));
    end

    // Hold the largest bound with the trailer at T, which acts as 10 ms. The clamp's time
    // may lie up to 2 cycles before T, so step the pins back by 10 to 40 ns right after the
    // last word to place it before I.
    for (int n = 0; n < 3; n++) begin
      modem_item item;
      item = queue_stream(29, 100, 0, 20);
      item.trailer_at_bound = 1'b1;
      item.bound_margin = '0;
      item.jump_after = 2;
      item.jump = -ns_to_q(10 << n);
      widest_holds.push_back(item);
    end
    wait_modem_idle();
    wait_cycles(2 * INSERT_MARGIN);

    // Check that none of them has left before the 10 ms are up
    foreach (widest_holds[i]) begin
      frame_record record;
      if (!frames_by_id.exists(widest_holds[i].id)) begin
        fail($sformatf("hold of 16,777,215 ns with I at T: frame %0d not stored",
                       widest_holds[i].id));
        continue;
      end
      record = frames_by_id[widest_holds[i].id];
      if (record.appeared) begin
        fail($sformatf({"hold of 16,777,215 ns with I at T: frame %0d left port 3 %0d cycles ",
                        "after its last word, not 10 ms later"}, record.id,
                       record.appear_cycle - record.last_cycle));
      end
    end

    // Step past the clamp, which makes the port 1 queue stale
    note("5G time steps 10.2 ms forward");
    pending_jump = ns_to_q(10200000);
    wait_cycles(400);
    set_ready(0, 0);
    set_ready(1, 0);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      if (stale_drops(p) > 0) begin
        note($sformatf("port %0d: %0d stale drops, %0d stale candidates sent", p, stale_drops(p),
                       stale_seen[p]));
      end
    end
    if (stale_drops(1) == 0) begin
      fail("no stale drop seen on port 1");
    end
    if (stale_drops(0) == 0) begin
      fail("no stale drop seen on port 0");
    end

    // Resume in order after the step
    for (int n = 0; n < 30; n++) begin
      void'(queue_stream(n % 6, $urandom_range(300, 60),
                         longint'($urandom_range(1700, 0)) - 200, 0));
    end
    drain();

    // Send frames 18 to 40 ms late on an idle port with hold 0, each due on arrival
    foreach (lateness_ns[i]) begin
      modem_item item;
      item = queue_stream(30, 100, -lateness_ns[i], 0);
      expect_prompt(item, 2, $sformatf("frame %0d ms late", lateness_ns[i] / 1000000));
      wait_cycles(20);
    end
    drain();
    check_counters();
  endtask

  // Wait for a frame's last word, then check that its first word leaves within the release
  // bound of a frame due on arrival on an idle port
  task automatic expect_prompt(modem_item item, int port, string what);
    frame_record record;
    longint limit;
    wait_modem_idle();
    if (!frames_by_id.exists(item.id)) begin
      fail($sformatf("%s: frame %0d not stored", what, item.id));
      return;
    end
    record = frames_by_id[item.id];
    limit = record.last_cycle + INSERT_MARGIN + RELEASE_BOUND;
    while (!record.appeared && cycle < limit) begin
      @(posedge clk);
    end
    if (!record.appeared) begin
      fail($sformatf("%s (hold 0): frame %0d not on port %0d %0d cycles after its last word",
                     what, record.id, port, INSERT_MARGIN + RELEASE_BOUND));
    end else begin
      note($sformatf("%s: frame %0d on port %0d %0d cycles after its last word", what,
                     record.id, port, record.appear_cycle - record.last_cycle));
    end
  endtask

  // Traffic for the reset runs
  function automatic void queue_mixed(int count, int max_length = 1522);
    for (int n = 0; n < count; n++) begin
      void'(queue_stream($urandom_range(table_size - 1, 0), $urandom_range(max_length, 60),
                         $urandom_range(1500, 100), $urandom_range(3, 0)));
    end
  endfunction

  // Check an access outcome against its effect on STREAM_HOLD of entry 31
  task automatic probe_register(logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    bit cut;
    apb_transfer(1'b0, stream_address(31, 12), '0, data, error, cut);
    if (!error && !cut && data !== expected) begin
      fail($sformatf("%s: entry 31 hold reads %08h, expected %08h", what, data, expected));
    end
  endtask

  function automatic bit mac_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (mac_in_frame[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // rst_n alone in mid-traffic and across APB transfers
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    setup(default_holds, 0, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 70);
    end
    for (int round = 0; round < 2; round++) begin
      queue_mixed(24);
      wait_cycles(900 + 250 * round);
      while (modem_current == null || modem_index < 3 || !mac_busy()) begin
        @(posedge clk);
      end
      note($sformatf("core reset %0d in mid-frame", round));

      // Check that the traffic has taken cells, so that the reset has a minimum to clear
      begin
        int lowered;
        lowered = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (min_ceiling[p] < CELLS) begin
            lowered++;
          end
        end
        if (lowered == 0) begin
          fail($sformatf("no port took a cell before core reset %0d", round));
        end
      end
      fork
        pulse_core_reset((round == 0) ? CORE_RESET_CYCLES : 160);
        begin
          wait_cycles(4);
          modem_queue = {};
          void'(queue_stream(0, 64, 500, 0));
          void'(queue_stream(1, 64, 500, 0));
          if (round > 0) begin
            wait_cycles(24);
            apb_transfer(1'b1, stream_address(31, 12), 32'h0000_1234, data, error, cut);
            if (!error) begin
              fail("write during the core reset completed without pslverr");
            end
            apb_transfer(1'b0, ADDR_ID, '0, data, error, cut);
            if (!error) begin
              fail("read during the core reset completed without pslverr");
            end
          end
        end
      join
      apb_transfer(1'b1, stream_address(31, 12), 32'h0000_00AB, data, error, cut);
      note($sformatf("first access after the core reset: pslverr %0b", error));
      wait_core_ready();
      probe_register(error ? 32'd0 : 32'h0000_00AB, "first write after the core reset");
      for (int p = 0; p < PORTS; p++) begin
        int lowest;
        check_free_min(p, $sformatf("after core reset %0d", round), lowest);
      end
      wait_modem_idle();
      wait_cycles(INSERT_MARGIN);
      expect_read(ADDR_FRAMES_IN, 32'd2, "FRAMES_IN after the core reset");
      expect_read(ADDR_DROP_UNMATCHED, 32'd2, "DROP_UNMATCHED after the core reset");
      expect_read(ADDR_TIME_STEP, TIME_STEP_RESET, "TIME_STEP after the core reset");
      expect_read(domain_address(2, 8), 32'd0, "DEVIATION after the core reset");
      expect_read(port_address(3, PORT_EGRESS_LATENCY), 32'd0,
                  "EGRESS_LATENCY after the core reset");
      expect_read(port_address(3, PORT_DEV + 2), 32'd0, "DEV2 after the core reset");
      apb_write_plain(stream_address(31, 12), 32'd0);
      setup(default_holds, 0, 1'b0);

      // Check that frames after the reset leave whole, and that FREE_CELLS_MIN follows them
      queue_mixed(8, 600);
      drain();
      begin
        int lowered;
        lowered = 0;
        for (int p = 0; p < PORTS; p++) begin
          int lowest;
          check_free_min(p, $sformatf("after the traffic behind core reset %0d", round), lowest);
          if (lowest < CELLS) begin
            lowered++;
          end
        end
        note($sformatf("FREE_CELLS_MIN below %0d on %0d ports after the traffic", CELLS, lowered));
        if (lowered == 0) begin
          fail($sformatf("no port took a cell after core reset %0d", round));
        end
      end
    end

    // Sweep the reset over the cycles of an APB transfer
    for (int offset = 0; offset < 15; offset++) begin
      logic [31:0] value;
      value = 32'h0000_0100 + 32'(offset);
      apb_write_plain(stream_address(31, 12), value);
      fork
        apb_transfer(1'b1, stream_address(31, 12), value + 32'h0001_0000, data, error, cut);
        begin
          wait_cycles(3 * offset + offset % 3);
          pulse_core_reset(CORE_RESET_CYCLES, 0.1 + 0.03 * offset);
        end
      join
      apb_transfer(1'b0, stream_address(31, 12), '0, data, error, cut);
      wait_core_ready();
      wait_cycles(20);
      probe_register(32'd0, $sformatf("entry 31 after a core reset at offset %0d", offset));
      if (offset % 5 == 0) begin
        note($sformatf("core reset at APB offset %0d done", offset));
      end
    end

    // Read FREE_CELLS_MIN as early as the bridge allows after a core reset that clears a low
    // minimum, with the first read a clk cycle later each time
    begin
      int early;
      early = 0;
      for (int port = 0; port < PORTS; port++) begin
        int lowest;
        int tries;
        set_stream(0, stream_mac(0), 1'b0, 12'd0, port, 0, 1500);
        set_ready(port, 2);
        void'(queue_stream(0, 200, 0, 0));
        wait_modem_idle();
        wait_cycles(16);
        check_free_min(port, "with a frame stored", lowest);
        if (lowest == FREE_CELLS_MIN_RESET) begin
          fail($sformatf("port %0d FREE_CELLS_MIN not lowered by a stored frame", port));
        end
        tries = 0;
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            wait_cycles(CORE_RESET_CYCLES - 3 + port);
            error = 1'b1;
            while (error && tries < 40) begin
              apb_transfer(1'b0, port_address(port, PORT_FREE_CELLS_MIN), '0, data, error, cut);
              tries++;
            end
          end
        join
        if (error || cut) begin
          fail($sformatf("port %0d FREE_CELLS_MIN read fails after the core reset", port));
        end else if (data !== FREE_CELLS_MIN_RESET) begin
          fail($sformatf("port %0d FREE_CELLS_MIN reads %0d first after the core reset", port,
                         data));
        end
        if (tries > 1) begin
          early++;
        end
        set_ready(port, 0);
        wait_core_ready();
      end
      note($sformatf("FREE_CELLS_MIN read first after %0d core resets, %0d of them after errors",
                     PORTS, early));
      if (early == 0) begin
        fail("no FREE_CELLS_MIN read started inside the core reset");
      end
    end
    check_counters();
  endtask

  // presetn alone across APB transfers while traffic flows
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    int cut_count;
    cut_count = 0;
    setup(default_holds, 0, 1'b0);
    counters_full = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 80);
    end
    fork
      begin
        for (int n = 0; n < 8; n++) begin
          queue_mixed(12, 600);
          while (modem_queue.size() > 3) begin
            @(posedge clk);
          end
        end
      end
      begin
        for (int offset = 0; offset < 21; offset++) begin
          logic [31:0] old_value;
          logic [31:0] new_value;
          bit write_cut;
          old_value = 32'h0000_2000 + 32'(offset);
          new_value = 32'h0000_3000 + 32'(offset);
          write_cut = (offset % 2) == 0;
          apb_write_plain(stream_address(31, 12), old_value);
          fork
            begin
              if (write_cut) begin
                apb_transfer(1'b1, stream_address(31, 12), new_value, data, error, cut);
              end else begin
                apb_transfer(1'b0, ADDR_CONFIG, '0, data, error, cut);
              end
            end
            begin
              @(posedge pclk);
              #(0.3 + 2.0 * offset);
              presetn = 1'b0;
              repeat (APB_RESET_CYCLES) @(posedge pclk);
              #(0.5);
              presetn = 1'b1;
            end
          join
          if (cut) begin
            cut_count++;
          end

          // First access after presetn
          apb_transfer(1'b0, stream_address(31, 12), '0, data, error, cut);
          if (error || cut) begin
            fail($sformatf("first access after presetn (offset %0d): pslverr %0b", offset,
                           error));
          end else if (data !== old_value && !(write_cut && data === new_value)) begin
            fail($sformatf("entry 31 reads %08h after presetn at offset %0d", data, offset));
          end
          apb_write_plain(stream_address(31, 12), old_value + 32'h0000_0800);
          expect_read(stream_address(31, 12), old_value + 32'h0000_0800,
                      $sformatf("entry 31 after presetn at offset %0d", offset));
          expect_read(ADDR_ID, ID_VALUE, "ID after presetn");
          if (offset % 8 == 0) begin
            note($sformatf("presetn %0d ns into a transfer done", 2 * offset));
          end
        end

        // Check that the sweep reached past the end of the transfer
        note($sformatf("presetn cut %0d of 21 transfers", cut_count));
        if (cut_count == 0 || cut_count == 21) begin
          fail("presetn sweep does not span the transfer");
        end
      end
    join
    drain();
    check_counters();
    check_read_errors();
  endtask

  // Assert rst_n 0 to 7 pclk edges after the setup phase of a TIME_STEP read, so that the
  // reset meets the access before and after the core side has answered it, then read during
  // the core reset. Every error response must carry apb_prdata = 0.
  task automatic check_read_errors();
    int errors_seen;
    errors_seen = 0;
    for (int edges = 0; edges < 8; edges++) begin
      logic [31:0] value;
      bit error;
      bit cut;
      write_time_step(32'h0001_2345);
      fork
        apb_transfer(1'b0, ADDR_TIME_STEP, '0, value, error, cut);
        begin
          do begin
            @(posedge pclk);
          end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
          repeat (edges) @(posedge pclk);
          #(0.3);
          rst_n = 1'b0;
          model_core_reset();
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(0.2);
          rst_n = 1'b1;
        end
      join
      note($sformatf("TIME_STEP read, rst_n %0d pclk edges after its setup phase: pslverr %0b, %s",
                     edges, error, $sformatf("apb_prdata %08h", value)));
      if (cut) begin
        fail($sformatf("TIME_STEP read with rst_n %0d pclk edges after its setup phase was cut",
                       edges));
      end else if (error && value !== '0) begin
        fail($sformatf({"TIME_STEP read with rst_n %0d pclk edges after its setup phase: ",
                        "pslverr 1 with apb_prdata %08h, not 0"}, edges, value));
      end else if (!error && value !== 32'h0001_2345) begin
        fail($sformatf({"TIME_STEP read with rst_n %0d pclk edges after its setup phase: ",
                        "reads %08h without pslverr"}, edges, value));
      end else if (!error && edges <= 2) begin
        fail($sformatf({"TIME_STEP read with rst_n %0d pclk edges after its setup phase: ",
                        "no pslverr, though in flight"}, edges));
      end
      if (error) begin
        errors_seen++;
      end
      wait_core_ready();
    end

    // Read during the core reset, which completes at once with the error
    begin
      logic [31:0] value;
      bit error;
      bit cut;
      write_time_step(32'h0001_2345);
      fork
        pulse_core_reset(100);
        begin
          wait_cycles(40);
          apb_transfer(1'b0, ADDR_TIME_STEP, '0, value, error, cut);
        end
      join
      if (!error || value !== '0) begin
        fail($sformatf("TIME_STEP read during the core reset: pslverr %0b, apb_prdata %08h",
                       error, value));
      end
      wait_core_ready();
    end
    note($sformatf("%0d of 8 TIME_STEP reads cut by rst_n ended with pslverr", errors_seen));
    expect_read(ADDR_TIME_STEP, TIME_STEP_RESET, "TIME_STEP after the core resets");
  endtask

  // Both resets together, with equal and offset edges
  task automatic run_both_resets();
    logic [31:0] data;
    bit error;
    bit cut;
    setup(default_holds, 0, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 80);
    end
    for (int offset = 0; offset < 10; offset++) begin
      apb_write_plain(stream_address(31, 12), 32'h0000_5000 + 32'(offset));
      queue_mixed(3, 300);
      wait_cycles(offset * 7);
      fork
        apb_transfer(1'b1, stream_address(31, 12), 32'h0000_6000, data, error, cut);
        begin
          @(posedge pclk);
          #(0.4 + 4.1 * offset);
          presetn = 1'b0;
          if (offset % 3 == 0) begin
            rst_n = 1'b0;
          end
          #(0.37 * (offset % 5));
          rst_n = 1'b0;
          model_core_reset();
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(posedge clk);
              #(0.2);
              rst_n = 1'b1;
            end
            begin
              repeat (APB_RESET_CYCLES) @(posedge pclk);
              #(0.5 + 0.9 * (offset % 3));
              presetn = 1'b1;
            end
          join
        end
      join
      modem_queue = {};
      apb_transfer(1'b0, stream_address(31, 12), '0, data, error, cut);
      if (cut) begin
        fail("first access after both resets was cut");
      end
      wait_core_ready();
      probe_register(32'd0, $sformatf("entry 31 after both resets at offset %0d", offset));
      if (offset % 4 == 3) begin
        note($sformatf("both resets at offset %0d done", offset));
      end
    end

    // Raise an access during presetn while the core is in reset
    fork
      pulse_core_reset(300);
      begin
        int edges;
        bit seen;
        wait_cycles(40);
        @(posedge pclk);
        #(0.5);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #(0.5);
        apb_hold_select = 1'b1;
        @(posedge pclk);
        #(0.5);
        apb_hold_enable = 1'b1;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.5);
        presetn = 1'b1;

        // Count the pclk edges until the access completes
        edges = 0;
        seen = 1'b0;
        while (!seen && edges < 16) begin
          @(posedge pclk);
          #(0.1);
          edges++;
          seen = (apb_pready === 1'b1);
        end
        note($sformatf("access held across presetn completes %0d pclk edges after it rises",
                       edges));
        if (!seen || apb_pslverr !== 1'b1) begin
          fail($sformatf("access held across presetn: pready %b pslverr %b after %0d edges",
                         apb_pready, apb_pslverr, edges));
        end else if (apb_prdata !== '0) begin
          fail($sformatf("access held across presetn: error response with apb_prdata %08h",
                         apb_prdata));
        end else if (edges <= 2) begin
          fail($sformatf("apb_pready rises %0d pclk edges after presetn rises", edges));
        end
        #(1.0);
        apb_hold_select = 1'b0;
        apb_hold_enable = 1'b0;
      end
    join
    wait_core_ready();
    setup(default_holds, 0, 1'b0);
    queue_mixed(24);
    drain();
    check_counters();
  endtask

  // Domain time across deviation and offset writes
  task automatic run_deviation();
    int holds [3] = '{20000, 3000, 60000};
    deviation_t values [8] = '{32'sd1099511, -32'sd1099511, 32'sd549755813, -32'sd219902325,
                               32'sd2147483647, -32'sd2147483648, 32'sd0, 32'sd7};
    setup(holds, 0, 1'b1);
    counters_full = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 60);
    end
    write_offset(1, 64'h0000_0123_4567_89AB);
    write_offset(2, 64'hFFFF_FF00_0000_0000);
    fork
      begin
        for (int n = 0; n < 100; n++) begin
          void'(queue_ptp($urandom_range(table_size - 1, 0), $urandom_range(200, 60),
                          $urandom_range(3000, 200), $urandom_range(60, 0), 1'b1));
          while (modem_queue.size() > 3) begin
            @(posedge clk);
          end
        end
      end
      begin
        for (int n = 0; n < 8; n++) begin
          int domain;
          time_t tsn_before;
          time_t time_before;
          time_t tsn_after;
          time_t time_after;
          deviation_t old_deviation;
          deviation_t new_deviation;
          longint step;
          longint elapsed;
          longint largest;
          longint bound;
          domain = n % DOMAINS;
          old_deviation = domains[domain].deviation;
          new_deviation = values[(n * 3 + domain) % 8];
          check_capture(domain, tsn_before, time_before);
          write_deviation(domain, new_deviation);
          check_capture(domain, tsn_after, time_after);

          // Check that the time did not step at the write
          elapsed = longint'(time_after - time_before);
          largest = (old_deviation < 0) ? -longint'(old_deviation) : longint'(old_deviation);
          if (new_deviation < 0 && -longint'(new_deviation) > largest) begin
            largest = -longint'(new_deviation);
          end else if (longint'(new_deviation) > largest) begin
            largest = longint'(new_deviation);
          end
          step = longint'(tsn_after - tsn_before) - elapsed;
          bound = ((elapsed * largest) >>> DEVIATION_FRACTION) + 2;
          if (step > bound || step < -bound) begin
            fail($sformatf("domain %0d time steps by %0d units at a deviation write (bound %0d)",
                           domain, step, bound));
          end
          if (n >= DOMAINS) begin
            write_offset(domain, {$urandom(), $urandom()});
            check_capture(domain, tsn_after, time_after);
            write_latency($urandom_range(5, 0), $urandom());
          end
          wait_cycles(150);
          if (n % 4 == 0) begin
            note($sformatf("deviation write %0d checked", n));
          end
        end
      end
    join
    drain();
    for (int p = 0; p < PORTS; p += PORTS - 1) begin
      for (int d = 0; d < DOMAINS; d++) begin
        expect_read(port_address(p, PORT_DEV + d), domains[d].deviation,
                    $sformatf("port %0d DEV%0d", p, d));
      end
    end
    check_counters();
  endtask

  // Drops of every kind, a full buffer and a full heap
  task automatic run_errors();
    int holds [3] = '{1200, 5000000, 1800};
    logic [31:0] data;
    setup(holds, 2, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 70);
    end

    // Drops between good frames
    for (int n = 0; n < 24; n++) begin
      int entry;
      modem_item item;
      byte_queue_t frame;
      int id;
      entry = $urandom_range(5, 0) + 6 * $urandom_range(1, 0) * 2;
      case (n % 10)
        0: begin
          item = queue_stream(entry, $urandom_range(400, 60), 800, 0);
          item.bad_trailer = 1'b1;
        end
        1: void'(queue_stream(entry, $urandom_range(59, 20), 800, 0));
        2: void'(queue_stream(entry, $urandom_range(1600, 1523), 800, 0));
        3: begin
          id = take_id();
          frame = build_frame(id, {8'h02, 8'h77, 8'h00, 8'h00, 8'h00, 8'(n)}, 1'b0, 12'd0,
                              $urandom_range(300, 60), 1'b0, 8'h00, 8'h00, '0);
          void'(queue_raw(frame, id, ns_to_q(100)));
        end
        4: begin
          id = take_id();
          frame = build_frame(id, stream_mac(6), 1'b1, 12'd999, 100, 1'b0, 8'h00, 8'h00, '0);
          void'(queue_raw(frame, id, ns_to_q(100)));
        end
        5: begin
          id = take_id();
          frame = build_frame(id, stream_mac(8), 1'b0, 12'd0, 100, 1'b0, 8'h00, 8'h00, '0);
          void'(queue_raw(frame, id, ns_to_q(100)));
        end
        6: void'(queue_stream(24 + (n / 10) % 2, 100, 800, 0));
        7: begin
          id = take_id();
          frame = build_frame(id, {8'h02, 8'h77, 8'h00, 8'h00, 8'h01, 8'(n)}, 1'b0, 12'd0,
                              40, 1'b0, 8'h00, 8'h00, '0);
          void'(queue_raw(frame, id, ns_to_q(100)));
        end
        8: begin
          item = queue_stream(entry, 1600, 800, 0);
          item.bad_trailer = 1'b1;
        end
        default: void'(queue_stream(entry, $urandom_range(1522, 60), 800, 0));
      endcase
      void'(queue_stream($urandom_range(5, 0), $urandom_range(300, 60), 600, 0));
    end

    // Stripped frames of 0 to 5 bytes, which have no MAC
    for (int length = 0; length < 6; length++) begin
      int id;
      id = take_id();
      void'(queue_raw(build_frame(id, stream_mac(length), 1'b0, 12'd0, length, 1'b0, 8'h00,
                                  8'h00, '0), id, ns_to_q(100), 2));
    end

    // Trailers at the bound, I = T is good and I = T + 1 is bad
    for (int n = 0; n < 8; n++) begin
      modem_item item;
      item = queue_stream(n % 6, $urandom_range(300, 60), 800, n % 3);
      item.trailer_at_bound = 1'b1;
      item.bound_margin = time_t'(n % 2);
    end
    wait_modem_idle();
    note("error frames sent");
    drain();
    check_bank_pairs();

    // Fill the buffer of port 4 behind a stalled MAC to one free cell, offer a frame whose
    // last word needs a second cell, and then take the last cell
    set_ready(4, 2);
    for (int n = 0; n < 10; n++) begin
      void'(queue_stream(10, 1522, 5000000, 2));
    end
    void'(queue_stream(10, 960, 5000000, 2));
    void'(queue_stream(10, 72, 5000000, 2));
    void'(queue_stream(10, 64, 5000000, 2 * RECENT_WINDOW));
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN);
    expect_read(port_address(4, PORT_FREE_CELLS), 32'd0, "port 4 FREE_CELLS with a full buffer");
    void'(queue_stream(10, 60, 5000000, 2));
    void'(queue_stream(10, 700, 5000000, 2 * RECENT_WINDOW));
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN);
    expect_read(port_address(4, PORT_DROP_NO_CELL), port_model[4].drop_no_cell,
                "port 4 DROP_NO_CELL");
    note("port 4 buffer full");

    // Fill the class 1 heap of port 5
    set_ready(5, 2);
    for (int n = 0; n < HEAP_ENTRIES + 2; n++) begin
      void'(queue_stream(11, 60, 4000000 + $urandom_range(900000, 0),
                         (n > HEAP_ENTRIES - 1) ? 2 * RECENT_WINDOW : 0));
    end
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN);
    expect_read(port_address(5, PORT_HEAP_COUNT), 32'd255 << (8 * sent_class(2'd1)),
                "port 5 HEAP_COUNT with a full heap");
    expect_read(port_address(5, PORT_FREE_CELLS), 32'd1, "port 5 FREE_CELLS with a full heap");
    expect_read(port_address(5, PORT_DROP_HEAP_FULL), port_model[5].drop_heap_full,
                "port 5 DROP_HEAP_FULL");
    note("port 5 heap full");

    // Release port 4 by time, make port 5 stale
    pending_jump = ns_to_q(5100000);
    wait_cycles(20);
    set_ready(4, 0);
    while (pending[4].items.size() > 0) begin
      @(posedge clk);
    end
    pending_jump = ns_to_q(8000000);
    wait_cycles(700);
    set_ready(5, 0);
    drain();
    if (stale_drops(5) < 200) begin
      fail($sformatf("only %0d stale drops on port 5", stale_drops(5)));
    end
    check_counters();
  endtask

  // Close a bank 0 line in two cycles in a row while port 5 sends. A frame of 65 to 72
  // bytes closes line 0 of its second cell with its last word, and a one-word frame right
  // behind it closes line 0 of its own cell with its first. Then 12-byte frames, each
  // followed at once by a 7-byte frame, do the same with two dropped frames.
  task automatic check_bank_pairs();
    modem_item closing [$];
    int intact;
    set_ready(5, 0);
    for (int n = 0; n < 2; n++) begin
      void'(queue_stream(5, 1522, 0, 0));
    end
    for (int n = 0; n < 20; n++) begin
      closing.push_back(queue_stream(5, $urandom_range(72, 65), 0, 0));
      void'(queue_stream(5, $urandom_range(8, 6), 0, 0));
    end

    // Shift each pair by one cycle more against the bank reads, so that eight pairs meet
    // every phase of a long frame's reads
    void'(queue_stream(5, 1522, 0, 0));
    for (int n = 0; n < 8; n++) begin
      closing.push_back(queue_stream(5, $urandom_range(72, 65), 0, 1));
      void'(queue_stream(5, $urandom_range(8, 6), 0, 0));
    end
    void'(queue_stream(5, 1522, 0, 0));
    for (int n = 0; n < 8; n++) begin
      void'(queue_stream(5, 12, 0, 1));
      void'(queue_stream(5, 7, 0, 0));
    end
    wait_modem_idle();
    note("bank 0 pairs sent behind long frames on port 5");
    drain();

    // Check that every frame that closed a line next to another left whole
    intact = 0;
    foreach (closing[i]) begin
      if (frames_by_id.exists(closing[i].id) && frames_by_id[closing[i].id].done &&
          frames_by_id[closing[i].id].intact) begin
        intact++;
      end
    end
    note($sformatf("bank 0 pairs: %0d of %0d frames left whole", intact, closing.size()));
    if (intact != closing.size()) begin
      fail($sformatf({"bank 0 pairs: %0d of %0d frames of 65 to 72 bytes followed at once by ",
                      "a one-word frame left port 5 whole"}, intact, closing.size()));
    end
    set_ready(5, 1, 70);
  endtask

  // Steps of the 5G time and a TIME_STEP write with frames queued
  task automatic run_time_step();
    setup(default_holds, 0, 1'b1);
    counters_full = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, (p < 4) ? 0 : 1, 60);
    end
    for (int phase = 1; phase < 6; phase++) begin
      for (int n = 0; n < 24; n++) begin
        if (n % 3 == 0) begin
          void'(queue_ptp($urandom_range(table_size - 1, 0), $urandom_range(200, 60),
                          $urandom_range(3000, 300), $urandom_range(20, 0), 1'b1));
        end else begin
          void'(queue_stream($urandom_range(table_size - 1, 0), $urandom_range(400, 60),
                             $urandom_range(3000, 300), $urandom_range(20, 0)));
        end
      end
      wait_modem_idle();
      wait_cycles(INSERT_MARGIN + 2);
      case (phase)
        0, 3: begin
          note("5G time steps 250 ns forward");
          pending_jump = ns_to_q(250);
        end
        1, 4: begin
          note("5G time steps 1 us forward");
          pending_jump = ns_to_q(1000);
        end
        2: begin
          note("TIME_STEP written with frames queued");
          write_time_step(TIME_STEP_RESET + 32'd6554);
        end
        default: begin
          note("TIME_STEP restored");
          write_time_step(TIME_STEP_RESET);
        end
      endcase
      wait_cycles(400);
    end
    drain();
    check_step_window();
    check_backward_step(8000000);
    check_backward_step(10500000);
    check_time_wrap();
    expect_read(ADDR_TIME_STEP, TIME_STEP_RESET, "TIME_STEP");
    check_counters();
  endtask

  // Step the pins and check that every frame is on its port within a bound of the step
  task automatic step_and_expect(time_t jump, modem_item items [$], int port, int bound,
                                 string what);
    longint step_cycle;
    int queued;
    pending_jump = jump;
    wait_cycles(2);
    step_cycle = last_jump_cycle;
    while (cycle < step_cycle + bound) begin
      @(posedge clk);
    end
    queued = 0;
    foreach (items[i]) begin
      if (!frames_by_id.exists(items[i].id) || !frames_by_id[items[i].id].appeared) begin
        queued++;
      end
    end
    if (queued > 0) begin
      fail($sformatf("%s: %0d of %0d frames not on port %0d %0d cycles after the step", what,
                     queued, items.size(), port, bound));
    end
  endtask

  // Count frames that left
  function automatic int appeared_count(modem_item items [$]);
    int count;
    count = 0;
    foreach (items[i]) begin
      if (frames_by_id.exists(items[i].id) && frames_by_id[items[i].id].appeared) begin
        count++;
      end
    end
    return count;
  endfunction

  // Step the pins in the cycles between the clamp's time and the heap insert of one frame on
  // port 1: +7 ms and -10.5 ms for a frame due on arrival, -0.1 ms for a frame held 10 ms
  task automatic check_step_window();
    set_stream(21, stream_mac(21), 1'b0, 12'd0, 1, 0, 10000000);
    set_stream(22, stream_mac(22), 1'b0, 12'd0, 1, 0, 0);
    set_ready(1, 0);
    for (int offset = 9; offset <= 11; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        modem_item items [$];
        logic [31:0] stale_before;
        logic [31:0] stale_after;
        logic [31:0] count;
        string what;
        apb_read(port_address(1, PORT_DROP_STALE), stale_before);
        case (kind)
          0: begin
            items.push_back(queue_stream(22, 64, 0, 0));
            items[0].jump = ns_to_q(7000000);
            what = "+7 ms";
          end
          1: begin
            items.push_back(queue_stream(22, 64, 0, 0));
            items[0].jump = -ns_to_q(10500000);
            what = "-10.5 ms";
          end
          default: begin
            items.push_back(queue_stream(21, 64, 10000000, 0));
            items[0].jump = -ns_to_q(100000);
            what = "-0.1 ms with a 10 ms hold";
          end
        endcase
        items[0].jump_after = offset;
        what = $sformatf("step of %s in cycle %0d after the last word", what, offset);
        wait_modem_idle();
        wait_cycles(INSERT_MARGIN + 100);
        apb_read(port_address(1, PORT_DROP_STALE), stale_after);
        apb_read(port_address(1, PORT_HEAP_COUNT), count);

        // Check the fate: dropped as stale after +7 ms, otherwise held until due
        if (kind == 0) begin
          if (stale_after - stale_before != 1 || appeared_count(items) != 0) begin
            fail($sformatf("%s: DROP_STALE rose by %0d and %0d frame sent, not dropped as stale",
                           what, stale_after - stale_before, appeared_count(items)));
          end
        end else begin
          if (stale_after != stale_before || count[7:0] != 8'd1 ||
              appeared_count(items) != 0) begin
            fail($sformatf("%s: DROP_STALE rose by %0d, HEAP_COUNT %0d, %0d frame sent, not held",
                           what, stale_after - stale_before, count[7:0], appeared_count(items)));
          end
          step_and_expect((kind == 1) ? ns_to_q(10500000) : ns_to_q(10200000), items, 1,
                          TIME_LATENCY + RELEASE_BOUND, what);
        end
        wait_cycles(100);
      end
    end
    note("steps between the clamp and the heap insert done");
  endtask

  // Step the 5G time back over 20 frames on port 1 that are due 9.5 ms later, then forward
  // twice, the second time making them 0.5 ms overdue
  task automatic check_backward_step(longint back_ns);
    modem_item items [$];
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    logic [31:0] count;
    longint forward_ns;
    int budget;
    string what;
    what = $sformatf("backward step of %0d.%0d ms", back_ns / 1000000, (back_ns / 100000) % 10);
    forward_ns = (back_ns + 10000000) / 2;
    set_stream(21, stream_mac(21), 1'b0, 12'd0, 1, 0, 10000000);
    set_ready(1, 0);
    apb_read(port_address(1, PORT_DROP_STALE), stale_before);
    budget = TIME_LATENCY + RELEASE_BOUND;
    for (int n = 0; n < 20; n++) begin
      items.push_back(queue_stream(21, $urandom_range(64, 60), 9500000, 0));
      budget += (items[n].frame.size() + 7) / 8 + 1;
    end
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN);
    note($sformatf("5G time steps %0d ns back over 20 frames held 9.5 ms", back_ns));
    pending_jump = -ns_to_q(back_ns);
    wait_cycles(300);

    // Check that the frames wait, neither dropped nor sent
    apb_read(port_address(1, PORT_DROP_STALE), stale_after);
    apb_read(port_address(1, PORT_HEAP_COUNT), count);
    if (stale_after != stale_before || count[7:0] != 8'd20 || appeared_count(items) != 0) begin
      fail($sformatf({"%s over 20 frames held 9.5 ms: DROP_STALE rose by %0d, HEAP_COUNT %0d, ",
                      "%0d sent, not waiting"}, what, stale_after - stale_before, count[7:0],
                     appeared_count(items)));
    end
    pending_jump = ns_to_q(forward_ns);
    wait_cycles(300);
    if (appeared_count(items) != 0) begin
      fail($sformatf("%s: %0d frames sent with their keys still %0d us ahead", what,
                     appeared_count(items), (9500000 + back_ns - forward_ns) / 1000));
    end
    step_and_expect(ns_to_q(forward_ns), items, 1, budget, what);
    drain();
  endtask

  // Carry frames on port 3 across the 2^64 wrap of the 5G time. Frames with I after T
  // modulo 2^64 come first and end before the wrap, then frames with I 1 us before T.
  task automatic check_time_wrap();
    localparam int WRAP_LEAD = 300;
    modem_item bad [$];
    modem_item young [$];
    logic [31:0] trailer_before;
    logic [31:0] trailer_after;
    int across;
    int lost;
    string first_lost;
    set_stream(29, stream_mac(29), 1'b0, 12'd0, 3, 0, 0);
    apb_read(ADDR_DROP_TRAILER, trailer_before);
    pending_jump = (time_t'(0) - 64'(WRAP_LEAD) * {32'd0, pins_step}) - t5g_time;
    wait_cycles(2);
    note($sformatf("5G time lands %0d cycles before the 2^64 wrap", WRAP_LEAD));
    for (int n = 0; n < 2; n++) begin
      modem_item item;
      item = queue_stream(29, $urandom_range(100, 60), 0, 0);
      item.bad_trailer = 1'b1;
      item.wrap_check = 1'b1;
      bad.push_back(item);
    end
    for (int n = 0; n < 24; n++) begin
      modem_item item;
      item = queue_stream(29, $urandom_range(300, 60), -1000, 0);
      item.wrap_check = 1'b1;
      young.push_back(item);
    end
    wait_modem_idle();
    wait_cycles(INSERT_MARGIN + 200);

    // Check that every young frame left whole, most of them with I before the wrap and T after
    across = 0;
    lost = 0;
    foreach (young[i]) begin
      frame_record record;
      time_t now;
      if (!frames_by_id.exists(young[i].id)) begin
        fail($sformatf("2^64 wrap: frame %0d with I 1 us before T not stored", young[i].id));
        continue;
      end
      record = frames_by_id[young[i].id];
      now = pins_at(record.last_cycle);
      if (young[i].ingress[63] && !now[63]) begin
        across++;
      end
      if (!record.done || !record.intact) begin
        if (lost == 0) begin
          first_lost = $sformatf("frame %0d, I %016h, T %016h", record.id, young[i].ingress, now);
        end
        lost++;
      end
    end
    note($sformatf("2^64 wrap: %0d frames with I before the wrap and T after it", across));
    if (across < 8) begin
      fail($sformatf("bench: only %0d frames span the 2^64 wrap", across));
    end
    if (lost > 0) begin
      fail($sformatf("2^64 wrap: %0d of %0d frames with I 1 us before T not sent whole (first %s)",
                     lost, young.size(), first_lost));
    end

    // Check that only the frames with I after T modulo 2^64 counted as bad trailers, and
    // that each of them had T before the wrap and I after it
    apb_read(ADDR_DROP_TRAILER, trailer_after);
    if (trailer_after - trailer_before != bad.size()) begin
      fail($sformatf("2^64 wrap: DROP_TRAILER rose by %0d, %0d trailers after T modulo 2^64",
                     trailer_after - trailer_before, bad.size()));
    end
    foreach (bad[i]) begin
      time_t now;
      now = pins_at(bad[i].last_cycle);
      if (!now[63] || bad[i].ingress[63] || !ingress_after(bad[i].ingress, now)) begin
        fail($sformatf("bench: frame %0d has T %016h and I %016h, not on both sides of the wrap",
                       bad[i].id, now, bad[i].ingress));
      end
    end
    drain(4000);
  endtask

  // Register map, read-back, reserved addresses and table writes under traffic
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] reserved [$];
    logic [31:0] values [$];

    // Reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_read(ADDR_STATUS, 32'd1, "STATUS");
    expect_read(ADDR_TIME_STEP, TIME_STEP_RESET, "TIME_STEP");
    for (logic [11:0] a = 12'h010; a < 12'h020; a += 4) begin
      expect_read(a, 32'd0, "top counter at reset");
    end
    for (logic [11:0] a = 12'h028; a < 12'h038; a += 4) begin
      expect_read(a, 32'd0, "capture register at reset");
    end
    for (int d = 0; d < DOMAINS; d += DOMAINS - 1) begin
      for (int w = 0; w < 6; w++) begin
        if (w == 3) begin
          continue;
        end
        expect_read(domain_address(d, 4 * w), 32'd0,
                    $sformatf("domain %0d word %0d at reset", d, w));
      end
    end
    for (int e = 0; e < STREAMS; e += 10) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(stream_address(e, 4 * w), 32'd0, $sformatf("entry %0d at reset", e));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_read(port_address(p, PORT_STATUS), PORT_STATUS_VALUE,
                  $sformatf("port %0d PORT_STATUS", p));
      expect_read(port_address(p, PORT_FREE_CELLS), CELLS, $sformatf("port %0d FREE_CELLS", p));
      expect_read(port_address(p, PORT_FREE_CELLS_MIN), FREE_CELLS_MIN_RESET,
                  $sformatf("port %0d FREE_CELLS_MIN at reset", p));
      for (int w = 1; w < 20; w++) begin
        if (w == PORT_FREE_CELLS || w == PORT_FREE_CELLS_MIN ||
            (p < PORTS - 1 && w > PORT_FRAMES_OUT)) begin
          continue;
        end
        expect_read(port_address(p, w), 32'd0, $sformatf("port %0d word %0d at reset", p, w));
      end
    end
    note("reset values checked");

    // Read back every RW register
    values = {};
    for (int e = 0; e < STREAMS; e++) begin
      logic [31:0] words [4];
      words[0] = $urandom() | 32'h0000_0001;
      words[1] = ($urandom() & 32'h9FFF_FFFF) | 32'h0000_0100;
      words[2] = ($urandom() & 32'h0000_0037) | 32'h0000_0010;
      words[3] = ($urandom() & 32'h00FF_FFFF) | 32'h0000_0001;
      for (int w = 0; w < 4; w++) begin
        apb_write(stream_address(e, 4 * w), words[w]);
        values.push_back(words[w]);
      end
    end
    for (int e = 0; e < STREAMS; e++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(stream_address(e, 4 * w), values[4 * e + w],
                    $sformatf("entry %0d word %0d read-back", e, w));
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      time_t offset;
      offset = {$urandom(), $urandom()};
      write_offset(d, offset);
      expect_read(domain_address(d, 0), offset[31:0], $sformatf("domain %0d OFFSET_LO", d));
      expect_read(domain_address(d, 4), offset[63:32], $sformatf("domain %0d OFFSET_HI", d));
      write_deviation(d, $urandom());
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      value = $urandom();
      write_latency(p, value);
      expect_read(port_address(p, PORT_EGRESS_LATENCY), value,
                  $sformatf("port %0d EGRESS_LATENCY", p));
      for (int d = 0; d < DOMAINS && (p == 0 || p == PORTS - 1); d++) begin
        expect_read(port_address(p, PORT_DEV + d), domains[d].deviation,
                    $sformatf("port %0d DEV%0d", p, d));
      end
    end
    write_time_step(32'h0001_2345);
    expect_read(ADDR_TIME_STEP, 32'h0001_2345, "TIME_STEP read-back");
    write_time_step(TIME_STEP_RESET);
    note("read-back checked");

    // Reserved addresses and read-only registers
    reserved = '{12'h024, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h10C, 12'h118, 12'h13C,
                 12'h1FC, 12'hA00, 12'hC44, 12'hFFC, 12'h42C, 12'h43C, 12'h450, 12'h4FC,
                 12'h9FC};
    foreach (reserved[i]) begin
      apb_write_plain(reserved[i], 32'hDEAD_BEEF);
      expect_read(reserved[i], 32'd0, $sformatf("reserved %03h", reserved[i]));
    end
    apb_write_plain(ADDR_ID, 32'h1234_5678);
    apb_write_plain(ADDR_CONFIG, 32'h1234_5678);
    apb_write_plain(ADDR_FRAMES_IN, 32'h1234_5678);
    apb_write_plain(port_address(2, PORT_FREE_CELLS), 32'd5);
    apb_write_plain(port_address(2, PORT_DEV + 1), 32'h0BAD_0BAD);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_read(ADDR_FRAMES_IN, 32'd0, "FRAMES_IN after a write");
    expect_read(port_address(2, PORT_FREE_CELLS), CELLS, "FREE_CELLS after a write");
    expect_read(port_address(2, PORT_DEV + 1), domains[1].deviation, "DEV1 after a write");
    note("reserved and read-only addresses checked");

    // Stream table writes while traffic flows
    setup(default_holds, 2, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 1, 80);
    end
    fork
      begin
        for (int n = 0; n < 50; n++) begin
          int entry;
          entry = $urandom_range(18, 0);
          if (entry == 2 || entry == 13) begin
            entry = 0;
          end
          void'(queue_stream(entry, $urandom_range(500, 60), $urandom_range(1500, 100),
                             $urandom_range(6, 0)));
          while (modem_queue.size() > 2) begin
            @(posedge clk);
          end
        end
      end
      begin
        for (int round = 0; round < 1; round++) begin
          wait_cycles(300);

          // Clear valid, send to the entry's MAC, then rewrite and re-enable
          apb_write(stream_address(2, 4), {1'b0, 2'b00, 1'b0, 12'd0, stream_mac(2)[47:32]});
          streams[2].valid = 1'b0;
          wait_cycles(INSERT_MARGIN);
          void'(queue_stream(2, 90, 600, 0));
          void'(queue_stream(13, 90, 600, 0));
          wait_cycles(3 * INSERT_MARGIN);
          set_stream(13, stream_mac(13), 1'b0, 12'd0, (round + 1) % 6, round % 3,
                     1000 + 200 * round);
          set_stream(2, stream_mac(2), 1'b0, 12'd0, (round + 2) % 6, 2 - round % 3,
                     700 + 300 * round);
          wait_cycles(INSERT_MARGIN);
          void'(queue_stream(2, 90, 600, 0));
          void'(queue_stream(13, 90, 600, 0));
          note($sformatf("stream table rewrite %0d done", round));
        end
      end
    join
    drain();
    check_counters();

    // Restart FREE_CELLS_MIN on every port, now drained, from a value the traffic left lower
    begin
      int lowered;
      lowered = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (min_ceiling[p] < CELLS) begin
          lowered++;
        end
        restart_free_min(p, (p % 2 == 0) ? 32'h0000_01FF : 32'h0000_0005, "after traffic");
      end
      if (lowered == 0) begin
        fail("no port took a cell before the FREE_CELLS_MIN writes");
      end
      note($sformatf("FREE_CELLS_MIN restarted on every port, %0d of them from below %0d",
                     lowered, CELLS));
    end

    // Check that the core reset clears every stream table word
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    for (int e = 0; e < STREAMS; e++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(stream_address(e, 4 * w), 32'd0,
                    $sformatf("entry %0d word %0d after the core reset", e, w));
      end
    end
    note("stream table cleared by the core reset");
  endtask

  // Watchdog at about three times a run's length
  initial begin
    longint limit_ns;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_ns = (name == "registers" || name == "heap_fill") ? 90000 : 50000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog after %0d ns", limit_ns));
    finish_run();
  end

  // Main sequence
  bit bench_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    top_model = new();
    for (int p = 0; p < PORTS; p++) begin
      port_model[p] = new();
      pending[p] = new();
      recent_returns[p] = new();
      mac_count[p] = 0;
      mac_ready[p] = 1'b0;
      mac_ready_next[p] = 1'b0;
      mac_in_frame[p] = 1'b0;
      mac_shown[p] = 1'b0;
      mac_held_valid[p] = 1'b0;
      mac_held[p] = '0;
      mac_current[p] = null;
      last_busy[p] = 0;
      last_not_ready[p] = 0;
      ready_mode[p] = 0;
      ready_percent[p] = 100;
      stall_left[p] = 0;
      window_bytes[p] = 0;
      latency_checked[p] = 0;
      follow_checked[p] = 0;
      follow_cycle[p] = -1;
      follow_id[p] = 0;
      stale_seen[p] = 0;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      domains[d] = new();
    end
    for (int e = 0; e < STREAMS; e++) begin
      streams[e] = '{default: '0};
    end
    for (int i = 0; i < HISTORY; i++) begin
      pins_history[i] = TIME_BASE;
    end
    reset_settings();
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    power_up();
    note("out of reset");
    if (!(test_name inside {"workload", "gptp", "heap_order", "heap_fill", "late_stall",
                            "core_reset", "apb_reset", "both_resets", "deviation", "errors",
                            "time_step", "registers"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    bench_ready = 1'b1;
  end

  // One process a run, so that each builds on its own
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "gptp") begin
      run_gptp();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "heap_fill") begin
      run_heap_fill();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "heap_order") begin
      run_heap_order();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "late_stall") begin
      run_late_stall();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "both_resets") begin
      run_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "deviation") begin
      run_deviation();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "time_step") begin
      run_time_step();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

endmodule

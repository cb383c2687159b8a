// Top-level testbench of lpm_top

`timescale 1ns/1ps

module lpm_top_tb;

  import lpm_pkg::*;

  localparam int SLICES = 4;
  localparam int LATENCY = 25;
  localparam real HOST_PERIOD = 1.0;
  localparam real RESET_NS = 16.0;
  localparam int MAX_EPOCHS = 1024;
  localparam int CANDIDATES = 4;
  localparam int POOL_SIZE = 1024;
  localparam int FILE_BEATS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam logic [3:0] PING_OPCODE = 4'h0;

  // scratch space that no table of the bench uses
  localparam int SCRATCH_NODE = 500;
  localparam int SCRATCH_STAGING = 480;
  localparam int SCRATCH_ENTRY = RANGE_COUNT - 4;

  // DUT ports
  logic                 lookup_clk;
  logic                 host_clk;
  logic                 lookup_rst_n;
  logic                 host_rst_n;
  logic [3:0]           key_valid;
  logic [191:0]         key_data;
  logic [63:0]          key_tag;
  logic [3:0]           key_ready;
  logic [3:0]           result_valid;
  logic [3:0]           result_hit;
  logic [71:0]          result_next_hop;
  logic [63:0]          result_tag;
  logic [127:0]         host_rx_tdata;
  logic                 host_rx_tvalid;
  logic                 host_rx_tlast;
  logic                 host_rx_tready;
  logic [63:0]          host_tx_tdata;
  logic                 host_tx_tvalid;
  logic                 host_tx_tlast;
  logic                 host_tx_tready;
  logic                 scan_en;
  logic [17:0]          scan_in;
  logic [17:0]          scan_out;

  lpm_top dut (
    .lookup_clk     (lookup_clk),
    .host_clk       (host_clk),
    .lookup_rst_n   (lookup_rst_n),
    .host_rst_n     (host_rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_tag        (key_tag),
    .key_ready      (key_ready),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_next_hop(result_next_hop),
    .result_tag     (result_tag),
    .host_rx_tdata  (host_rx_tdata),
    .host_rx_tvalid (host_rx_tvalid),
    .host_rx_tlast  (host_rx_tlast),
    .host_rx_tready (host_rx_tready),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tlast  (host_tx_tlast),
    .host_tx_tready (host_tx_tready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings and reporting
  string test_name;
  int unsigned seed;
  real lookup_period;
  int errors;
  logic allow_unknown;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR at %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", test_name, message);
  endfunction

  // own generator, so that every simulator draws the same sequence
  int unsigned random_state;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned draw_below(input int unsigned limit);
    return draw() % limit;
  endfunction

  // clocks
  initial begin
    lookup_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", lookup_period))
      lookup_period = 0.69;
    forever begin
      #(lookup_period / 2.0);
      lookup_clk = ~lookup_clk;
    end
  end

  // host clock starts off the lookup clock's edges
  initial begin
    host_clk = 1'b0;
    #0.2;
    forever begin
      #(HOST_PERIOD / 2.0);
      host_clk = ~host_clk;
    end
  end

  // reference state

  // node memories and staging buffer as written by the bench's packets
  logic [127:0] node_word [1:6][0:511];
  logic         node_known [1:6][0:511];
  logic [127:0] staging_word [0:511];
  logic         staging_known [0:511];

  // index sets: every commit and every lookup reset opens an epoch
  logic [23:0]  epoch_boundary [0:MAX_EPOCHS-1][0:RANGE_COUNT-1];
  logic [7:0]   epoch_root [0:MAX_EPOCHS-1][0:RANGE_COUNT-1];
  logic         epoch_valid [0:MAX_EPOCHS-1][0:RANGE_COUNT-1];
  logic [23:0]  shadow_boundary [0:RANGE_COUNT-1];
  logic [7:0]   shadow_root [0:RANGE_COUNT-1];
  logic         shadow_valid [0:RANGE_COUNT-1];
  int           epoch_count;
  int           epoch_confirmed;
  int           epoch_started;
  logic         halted;

  // Commit count as a range from count_low to count_low + count_maybe.
  // A reset opens the range over commits that may or may not have run, and
  // the next ping closes it again. The generation changes whenever the
  // range is rebuilt, so that an older ping does not close a newer range.
  int           count_low;
  int           count_maybe;
  int           count_generation;

  function automatic int level_size(input int level);
    return (level <= 2) ? 256 : 512;
  endfunction

  function automatic int leaf_count(input int level);
    return (level == 6) ? 5 : 4;
  endfunction

  function automatic int popcount16(input logic [15:0] bits);
    int count = 0;
    for (int i = 0; i < 16; i++)
      count = count + int'(bits[i]);
    return count;
  endfunction

  function automatic logic [18:0] node_leaf(input int level, input logic [127:0] word, input int leaf);
    if (level == 6)
      return word[16 + 19 * leaf +: 19];
    case (leaf)
      0: return word[59:41];
      1: return word[82:64];
      2: return word[101:83];
      default: return word[120:102];
    endcase
  endfunction

  function automatic int selected_entry(input logic [47:0] key, input int epoch);
    for (int e = RANGE_COUNT - 1; e >= 0; e--) begin
      if (epoch_valid[epoch][e] && epoch_boundary[epoch][e] <= key[47:24])
        return e;
    end
    return -1;
  endfunction

  // expected result as {unknown, hit, next hop}
  function automatic logic [19:0] model_lookup(input logic [47:0] key, input int epoch);
    int entry = -1;
    int address;
    int value;
    int leaf;
    logic [127:0] word;
    logic [15:0] runs;
    logic [18:0] selected;
    for (int e = RANGE_COUNT - 1; e >= 0; e--) begin
      if (entry < 0 && epoch_valid[epoch][e] && epoch_boundary[epoch][e] <= key[47:24])
        entry = e;
    end
    if (entry < 0)
      return 20'h0;
    address = int'(epoch_root[epoch][entry]);
    for (int level = 1; level <= 6; level++) begin
      value = int'(key[23 - 4 * (level - 1) -: 4]);
      if (!node_known[level][address])
        return {1'b1, 19'h0};
      word = node_word[level][address];
      if (level < 6 && word[value]) begin
        address = (int'(word[24:16]) + popcount16(word[15:0] & ((16'h1 << value) - 16'h1))) % level_size(level + 1);
      end else begin
        runs = (level < 6) ? word[40:25] : word[15:0];
        runs[0] = 1'b1;
        leaf = popcount16(runs & 16'((32'h2 << value) - 32'h1)) - 1;
        if (leaf >= leaf_count(level))
          return 20'h0;
        selected = node_leaf(level, word, leaf);
        return selected[18] ? {1'b0, 1'b1, selected[17:0]} : 20'h0;
      end
    end
    return 20'h0;
  endfunction

  function automatic void open_epoch_from_shadow();
    if (epoch_count >= MAX_EPOCHS) begin
      fail("bench limit: too many commits in one run");
      return;
    end
    for (int e = 0; e < RANGE_COUNT; e++) begin
      epoch_boundary[epoch_count][e] = shadow_boundary[e];
      epoch_root[epoch_count][e] = shadow_root[e];
      epoch_valid[epoch_count][e] = shadow_valid[e];
    end
    epoch_count = epoch_count + 1;
  endfunction

  // node writes waiting for their write slot

  typedef struct packed {
    logic [2:0]   level;
    logic [8:0]   address;
    logic [127:0] word;
    logic         known;
    logic         sure;
    logic [31:0]  command;
  } node_write_t;

  node_write_t pending_writes [$];
  int writes_pushed;
  int writes_retired;
  int command_count;

  // recent slots, to mark words that a lookup reset may have cut
  int          recent_slot_cycle [0:7];
  logic [2:0]  recent_slot_level [0:7];
  logic [8:0]  recent_slot_address [0:7];
  int          recent_slot_next;

  // lookup side

  typedef struct packed {
    logic [63:0] accept_cycle;
    logic [47:0] key;
    logic [15:0] tag;
    logic [15:0] epoch_low;
    logic [2:0]  candidates;
    logic [19:0] expect0;
    logic [19:0] expect1;
    logic [19:0] expect2;
    logic [19:0] expect3;
  } key_record_t;

  key_record_t in_flight [SLICES][$];

  longint lookup_cycle;
  logic   lookup_rst_sampled;
  longint lookup_reset_edge;
  longint lookup_release_edge;
  longint lookup_prior_release_edge;

  // lookup_rst_n as sampled at the last 32 edges, bit k at the k-th edge back
  logic [31:0] lookup_rst_history;
  logic        lookup_ready_held;
  real    lookup_reset_acts_time;
  logic   lookup_in_reset;
  logic   lookup_judging;
  real    lookup_assert_time;
  real    lookup_release_time;

  // key stimulus
  int     key_mode;
  logic [3:0] key_enable;
  int     key_source;
  logic [47:0] key_pool [0:POOL_SIZE-1];
  logic [19:0] key_pool_expect [0:POOL_SIZE-1];
  int     key_pool_size;
  int     key_sequence;

  localparam int KEYS_OFF = 0;
  localparam int KEYS_EVERY_CYCLE = 1;
  localparam int KEYS_RANDOM = 2;
  localparam int SOURCE_POOL = 0;
  localparam int SOURCE_MIXED = 1;
  localparam int SOURCE_SEQUENCE = 2;
  localparam int SOURCE_FOCUS = 3;

  // measurements
  int     latency_min;
  int     latency_max;
  int     spacing_min;
  longint last_slot_cycle;
  int     last_slot_command;
  int     slots_observed;
  longint keys_accepted;
  longint results_checked;
  longint results_hit;
  longint unknown_results;
  int     running_epoch;
  longint first_accept_after_release;

  // ports at edges E+3 and E+4 of the last lookup reset, and where the keys
  // offered there would fall due
  logic [3:0] reset_keys_offered [0:1];
  logic [3:0] reset_keys_ready [0:1];
  logic [3:0] reset_keys_answered [0:1];
  int         reset_keys_lost;
  int         reset_ready_edges;

  // key ports at every edge of a traced window
  localparam int TRACE_EDGES = 96;
  longint     trace_first;
  logic [3:0] trace_valid [0:TRACE_EDGES-1];
  logic [3:0] trace_ready [0:TRACE_EDGES-1];

  // acceptance cycles on either side of a watched commit's swap
  int     swap_epoch;
  longint swap_old_cycle;
  longint swap_new_cycle;

  // throughput window
  logic   window_open;
  longint window_cycles;
  longint window_keys;
  longint window_slots;
  longint window_length;
  logic   window_done;

  function automatic logic [47:0] pick_key(input int slice);
    logic [47:0] key;
    int choice;
    if (key_pool_size == 0)
      return {draw(), draw()};
    case (key_source)
      SOURCE_SEQUENCE: begin
        key = key_pool[key_sequence % key_pool_size];
        if (slice == SLICES - 1)
          key_sequence = key_sequence + 1;
      end
      SOURCE_FOCUS: begin
        // VRF 1, 10.1.2.0/28 of the small table, and some of the pool
        if (draw_below(4) != 0)
          key = {16'h0001, 8'd10, 8'd1, 8'd2, 4'h0, 4'(draw_below(16))};
        else
          key = key_pool[draw_below(key_pool_size)];
      end
      SOURCE_MIXED: begin
        key = key_pool[draw_below(key_pool_size)];
        choice = int'(draw_below(8));
        if (choice == 0)
          key[7:0] = 8'(draw());
        else if (choice == 1)
          key[23:0] = 24'(draw());
        else if (choice == 2)
          key = {16'(draw_below(4)), 32'(draw())};
      end
      default:
        key = key_pool[draw_below(key_pool_size)];
    endcase
    return key;
  endfunction

  // drive keys away from the rising edge
  always @(negedge lookup_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (key_enable[s] && (key_mode == KEYS_EVERY_CYCLE || (key_mode == KEYS_RANDOM && draw_below(4) != 0))) begin
        key_valid[s] = 1'b1;
        key_data[48 * s +: 48] = pick_key(s);
      end else begin
        key_valid[s] = 1'b0;
        key_data[48 * s +: 48] = {draw(), draw()};
      end
      key_tag[16 * s +: 16] = 16'(draw());
    end
  end

  function automatic void record_key(input int slice);
    key_record_t record;
    int count;
    logic [19:0] expect_value [0:CANDIDATES-1];
    record.accept_cycle = 64'(lookup_cycle);
    record.key = key_data[48 * slice +: 48];
    record.tag = key_tag[16 * slice +: 16];
    count = epoch_started - epoch_confirmed + 1;
    if (count > CANDIDATES) begin
      fail($sformatf("bench limit: %0d commits in flight", count - 1));
      count = CANDIDATES;
    end
    record.epoch_low = 16'(epoch_confirmed);
    record.candidates = 3'(count);
    for (int i = 0; i < CANDIDATES; i++)
      expect_value[i] = (i < count) ? model_lookup(record.key, epoch_confirmed + i) : 20'h0;
    record.expect0 = expect_value[0];
    record.expect1 = expect_value[1];
    record.expect2 = expect_value[2];
    record.expect3 = expect_value[3];
    in_flight[slice].push_back(record);
    keys_accepted = keys_accepted + 1;
  endfunction

  function automatic logic [19:0] record_expect(input key_record_t record, input int i);
    case (i)
      0: return record.expect0;
      1: return record.expect1;
      2: return record.expect2;
      default: return record.expect3;
    endcase
  endfunction

  // The last cycle whose keys matched the older sets alone, and the first
  // that took the watched set, bound its swap from both sides.
  function automatic void watch_swap(input int low, input int count, input logic [CANDIDATES-1:0] common,
                                     input int chosen);
    if (swap_epoch < low || swap_epoch >= low + count)
      return;
    if (chosen >= swap_epoch) begin
      if (swap_new_cycle < 0)
        swap_new_cycle = lookup_cycle - LATENCY;
    end else if (!common[swap_epoch - low]) begin
      swap_old_cycle = lookup_cycle - LATENCY;
    end
  endfunction

  // compare the results of one acceptance cycle, all slices together
  function automatic void check_results();
    logic [3:0] due;
    key_record_t record [0:SLICES-1];
    int low;
    int count;
    logic [CANDIDATES-1:0] common;
    logic [19:0] expected;
    logic got_hit;
    logic [17:0] got_hop;
    logic [15:0] got_tag;
    int chosen;
    string detail;
    due = 4'h0;
    low = 0;
    count = 0;
    common = '1;
    for (int s = 0; s < SLICES; s++) begin
      // drop keys whose result is overdue
      while (in_flight[s].size() > 0 && in_flight[s][0].accept_cycle + LATENCY < 64'(lookup_cycle)) begin
        fail($sformatf("slice %0d: no result for key %012h accepted at cycle %0d", s,
                       in_flight[s][0].key, in_flight[s][0].accept_cycle));
        void'(in_flight[s].pop_front());
      end
      if (in_flight[s].size() > 0 && in_flight[s][0].accept_cycle + LATENCY == 64'(lookup_cycle)) begin
        due[s] = 1'b1;
        record[s] = in_flight[s].pop_front();
      end
      if (result_valid[s]) begin
        if (in_flight[s].size() > 0 || due[s]) begin
          int latency;
          latency = due[s] ? LATENCY : int'(64'(lookup_cycle) - in_flight[s][0].accept_cycle);
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (!due[s])
          fail($sformatf("slice %0d: result_valid with no key due", s));
      end else if (due[s]) begin
        fail($sformatf("slice %0d: result missing for key %012h accepted at cycle %0d", s,
                       record[s].key, record[s].accept_cycle));
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (due[s] && result_valid[s]) begin
        logic [CANDIDATES-1:0] match;
        got_hit = result_hit[s];
        got_hop = result_next_hop[18 * s +: 18];
        got_tag = result_tag[16 * s +: 16];
        if (got_tag !== record[s].tag)
          fail($sformatf("slice %0d: tag %04h, expected %04h", s, got_tag, record[s].tag));
        low = int'(record[s].epoch_low);
        count = int'(record[s].candidates);
        match = '0;
        for (int i = 0; i < CANDIDATES; i++) begin
          expected = record_expect(record[s], i);
          if (i < count && (expected[19] || (got_hit === expected[18] && got_hop === expected[17:0])))
            match[i] = 1'b1;
          if (i < count && expected[19])
            unknown_results = unknown_results + 1;
        end
        common = common & match;
        results_checked = results_checked + 1;
        if (got_hit === 1'b1)
          results_hit = results_hit + 1;
        if (match == '0) begin
          detail = "";
          for (int i = 0; i < count; i++) begin
            expected = record_expect(record[s], i);
            detail = {detail, $sformatf(" epoch %0d: hit %0d hop %05h;", low + i, expected[18], expected[17:0])};
          end
          fail($sformatf("slice %0d: key %012h accepted at cycle %0d gave hit %0d hop %05h, expected%s",
                         s, record[s].key, record[s].accept_cycle, got_hit, got_hop, detail));
        end
      end
    end

    // one index set for the whole cycle, never older than the last cycle's
    if (due != 4'h0 && count > 0) begin
      chosen = -1;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (chosen < 0 && i < count && common[i] && low + i >= running_epoch)
          chosen = low + i;
      end
      if (chosen < 0) begin
        if (common != '0)
          fail($sformatf("keys accepted at cycle %0d went back to an older index set", lookup_cycle - LATENCY));
        else if (due == 4'hF)
          fail($sformatf("slices used different index sets for keys accepted at cycle %0d", lookup_cycle - LATENCY));
      end else begin
        running_epoch = chosen;
        watch_swap(low, count, common, chosen);
      end
    end
  endfunction

  // mark words that a cut move or a cut slot may have left half done
  function automatic void forget_unfinished_writes();
    node_write_t write;
    while (pending_writes.size() > 0) begin
      write = pending_writes.pop_front();
      node_known[write.level][write.address] = 1'b0;
      writes_retired = writes_retired + 1;
    end
    for (int i = 0; i < 8; i++) begin
      if (recent_slot_cycle[i] > 0 && longint'(recent_slot_cycle[i]) + 30 > lookup_cycle)
        node_known[recent_slot_level[i]][recent_slot_address[i]] = 1'b0;
    end
  endfunction

  // Drop the keys due at edge E+5 or later, accepted from E-20 through E+3.
  // An earlier reset close before E keeps key_ready low at some of those
  // edges, so count the edges at which the reset rule let a key in.
  function automatic void lookup_model_reset();
    reset_keys_lost = 0;
    reset_ready_edges = 0;
    for (int k = 5; k <= 28; k++)
      reset_ready_edges = reset_ready_edges + int'(lookup_rst_history[k] && lookup_rst_history[k + 1]);
    for (int s = 0; s < SLICES; s++) begin
      while (in_flight[s].size() > 0 &&
             in_flight[s][in_flight[s].size() - 1].accept_cycle + LATENCY >= 64'(lookup_reset_edge + 5)) begin
        void'(in_flight[s].pop_back());
        reset_keys_lost = reset_keys_lost + 1;
      end
    end
    for (int e = 0; e < RANGE_COUNT; e++) begin
      shadow_valid[e] = 1'b0;
      shadow_boundary[e] = '0;
      shadow_root[e] = '0;
    end
    open_epoch_from_shadow();
    epoch_confirmed = epoch_count - 1;
    epoch_started = epoch_count - 1;
    forget_unfinished_writes();
    last_slot_cycle = -1;
  endfunction

  function automatic void observe_slot();
    node_write_t write;
    int spacing;
    slots_observed = slots_observed + 1;

    // key_ready shows each slice's node writes one cycle late. A slice needs
    // 21 cycles between two of them, until the token of the first reaches
    // level 6, and the engine paces them WRITE_SPACING apart.
    if (last_slot_cycle >= 0) begin
      spacing = int'(lookup_cycle - last_slot_cycle);
      if (spacing < spacing_min)
        spacing_min = spacing;
      if (spacing < WRITE_SPACING)
        fail($sformatf("write slots %0d cycles apart, at least %0d expected", spacing, WRITE_SPACING));
    end
    if (pending_writes.size() == 0) begin
      fail("write slot with no node write pending");
      last_slot_cycle = lookup_cycle;
      return;
    end
    write = pending_writes.pop_front();
    writes_retired = writes_retired + 1;
    if (last_slot_cycle >= 0 && int'(write.command) == last_slot_command && lookup_cycle - last_slot_cycle != WRITE_SPACING)
      fail($sformatf("move slots %0d cycles apart, expected exactly %0d", lookup_cycle - last_slot_cycle, WRITE_SPACING));
    node_word[write.level][write.address] = write.word;
    node_known[write.level][write.address] = write.known;
    recent_slot_cycle[recent_slot_next] = int'(lookup_cycle);
    recent_slot_level[recent_slot_next] = write.level;
    recent_slot_address[recent_slot_next] = write.address;
    recent_slot_next = (recent_slot_next + 1) % 8;
    last_slot_cycle = lookup_cycle;
    last_slot_command = int'(write.command);
  endfunction

  // slot deadlines: a write command's response comes after its slots
  int slot_deadline_needed [$];
  longint slot_deadline_cycle [$];

  always @(posedge lookup_clk) begin
    logic slot;
    lookup_cycle = lookup_cycle + 1;

    // reset edges as the first synchronizer flop sees them
    lookup_rst_history = {lookup_rst_history[30:0], lookup_rst_n};
    if (!lookup_rst_n && lookup_rst_sampled) begin
      lookup_reset_edge = lookup_cycle;
      lookup_prior_release_edge = lookup_release_edge;
      lookup_release_edge = -1;
      lookup_in_reset = 1'b1;

      // defaults that fail the checks of a reset whose edges went unseen
      for (int k = 0; k < 2; k++) begin
        reset_keys_offered[k] = 4'h0;
        reset_keys_ready[k] = 4'h0;
        reset_keys_answered[k] = 4'hF;
      end
    end
    if (lookup_rst_n && !lookup_rst_sampled)
      lookup_release_edge = lookup_cycle;
    lookup_rst_sampled = lookup_rst_n;

    // key_ready low after lookup_rst_n is sampled low at edge u-5 or u-4
    // This holds from the first edge of the run, because the synchronizer
    // loads key_ready low from a known level even in a random start.
    lookup_ready_held = !lookup_rst_history[5] || !lookup_rst_history[4];
    if (lookup_ready_held && key_ready !== 4'h0)
      fail($sformatf("key_ready %b at cycle %0d, lookup_rst_n sampled %b at edges u-5 and u-4", key_ready,
                     lookup_cycle, lookup_rst_history[5:4]));

    // trace the key ports
    if (trace_first >= 0 && lookup_cycle >= trace_first && lookup_cycle < trace_first + TRACE_EDGES) begin
      trace_valid[lookup_cycle - trace_first] = key_valid;
      trace_ready[lookup_cycle - trace_first] = key_ready;
    end

    if (lookup_judging) begin
      slot = 1'b0;

      // result data stay zero in every cycle without a result, reset included
      for (int s = 0; s < SLICES; s++) begin
        if (result_valid[s] !== 1'b1 &&
            (result_hit[s] !== 1'b0 || result_next_hop[18 * s +: 18] !== 18'h0 || result_tag[16 * s +: 16] !== 16'h0))
          fail($sformatf("slice %0d: result_valid %b with hit %b hop %05h tag %04h", s, result_valid[s],
                         result_hit[s], result_next_hop[18 * s +: 18], result_tag[16 * s +: 16]));
      end

      // record the last edges a key could be taken, and their due edges
      for (int k = 0; k < 2; k++) begin
        if (lookup_cycle == lookup_reset_edge + 3 + k) begin
          reset_keys_offered[k] = key_valid;
          reset_keys_ready[k] = key_ready;
        end
        if (lookup_cycle == lookup_reset_edge + 3 + k + LATENCY)
          reset_keys_answered[k] = result_valid;
      end

      // At E+4 the slices reset with key_ready already low, so that no key
      // is taken there. A result due at E+4 is still returned.
      if (lookup_in_reset && lookup_cycle == lookup_reset_edge + 4) begin
        if (key_ready !== 4'h0)
          fail($sformatf("key_ready %b at edge E+4 of the lookup reset (cycle %0d), low expected", key_ready,
                         lookup_cycle));
        check_results();
      end else if (lookup_in_reset && lookup_cycle >= lookup_reset_edge + 5 &&
                   (lookup_release_edge < 0 || lookup_cycle <= lookup_release_edge + 4)) begin
        if (key_ready !== 4'h0)
          fail($sformatf("key_ready %b in lookup reset", key_ready));
        if (result_valid !== 4'h0)
          fail($sformatf("result_valid %b in lookup reset", result_valid));
      end else begin
        if (lookup_in_reset && lookup_release_edge >= 0 && lookup_cycle == lookup_release_edge + 5) begin
          lookup_in_reset = 1'b0;
          first_accept_after_release = -1;
          if (key_ready !== 4'hF)
            fail($sformatf("key_ready %b in the first cycle after lookup reset", key_ready));
        end
        // a low key_ready is a write slot unless the reset rule holds it low
        if (!lookup_ready_held) begin
          if (key_ready === 4'h0)
            slot = 1'b1;
          else if (key_ready !== 4'hF)
            fail($sformatf("key_ready %b differs between slices", key_ready));
        end
        if (slot)
          observe_slot();
        check_results();
        for (int s = 0; s < SLICES; s++) begin
          if (key_valid[s] && key_ready[s] === 1'b1) begin
            record_key(s);
            if (first_accept_after_release < 0)
              first_accept_after_release = lookup_cycle;
          end
        end
      end

      if (scan_out !== 18'h0)
        fail($sformatf("scan_out %h in functional mode", scan_out));

      // throughput window
      if (window_open) begin
        window_cycles = window_cycles + 1;
        for (int s = 0; s < SLICES; s++)
          window_keys = window_keys + longint'(key_valid[s] && key_ready[s] === 1'b1);
        window_slots = window_slots + longint'(key_ready[0] === 1'b0);
        if (window_cycles == window_length) begin
          window_open = 1'b0;
          window_done = 1'b1;
        end
      end

      while (slot_deadline_needed.size() > 0 && writes_retired >= slot_deadline_needed[0]) begin
        void'(slot_deadline_needed.pop_front());
        void'(slot_deadline_cycle.pop_front());
      end
      if (slot_deadline_needed.size() > 0 && lookup_cycle > slot_deadline_cycle[0]) begin
        fail($sformatf("response came %0d write slots early", slot_deadline_needed[0] - writes_retired));
        void'(slot_deadline_needed.pop_front());
        void'(slot_deadline_cycle.pop_front());
      end
    end

    // the slices reset at edge E+4, after the results due there
    if (lookup_in_reset && lookup_cycle == lookup_reset_edge + 4) begin
      lookup_reset_acts_time = $realtime;
      lookup_model_reset();
      lookup_judging = 1'b1;
    end
  end

  // host side

  typedef struct packed {
    logic [15:0] seq;
    logic [3:0]  opcode;
    logic [7:0]  allowed;
    logic        optional;
    logic        definite;
    logic [31:0] writes_needed;
    logic [15:0] epoch;
    logic        commit;
    logic [9:0]  stage_address;
    logic [4:0]  stage_count;
    logic        counted;
    logic [7:0]  count_low;
    logic [15:0] count_span;
    logic [15:0] count_generation;
    logic        count_self;
    logic        count_settles;
  } response_t;

  response_t   expected_responses [$];
  logic [128:0] send_queue [$];
  logic        response_seen [0:65535];
  logic [7:0]  response_status [0:65535];
  logic [7:0]  response_count [0:65535];
  longint      response_edge [0:65535];
  int          next_seq;
  int          responses_received;

  longint host_cycle;
  logic   host_rst_sampled;
  longint host_reset_edge;
  longint host_release_edge;
  logic   host_in_reset;
  logic   host_judging;
  logic   host_uncertain;
  real    host_release_time;
  logic   rx_taken;
  int     tx_ready_mode;
  logic   tx_hold_active;
  logic [63:0] tx_hold_data;
  logic   tx_hold_reset;
  logic   lookup_uncertain;
  int     lookup_flush_count;
  int     rise_wait;
  logic   rx_last_taken;

  localparam int TX_ALWAYS = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_HOLD = 2;

  // host_rx_tready around the resets, in host_clk edges (the interface,
  // section Flush handshake). A lookup reset crosses in up to two lookup_clk
  // periods and one host_clk edge, so the fall and rise limits follow the
  // lookup period.
  localparam int READY_LOW_EDGES = 6;

  int fall_edges;
  int fall_high_latest;
  int falls_seen;
  int ready_fall_limit;
  int ready_rise_limit;
  int rise_first;
  int rise_last;
  int rises_seen;
  longint ready_rise_edge;
  longint header_edge;
  int     header_seq;

  function automatic int crossing_edges();
    return int'($ceil(2.0 * lookup_period / HOST_PERIOD));
  endfunction

  // request packet being received
  logic         packet_open;
  logic [127:0] packet_head;
  int           packet_count;
  logic [127:0] packet_data [0:16];
  int           packet_flush_count;
  logic         packet_head_uncertain;

  function automatic logic [127:0] make_header(
      input logic [3:0] opcode, input int beats, input int level, input int address,
      input int source, input int count, input logic valid, input logic [23:0] boundary,
      input logic [7:0] root);
    logic [127:0] head;
    head = '0;
    head[3:0] = opcode;
    head[8:4] = 5'(beats);
    head[34:32] = 3'(level);
    head[56:48] = 9'(address);
    head[72:64] = 9'(source);
    head[89:80] = 10'(count);
    head[95] = valid;
    head[119:96] = boundary;
    head[127:120] = root;
    return head;
  endfunction

  // beats of the next packet: header, then words, tlast on the last one
  logic [127:0] build_beat [0:63];
  int           build_length;

  function automatic int push_built(input int first, input int last);
    int seq;
    seq = int'(build_beat[0][31:16]);
    for (int i = first; i <= last; i++)
      send_queue.push_back({i == build_length - 1, build_beat[i]});
    return seq;
  endfunction

  function automatic int new_packet(input logic [127:0] head, input int length);
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % 65536;
    head[31:16] = 16'(seq);
    build_beat[0] = head;
    build_length = length;
    response_seen[seq] = 1'b0;
    return seq;
  endfunction

  function automatic int send_command(input logic [127:0] head);
    int seq;
    seq = new_packet(head, 1);
    return push_built(0, 0);
  endfunction

  function automatic int send_node_write(input int level, input int address, input logic [127:0] word);
    int seq;
    seq = new_packet(make_header(OP_NODE_WRITE, 1, level, address, 0, 0, 0, 0, 0), 2);
    build_beat[1] = word;
    return push_built(0, 1);
  endfunction

  function automatic int send_move(input int level, input int address, input int source, input int count);
    return send_command(make_header(OP_MOVE, 0, level, address, source, count, 0, 0, 0));
  endfunction

  function automatic int send_index_write(input int entry, input logic [23:0] boundary, input logic [7:0] root,
                                          input logic valid);
    return send_command(make_header(OP_INDEX_WRITE, 0, 0, entry, 0, 0, valid, boundary, root));
  endfunction

  function automatic int send_commit();
    return send_command(make_header(OP_COMMIT, 0, 0, 0, 0, 0, 0, 0, 0));
  endfunction

  function automatic int send_restart();
    return send_command(make_header(OP_RESTART, 0, 0, 0, 0, 0, 0, 0, 0));
  endfunction

  function automatic int send_ping();
    return send_command(make_header(PING_OPCODE, 0, 0, 0, 0, 0, 0, 0, 0));
  endfunction

  // a packet of any opcode, data-beat field and length, tlast on its last beat
  function automatic int send_shaped(input logic [3:0] opcode, input int field, input int length);
    int seq;
    seq = new_packet(make_header(opcode, field, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), length);
    for (int i = 1; i < length; i++)
      build_beat[i] = random_word();
    return push_built(0, length - 1);
  endfunction

  // stage words from stage_source into staging addresses from address
  logic [127:0] stage_source [0:511];

  function automatic int send_stage(input int address, input int count, input int from);
    int seq;
    seq = new_packet(make_header(OP_STAGE, count, 0, address, 0, 0, 0, 0, 0), count + 1);
    for (int i = 0; i < count; i++)
      build_beat[i + 1] = stage_source[from + i];
    return push_built(0, count);
  endfunction

  function automatic logic status_ok_range(input logic [127:0] head, input int beats);
    int opcode = int'(head[3:0]);
    int level = int'(head[34:32]);
    int address = int'(head[56:48]);
    int source = int'(head[72:64]);
    int count = int'(head[89:80]);
    case (opcode)
      1: return address + beats <= STAGING_WORDS;
      2: return level >= 1 && level <= 6 && address < level_size(level);
      3: return level >= 1 && level <= 6 && count >= 1 && count <= 512 && source + count <= STAGING_WORDS &&
                address + count <= level_size(level);
      4: return address < RANGE_COUNT;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] decode_status(input logic [127:0] head, input int data_beats);
    int opcode = int'(head[3:0]);
    int field = int'(head[8:4]);
    int wanted;
    if (opcode > 6)
      return ST_BAD_OPCODE;
    if (opcode == 1) begin
      if (field < 1 || field > MAX_DATA_BEATS || data_beats != field)
        return ST_BAD_LENGTH;
    end else begin
      wanted = (opcode == 2) ? 1 : 0;
      if (field != wanted || data_beats != wanted)
        return ST_BAD_LENGTH;
    end
    if (!status_ok_range(head, data_beats))
      return ST_BAD_RANGE;
    return ST_OK;
  endfunction

  // effect of an executed packet on the reference state
  function automatic void execute_packet(input logic [127:0] head, input logic sure, output int needed,
                                         output int epoch);
    int opcode = int'(head[3:0]);
    int level = int'(head[34:32]);
    int address = int'(head[56:48]);
    int source = int'(head[72:64]);
    int count = int'(head[89:80]);
    node_write_t write;
    needed = 0;
    epoch = 0;
    command_count = command_count + 1;
    case (opcode)
      1: begin
        for (int i = 0; i < packet_count; i++) begin
          staging_word[address + i] = packet_data[i];
          staging_known[address + i] = sure;
        end
      end
      2, 3: begin
        for (int i = 0; i < ((opcode == 2) ? 1 : count); i++) begin
          write.level = 3'(level);
          write.address = 9'(address + i);
          write.word = (opcode == 2) ? packet_data[0] : staging_word[source + i];
          write.known = (opcode == 2) ? 1'b1 : staging_known[source + i];
          write.sure = sure;
          write.command = 32'(command_count);
          pending_writes.push_back(write);
          writes_pushed = writes_pushed + 1;
        end
        needed = writes_pushed;
      end
      4: begin
        shadow_valid[address] = head[95];
        shadow_boundary[address] = head[119:96];
        shadow_root[address] = head[127:120];
      end
      5: begin
        open_epoch_from_shadow();
        epoch_started = epoch_count - 1;
        epoch = epoch_count - 1;
        if (sure)
          count_low = count_low + 1;
        else
          count_maybe = count_maybe + 1;
      end
      6: halted = 1'b0;
      default: begin
        if (pending_writes.size() > 0)
          needed = writes_pushed;
      end
    endcase
  endfunction

  function automatic void finish_packet();
    response_t expect_record;
    logic [7:0] status;
    logic cut;
    logic uncertain;
    int needed;
    int epoch;
    status = decode_status(packet_head, packet_count);
    cut = (packet_flush_count != lookup_flush_count);
    uncertain = lookup_uncertain || host_uncertain;
    expect_record.seq = packet_head[31:16];
    expect_record.opcode = packet_head[3:0];
    expect_record.allowed = '0;
    expect_record.optional = uncertain;
    expect_record.definite = !uncertain;
    expect_record.writes_needed = '0;
    expect_record.epoch = '0;
    expect_record.commit = 1'b0;
    needed = 0;
    epoch = 0;
    if (cut && !uncertain) begin
      expect_record.allowed[ST_ABORTED] = 1'b1;
    end else if (uncertain) begin
      // a reset is on its way: the packet may run, be halted or be cut
      expect_record.allowed[status] = 1'b1;
      expect_record.allowed[ST_HALTED] = (status == ST_OK);
      expect_record.allowed[ST_ABORTED] = 1'b1;
      if (status == ST_OK) begin
        if (!lookup_uncertain && !halted)
          execute_packet(packet_head, 1'b0, needed, epoch);
        else if (lookup_uncertain && packet_head[3:0] inside {OP_STAGE, OP_NODE_WRITE, OP_MOVE})
          execute_packet(packet_head, 1'b0, needed, epoch);
      end
    end else if (halted && status == ST_OK && packet_head[3:0] != OP_RESTART) begin
      expect_record.allowed[ST_HALTED] = 1'b1;
    end else begin
      expect_record.allowed[status] = 1'b1;
      if (status == ST_OK)
        execute_packet(packet_head, 1'b1, needed, epoch);
    end
    expect_record.counted = (epoch != 0) && !uncertain;
    expect_record.count_low = 8'(count_low);
    expect_record.count_span = 16'(count_maybe);
    expect_record.count_generation = 16'(count_generation);
    expect_record.count_self = 1'b0;
    expect_record.count_settles = 1'b1;

    // A commit that may run while a reset is on its way answers OK only if
    // it ran, so its own step must show. Where the model did not step the
    // count for it (a lookup reset pending, or halted), its range is widened
    // by one and kept from narrowing the running one.
    if (packet_head[3:0] == OP_COMMIT && status == ST_OK && uncertain) begin
      expect_record.count_self = 1'b1;
      if (epoch == 0) begin
        expect_record.count_span = 16'(count_maybe + 1);
        expect_record.count_settles = 1'b0;
      end
    end
    expect_record.writes_needed = 32'(needed);
    expect_record.epoch = 16'(epoch);
    expect_record.commit = (epoch != 0);
    expect_record.stage_address = 10'(packet_head[56:48]);
    expect_record.stage_count = (packet_head[3:0] == OP_STAGE && status == ST_OK) ? 5'(packet_count) : 5'd0;
    expected_responses.push_back(expect_record);
    packet_open = 1'b0;
  endfunction

  function automatic void accept_beat(input logic [127:0] data, input logic last);
    if (!packet_open) begin
      header_edge = host_cycle;
      header_seq = int'(data[31:16]);
      packet_open = 1'b1;
      packet_head = data;
      packet_count = 0;
      packet_flush_count = lookup_flush_count;
      packet_head_uncertain = lookup_uncertain;
    end else begin
      if (packet_count <= 16)
        packet_data[packet_count] = data;
      packet_count = packet_count + 1;
    end
    if (last)
      finish_packet();
  endfunction

  function automatic void purge_unsure_writes();
    node_write_t kept [$];
    node_write_t write;
    while (pending_writes.size() > 0) begin
      write = pending_writes.pop_front();
      if (write.sure)
        kept.push_back(write);
      else
        writes_retired = writes_retired + 1;
    end
    pending_writes = kept;
  endfunction

  // the count of a ping or a commit against the range its record allows, and
  // what it settles
  function automatic void check_count(input response_t record, input logic [7:0] status, input logic [7:0] count);
    string what;
    int offset;
    int first;
    what = (record.opcode == PING_OPCODE) ? "ping" : "commit";
    if (status == ST_HALTED) begin
      if (count !== 8'h0)
        fail($sformatf("%s seq %04h halted with count %0d, expected 0", what, record.seq, count));
      return;
    end
    offset = int'(8'(count - record.count_low));
    first = int'(record.count_self);
    if (offset < first || offset > int'(record.count_span)) begin
      if (int'(record.count_span) == first)
        fail($sformatf("%s seq %04h count %0d, expected %0d", what, record.seq, count,
                       8'(int'(record.count_low) + first)));
      else
        fail($sformatf("%s seq %04h count %0d, expected %0d to %0d", what, record.seq, count,
                       8'(int'(record.count_low) + first), 8'(int'(record.count_low) + int'(record.count_span))));
      return;
    end
    if (record.count_settles && record.count_span != 0 && int'(record.count_generation) == count_generation) begin
      count_low = count_low + offset;
      count_maybe = count_maybe - int'(record.count_span);
      count_generation = count_generation + 1;
    end
  endfunction

  function automatic void receive_response(input logic [63:0] data, input logic last);
    int seq = int'(data[15:0]);
    logic [7:0] status = data[31:24];
    logic counts;
    response_t record;
    logic found = 1'b0;
    responses_received = responses_received + 1;
    if (last !== 1'b1)
      fail("response beat without tlast");

    // only a ping answered OK or halted and a commit answered OK carry a count
    counts = (data[19:16] === PING_OPCODE && (status === ST_OK || status === ST_HALTED)) ||
             (data[19:16] === OP_COMMIT && status === ST_OK);
    if (data[23:20] !== 4'h0 || data[63:40] !== 24'h0)
      fail($sformatf("response %016h has nonzero reserved bits", data));
    else if (!counts && data[39:32] !== 8'h0)
      fail($sformatf("response %016h of opcode %h with status %02h carries count %0d, zero expected", data,
                     data[19:16], status, data[39:32]));
    response_seen[seq] = 1'b1;
    response_status[seq] = status;
    response_count[seq] = data[39:32];
    response_edge[seq] = host_cycle;
    while (expected_responses.size() > 0 && !found) begin
      if (int'(expected_responses[0].seq) == seq) begin
        found = 1'b1;
      end else if (expected_responses[0].optional) begin
        void'(expected_responses.pop_front());
      end else begin
        fail($sformatf("response seq %04h came before the response of seq %04h", seq, expected_responses[0].seq));
        void'(expected_responses.pop_front());
      end
    end
    if (!found) begin
      fail($sformatf("unexpected response %016h", data));
      return;
    end
    record = expected_responses.pop_front();
    if (data[19:16] !== record.opcode)
      fail($sformatf("response seq %04h opcode %h, expected %h", seq, data[19:16], record.opcode));
    if (status > 8'h07 || !record.allowed[status[2:0]])
      fail($sformatf("response seq %04h opcode %h status %02h, allowed mask %b", seq, record.opcode, status,
                     record.allowed));
    else if (counts)
      check_count(record, status, data[39:32]);
    if (record.commit && status == ST_OK && int'(record.epoch) > epoch_confirmed)
      epoch_confirmed = int'(record.epoch);
    if (record.definite)
      purge_unsure_writes();
    if (record.writes_needed != 0 && status == ST_OK) begin
      slot_deadline_needed.push_back(int'(record.writes_needed));
      slot_deadline_cycle.push_back(lookup_cycle + 8);
    end
  endfunction

  // drive the host stream away from the rising edge
  always @(negedge host_clk) begin
    logic [128:0] beat;
    if (!host_rst_n) begin
      host_rx_tvalid = 1'b0;
    end else if (!host_rx_tvalid || rx_taken) begin
      if (send_queue.size() > 0) begin
        beat = send_queue.pop_front();
        host_rx_tdata = beat[127:0];
        host_rx_tlast = beat[128];
        host_rx_tvalid = 1'b1;
      end else begin
        host_rx_tvalid = 1'b0;
        host_rx_tdata = {draw(), draw(), draw(), draw()};
        host_rx_tlast = 1'(draw());
      end
    end
    rx_taken = 1'b0;
    case (tx_ready_mode)
      TX_ALWAYS: host_tx_tready = 1'b1;
      TX_RANDOM: host_tx_tready = 1'(draw_below(2));
      default: host_tx_tready = 1'b0;
    endcase
  end

  always @(posedge host_clk) begin
    host_cycle = host_cycle + 1;

    if (!host_rst_n && host_rst_sampled) begin
      host_reset_edge = host_cycle;
      host_release_edge = -1;
      host_in_reset = 1'b1;
      tx_hold_reset = 1'b1;
    end
    if (host_rst_n && !host_rst_sampled)
      host_release_edge = host_cycle;
    host_rst_sampled = host_rst_n;

    // the host side is in reset from edge H+2: drop what it held
    if (host_in_reset && host_cycle == host_reset_edge + 2) begin
      expected_responses.delete();
      packet_open = 1'b0;
      host_uncertain = 1'b0;
      host_judging = 1'b1;
    end

    if (host_judging) begin
      // a packet closes before the next beat is taken
      if (rx_last_taken && host_rx_tready !== 1'b0)
        fail($sformatf("host_rx_tready %b in the cycle after a tlast transfer", host_rx_tready));
      rx_last_taken = host_rx_tvalid && host_rx_tready === 1'b1 && host_rx_tlast;

      // host_rx_tready low from a fixed edge after lookup_rst_n falls
      if (fall_edges >= 0 && $realtime > lookup_assert_time) begin
        fall_edges = fall_edges + 1;
        if (host_rx_tready !== 1'b0) begin
          if (fall_edges >= ready_fall_limit)
            fail($sformatf("host_rx_tready %b at host_clk edge %0d after lookup_rst_n fell, low from edge %0d",
                           host_rx_tready, fall_edges, ready_fall_limit));
          if (fall_edges > fall_high_latest)
            fall_high_latest = fall_edges;
        end
      end

      // host_rx_tready low for six edges after the later release, then high by a fixed edge
      if (rise_wait >= 0 && $realtime > host_release_time) begin
        rise_wait = rise_wait + 1;
        if (rise_wait <= READY_LOW_EDGES) begin
          if (host_rx_tready !== 1'b0)
            fail($sformatf("host_rx_tready %b at host_clk edge %0d after the later release, low through edge %0d",
                           host_rx_tready, rise_wait, READY_LOW_EDGES));
        end else if (host_rx_tready === 1'b1) begin
          if (rise_wait < rise_first)
            rise_first = rise_wait;
          if (rise_wait > rise_last)
            rise_last = rise_wait;
          rises_seen = rises_seen + 1;
          ready_rise_edge = host_cycle;
          rise_wait = -1;
        end else if (host_rx_tready !== 1'b0 || rise_wait >= ready_rise_limit) begin
          fail($sformatf("host_rx_tready %b at host_clk edge %0d after the later release, high by edge %0d",
                         host_rx_tready, rise_wait, ready_rise_limit));
          rise_wait = -1;
        end
      end

      if (host_in_reset && host_cycle >= host_reset_edge + 2 &&
          (host_release_edge < 0 || host_cycle <= host_release_edge + 2)) begin
        if (host_rx_tready !== 1'b0 || host_tx_tvalid !== 1'b0)
          fail($sformatf("host_rx_tready %b host_tx_tvalid %b in host reset", host_rx_tready, host_tx_tvalid));
        tx_hold_active = 1'b0;
      end else begin
        if (host_in_reset && host_release_edge >= 0 && host_cycle > host_release_edge + 2)
          host_in_reset = 1'b0;

        if (lookup_uncertain && lookup_reset_acts_time > 0.0 && $realtime > lookup_reset_acts_time &&
            host_rx_tready === 1'b0) begin
          lookup_uncertain = 1'b0;
          lookup_flush_count = lookup_flush_count + 1;

          // the lookup reset has cleared the count, and no commit runs until a restart
          count_low = 0;
          count_maybe = 0;
          count_generation = count_generation + 1;
        end

        if (host_rx_tvalid && host_rx_tready === 1'b1) begin
          rx_taken = 1'b1;
          accept_beat(host_rx_tdata, host_rx_tlast);
        end

        // an offered response stays until taken, or until a host reset
        if (tx_hold_active && !tx_hold_reset && !host_in_reset) begin
          if (host_tx_tvalid !== 1'b1 || host_tx_tdata !== tx_hold_data)
            fail($sformatf("offered response %016h changed to valid %b data %016h before it was taken",
                           tx_hold_data, host_tx_tvalid, host_tx_tdata));
        end
        if (host_tx_tvalid === 1'b1 && host_tx_tready)
          receive_response(host_tx_tdata, host_tx_tlast);
        tx_hold_active = (host_tx_tvalid === 1'b1) && !host_tx_tready;
        tx_hold_data = host_tx_tdata;
        tx_hold_reset = 1'b0;
      end
    end
  end

  // resets

  function automatic void mark_outstanding_optional();
    // a stage still queued may be dropped
    for (int i = 0; i < expected_responses.size(); i++) begin
      expected_responses[i].optional = 1'b1;
      expected_responses[i].definite = 1'b0;
      for (int j = 0; j < int'(expected_responses[i].stage_count); j++)
        staging_known[(int'(expected_responses[i].stage_address) + j) % STAGING_WORDS] = 1'b0;
    end
    for (int i = 0; i < pending_writes.size(); i++)
      pending_writes[i].sure = 1'b0;
  endfunction

  // Until the lookup reset acts, a ping can still see the old count, and a
  // commit in progress can still add to it.
  function automatic void open_count_for_lookup_reset();
    count_maybe = count_low + count_maybe;
    count_low = 0;
    count_generation = count_generation + 1;
    for (int i = 0; i < expected_responses.size(); i++)
      expected_responses[i].counted = 1'b0;
  endfunction

  // A commit whose response is still due may have been flushed before it
  // ran. The generation changes, because a count answered before the reset
  // acts cannot tell which of the commits behind it ran.
  function automatic void open_count_for_host_reset();
    for (int i = 0; i < expected_responses.size(); i++) begin
      if (expected_responses[i].counted) begin
        expected_responses[i].counted = 1'b0;
        count_low = count_low - 1;
        count_maybe = count_maybe + 1;
      end
    end
    count_generation = count_generation + 1;
  endfunction

  function automatic void begin_lookup_reset();
    open_count_for_lookup_reset();
    lookup_rst_n = 1'b0;
    lookup_assert_time = $realtime;
    lookup_reset_acts_time = -1.0;
    fall_edges = 0;
    falls_seen = falls_seen + 1;
    ready_fall_limit = crossing_edges() + 3;
    halted = 1'b1;
    lookup_uncertain = 1'b1;
    mark_outstanding_optional();
  endfunction

  function automatic void begin_host_reset();
    open_count_for_host_reset();
    host_rst_n = 1'b0;
    host_uncertain = 1'b1;
    send_queue.delete();
    mark_outstanding_optional();
  endfunction

  function automatic void arm_rise_check();
    host_release_time = $realtime;
    fall_edges = -1;
    rise_wait = 0;
    ready_rise_limit = crossing_edges() + 7;
  endfunction

  task automatic reset_pulse(input logic lookup_side, input logic host_side, input real length);
    if (lookup_side)
      begin_lookup_reset();
    if (host_side)
      begin_host_reset();
    #(length);
    if (lookup_side)
      lookup_rst_n = 1'b1;
    if (host_side)
      host_rst_n = 1'b1;
    if (lookup_rst_n && host_rst_n)
      arm_rise_check();
  endtask

  // End the run in a clocked process. Verilator 5.046 read the counters as
  // their time-0 values in the initial process once the test had returned.
  logic run_finished;
  logic run_closing;

  always @(posedge lookup_clk) begin
    if (run_finished && !run_closing) begin
      run_closing = 1'b1;
      finish_run();
    end
  end

  task automatic stop_run();
    run_finished = 1'b1;
    forever @(posedge host_clk);
  endtask

  // test steps

  function automatic int definite_outstanding();
    int count = 0;
    for (int i = 0; i < expected_responses.size(); i++)
      count = count + int'(!expected_responses[i].optional);
    return count;
  endfunction

  task automatic wait_responses(input string what);
    int guard = 0;
    while (send_queue.size() != 0 || host_rx_tvalid || packet_open || definite_outstanding() != 0) begin
      @(posedge host_clk);
      guard = guard + 1;
      if (guard > 400000) begin
        fail($sformatf("timed out waiting for %s", what));
        stop_run();
      end
    end
  endtask

  task automatic wait_writes(input string what);
    int guard = 0;
    wait_responses(what);
    while (pending_writes.size() != 0 || slot_deadline_needed.size() != 0) begin
      @(posedge lookup_clk);
      guard = guard + 1;
      if (guard > 400000) begin
        fail($sformatf("timed out waiting for the write slots of %s", what));
        stop_run();
      end
    end
  endtask

  task automatic lookup_cycles(input int count);
    repeat (count) @(posedge lookup_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic wait_status(input int seq, input logic [7:0] status, input string what);
    int guard = 0;
    while (!response_seen[seq]) begin
      @(posedge host_clk);
      guard = guard + 1;
      if (guard > 100000) begin
        fail($sformatf("no response to %s (seq %04h)", what, seq));
        return;
      end
    end
    if (response_status[seq] !== status)
      fail($sformatf("%s answered status %02h, expected %02h", what, response_status[seq], status));
  endtask

  task automatic wait_rx_ready();
    int guard = 0;
    while (host_rx_tready !== 1'b1) begin
      @(posedge host_clk);
      guard = guard + 1;
      if (guard > 100000) begin
        fail("host_rx_tready never rose");
        stop_run();
      end
    end
  endtask

  // a full command FIFO holds host_rx_tready low with a beat waiting
  task automatic wait_rx_stalled(input string what);
    int stalled = 0;
    int guard = 0;
    while (stalled < 32) begin
      @(posedge host_clk);
      stalled = (host_rx_tvalid && host_rx_tready === 1'b0) ? stalled + 1 : 0;
      guard = guard + 1;
      if (guard > 20000) begin
        fail($sformatf("host_rx_tready never stayed low with %s", what));
        return;
      end
    end
    note($sformatf("host_rx_tready low for %0d edges with %s, %0d beats still to send", stalled, what,
                   send_queue.size()));
  endtask

  // files from the route compiler
  logic [131:0] file_beat [0:FILE_BEATS-1];
  logic [75:0]  file_key [0:POOL_SIZE-1];

  // stream a packet file, numbering the packets with the bench's own seq
  task automatic send_file(input string path, input logic skip_stage);
    int count = 0;
    int packets = 0;
    logic at_head = 1'b1;
    logic skip = 1'b0;
    logic [127:0] data;
    for (int i = 0; i < FILE_BEATS; i++)
      file_beat[i] = '0;
    $readmemh(path, file_beat);
    for (int i = 0; i < FILE_BEATS && !file_beat[i][131]; i++) begin
      data = file_beat[i][127:0];
      if (at_head) begin
        skip = skip_stage && data[3:0] == OP_STAGE;
        if (!skip) begin
          data[31:16] = 16'(next_seq);
          response_seen[next_seq] = 1'b0;
          next_seq = (next_seq + 1) % 65536;
          packets = packets + 1;
        end
      end
      if (!skip)
        send_queue.push_back({file_beat[i][128], data});
      at_head = file_beat[i][128];
      count = count + 1;
      // keep the queue short so that resets find little in it
      while (send_queue.size() > 64)
        @(posedge host_clk);
    end
    if (count == 0)
      fail($sformatf("no beats in %s", path));
    note($sformatf("%s: %0d packets queued", path, packets));
  endtask

  task automatic load_keys(input string path);
    key_pool_size = 0;
    for (int i = 0; i < POOL_SIZE; i++)
      file_key[i] = '0;
    $readmemh(path, file_key);
    for (int i = 0; i < POOL_SIZE && file_key[i][72] == 1'b0; i++) begin
      key_pool[i] = file_key[i][47:0];
      key_pool_expect[i] = {1'b0, file_key[i][68], file_key[i][65:48]};
      key_pool_size = i + 1;
    end
    if (key_pool_size == 0)
      fail($sformatf("no keys in %s", path));
    note($sformatf("%s: %0d keys", path, key_pool_size));
  endtask

  // the bench's model must agree with the route compiler's results
  task automatic check_model_against_file();
    logic [19:0] expected;
    int wrong = 0;
    for (int i = 0; i < key_pool_size; i++) begin
      expected = model_lookup(key_pool[i], epoch_confirmed);
      if (expected !== key_pool_expect[i]) begin
        wrong = wrong + 1;
        if (wrong < 5)
          fail($sformatf("bench model gives %05h for key %012h, the route compiler %05h", expected, key_pool[i],
                         key_pool_expect[i]));
      end
    end
    if (wrong != 0)
      fail($sformatf("bench model and route compiler disagree on %0d keys", wrong));
    else
      note($sformatf("model agrees with the route compiler on %0d keys", key_pool_size));
  endtask

  task automatic wait_ping(input int seq, input logic [7:0] status, input int count, input string what);
    wait_status(seq, status, what);
    if (response_seen[seq] && response_count[seq] !== 8'(count))
      fail($sformatf("%s reported count %0d, expected %0d", what, response_count[seq], count % 256));
  endtask

  task automatic wait_commit(input int seq, input logic [7:0] status, input int count, input string what);
    wait_status(seq, status, what);
    if (response_seen[seq] && response_count[seq] !== 8'(count))
      fail($sformatf("%s answered count %0d, expected %0d", what, response_count[seq], count % 256));
  endtask

  task automatic restart_engine();
    int seq;
    wait_rx_ready();
    seq = send_restart();
    wait_status(seq, ST_OK, "restart");
  endtask

  task automatic load_table(input string name, input logic skip_stage);
    int seq;
    send_file({"tests/cases/", name, "_packets.hex"}, skip_stage);
    seq = send_commit();
    wait_writes({name, " table"});
    wait_status(seq, ST_OK, {name, " commit"});
    note($sformatf("%s table live after %0d write slots", name, slots_observed));
  endtask

  task automatic power_on();
    lookup_rst_n = 1'b0;
    host_rst_n = 1'b0;
    lookup_assert_time = 0.0;
    #(RESET_NS);
    lookup_rst_n = 1'b1;
    host_rst_n = 1'b1;
    arm_rise_check();
    wait_rx_ready();
    note("out of reset");
  endtask

  // a copy of a node word with different next hops in its leaves
  function automatic logic [127:0] altered(input int level, input logic [127:0] word, input logic [17:0] pattern);
    logic [127:0] result = word;
    for (int leaf = 0; leaf < leaf_count(level); leaf++) begin
      if (level == 6)
        result[16 + 19 * leaf +: 18] = result[16 + 19 * leaf +: 18] ^ pattern;
      else if (leaf == 0)
        result[58:41] = result[58:41] ^ pattern;
      else
        result[64 + 19 * (leaf - 1) +: 18] = result[64 + 19 * (leaf - 1) +: 18] ^ pattern;
    end
    return result;
  endfunction

  function automatic logic [127:0] random_word();
    return {draw(), draw(), draw(), draw()};
  endfunction

  // stage copies of nodes first..first+count-1 of a level, altered where known
  task automatic stage_altered(input int level, input int first, input int count, input int staging,
                               input logic [17:0] pattern);
    int seq;
    for (int i = 0; i < count; i++) begin
      if (node_known[level][first + i])
        stage_source[i] = altered(level, node_word[level][first + i], pattern);
      else
        stage_source[i] = random_word();
    end
    for (int i = 0; i < count; i += MAX_DATA_BEATS)
      seq = send_stage(staging + i, (count - i < MAX_DATA_BEATS) ? count - i : MAX_DATA_BEATS, i);
    wait_responses("stage");
  endtask

  task automatic wait_slots(input int count);
    int target = slots_observed + count;
    int guard = 0;
    while (slots_observed < target) begin
      @(posedge lookup_clk);
      guard = guard + 1;
      if (guard > 100000) begin
        fail("timed out waiting for write slots");
        return;
      end
    end
  endtask

  // tests

  task automatic test_smoke();
    int seq;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    check_model_against_file();
    key_source = SOURCE_POOL;
    key_mode = KEYS_RANDOM;
    lookup_cycles(400);
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    seq = send_restart();
    wait_status(seq, ST_OK, "second restart");
    note($sformatf("%0d results checked, %0d hits", results_checked, results_hit));
    if (results_hit == 0)
      fail("no key hit the small table");
  endtask

  task automatic test_workload();
    int move_first;
    int move_second;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);

    // two sets of altered words, for level 1 and level 6
    stage_altered(1, 0, 64, 0, 18'h15555);
    stage_altered(6, 0, 32, 64, 18'h0AAAA);
    key_source = SOURCE_MIXED;
    key_mode = KEYS_EVERY_CYCLE;
    lookup_cycles(40);
    move_first = send_move(1, 0, 0, 64);
    move_second = send_move(6, 0, 64, 32);

    // measure from just after the first slot of the long move
    wait_slots(1);
    @(negedge lookup_clk);
    window_length = 48 * WRITE_SPACING;
    window_cycles = 0;
    window_keys = 0;
    window_slots = 0;
    window_open = 1'b1;
    while (!window_done)
      @(posedge lookup_clk);
    note($sformatf("window of %0d cycles: %0d keys, %0d write slots", window_cycles, window_keys, window_slots));
    wait_status(move_first, ST_OK, "first move");
    wait_status(move_second, ST_OK, "second move");
    wait_writes("moves");
    note($sformatf("%0d keys checked", results_checked));
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
  endtask

  // random tables

  // Each level's nodes stand in a window of TABLE_NODES addresses, which may
  // wrap past the level's last address. Level 1 has a second window at the
  // inverted addresses, so that an inverted root also points at a node.
  // Levels 3 to 6 have a second window in the other bank at the same macro
  // addresses, so that a write that reaches the wrong bank shows.
  localparam int TABLE_NODES = 32;
  int          table_start [1:6];
  logic [23:0] form_boundary [0:RANGE_COUNT-1];
  logic [15:0] boundary_low [0:RANGE_COUNT-1];
  logic [7:0]  entry_root [0:RANGE_COUNT-1];

  function automatic logic [18:0] random_leaf();
    return {draw_below(8) != 0, 18'(draw())};
  endfunction

  // Mostly few enough runs that every leaf exists. Aligned pairs and
  // groups of four carry in every stage of the run count.
  function automatic logic [15:0] random_runs(input int extra);
    logic [15:0] runs;
    runs = 16'(draw_below(2));
    case (draw_below(8))
      0: runs = 16'(draw());
      1, 2: begin
        for (int i = 0; i <= int'(draw_below(2)); i++)
          runs[2 * draw_below(8) +: 2] = 2'b11;
      end
      3: runs[4 * draw_below(4) +: 4] = 4'hF;
      default: begin
        for (int i = 0; i < extra; i++)
          runs[draw_below(15) + 1] = 1'b1;
      end
    endcase
    return runs;
  endfunction

  function automatic logic [7:0] random_root();
    logic [7:0] root;
    root = 8'(table_start[1] + int'(draw_below(TABLE_NODES)));
    return draw_below(2) != 0 ? ~root : root;
  endfunction

  function automatic logic [127:0] random_node(input int level);
    logic [127:0] word;
    int base;
    word = '0;
    if (level == 6) begin
      word[15:0] = random_runs(int'(draw_below(5)));
      for (int leaf = 0; leaf < 5; leaf++)
        word[16 + 19 * leaf +: 19] = random_leaf();
      if (draw_below(8) == 0)
        word[127:111] = 17'(draw());
      return word;
    end
    // dense child bitmaps, so that about a fifth of the walks reach level 6
    case (draw_below(16))
      0, 1: word[15:0] = 16'hFFFF;
      2, 3, 4: word[15:0] = 16'(draw());
      default: word[15:0] = 16'(draw() | draw());
    endcase

    // The children stay inside one of the next level's windows. The base
    // field of a level 1 node may carry a ninth bit, which level 2 ignores.
    base = (table_start[level + 1] + int'(draw_below(TABLE_NODES - 15))) % level_size(level + 1);
    base = base ^ (256 * int'(draw_below(2)));
    word[24:16] = 9'(base);
    word[40:25] = random_runs(int'(draw_below(4)));
    word[59:41] = random_leaf();
    for (int leaf = 1; leaf < 4; leaf++)
      word[64 + 19 * (leaf - 1) +: 19] = random_leaf();
    if (draw_below(8) == 0) begin
      word[63:60] = 4'(draw());
      word[127:121] = 7'(draw());
    end
    return word;
  endfunction

  // level 2 through the upper staging bank
  task automatic write_random_nodes();
    int seq;
    int staging;
    int address;
    for (int level = 3; level <= 6; level++)
      table_start[level] = int'(draw_below(512));
    table_start[1] = int'(draw_below(128 - TABLE_NODES));
    table_start[2] = int'(draw_below(256 - TABLE_NODES + 1));
    for (int level = 1; level <= 6; level++) begin
      if (level == 2) begin
        staging = STAGING_WORDS / 2 + int'(draw_below(STAGING_WORDS / 2 - TABLE_NODES + 1));
        for (int i = 0; i < TABLE_NODES; i++)
          stage_source[i] = random_node(2);
        seq = send_stage(staging, 16, 0);
        seq = send_stage(staging + 16, 16, 16);
        seq = send_move(2, table_start[2], staging, TABLE_NODES);
      end else begin
        // both windows, the two words of one macro address in either order
        for (int i = 0; i < TABLE_NODES; i++) begin
          address = (level == 1) ? table_start[1] + i : (table_start[level] + i) % 512;
          if (draw_below(2) != 0)
            address = (level == 1) ? 255 - address : address ^ 256;
          seq = send_node_write(level, address, random_node(level));
          address = (level == 1) ? 255 - address : address ^ 256;
          seq = send_node_write(level, address, random_node(level));
        end
      end
    end
    wait_writes("random nodes");
    note($sformatf("random nodes written from level 1 to 6 at %0d %0d %0d %0d %0d %0d", table_start[1],
                   table_start[2], table_start[3], table_start[4], table_start[5], table_start[6]));
  endtask

  // rewrite one node of a level's window, in either of its windows
  task automatic rewrite_random_node(input int level);
    int seq;
    int address;
    address = table_start[level] + int'(draw_below(TABLE_NODES));
    if (level == 1 && draw_below(2) != 0)
      address = 255 - address;
    else if (level >= 3)
      address = (address % 512) ^ (256 * int'(draw_below(2)));
    seq = send_node_write(level, address, random_node(level));
    wait_writes("node rewrite");
    note($sformatf("node %0d of level %0d rewritten", address, level));
  endtask

  // Index forms: 0 sorted, 1 sorted again with the low 16 boundary bits and
  // the roots of form 0 inverted, 2 unsorted with some entries invalid, 3
  // and 4 sorted with the odd and then the even entries invalid. In the
  // sorted forms each valid entry is the selected one from its own boundary
  // up.
  task automatic random_index(input int form, input int rewrite_level);
    logic valid [0:RANGE_COUNT-1];
    int taken;
    int seq;
    int index_key;
    int variants;

    // pick RANGE_COUNT distinct upper bytes in order, each set equally likely
    taken = 0;
    for (int value = 0; value < 256 && taken < RANGE_COUNT && form != 4; value++) begin
      if (int'(draw_below(32'(256 - value))) < RANGE_COUNT - taken) begin
        boundary_low[taken] = (form == 1) ? ~boundary_low[taken] : 16'(draw());
        form_boundary[taken] = {8'(value), boundary_low[taken]};
        taken = taken + 1;
      end
    end
    for (int e = 0; e < RANGE_COUNT; e++) begin
      valid[e] = 1'b1;
      if (form == 2) begin
        form_boundary[e] = 24'(draw());
        valid[e] = draw_below(8) != 0;
      end
      if (form >= 3)
        valid[e] = (e % 2 == 0) == (form == 3);
      if (form == 1) begin
        entry_root[e] = ~entry_root[e];
      end else if (form != 4) begin
        entry_root[e] = random_root();
        while (e > 0 && entry_root[e] == entry_root[e - 1])
          entry_root[e] = random_root();
      end
    end

    for (int e = 0; e < RANGE_COUNT; e++)
      seq = send_index_write(e, form_boundary[e], entry_root[e], valid[e]);
    seq = send_commit();
    wait_status(seq, ST_OK, "random index commit");

    // keys just below, at and just above every boundary
    key_pool_size = 0;
    variants = (form == 2) ? 1 : 2;
    for (int e = 0; e < RANGE_COUNT; e++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        for (int variant = 0; variant < variants; variant++) begin
          index_key = int'(form_boundary[e]) + offset;
          if (index_key >= 0 && index_key <= 24'hFFFFFF && key_pool_size < POOL_SIZE) begin
            key_pool[key_pool_size] = {24'(index_key), 24'(draw())};
            key_pool_size = key_pool_size + 1;
          end
        end
      end
    end
    key_source = SOURCE_SEQUENCE;
    key_sequence = 0;
    key_mode = KEYS_EVERY_CYCLE;
    while (key_sequence < key_pool_size)
      @(posedge lookup_clk);

    // and keys around them, across a rewrite at another level
    key_source = SOURCE_MIXED;
    key_mode = KEYS_RANDOM;
    lookup_cycles(400);
    rewrite_random_node(rewrite_level);
    lookup_cycles(400);
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("random index form %0d: %0d boundary keys, %0d results checked, %0d hits", form,
                   key_pool_size, results_checked, results_hit));
  endtask

  task automatic test_routes();
    power_on();
    restart_engine();
    load_keys("tests/cases/routes_keys.hex");
    load_table("routes", 1'b0);
    check_model_against_file();

    // every key once in every slice
    key_source = SOURCE_SEQUENCE;
    key_sequence = 0;
    key_mode = KEYS_EVERY_CYCLE;
    while (key_sequence < key_pool_size)
      @(posedge lookup_clk);
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d keys checked, %0d hits", results_checked, results_hit));

    // Random nodes at every level under full random index sets. The node
    // rewrites move the last write slot from level 6 through levels 3, 1, 2,
    // 4 and 5, because an idle level must not act on a word left in its copy.
    write_random_nodes();
    for (int form = 0; form < 5; form++)
      random_index(form, (form == 0) ? 3 : (form <= 2) ? form : form + 1);
  endtask

  task automatic test_commit();
    int seq;
    int hits_before;
    // R7: the first key after reset and the index corners miss
    key_source = SOURCE_POOL;
    key_pool_size = 4;
    key_pool[0] = 48'h000000_000000;
    key_pool[1] = 48'hFFFFFF_FFFFFF;
    key_pool[2] = 48'h000000_FFFFFF;
    key_pool[3] = 48'hFFFFFF_000000;
    key_enable = 4'hF;
    key_mode = KEYS_EVERY_CYCLE;
    power_on();
    if (first_accept_after_release != lookup_release_edge + 5)
      fail($sformatf("first key accepted at cycle %0d, release at %0d", first_accept_after_release,
                     lookup_release_edge));
    restart_engine();
    lookup_cycles(40);
    if (results_hit != 0)
      fail("a key hit before any commit");

    // keys in every cycle around the first commit
    load_keys("tests/cases/small_keys.hex");
    key_source = SOURCE_MIXED;
    send_file("tests/cases/small_packets.hex", 1'b0);
    wait_writes("small table");
    lookup_cycles(30);
    if (results_hit != 0)
      fail("shadow writes reached the lookups before the commit");
    seq = send_commit();
    wait_status(seq, ST_OK, "first commit");
    lookup_cycles(40);
    note($sformatf("first commit: %0d hits of %0d", results_hit, results_checked));

    // R1: an index write at once behind a commit to the matched entry
    seq = send_index_write(2, 24'h01000A, 8'd1, 1'b1);
    seq = send_commit();
    seq = send_index_write(2, 24'h010000, 8'd0, 1'b1);
    wait_responses("commit with index write behind it");
    lookup_cycles(40);
    seq = send_commit();
    wait_responses("commit of the second write");
    lookup_cycles(40);

    // R4: two incremental commits in a row, then a repeated commit
    seq = send_index_write(2, 24'h01000A, 8'd2, 1'b1);
    seq = send_commit();
    seq = send_index_write(5, 24'h0200C1, 8'd1, 1'b1);
    seq = send_commit();
    wait_responses("incremental commits");
    lookup_cycles(40);
    seq = send_commit();
    seq = send_commit();
    wait_responses("repeated commit");
    lookup_cycles(40);

    // R7: entry numbers give the priority, boundaries 0 and FFFFFF
    key_source = SOURCE_MIXED;
    key_pool[0] = 48'h000000_000000;
    key_pool[1] = 48'hFFFFFF_FFFFFF;
    hits_before = int'(results_hit);
    seq = send_index_write(RANGE_COUNT - 2, 24'hFFFFFF, 8'd2, 1'b1);
    seq = send_index_write(RANGE_COUNT - 3, 24'h000000, 8'd0, 1'b1);
    seq = send_commit();
    wait_responses("corner entries");
    lookup_cycles(60);
    seq = send_index_write(RANGE_COUNT - 3, 24'h000000, 8'd0, 1'b0);
    seq = send_commit();
    wait_responses("corner entry removed");
    lookup_cycles(60);

    // no valid entry at all
    for (int e = 0; e < 8; e++)
      seq = send_index_write(e, 24'h0, 8'd0, 1'b0);
    seq = send_index_write(RANGE_COUNT - 2, 24'h0, 8'd0, 1'b0);
    seq = send_commit();
    wait_responses("empty index");
    hits_before = int'(results_hit);
    lookup_cycles(60);
    if (results_hit != hits_before)
      fail("a key hit with no valid index entry");
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d keys checked across %0d index sets", results_checked, epoch_count));
  endtask

  // total is the correct number of beats for the announced field
  task automatic send_bad_lengths(input logic [3:0] opcode, input int field, input int total);
    int seq;
    logic [127:0] head;
    head = make_header(opcode, field, 2, 4, 0, 1, 1'b0, 24'h0, 8'h0);

    // tlast too early
    if (total > 1) begin
      seq = new_packet(head, total - 1);
      for (int i = 1; i < total - 1; i++)
        build_beat[i] = random_word();
      seq = push_built(0, total - 2);
    end

    // tlast too late
    seq = new_packet(head, total + 2);
    for (int i = 1; i < total + 2; i++)
      build_beat[i] = random_word();
    seq = push_built(0, total + 1);

    // no tlast within the longest packet
    seq = new_packet(head, 20);
    for (int i = 1; i < 20; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 19);

    // announced count differs from the command's
    if (opcode != OP_STAGE) begin
      seq = new_packet(make_header(opcode, field + 1, 2, 4, 0, 1, 1'b0, 24'h0, 8'h0), total + 1);
      for (int i = 1; i < total + 1; i++)
        build_beat[i] = random_word();
      seq = push_built(0, total);
    end
  endtask

  task automatic test_packets();
    int seq;
    int move_seq;
    int bad_seq;
    int slots_before;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    key_source = SOURCE_FOCUS;
    key_mode = KEYS_RANDOM;

    // R5: a bad packet and a ping right behind a long move
    stage_altered(2, 0, 64, 0, 18'h00001);
    move_seq = send_move(2, 0, 0, 64);
    bad_seq = send_command(make_header(4'h7, 0, 0, 0, 0, 0, 0, 0, 0));
    seq = send_ping();
    wait_writes("long move");
    if (!response_seen[bad_seq])
      fail("no response to the bad packet");
    wait_ping(seq, ST_OK, 1, "ping behind the long move");
    note("bad packet and ping answered after the long move");

    // R6: short, long and missing tlast on every command, with the shadow
    // ahead of the active set so that a wrong commit shows
    seq = send_index_write(2, 24'h01000A, 8'd0, 1'b1);
    slots_before = slots_observed;
    send_bad_lengths(OP_STAGE, 16, 17);
    send_bad_lengths(OP_STAGE, 0, 1);
    send_bad_lengths(OP_NODE_WRITE, 1, 2);
    send_bad_lengths(OP_MOVE, 0, 1);
    send_bad_lengths(OP_INDEX_WRITE, 0, 1);
    send_bad_lengths(OP_COMMIT, 0, 1);
    send_bad_lengths(OP_RESTART, 0, 1);
    send_bad_lengths(PING_OPCODE, 0, 1);
    seq = send_ping();
    wait_responses("bad lengths");
    wait_ping(seq, ST_OK, 1, "ping after the packets of bad length");

    // bad opcodes, with and without data
    seq = send_command(make_header(4'h7, 0, 0, 0, 0, 0, 0, 0, 0));
    seq = send_command(make_header(4'hF, 0, 0, 0, 0, 0, 0, 0, 0));
    seq = new_packet(make_header(4'h8, 2, 1, 0, 0, 0, 0, 0, 0), 3);
    build_beat[1] = random_word();
    build_beat[2] = random_word();
    seq = push_built(0, 2);

    // bad ranges, one for each check
    for (int i = 0; i < 16; i++)
      stage_source[i] = random_word();
    seq = send_stage(500, 13, 0);
    seq = send_stage(511, 2, 0);
    seq = send_node_write(0, 0, random_word());
    seq = send_node_write(7, 0, random_word());
    seq = send_node_write(1, 256, random_word());
    seq = send_node_write(2, 300, random_word());
    seq = send_move(0, 0, 0, 1);
    seq = send_move(7, 0, 0, 1);
    seq = send_move(3, 0, 0, 0);
    seq = send_move(3, 0, 0, 513);
    seq = send_move(3, 0, 500, 13);
    seq = send_move(1, 250, 0, 7);
    seq = send_move(4, 500, 0, 13);
    seq = send_index_write(RANGE_COUNT, 24'h0, 8'd0, 1'b1);
    seq = send_index_write(511, 24'h0, 8'd0, 1'b1);
    wait_responses("bad ranges");
    lookup_cycles(60);
    if (slots_observed != slots_before)
      fail($sformatf("bad packets took %0d write slots", slots_observed - slots_before));

    // the legal edges of each range pass
    seq = send_stage(496, 16, 0);
    seq = send_node_write(1, 255, random_word());
    seq = send_node_write(6, 511, random_word());
    seq = send_move(6, 511, 511, 1);
    seq = send_index_write(RANGE_COUNT - 1, 24'h0, 8'd0, 1'b0);
    seq = send_commit();
    wait_writes("range edges");
    lookup_cycles(40);

    // Full command FIFO: responses held back until host_rx_tready stays low
    // with a beat waiting. The drop after every tlast lasts a single edge,
    // so it does not count.
    tx_ready_mode = TX_HOLD;
    for (int i = 0; i < 120; i++)
      seq = send_index_write(SCRATCH_ENTRY + (i % 4), 24'(i), 8'(i), 1'b0);
    wait_rx_stalled("120 index writes queued");
    host_cycles(50);
    tx_ready_mode = TX_RANDOM;
    wait_responses("queued index writes");
    tx_ready_mode = TX_ALWAYS;

    // Fill the response FIFO to its depth behind a held beat, in each of its
    // eight positions. Nine responses a round move the start by one entry.
    for (int round = 0; round < 8; round++) begin
      tx_ready_mode = TX_HOLD;
      for (int i = 0; i < 9; i++) begin
        case ((round + i) % 3)
          0: seq = send_index_write(SCRATCH_ENTRY + (i % 4), 24'(draw()), 8'(draw()), 1'b0);
          1: seq = send_command(make_header(4'h9 + 4'(i % 6), 0, 0, 0, 0, 0, 0, 0, 0));
          default: seq = send_index_write(RANGE_COUNT + i, 24'h0, 8'd0, 1'b1);
        endcase
      end
      host_cycles(150);
      tx_ready_mode = TX_ALWAYS;
      wait_responses("full response FIFO");
    end
    note($sformatf("response FIFO filled in every position, %0d responses", responses_received));

    // packets that run on far past the longest one
    seq = new_packet(make_header(OP_STAGE, 16, 0, 4, 0, 0, 1'b0, 24'h0, 8'h0), 49);
    for (int i = 1; i < 49; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 48);
    seq = new_packet(make_header(OP_NODE_WRITE, 1, 6, SCRATCH_NODE, 0, 0, 1'b0, 24'h0, 8'h0), 34);
    for (int i = 1; i < 34; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 33);
    wait_responses("runaway packets");

    // stage and move of the same staging words, in arrival order
    stage_source[0] = altered(6, node_word[6][0], 18'h00100);
    stage_source[1] = altered(6, node_word[6][0], 18'h00200);
    seq = send_stage(SCRATCH_STAGING, 1, 0);
    seq = send_move(6, 0, SCRATCH_STAGING, 1);
    seq = send_stage(SCRATCH_STAGING, 1, 1);
    wait_writes("stage, move, stage");
    lookup_cycles(60);
    seq = send_move(6, 0, SCRATCH_STAGING, 1);
    wait_writes("second move");
    lookup_cycles(60);

    // node writes against lookups of the same node
    for (int i = 0; i < 4; i++) begin
      seq = send_node_write(6, 0, altered(6, node_word[6][0], 18'(i + 1)));
      seq = send_node_write(5, 0, altered(5, node_word[5][0], 18'(i + 1)));
    end
    wait_writes("node writes");
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d responses, %0d keys checked", responses_received, results_checked));
  endtask

  // Keys on every slice at edges E+3 and E+4 of the last lookup reset. The
  // one at E+3 is taken unless a write slot falls there, the one at E+4 is
  // not, and neither returns a result. Without write slots the keys of the
  // acceptance cycles from E-20 through E+3 are lost, 24 of them unless an
  // earlier reset came close. The first key after the release is taken at
  // E'+5.
  task automatic check_reset_keys(input logic slot_free, input string what);
    while (lookup_cycle <= lookup_reset_edge + 4 + LATENCY || lookup_release_edge < 0 ||
           lookup_cycle <= lookup_release_edge + 5)
      @(posedge lookup_clk);
    if (first_accept_after_release != lookup_release_edge + 5)
      fail($sformatf("%s: first key after the release accepted at cycle %0d, release sampled at %0d", what,
                     first_accept_after_release, lookup_release_edge));
    if (reset_keys_offered[0] !== 4'hF || reset_keys_offered[1] !== 4'hF)
      fail($sformatf("%s: key_valid %b at edge E+3 and %b at E+4, keys on every slice expected", what,
                     reset_keys_offered[0], reset_keys_offered[1]));
    if (reset_keys_ready[0] !== 4'hF && (slot_free || reset_keys_ready[0] !== 4'h0))
      fail($sformatf("%s: key_ready %b at edge E+3, the last edge that takes a key", what, reset_keys_ready[0]));
    if (reset_keys_ready[1] !== 4'h0)
      fail($sformatf("%s: key_ready %b at edge E+4, no key may be taken there", what, reset_keys_ready[1]));
    if (reset_keys_answered[0] !== 4'h0 || reset_keys_answered[1] !== 4'h0)
      fail($sformatf("%s: result_valid %b and %b where the keys of edges E+3 and E+4 would fall due", what,
                     reset_keys_answered[0], reset_keys_answered[1]));
    if (slot_free && reset_keys_lost != SLICES * reset_ready_edges)
      fail($sformatf("%s: %0d keys in flight at the reset, %0d expected", what, reset_keys_lost,
                     SLICES * reset_ready_edges));
    note($sformatf("%s: key_ready %b at edge E+3 and %b at E+4, %0d keys lost", what, reset_keys_ready[0],
                   reset_keys_ready[1], reset_keys_lost));
  endtask

  // Two lookup resets of the minimum length, with lookup_rst_n sampled high
  // at exactly one edge E' between them, and keys on every slice in every
  // cycle. The second reset is sampled at E'+1, before the slices leave the
  // first, so key_ready stays low from the first reset's E+4 through the
  // second release's E'+4 and the next key is taken at E'+5.
  task automatic check_close_resets();
    longint trace_start;
    longint first_edge;
    longint between_edge;
    longint second_edge;
    longint release_edge;
    int first_lost;
    int first_ready_edges;
    int index;
    int taken;

    if (pending_writes.size() != 0)
      fail("node writes pending before the close lookup resets");
    key_mode = KEYS_EVERY_CYCLE;
    @(negedge lookup_clk);
    trace_start = lookup_cycle + 1;
    trace_first = trace_start;
    repeat (4) @(negedge lookup_clk);

    // first reset, released for one edge
    note("two lookup resets with lookup_rst_n sampled high at one edge between them");
    begin_lookup_reset();
    @(negedge lookup_clk);
    first_edge = lookup_reset_edge;
    while (lookup_cycle < first_edge + 4)
      @(negedge lookup_clk);
    first_lost = reset_keys_lost;
    first_ready_edges = reset_ready_edges;
    #(lookup_assert_time + RESET_NS - $realtime);
    lookup_rst_n = 1'b1;
    @(posedge lookup_clk);
    #(lookup_period / 4.0);

    // second reset from the next edge on
    begin_lookup_reset();
    #(RESET_NS);
    lookup_rst_n = 1'b1;
    arm_rise_check();
    while (lookup_release_edge < 0 || lookup_cycle <= lookup_release_edge + 5)
      @(negedge lookup_clk);
    trace_first = -1;
    between_edge = lookup_prior_release_edge;
    second_edge = lookup_reset_edge;
    release_edge = lookup_release_edge;
    note($sformatf("close resets: low from cycle %0d, high at %0d, low again from %0d, released at %0d", first_edge,
                   between_edge, second_edge, release_edge));

    // stimulus as intended
    if (between_edge <= first_edge || second_edge != between_edge + 1)
      fail($sformatf("bench limit: lookup_rst_n sampled high at cycles %0d to %0d, one edge expected",
                     between_edge, second_edge - 1));
    if (first_edge + 3 < trace_start || release_edge + 5 >= trace_start + TRACE_EDGES)
      fail("bench limit: the close resets run past the trace");
    for (longint cycle = first_edge + 3; cycle <= release_edge + 5; cycle++) begin
      index = int'(cycle - trace_start);
      if (trace_valid[index] !== 4'hF) begin
        fail($sformatf("bench limit: key_valid %b at cycle %0d, keys on every slice expected", trace_valid[index],
                       cycle));
        break;
      end
    end

    // the key at the first reset's E+3 is the last one taken
    index = int'(first_edge + 3 - trace_start);
    if (trace_ready[index] !== 4'hF)
      fail($sformatf("close resets: key_ready %b at the first reset's E+3, high expected", trace_ready[index]));

    // no key from the first reset's E+4 through the second release's E'+4
    taken = 0;
    for (longint cycle = first_edge + 4; cycle <= release_edge + 4; cycle++) begin
      index = int'(cycle - trace_start);
      if (trace_ready[index] !== 4'h0) begin
        taken = taken + 1;
        if (taken <= 4)
          fail($sformatf("close resets: key_ready %b at cycle %0d, edge E+%0d of the first reset, low through %0d",
                         trace_ready[index], cycle, cycle - first_edge, release_edge + 4));
      end
    end
    if (taken != 0)
      fail($sformatf("close resets: key_ready high at %0d of the %0d edges that the resets hold it low", taken,
                     release_edge - first_edge + 1));

    // the first key after the second release at its E'+5
    index = int'(release_edge + 5 - trace_start);
    if (trace_ready[index] !== 4'hF)
      fail($sformatf("close resets: key_ready %b at the second release's E'+5, high expected", trace_ready[index]));
    if (first_accept_after_release != release_edge + 5)
      fail($sformatf("close resets: first key after the release accepted at cycle %0d, expected %0d",
                     first_accept_after_release, release_edge + 5));

    // keys lost: the first reset's 24 cycles, none at the second
    if (first_ready_edges != LATENCY - 1 || first_lost != SLICES * first_ready_edges)
      fail($sformatf("close resets: %0d keys lost at the first reset over %0d edges, %0d expected", first_lost,
                     first_ready_edges, SLICES * (LATENCY - 1)));
    if (reset_ready_edges != 0 || reset_keys_lost != 0)
      fail($sformatf("close resets: %0d keys lost at the second reset over %0d edges, none expected",
                     reset_keys_lost, reset_ready_edges));
    note($sformatf("close resets: key_ready low from cycle %0d through %0d, %0d and %0d keys lost", first_edge + 4,
                   release_edge + 4, first_lost, reset_keys_lost));
  endtask

  task automatic test_lookup_reset();
    int entry;
    int held_seq;
    int move_seq;
    int queued_seq;
    int stage_seq;
    int seq;
    int hits;
    longint release_edge;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    key_source = SOURCE_MIXED;
    key_mode = KEYS_EVERY_CYCLE;

    // case 3: a response offered and held back
    tx_ready_mode = TX_HOLD;
    held_seq = send_node_write(6, SCRATCH_NODE, random_word());
    while (host_tx_tvalid !== 1'b1)
      @(posedge host_clk);

    // a move in progress and a packet half sent
    for (int i = 0; i < 40; i++)
      stage_source[i] = random_word();
    seq = send_stage(SCRATCH_STAGING - 32, 16, 0);
    seq = send_stage(SCRATCH_STAGING - 16, 16, 16);
    move_seq = send_move(6, SCRATCH_NODE - 40, SCRATCH_STAGING - 32, 32);
    wait_slots(3);
    queued_seq = send_node_write(6, SCRATCH_NODE + 1, random_word());
    stage_seq = new_packet(make_header(OP_STAGE, 16, 0, 0, 0, 0, 0, 0, 0), 17);
    for (int i = 1; i < 17; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 7);
    while (send_queue.size() != 0 || host_rx_tvalid)
      @(posedge host_clk);

    // case 1: the reset cuts the stage packet after 7 of 16 data beats
    @(negedge lookup_clk);
    note("lookup reset with a move, a held response and an open packet");
    key_mode = KEYS_EVERY_CYCLE;
    reset_pulse(1'b1, 1'b0, RESET_NS);
    release_edge = lookup_release_edge;
    seq = push_built(8, 16);
    wait_rx_ready();
    lookup_cycles(10);
    check_reset_keys(1'b0, "reset during a move");

    // the held response is still there and goes out first
    if (host_tx_tvalid !== 1'b1)
      fail("held response withdrawn by the lookup reset");
    tx_ready_mode = TX_ALWAYS;
    wait_status(held_seq, ST_OK, "held node write");
    wait_status(stage_seq, ST_ABORTED, "cut stage packet");
    host_cycles(40);
    if (response_seen[move_seq])
      fail("the cut move was answered");
    if (response_seen[queued_seq])
      fail("a queued command was answered after the lookup reset");

    // case 2: halted until a restart, and a commit makes nothing live
    seq = send_commit();
    wait_status(seq, ST_HALTED, "commit after lookup reset");
    seq = send_node_write(6, SCRATCH_NODE, random_word());
    wait_status(seq, ST_HALTED, "node write after lookup reset");
    seq = send_index_write(0, 24'h0, 8'd0, 1'b1);
    wait_status(seq, ST_HALTED, "index write after lookup reset");
    seq = send_stage(0, 1, 0);
    wait_status(seq, ST_HALTED, "stage after lookup reset");

    // failed packets keep their own status while halted
    seq = send_command(make_header(4'h9, 0, 0, 0, 0, 0, 0, 0, 0));
    wait_status(seq, ST_BAD_OPCODE, "bad opcode while halted");
    seq = send_index_write(RANGE_COUNT, 24'h0, 8'd0, 1'b1);
    wait_status(seq, ST_BAD_RANGE, "bad index write while halted");
    seq = new_packet(make_header(OP_COMMIT, 1, 0, 0, 0, 0, 0, 0, 0), 2);
    build_beat[1] = random_word();
    seq = push_built(0, 1);
    wait_status(seq, ST_BAD_LENGTH, "long commit while halted");
    restart_engine();
    seq = send_commit();
    wait_status(seq, ST_OK, "commit after restart");
    hits = int'(results_hit);
    lookup_cycles(60);
    if (results_hit != hits)
      fail("keys hit after a lookup reset before the table was reloaded");

    // moves from the staging words that the cut stage must not have touched
    load_table("small", 1'b1);
    hits = int'(results_hit);
    lookup_cycles(100);
    if (results_hit == hits)
      fail("no hits after the reload");

    // case 4: a live table and, as the last update, a valid index write of
    // an entry that keys hit through, so that any index entry the reset
    // leaves valid shows up as a hit
    entry = -1;
    for (int i = 0; i < key_pool_size && entry < 0; i++) begin
      if (model_lookup(key_pool[i], epoch_confirmed) == {2'b01, key_pool_expect[i][17:0]} &&
          key_pool_expect[i][18])
        entry = selected_entry(key_pool[i], epoch_confirmed);
    end
    if (entry < 0)
      fail("no key of the small table hits");
    else
      seq = send_index_write(entry, shadow_boundary[entry], shadow_root[entry], 1'b1);
    wait_responses("index write before the reset");
    lookup_cycles(40);
    if (results_hit == hits)
      fail("no hits before the second lookup reset");
    if (pending_writes.size() != 0)
      fail("node writes pending before the second lookup reset");
    @(negedge lookup_clk);
    note($sformatf("lookup reset with a live table, entry %0d last written", entry));
    key_mode = KEYS_EVERY_CYCLE;
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_rx_ready();
    check_reset_keys(1'b1, "reset with a live table");
    hits = int'(results_hit);
    lookup_cycles(40);
    restart_engine();
    lookup_cycles(40);
    seq = send_commit();
    wait_status(seq, ST_OK, "commit without a reload");
    lookup_cycles(60);
    if (results_hit != hits)
      fail($sformatf("%0d keys hit after a lookup reset with no table reloaded", results_hit - hits));

    // case 5: two resets with one edge between them, then halted as after one
    check_close_resets();
    wait_rx_ready();
    seq = send_commit();
    wait_status(seq, ST_HALTED, "commit after the close resets");
    restart_engine();
    seq = send_commit();
    wait_status(seq, ST_OK, "commit after the close resets and a restart");
    lookup_cycles(40);
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d keys checked", results_checked));
  endtask

  task automatic test_host_reset();
    int move_seq;
    int queued_seq;
    int seq;
    int slots_before;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    key_source = SOURCE_MIXED;
    key_mode = KEYS_EVERY_CYCLE;
    tx_ready_mode = TX_RANDOM;

    // a move over the level 1 roots, cut by the host reset after one slot
    stage_altered(1, 0, 24, 0, 18'h12345);
    slots_before = slots_observed;
    move_seq = send_move(1, 0, 0, 24);
    queued_seq = send_node_write(1, 0, random_word());
    seq = send_index_write(SCRATCH_ENTRY, 24'h0, 8'd0, 1'b0);
    seq = new_packet(make_header(OP_STAGE, 16, 0, 0, 0, 0, 0, 0, 0), 17);
    for (int i = 1; i < 17; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 5);
    wait_slots(1);
    @(negedge host_clk);
    note("host reset with a move in progress, two queued commands and an open packet");
    reset_pulse(1'b0, 1'b1, RESET_NS);

    // access in the first cycle host_rx_tready is high
    seq = send_restart();
    wait_status(seq, ST_OK, "restart after host reset");
    wait_writes("rest of the move");
    if (slots_observed - slots_before != 24)
      fail($sformatf("%0d write slots after the host reset, expected the move's 24", slots_observed - slots_before));
    if (response_seen[move_seq])
      fail("the move's response survived the host reset");
    if (response_seen[queued_seq])
      fail("a queued command was answered after the host reset");
    lookup_cycles(60);

    // the tables still work
    seq = send_node_write(6, 0, altered(6, node_word[6][0], 18'h00F0F));
    wait_writes("node write after host reset");
    lookup_cycles(60);
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d keys checked", results_checked));
  endtask

  // one reset at a given offset behind a transfer, then recovery
  task automatic reset_case(input int kind, input int offset, input int transfer);
    int seq;
    real start;
    real moment;
    real phase;
    logic lookup_side;
    logic host_side;
    lookup_side = (kind != 1);
    host_side = (kind != 0);

    // a transfer that crosses between the clocks
    case (transfer)
      0: seq = send_node_write(6, SCRATCH_NODE + 2, random_word());
      1: begin
        for (int i = 0; i < 16; i++)
          stage_source[i] = random_word();
        seq = send_stage(SCRATCH_STAGING, 16, 0);
      end
      2: seq = send_commit();
      default: seq = send_move(6, SCRATCH_NODE + 3, SCRATCH_STAGING, 2);
    endcase
    while (send_queue.size() != 0)
      @(posedge host_clk);
    start = $realtime;

    // step the moment over the crossing, off both clocks' edges
    moment = start + 0.25 + 0.5 * offset;
    phase = moment - lookup_period * $floor(moment / lookup_period);
    if (phase < 0.05 || phase > lookup_period - 0.05 || (phase > lookup_period / 2.0 - 0.05 && phase < lookup_period / 2.0 + 0.05))
      moment = moment + 0.1;
    #(moment - $realtime);
    reset_pulse(lookup_side, host_side, RESET_NS);

    // first access the moment host_rx_tready rises
    seq = send_ping();
    if (lookup_side)
      seq = send_node_write(6, SCRATCH_NODE, random_word());
    seq = send_restart();
    wait_status(seq, ST_OK, "restart after reset");
    send_file("tests/cases/tiny_packets.hex", 1'b0);
    seq = send_commit();
    wait_writes("tiny table");
    wait_status(seq, ST_OK, "tiny table commit");
    seq = send_ping();
    wait_status(seq, ST_OK, "ping after the tiny table");
    lookup_cycles(LATENCY + 10);
  endtask

  task automatic test_resets();
    int kinds = 0;
    int hits;
    power_on();
    restart_engine();
    load_keys("tests/cases/tiny_keys.hex");
    load_table("tiny", 1'b0);
    key_source = SOURCE_MIXED;
    key_mode = KEYS_RANDOM;
    tx_ready_mode = TX_RANDOM;
    allow_unknown = 1'b1;
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int offset = int'(seed % 3) + 3 * step;
        reset_case(kind, offset, int'(draw_below(4)));
        kinds = kinds + 1;
      end
      note($sformatf("%0d resets done, %0d keys checked", kinds, results_checked));
    end
    hits = int'(results_hit);
    lookup_cycles(60);
    if (results_hit == hits)
      fail("no hits after the last reload");
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
  endtask

  // node fills cut by a lookup reset

  logic        fill_watch;
  logic [11:0] fill_old_serial;
  logic [11:0] fill_cut_serial;
  logic [11:0] fill_new_serial;
  int          fill_old_seen [0:SLICES-1];
  int          fill_new_seen [0:SLICES-1];
  int          fill_cut_seen;
  int          word_serial;

  // sort the hits by the word whose leaf they carry
  always @(posedge lookup_clk) begin
    logic [11:0] serial;
    if (fill_watch) begin
      for (int s = 0; s < SLICES; s++) begin
        if (result_valid[s] === 1'b1 && result_hit[s] === 1'b1) begin
          serial = result_next_hop[18 * s + 6 +: 12];
          if (serial == fill_old_serial)
            fill_old_seen[s] = fill_old_seen[s] + 1;
          if (serial == fill_new_serial)
            fill_new_seen[s] = fill_new_seen[s] + 1;
          if (serial == fill_cut_serial)
            fill_cut_seen = fill_cut_seen + 1;
        end
      end
    end
  end

  function automatic logic [18:0] terminal_result(input int level, input logic [127:0] word, input int value);
    logic [15:0] runs;
    logic [18:0] selected;
    int leaf;
    runs = (level < 6) ? word[40:25] : word[15:0];
    runs[0] = 1'b1;
    leaf = popcount16(runs & 16'((32'h2 << value) - 32'h1)) - 1;
    if (leaf >= leaf_count(level))
      return 19'h0;
    selected = node_leaf(level, word, leaf);
    return selected[18] ? selected : 19'h0;
  endfunction

  // every mix of the quarters of two leaf nodes differs from both words in
  // the result of some key value
  function automatic logic mix_visible(input int level, input logic [127:0] first, input logic [127:0] second);
    logic [127:0] mixed;
    logic differs_first;
    logic differs_second;
    for (int mask = 1; mask < 15; mask++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        mixed[32 * quarter +: 32] = mask[quarter] ? second[32 * quarter +: 32] : first[32 * quarter +: 32];
      differs_first = 1'b0;
      differs_second = 1'b0;
      for (int value = 0; value < 16; value++) begin
        if (terminal_result(level, mixed, value) != terminal_result(level, first, value))
          differs_first = 1'b1;
        if (terminal_result(level, mixed, value) != terminal_result(level, second, value))
          differs_second = 1'b1;
      end
      if (!differs_first || !differs_second)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A leaf node with no children, whose leaves all hit. Each next hop holds
  // the word's serial number, the leaf and the level.
  function automatic logic [127:0] serial_node(input int level);
    logic [127:0] word;
    logic [15:0] runs;
    logic [17:0] hop;
    word_serial = word_serial + 1;
    runs = 16'h1;
    while (popcount16(runs) < leaf_count(level))
      runs[1 + draw_below(15)] = 1'b1;
    word = '0;
    if (level < 6) begin
      word[24:16] = 9'(draw());
      word[40:25] = runs;
    end else begin
      word[15:0] = runs;
    end
    for (int leaf = 0; leaf < leaf_count(level); leaf++) begin
      hop = {12'(word_serial), 3'(leaf), 3'(level)};
      if (level == 6)
        word[16 + 19 * leaf +: 19] = {1'b1, hop};
      else if (leaf == 0)
        word[59:41] = {1'b1, hop};
      else
        word[64 + 19 * (leaf - 1) +: 19] = {1'b1, hop};
    end
    return word;
  endfunction

  function automatic logic [11:0] serial_of(input int level, input logic [127:0] word);
    logic [18:0] leaf;
    leaf = node_leaf(level, word, 0);
    return leaf[17:6];
  endfunction

  // a leaf node that any mix with either of two others would give away
  function automatic logic [127:0] fill_word(input int level, input logic [127:0] first, input logic [127:0] second);
    logic [127:0] word;
    word = '0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      word = serial_node(level);
      if (mix_visible(level, first, word) && mix_visible(level, second, word))
        return word;
    end
    fail("bench limit: no node word found that would show a mixed fill");
    return word;
  endfunction

  function automatic logic [127:0] path_node(input int value, input int next);
    logic [127:0] word;
    word = '0;
    word[value] = 1'b1;
    word[24:16] = 9'(next);
    return word;
  endfunction

  // Level L's copy takes beat b of a node write that the slice samples at
  // edge U at edge U+1+L+b, because the word bus is registered once more at
  // every copy. A lookup reset that acts at edge U+L+k therefore cuts that
  // fill after k beats. The move's second slot comes exactly 32 cycles after
  // the first, which key_ready shows at edge U+2, so the reset can be timed
  // before the cut write reaches the slice.
  task automatic cut_fill(input int level, input int cycle, input int target, input logic [127:0] old_word,
                          input logic [127:0] cut_word, input logic [127:0] new_word,
                          input int path_address [1:6], input int path_value [1:6], input logic [23:0] boundary);
    int seq;
    longint first_slot;
    longint reset_edge;
    longint checked;

    // The move writes the old word to target-1 just ahead of the cut word,
    // so every copy holds the old word when the cut fill starts. A token
    // that outlived the reset would then write a mix of the two.
    fill_cut_seen = 0;
    stage_source[0] = old_word;
    stage_source[1] = cut_word;
    seq = send_stage(SCRATCH_STAGING, 2, 0);
    wait_responses("stage of the cut word");
    seq = send_move(level, target - 1, SCRATCH_STAGING, 2);
    wait_slots(1);
    first_slot = last_slot_cycle;

    // sample the reset low at reset_edge, so that the slices reset 4 edges later
    reset_edge = first_slot + longint'(WRITE_SPACING - 2 + level + cycle - 4);
    if (lookup_cycle >= reset_edge)
      fail($sformatf("level %0d fill cycle %0d: reset edge %0d already passed", level, cycle, reset_edge));
    while (lookup_cycle < reset_edge - 1)
      @(negedge lookup_clk);
    fill_old_serial = serial_of(level, old_word);
    fill_cut_serial = serial_of(level, cut_word);
    fill_new_serial = serial_of(level, new_word);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    if (lookup_reset_edge != reset_edge)
      fail($sformatf("lookup reset sampled at cycle %0d, meant for %0d", lookup_reset_edge, reset_edge));
    wait_rx_ready();

    // A copy that the reset finds part filled is never written, so the
    // node keeps the old word.
    node_word[level][target] = old_word;
    node_known[level][target] = 1'b1;
    restart_engine();

    // the stale table under the index alone
    seq = send_index_write(0, boundary, 8'(path_address[1]), 1'b1);
    seq = send_commit();
    wait_status(seq, ST_OK, "commit of the index alone");
    for (int s = 0; s < SLICES; s++)
      fill_old_seen[s] = 0;
    checked = results_checked;
    lookup_cycles(16 + LATENCY + 2);
    for (int s = 0; s < SLICES; s++) begin
      if (fill_old_seen[s] < 16)
        fail($sformatf("slice %0d: %0d hits on the old word before the reload, expected 16 or more", s,
                       fill_old_seen[s]));
    end

    // reload the nodes, then write a new word at the cut address
    for (int j = 1; j < level; j++)
      seq = send_node_write(j, path_address[j], path_node(path_value[j], path_address[j + 1]));
    seq = send_node_write(level, target, old_word);
    wait_writes("reload");
    for (int s = 0; s < SLICES; s++)
      fill_new_seen[s] = 0;
    seq = send_node_write(level, target, new_word);
    wait_writes("rewrite of the cut node");
    lookup_cycles(16 + LATENCY + 2);
    for (int s = 0; s < SLICES; s++) begin
      if (fill_new_seen[s] < 16)
        fail($sformatf("slice %0d: %0d hits on the new word, expected 16 or more", s, fill_new_seen[s]));
    end
    if (fill_cut_seen != 0)
      fail($sformatf("%0d hits carried a leaf of the cut word", fill_cut_seen));
    note($sformatf("level %0d fill cycle %0d: reset sampled at cycle %0d, slice reset at %0d, %0d results checked",
                   level, cycle, reset_edge, reset_edge + 4, results_checked - checked));
  endtask

  task automatic test_fill_reset();
    int path_address [1:6];
    int path_value [1:6];
    logic [23:0] boundary;
    logic [127:0] old_word;
    logic [127:0] cut_word;
    logic [127:0] new_word;
    logic [47:0] key;
    int seq;
    power_on();
    restart_engine();
    fill_watch = 1'b1;
    for (int level = 1; level <= 6; level++) begin

      // a path of one node a level down to a leaf node at this level
      key_mode = KEYS_OFF;
      lookup_cycles(LATENCY + 2);
      for (int j = 1; j <= level; j++) begin
        path_address[j] = int'(draw_below(32'(level_size(j))));
        path_value[j] = int'(draw_below(16));
      end
      path_address[level] = 1 + int'(draw_below(32'(level_size(level) - 1)));
      boundary = 24'(draw());
      old_word = serial_node(level);
      for (int j = 1; j < level; j++)
        seq = send_node_write(j, path_address[j], path_node(path_value[j], path_address[j + 1]));
      seq = send_node_write(level, path_address[level], old_word);
      seq = send_index_write(0, boundary, 8'(path_address[1]), 1'b1);
      seq = send_commit();
      wait_writes("fill table");
      wait_status(seq, ST_OK, "fill table commit");

      // every value of the level's nibble, in every slice in every cycle
      key_pool_size = 16;
      for (int value = 0; value < 16; value++) begin
        key = {boundary, 24'(draw())};
        for (int j = 1; j < level; j++)
          key[23 - 4 * (j - 1) -: 4] = 4'(path_value[j]);
        key[23 - 4 * (level - 1) -: 4] = 4'(value);
        key_pool[value] = key;
      end
      key_source = SOURCE_SEQUENCE;
      key_sequence = 0;
      key_mode = KEYS_EVERY_CYCLE;
      note($sformatf("level %0d: leaf node %0d under %0d keys", level, path_address[level], key_pool_size));

      for (int cycle = 0; cycle < 4; cycle++) begin
        cut_word = fill_word(level, old_word, old_word);
        new_word = fill_word(level, old_word, cut_word);
        cut_fill(level, cycle, path_address[level], old_word, cut_word, new_word, path_address, path_value, boundary);
        old_word = new_word;
      end
    end
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("24 fills cut, %0d results checked, %0d hits", results_checked, results_hit));
  endtask

  // ping

  // A ping is answered at once when the engine takes it. The interface gives
  // no cycle bound for that, so the bench allows four host_clk edges between
  // the response ahead of the ping and its own, with every beat taken.
  localparam int PING_FOLLOW_EDGES = 4;

  function automatic logic off_lookup_edges(input real moment);
    real half = lookup_period / 2.0;
    real phase = moment - half * $floor(moment / half);
    return phase > 0.05 && phase < half - 0.05;
  endfunction

  // Start a reset a quarter period off the host_clk edges, where it and its
  // release also stay off the lookup_clk edges, so that every edge count
  // after it is exact.
  task automatic wait_reset_moment();
    for (int tries = 0; tries < 32; tries++) begin
      @(negedge host_clk);
      #0.25;
      if (off_lookup_edges($realtime) && off_lookup_edges($realtime + RESET_NS))
        return;
    end
    fail("bench limit: no reset moment off both clocks' edges");
  endtask

  // a ping as the only beat after a reset, which must be taken at the first
  // edge where host_rx_tready is high
  task automatic ping_after_reset(input logic lookup_side, input logic host_side, input logic [7:0] status,
                                  input int count, input string what);
    int seq;
    wait_reset_moment();
    reset_pulse(lookup_side, host_side, RESET_NS);
    seq = send_ping();
    wait_ping(seq, status, count, what);
    if (header_seq != seq || header_edge != ready_rise_edge)
      fail($sformatf("%s taken at host_clk edge %0d, host_rx_tready first high at edge %0d", what, header_edge,
                     ready_rise_edge));
    else
      note($sformatf("%s taken at the first edge of host_rx_tready, status %02h, count %0d", what,
                     response_status[seq], response_count[seq]));
  endtask

  // the ping must follow the response of the command ahead of it closely
  task automatic check_ping_follows(input int ahead_seq, input int ping_seq, input string what);
    longint gap;
    gap = response_edge[ping_seq] - response_edge[ahead_seq];
    if (!response_seen[ahead_seq] || !response_seen[ping_seq])
      fail($sformatf("%s: no response", what));
    else if (gap < 1 || gap > PING_FOLLOW_EDGES)
      fail($sformatf("%s: ping answered %0d host_clk edges after the command ahead of it, at most %0d expected",
                     what, gap, PING_FOLLOW_EDGES));
    else
      note($sformatf("%s: ping answered %0d host_clk edges after the command ahead of it", what, gap));
  endtask

  task automatic test_ping();
    int seq;
    int commits;
    int move_seq;
    int stage_seq;
    int ping_seq;
    int received;
    int slots_before;
    int errors_before;
    int bad_seq [0:12];
    int bad_field [0:12];
    int bad_length [0:12];
    int field_seq [$];
    logic [7:0] root;
    logic [127:0] head;
    power_on();

    // halted from power-up, count zero after the restart
    seq = send_ping();
    wait_ping(seq, ST_HALTED, 0, "ping before the first restart");
    restart_engine();
    seq = send_ping();
    wait_ping(seq, ST_OK, 0, "ping after the restart");
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    commits = 1;
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping after the table's commit");
    key_source = SOURCE_MIXED;
    key_mode = KEYS_RANDOM;
    tx_ready_mode = TX_RANDOM;

    // pings among every other kind of packet, some with the ignored header
    // bits set, and commits that fail a check
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 6; i++) begin
        case (draw_below(9))
          0: begin
            head = random_word();
            head[8:0] = {5'd0, PING_OPCODE};
            seq = send_command(head);
          end
          1: seq = send_index_write(SCRATCH_ENTRY + int'(draw_below(4)), 24'(draw()), 8'(draw()), 1'b0);
          2: seq = send_node_write(6, SCRATCH_NODE + int'(draw_below(4)), random_word());
          3: begin
            stage_source[0] = random_word();
            seq = send_stage(SCRATCH_STAGING + int'(draw_below(16)), 1, 0);
          end
          4: seq = send_command(make_header(4'h7 + 4'(draw_below(9)), 0, 0, 0, 0, 0, 0, 0, 0));
          5: seq = send_index_write(RANGE_COUNT + int'(draw_below(8)), 24'h0, 8'd0, 1'b1);
          6: seq = send_shaped(OP_COMMIT, 1, 2);
          7: seq = send_shaped(OP_COMMIT, 0, 2);
          default: seq = send_ping();
        endcase
      end
      seq = send_commit();
      commits = commits + 1;
      seq = send_ping();
      wait_ping(seq, ST_OK, commits, "ping after a commit in mixed traffic");
    end
    wait_writes("mixed traffic");
    note($sformatf("mixed traffic: %0d commits, %0d responses", commits, responses_received));

    // restarts while running keep the count, also queued behind a commit
    seq = send_restart();
    wait_status(seq, ST_OK, "restart while running");
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping after a restart while running");
    seq = send_commit();
    commits = commits + 1;
    seq = send_restart();
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping behind a commit and a restart");

    // Bad lengths: a data-beat field of 1, 16 and 31 with and without its
    // beats, tlast late (also past the longest packet) and tlast early. The
    // count is not zero here, so a count leaking into these responses shows.
    tx_ready_mode = TX_ALWAYS;
    bad_field = '{1, 16, 31, 3, 1, 16, 31, 0, 0, 0, 0, 0, 4};
    bad_length = '{2, 17, 32, 4, 1, 1, 1, 2, 9, 17, 18, 25, 3};
    for (int i = 0; i < 13; i++)
      bad_seq[i] = send_shaped(PING_OPCODE, bad_field[i], bad_length[i]);
    seq = send_ping();
    wait_responses("pings of bad length");
    for (int i = 0; i < 13; i++)
      wait_ping(bad_seq[i], ST_BAD_LENGTH, 0, $sformatf("ping with field %0d in %0d beats", bad_field[i],
                                                        bad_length[i]));
    wait_ping(seq, ST_OK, commits, "ping after the pings of bad length");

    // Pings with every other header field set, also the bits between the
    // fields. Run as index writes they would point the live entries at
    // other roots, and run as moves they would take write slots. The commit
    // behind them makes any change to the shadow set show in the lookups.
    slots_before = slots_observed;
    head = '1;
    head[8:0] = {5'd0, PING_OPCODE};
    field_seq.push_back(send_command(head));
    for (int entry = 1; entry < RANGE_COUNT; entry++) begin
      if (epoch_valid[epoch_confirmed][entry]) begin
        root = (epoch_root[epoch_confirmed][entry] == 8'd1) ? 8'd2 : 8'd1;
        head = make_header(PING_OPCODE, 0, 1 + entry % 6, entry, SCRATCH_STAGING + entry, entry, 1'b1,
                           epoch_boundary[epoch_confirmed][entry], root);
        head[15:9] = '1;
        head[47:35] = '1;
        head[63:57] = '1;
        head[79:73] = '1;
        head[94:90] = '1;
        field_seq.push_back(send_command(head));
      end
    end
    seq = send_commit();
    commits = commits + 1;
    wait_writes("pings with every field set");
    foreach (field_seq[i])
      wait_ping(field_seq[i], ST_OK, commits - 1, $sformatf("ping %0d with every field set", i));
    wait_status(seq, ST_OK, "commit behind the pings with every field set");
    errors_before = errors;
    lookup_cycles(300);
    if (errors != errors_before)
      fail("lookups after the pings with every field set differ from the tables before them");
    if (slots_observed != slots_before)
      fail($sformatf("pings with every field set took %0d write slots", slots_observed - slots_before));
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping after the pings with every field set");
    note($sformatf("%0d pings with every field set, %0d keys checked", field_seq.size(), results_checked));

    // behind a move of 16 words, and behind a stage of 16 beats
    stage_altered(6, 0, 16, 64, 18'h00C3C);
    move_seq = send_move(6, 0, 64, 16);
    ping_seq = send_ping();
    wait_writes("move ahead of a ping");
    wait_ping(ping_seq, ST_OK, commits, "ping behind a move");
    check_ping_follows(move_seq, ping_seq, "behind a move of 16 words");
    for (int i = 0; i < 16; i++)
      stage_source[i] = random_word();
    stage_seq = send_stage(SCRATCH_STAGING, 16, 0);
    ping_seq = send_ping();
    wait_responses("stage ahead of a ping");
    wait_status(stage_seq, ST_OK, "stage of 16 beats");
    wait_ping(ping_seq, ST_OK, commits, "ping behind a stage");
    check_ping_follows(stage_seq, ping_seq, "behind a stage of 16 beats");

    // Responses held back until the engine stops and the command FIFO is
    // full. Keys stay off, so that the queued commits need no index sets.
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    tx_ready_mode = TX_HOLD;
    received = responses_received;
    for (int i = 0; i < 30; i++) begin
      seq = send_commit();
      seq = send_ping();
    end
    commits = commits + 30;
    wait_rx_stalled("30 commits and 30 pings queued");
    host_cycles(50);
    if (responses_received != received)
      fail($sformatf("%0d responses taken with host_tx_tready low", responses_received - received));
    tx_ready_mode = TX_ALWAYS;
    wait_responses("pings behind a full response FIFO");
    wait_ping(seq, ST_OK, commits, "last ping behind a full response FIFO");
    note($sformatf("%0d commits, %0d responses, %0d keys checked", commits, responses_received, results_checked));
  endtask

  // Commits and pings in groups, with at most three commits in flight for
  // the keys' index sets
  task automatic test_ping_commits();
    int seq;
    int commits;
    int bad_commits;
    int reported;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    commits = 1;
    bad_commits = 0;
    reported = 0;
    key_source = SOURCE_MIXED;
    key_mode = KEYS_RANDOM;
    while (commits < 300) begin
      while (send_queue.size() != 0 || host_rx_tvalid || packet_open || definite_outstanding() > 1)
        @(posedge host_clk);
      case (draw_below(8))
        0: begin
          seq = send_commit();
          seq = send_commit();
          commits = commits + 2;
        end
        1: begin
          seq = send_ping();
          seq = send_commit();
          commits = commits + 1;
        end
        2: begin
          seq = send_shaped(OP_COMMIT, 1, 2);
          bad_commits = bad_commits + 1;
        end
        3: begin
          seq = send_index_write(SCRATCH_ENTRY, 24'(draw()), 8'(draw()), 1'b0);
          seq = send_commit();
          commits = commits + 1;
        end
        default: begin
          seq = send_commit();
          commits = commits + 1;
        end
      endcase
      seq = send_ping();
      if (commits / 64 != reported) begin
        reported = commits / 64;
        note($sformatf("%0d commits sent", commits));
      end
    end
    wait_responses("commits and pings");
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping after the last commit");
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    note($sformatf("%0d commits, count wrapped %0d times, %0d commits of bad length, %0d keys checked", commits,
                   commits / 256, bad_commits, results_checked));
  endtask

  task automatic test_ping_reset();
    int seq;
    int commit_seq;
    int cut_seq;
    int commits;
    int settled;
    int bad_seq [0:5];
    int bad_field [0:5];
    int bad_length [0:5];
    longint assert_cycle;
    longint release_cycle;
    power_on();
    seq = send_ping();
    wait_ping(seq, ST_HALTED, 0, "ping after power-up");
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    seq = send_commit();
    seq = send_commit();
    commits = 3;
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "ping after three commits");
    key_source = SOURCE_MIXED;
    key_mode = KEYS_RANDOM;

    // a host reset keeps the count
    ping_after_reset(1'b0, 1'b1, ST_OK, commits, "first ping after a host reset");

    // A commit behind a level 6 node write runs for about 55 cycles after
    // the write slot. The host reset comes 8 cycles into it and has ended
    // before the commit completes. The commit's response is still dropped,
    // and the commit counts.
    seq = send_node_write(6, SCRATCH_NODE, random_word());
    commit_seq = send_commit();
    wait_slots(1);
    lookup_cycles(8);
    commits = commits + 1;
    ping_after_reset(1'b0, 1'b1, ST_OK, commits, "first ping after a host reset during a commit");
    if (response_seen[commit_seq])
      fail("the commit's response survived the host reset");

    // A commit that completes while the host reset is held. The index write
    // ahead of it sends every key to root 3, so that its swap shows in the
    // results, and the swap must fall after the assertion and early enough
    // for the keys ahead of it to return before the release.
    seq = send_index_write(SCRATCH_ENTRY, 24'h0, 8'd3, 1'b1);
    wait_status(seq, ST_OK, "index write ahead of the commit");
    seq = send_node_write(6, SCRATCH_NODE, random_word());
    commit_seq = send_commit();
    wait_slots(1);
    swap_epoch = epoch_started;
    swap_old_cycle = -1;
    swap_new_cycle = -1;
    wait_reset_moment();
    assert_cycle = lookup_cycle;
    reset_pulse(1'b0, 1'b1, RESET_NS + 64.0 * lookup_period);
    release_cycle = lookup_cycle;
    commits = commits + 1;
    seq = send_ping();
    wait_ping(seq, ST_OK, commits, "first ping after a long host reset during a commit");
    if (response_seen[commit_seq])
      fail("the commit's response survived the long host reset");
    if (swap_old_cycle < assert_cycle || swap_new_cycle < 0 || swap_new_cycle + LATENCY > release_cycle)
      fail($sformatf("commit swapped between cycles %0d and %0d, expected after %0d and by %0d", swap_old_cycle,
                     swap_new_cycle, assert_cycle, release_cycle - LATENCY));
    else
      note($sformatf("commit swapped at cycle %0d or %0d, host reset from cycle %0d to %0d", swap_old_cycle + 1,
                     swap_new_cycle, assert_cycle, release_cycle));
    swap_epoch = -1;

    // a lookup reset clears the count, and refused or bad commits add nothing
    ping_after_reset(1'b1, 1'b0, ST_HALTED, 0, "first ping after a lookup reset");
    seq = send_commit();
    wait_status(seq, ST_HALTED, "commit while halted");
    seq = send_shaped(OP_COMMIT, 1, 2);
    wait_status(seq, ST_BAD_LENGTH, "long commit while halted");
    seq = send_ping();
    wait_ping(seq, ST_HALTED, 0, "ping after a refused commit");

    // pings of bad length while halted answer bad length, with no count
    bad_field = '{0, 1, 1, 16, 16, 31};
    bad_length = '{3, 1, 2, 1, 17, 1};
    for (int i = 0; i < 6; i++)
      bad_seq[i] = send_shaped(PING_OPCODE, bad_field[i], bad_length[i]);
    for (int i = 0; i < 6; i++)
      wait_ping(bad_seq[i], ST_BAD_LENGTH, 0, $sformatf("ping with field %0d in %0d beats while halted",
                                                        bad_field[i], bad_length[i]));
    seq = send_ping();
    wait_ping(seq, ST_HALTED, 0, "ping after the pings of bad length while halted");
    restart_engine();
    seq = send_ping();
    wait_ping(seq, ST_OK, 0, "ping after the restart");
    seq = send_shaped(OP_COMMIT, 0, 2);
    seq = send_commit();
    seq = send_ping();
    wait_ping(seq, ST_OK, 1, "ping after one good and one bad commit");

    // both resets
    ping_after_reset(1'b1, 1'b1, ST_HALTED, 0, "first ping after both resets");
    restart_engine();
    seq = send_commit();
    seq = send_commit();
    seq = send_ping();
    wait_ping(seq, ST_OK, 2, "ping after two commits");

    // a host reset while halted
    wait_reset_moment();
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_rx_ready();
    ping_after_reset(1'b0, 1'b1, ST_HALTED, 0, "first ping after a host reset while halted");
    restart_engine();
    seq = send_commit();
    seq = send_ping();
    wait_ping(seq, ST_OK, 1, "ping after a commit");

    // a ping header without tlast, cut by a lookup reset three beats after it
    cut_seq = new_packet(make_header(PING_OPCODE, 0, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 9);
    for (int i = 1; i < 9; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 3);
    while (send_queue.size() != 0 || host_rx_tvalid)
      @(posedge host_clk);
    wait_reset_moment();
    reset_pulse(1'b1, 1'b0, RESET_NS);
    seq = push_built(4, 8);
    wait_status(cut_seq, ST_ABORTED, "ping cut by a lookup reset");
    restart_engine();
    seq = send_commit();
    seq = send_ping();
    wait_ping(seq, ST_OK, 1, "ping after a commit");

    // a ping announcing two beats, cut after the first
    cut_seq = new_packet(make_header(PING_OPCODE, 2, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 3);
    for (int i = 1; i < 3; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 1);
    while (send_queue.size() != 0 || host_rx_tvalid)
      @(posedge host_clk);
    wait_reset_moment();
    reset_pulse(1'b1, 1'b0, RESET_NS);
    seq = push_built(2, 2);
    wait_status(cut_seq, ST_ABORTED, "ping of two data beats cut by a lookup reset");
    restart_engine();
    seq = send_ping();
    wait_ping(seq, ST_OK, 0, "ping after the restart");

    // A lookup reset with commits and pings queued behind a held response.
    // Keys stay off from here, so that the queued commits need no index sets.
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
    tx_ready_mode = TX_HOLD;
    for (int i = 0; i < 6; i++) begin
      seq = send_commit();
      seq = send_ping();
    end
    host_cycles(60);
    wait_reset_moment();
    reset_pulse(1'b1, 1'b0, RESET_NS);
    tx_ready_mode = TX_ALWAYS;
    wait_rx_ready();
    host_cycles(40);
    restart_engine();
    seq = send_ping();
    wait_ping(seq, ST_OK, 0, "ping after a lookup reset with commits queued");

    // A host reset with commits and pings queued. The count may include any
    // of them, and the next ping settles it.
    seq = send_commit();
    tx_ready_mode = TX_HOLD;
    for (int i = 0; i < 6; i++) begin
      seq = send_commit();
      seq = send_ping();
    end
    host_cycles(60);
    wait_reset_moment();
    reset_pulse(1'b0, 1'b1, RESET_NS);
    tx_ready_mode = TX_ALWAYS;
    seq = send_ping();
    wait_status(seq, ST_OK, "ping after a host reset with commits queued");
    settled = int'(response_count[seq]);
    if (settled < 1 || settled > 7)
      fail($sformatf("ping after a host reset with commits queued: count %0d, expected 1 to 7", settled));
    seq = send_commit();
    seq = send_ping();
    wait_ping(seq, ST_OK, settled + 1, "ping after the next commit");
    note($sformatf("count %0d after a host reset that met 6 queued commits", settled));
    note($sformatf("%0d responses, %0d keys checked", responses_received, results_checked));
  endtask

  // The workload with the level 1 move split in four, a ping behind each
  // part, and more pings sent while the window runs
  task automatic test_ping_workload();
    int seq;
    int pings;
    power_on();
    restart_engine();
    load_keys("tests/cases/small_keys.hex");
    load_table("small", 1'b0);
    stage_altered(1, 0, 64, 0, 18'h15555);
    stage_altered(6, 0, 32, 64, 18'h0AAAA);
    key_source = SOURCE_MIXED;
    key_mode = KEYS_EVERY_CYCLE;
    lookup_cycles(40);
    for (int part = 0; part < 4; part++) begin
      seq = send_move(1, 16 * part, 16 * part, 16);
      seq = send_ping();
    end
    seq = send_move(6, 0, 64, 32);
    seq = send_ping();
    pings = 5;

    // measure from just after the first slot
    wait_slots(1);
    @(negedge lookup_clk);
    window_length = 48 * WRITE_SPACING;
    window_cycles = 0;
    window_keys = 0;
    window_slots = 0;
    window_open = 1'b1;
    while (!window_done) begin
      @(posedge lookup_clk);
      if (window_cycles % 200 == 100) begin
        seq = send_ping();
        pings = pings + 1;
      end
    end
    note($sformatf("window of %0d cycles: %0d keys, %0d write slots, %0d pings sent", window_cycles, window_keys,
                   window_slots, pings));
    if (window_slots * WRITE_SPACING < window_cycles)
      fail($sformatf("%0d write slots in %0d cycles with pings between the moves, one in %0d expected",
                     window_slots, window_cycles, WRITE_SPACING));
    wait_writes("moves");
    seq = send_ping();
    wait_ping(seq, ST_OK, 1, "ping after the moves");
    note($sformatf("%0d keys checked", results_checked));
    key_mode = KEYS_OFF;
    lookup_cycles(LATENCY + 2);
  endtask

  // commit count in the commit's response

  // A commit whose beat is taken near a lookup reset. Taken before the
  // flush starts, it is dropped, or answered OK with the count it adds to
  // if it completed first. Held until the flush is over, it is answered
  // halted without a count.
  task automatic commit_near_reset(input int lead, input int count, output int outcome);
    int seq;
    longint fall_edge;
    restart_engine();
    for (int i = 1; i <= count; i++)
      seq = send_commit();
    wait_commit(seq, ST_OK, count, "commit ahead of the reset");
    if (lead >= 0) begin
      seq = send_commit();
      host_cycles(lead);
      wait_reset_moment();
      fall_edge = host_cycle;
      reset_pulse(1'b1, 1'b0, RESET_NS);
    end else begin
      wait_reset_moment();
      fall_edge = host_cycle;
      fork
        reset_pulse(1'b1, 1'b0, RESET_NS);
        begin
          host_cycles(-lead);
          #0.25;
          seq = send_commit();
        end
      join
    end
    wait_rx_ready();
    host_cycles(40);
    if (header_seq != seq) begin
      fail($sformatf("commit %0d host_clk cycles from the reset: beat never taken", lead));
      outcome = 3;
    end else if (header_edge >= ready_rise_edge) begin
      wait_commit(seq, ST_HALTED, 0, $sformatf("commit taken after the flush (lead %0d)", lead));
      outcome = 2;
    end else if (!response_seen[seq]) begin
      outcome = 0;
    end else begin
      if (response_status[seq] !== ST_OK || response_count[seq] !== 8'(count + 1))
        fail($sformatf({"commit taken before the flush (lead %0d) answered status %02h count %0d, ",
                        "expected no response or OK with count %0d"}, lead, response_status[seq],
                       response_count[seq], count + 1));
      outcome = 1;
    end
    note($sformatf("commit queued %0d host_clk cycles ahead of the reset, taken %0d edges from its fall: %s", lead,
                   header_edge - fall_edge, (outcome == 0) ? "dropped" :
                   (outcome == 1) ? "answered OK" : (outcome == 2) ? "answered halted" : "not taken"));
  endtask

  task automatic test_commit_count();
    int seq;
    int held_seq;
    int ping_seq;
    int cut_seq;
    int commits;
    int outcome;
    int outcomes [0:3];
    int commit_seqs [$];
    int ping_seqs [$];
    power_on();

    // refused while halted, and not counted
    seq = send_commit();
    wait_commit(seq, ST_HALTED, 0, "commit before the first restart");
    restart_engine();
    seq = send_commit();
    wait_commit(seq, ST_OK, 1, "first commit after the restart");
    seq = send_commit();
    wait_commit(seq, ST_OK, 2, "second commit");
    commits = 2;

    // bad length, with a count that would show
    seq = send_shaped(OP_COMMIT, 1, 2);
    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing a data beat");
    seq = send_shaped(OP_COMMIT, 1, 1);
    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing a missing data beat");
    seq = send_shaped(OP_COMMIT, 0, 3);
    wait_commit(seq, ST_BAD_LENGTH, 0, "commit with tlast late");
    seq = send_shaped(OP_COMMIT, 16, 17);
    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing 16 data beats");
    commits = commits + 1;
    seq = send_commit();
    wait_commit(seq, ST_OK, commits, "commit after the commits of bad length");

    // a ping right behind each commit reports the commit's count
    tx_ready_mode = TX_RANDOM;
    for (int i = 0; i < 8; i++) begin
      commit_seqs.push_back(send_commit());
      ping_seqs.push_back(send_ping());
    end
    wait_responses("commits with a ping behind each");
    foreach (commit_seqs[i]) begin
      commits = commits + 1;
      wait_commit(commit_seqs[i], ST_OK, commits, $sformatf("commit %0d of a commit and ping pair", i));
      wait_ping(ping_seqs[i], ST_OK, commits, $sformatf("ping right after commit %0d", i));
      if (response_count[ping_seqs[i]] !== response_count[commit_seqs[i]])
        fail($sformatf("ping right after a commit reported %0d, the commit %0d", response_count[ping_seqs[i]],
                       response_count[commit_seqs[i]]));
    end
    tx_ready_mode = TX_ALWAYS;
    commit_seqs.delete();
    ping_seqs.delete();

    // the offered response of a commit withdrawn by a host reset
    for (int next = 0; next < 2; next++) begin
      tx_ready_mode = TX_HOLD;
      held_seq = send_commit();
      commits = commits + 1;
      while (host_tx_tvalid !== 1'b1)
        @(posedge host_clk);
      if (host_tx_tdata[15:0] !== 16'(held_seq) || host_tx_tdata[39:32] !== 8'(commits))
        fail($sformatf("offered response %016h, commit seq %04h with count %0d expected", host_tx_tdata, held_seq,
                       commits));
      wait_reset_moment();
      reset_pulse(1'b0, 1'b1, RESET_NS);
      tx_ready_mode = TX_ALWAYS;
      if (next == 0) begin
        commits = commits + 1;
        seq = send_commit();
        wait_commit(seq, ST_OK, commits, "commit after a host reset dropped a commit's response");
      end else begin
        seq = send_ping();
        wait_ping(seq, ST_OK, commits, "ping after a host reset dropped a commit's response");
      end
      if (response_seen[held_seq])
        fail("a commit's offered response survived the host reset");
    end

    // A commit queued behind a held response when the host reset comes. It
    // may have run or not, and the next commit settles it.
    tx_ready_mode = TX_HOLD;
    seq = send_ping();
    while (host_tx_tvalid !== 1'b1)
      @(posedge host_clk);
    held_seq = send_commit();
    host_cycles(100);
    wait_reset_moment();
    reset_pulse(1'b0, 1'b1, RESET_NS);
    tx_ready_mode = TX_ALWAYS;
    seq = send_commit();
    wait_status(seq, ST_OK, "commit after a host reset with a commit queued");
    if (response_count[seq] !== 8'(commits + 1) && response_count[seq] !== 8'(commits + 2))
      fail($sformatf("commit after a host reset with a commit queued: count %0d, expected %0d or %0d",
                     response_count[seq], commits + 1, commits + 2));
    note($sformatf("the commit queued at the host reset %s", (response_count[seq] == 8'(commits + 2)) ? "ran" :
                   "did not run"));
    commits = int'(response_count[seq]);
    if (response_seen[held_seq])
      fail("a queued commit's response survived the host reset");

    // responses held until both FIFOs are full
    tx_ready_mode = TX_HOLD;
    for (int i = 0; i < 30; i++) begin
      commit_seqs.push_back(send_commit());
      ping_seqs.push_back(send_ping());
    end
    wait_rx_stalled("30 commits and 30 pings queued");
    host_cycles(20);
    tx_ready_mode = TX_ALWAYS;
    wait_responses("commits behind a full response FIFO");
    foreach (commit_seqs[i]) begin
      commits = commits + 1;
      wait_commit(commit_seqs[i], ST_OK, commits, $sformatf("commit %0d behind a full response FIFO", i));
      wait_ping(ping_seqs[i], ST_OK, commits, $sformatf("ping %0d behind a full response FIFO", i));
    end
    commit_seqs.delete();
    ping_seqs.delete();

    // cut by a lookup reset while its packet is open
    cut_seq = new_packet(make_header(OP_COMMIT, 0, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 6);
    for (int i = 1; i < 6; i++)
      build_beat[i] = random_word();
    seq = push_built(0, 2);
    while (send_queue.size() != 0 || host_rx_tvalid)
      @(posedge host_clk);
    wait_reset_moment();
    reset_pulse(1'b1, 1'b0, RESET_NS);
    seq = push_built(3, 5);
    wait_commit(cut_seq, ST_ABORTED, 0, "commit cut by a lookup reset");
    seq = send_commit();
    wait_commit(seq, ST_HALTED, 0, "commit after the lookup reset");
    restart_engine();
    seq = send_ping();
    wait_ping(seq, ST_OK, 0, "ping after the restart");

    // commits taken at and around the edge where a lookup reset comes
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 18; step++) begin
      int lead = (step < 12) ? step - 6 : 8 * (step - 11);
      commit_near_reset(lead, 2 + step % 3, outcome);
      outcomes[outcome] = outcomes[outcome] + 1;
    end
    note($sformatf("commits near a lookup reset: %0d dropped, %0d answered OK, %0d answered halted", outcomes[0],
                   outcomes[1], outcomes[2]));

    // the 256th commit after the lookup reset wraps to zero
    restart_engine();
    for (int i = 1; i <= 257; i++) begin
      seq = send_commit();
      if (i >= 255)
        commit_seqs.push_back(seq);
      while (send_queue.size() > 8)
        @(posedge host_clk);
    end
    ping_seq = send_ping();
    wait_responses("257 commits");
    wait_commit(commit_seqs[0], ST_OK, 255, "255th commit after the lookup reset");
    wait_commit(commit_seqs[1], ST_OK, 0, "256th commit after the lookup reset");
    wait_commit(commit_seqs[2], ST_OK, 1, "257th commit after the lookup reset");
    wait_ping(ping_seq, ST_OK, 1, "ping after 257 commits");
    note($sformatf("%0d responses, last commit count %0d", responses_received, response_count[commit_seqs[2]]));
  endtask

  // run control

  // checks at the end of a test, with the figures only at the end of the run
  function automatic void check_test_end(input logic figures);
    if (pending_writes.size() != 0 && !allow_unknown)
      fail($sformatf("%0d node writes never got their write slot", pending_writes.size()));
    if (unknown_results != 0 && !allow_unknown)
      fail($sformatf("%0d results walked words that the bench never wrote", unknown_results));
    if (results_checked > 0) begin
      if (latency_min != latency_max || latency_max != LATENCY)
        fail($sformatf("lookup latency from %0d to %0d cycles", latency_min, latency_max));
      if (figures)
        $display("FIGURE lookup_latency_cycles %0d", latency_max);
    end
    if (slots_observed >= 2 && figures)
      $display("FIGURE write_spacing_cycles %0d", spacing_min);
    if (window_done) begin
      real per_cycle;
      real share;
      per_cycle = real'(window_keys) / real'(window_cycles);
      share = real'(window_slots) / real'(window_cycles);
      if (figures) begin
        $display("FIGURE lookups_per_cycle %0.4f", per_cycle);
        $display("FIGURE table_write_share %0.4f", share);
      end
      if (per_cycle < 3.875)
        fail("lookups per cycle below 3.875");
      if (share < 0.028)
        fail("table write share below 0.028");
    end
    note($sformatf("%0d keys accepted, %0d results checked, %0d responses, %0d write slots", keys_accepted,
                   results_checked, responses_received, slots_observed));
    if (falls_seen > 0)
      note($sformatf("host_rx_tready last high at host_clk edge %0d after %0d lookup resets fell, low from edge %0d",
                     fall_high_latest, falls_seen, ready_fall_limit));
    note($sformatf("host_rx_tready first high at host_clk edge %0d to %0d after %0d releases, high by edge %0d",
                   rise_first, rise_last, rises_seen, ready_rise_limit));
  endfunction

  function automatic void finish_run();
    check_test_end(1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endfunction

  // every variable starts defined, because gate-level runs start at random
  function automatic void clear_state();
    errors = 0;
    run_finished = 1'b0;
    run_closing = 1'b0;
    allow_unknown = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;

    lookup_rst_n = 1'b0;
    host_rst_n = 1'b0;
    key_valid = '0;
    key_data = '0;
    key_tag = '0;
    host_rx_tdata = '0;
    host_rx_tvalid = 1'b0;
    host_rx_tlast = 1'b0;
    host_tx_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    for (int level = 1; level <= 6; level++)
      for (int address = 0; address < 512; address++) begin
        node_word[level][address] = '0;
        node_known[level][address] = 1'b0;
      end
    for (int address = 0; address < 512; address++) begin
      staging_word[address] = '0;
      staging_known[address] = 1'b0;
      stage_source[address] = '0;
    end
    for (int e = 0; e < RANGE_COUNT; e++) begin
      shadow_boundary[e] = '0;
      shadow_root[e] = '0;
      shadow_valid[e] = 1'b0;
      epoch_boundary[0][e] = '0;
      epoch_root[0][e] = '0;
      epoch_valid[0][e] = 1'b0;
    end
    for (int i = 0; i < 65536; i++) begin
      response_seen[i] = 1'b0;
      response_status[i] = '0;
      response_count[i] = '0;
      response_edge[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      recent_slot_cycle[i] = 0;
      recent_slot_level[i] = 3'd1;
      recent_slot_address[i] = '0;
    end
    for (int i = 0; i < 64; i++)
      build_beat[i] = '0;
    for (int i = 0; i < 17; i++)
      packet_data[i] = '0;
    epoch_count = 1;
    epoch_confirmed = 0;
    epoch_started = 0;
    halted = 1'b1;
    count_low = 0;
    count_maybe = 0;
    count_generation = 0;
    writes_pushed = 0;
    writes_retired = 0;
    command_count = 0;
    recent_slot_next = 0;
    lookup_cycle = 0;
    lookup_rst_sampled = 1'b1;
    lookup_rst_history = '1;
    lookup_reset_edge = -100;
    lookup_release_edge = -1;
    lookup_prior_release_edge = -1;
    lookup_reset_acts_time = -1.0;
    lookup_in_reset = 1'b0;
    lookup_judging = 1'b0;
    lookup_assert_time = 0.0;
    lookup_release_time = 0.0;
    key_mode = KEYS_OFF;
    key_enable = 4'hF;
    key_source = SOURCE_POOL;
    key_pool_size = 0;
    key_sequence = 0;
    latency_min = 1000;
    latency_max = 0;
    spacing_min = 1000000;
    last_slot_cycle = -1;
    last_slot_command = -1;
    slots_observed = 0;
    keys_accepted = 0;
    results_checked = 0;
    results_hit = 0;
    unknown_results = 0;
    running_epoch = 0;
    first_accept_after_release = -1;
    for (int k = 0; k < 2; k++) begin
      reset_keys_offered[k] = 4'h0;
      reset_keys_ready[k] = 4'h0;
      reset_keys_answered[k] = 4'h0;
    end
    reset_keys_lost = 0;
    reset_ready_edges = 0;
    trace_first = -1;
    for (int i = 0; i < TRACE_EDGES; i++) begin
      trace_valid[i] = 4'h0;
      trace_ready[i] = 4'h0;
    end
    swap_epoch = -1;
    swap_old_cycle = -1;
    swap_new_cycle = -1;
    window_open = 1'b0;
    window_cycles = 0;
    window_keys = 0;
    window_slots = 0;
    window_length = 0;
    window_done = 1'b0;
    next_seq = int'(16'h1000 + (seed % 256) * 16);
    responses_received = 0;
    host_cycle = 0;
    host_rst_sampled = 1'b1;
    host_reset_edge = -100;
    host_release_edge = -1;
    host_in_reset = 1'b0;
    host_judging = 1'b0;
    host_uncertain = 1'b1;
    host_release_time = 0.0;
    rx_taken = 1'b0;
    tx_ready_mode = TX_ALWAYS;
    tx_hold_active = 1'b0;
    tx_hold_data = '0;
    tx_hold_reset = 1'b0;
    lookup_uncertain = 1'b1;
    lookup_flush_count = 0;
    rise_wait = -1;
    rx_last_taken = 1'b0;
    fall_edges = -1;
    fall_high_latest = 0;
    falls_seen = 0;
    ready_fall_limit = 0;
    ready_rise_limit = 0;
    rise_first = 1000;
    rise_last = 0;
    rises_seen = 0;
    ready_rise_edge = -1;
    header_edge = -1;
    header_seq = -1;
    packet_open = 1'b0;
    packet_head = '0;
    packet_count = 0;
    packet_flush_count = 0;
    packet_head_uncertain = 1'b0;
    fill_watch = 1'b0;
    fill_old_serial = '0;
    fill_cut_serial = '0;
    fill_new_serial = '0;
    for (int s = 0; s < SLICES; s++) begin
      fill_old_seen[s] = 0;
      fill_new_seen[s] = 0;
    end
    fill_cut_seen = 0;
    word_serial = 0;

  endfunction

  // Close one test of a run and clear the bench for the next. The clear
  // falls off both clocks' edges, so that no monitor sees half of it, and
  // the next test's power_on() resets the design. The reset history goes on
  // across the clear, because the design's synchronizer does.
  task automatic next_test(input string name);
    int kept_errors;
    logic [31:0] kept_history;
    check_test_end(1'b0);
    wait_reset_moment();
    kept_errors = errors;
    kept_history = lookup_rst_history;
    clear_state();
    errors = kept_errors;
    lookup_rst_history = kept_history;
    test_name = name;
    expected_responses.delete();
    send_queue.delete();
    pending_writes.delete();
    slot_deadline_needed.delete();
    slot_deadline_cycle.delete();
    for (int s = 0; s < SLICES; s++)
      in_flight[s].delete();
    note($sformatf("next test at %0.3f ns, %0d errors so far", $realtime, errors));
  endtask

  // the four ping tests and the commit count test in one run
  task automatic run_ping_tests();
    test_ping();
    next_test("ping_commits");
    test_ping_commits();
    next_test("ping_reset");
    test_ping_reset();
    next_test("ping_workload");
    test_ping_workload();
    next_test("commit_count");
    test_commit_count();
  endtask

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "routes": test_routes();
      "commit": test_commit();
      "packets": test_packets();
      "lookup_reset": test_lookup_reset();
      "host_reset": test_host_reset();
      "resets": test_resets();
      "fill_reset": test_fill_reset();
      "ping": run_ping_tests();
      "ping_commits": test_ping_commits();
      "ping_reset": test_ping_reset();
      "ping_workload": test_ping_workload();
      "commit_count": test_commit_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_finished = 1'b1;
  endtask

  initial begin
    clear_state();
    note($sformatf("seed %0d, lookup_clk %0.3f ns", seed, lookup_period));
    run_test();
  end

  // watchdog
  initial begin
    #50000.0;
    fail("watchdog: the run took more than 50 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule

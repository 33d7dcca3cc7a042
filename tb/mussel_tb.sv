`timescale 1ns/1ps

module mussel_tb;

  // case sets
  localparam int SETS = 7;
  localparam int MAX_FRAMES = 24;
  localparam int BLOCKS = 144;
  localparam int USER_BLOCKS = 128;
  localparam int FALLBACK_WORDS = 2 * BLOCKS;
  localparam int SET_WORDS = MAX_FRAMES * BLOCKS;
  localparam int CONVERGE = 0;
  localparam int FAIL = 1;
  localparam int MIXED = 2;
  localparam int VIRUS = 3;
  localparam int VIRUS4 = 4;
  localparam int CFGB = 5;
  localparam int EXTREME = 6;
  localparam logic [3:0] NO_SET = 4'hF;
  localparam int NONE = -1;

  // one drain of 144 decision blocks, with 32 cycles for the grant round trip and the partition
  // boundary registers that in_free and the grant cross
  localparam int RESUME_LIMIT = BLOCKS + 32;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_SEED = 12'h004;
  localparam logic [11:0] REG_THRESH0 = 12'h008;
  localparam logic [11:0] REG_THRESH1 = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h01C;
  localparam logic [11:0] REG_FRAMING_COUNT = 12'h020;
  localparam logic [11:0] REG_ITER_COUNT = 12'h024;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int PASS_RANDOM = 0;
  localparam int PASS_INVERT = 1;

  // where the transfer after a read-only write has its address phase
  localparam int FOLLOW_HELD = 0;
  localparam int FOLLOW_SECOND = 1;
  localparam int FOLLOW_AFTER = 2;

  // what that transfer is
  localparam int NEXT_READ = 0;
  localparam int NEXT_READ_STAGED = 1;
  localparam int NEXT_WRITE_STAGED = 2;
  localparam int NEXT_COMMIT = 3;

  // what a counter may read after it
  localparam int COUNTS_RUNNING = 0;
  localparam int COUNTS_CORE_RESET = 1;

  typedef struct packed {
    logic [3:0] limit;
    logic fallback;
    logic [31:0] seed;
    logic [59:0] threshold;
  } config_t;

  localparam config_t RESET_CONFIG = '{
    limit: 4'd8,
    fallback: 1'b1,
    seed: 32'h1D0C_5EED,
    threshold: 60'h0_0000_0000_0000_000F
  };

  typedef struct packed {
    logic [127:0] data;
    logic first;
    logic last;
    logic [3:0] set;
    logic [7:0] frame;
    logic [7:0] word;
    logic [7:0] gap;
  } channel_word_t;

  typedef struct packed {
    logic sel;
    logic write;
    logic [1:0] trans;
    logic [2:0] size;
    logic [2:0] burst;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  typedef int index_list_t [$];

  class frame_record;
    int input_set;
    int frame;
    int sequence_number;
    bit framing;
    int candidates;
    int result [4];
    bit fallback [4];
    bit alive [4];
    bit dec_done;
    bit fb_done;
  endclass

  // clocks and resets
  real period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit hresetn_next = 1'b0;

  // ports
  logic ch_valid = 1'b0;
  logic ch_ready;
  logic [127:0] ch_data = '0;
  logic ch_first = 1'b0;
  logic ch_last = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic dec_last;
  logic [13:0] dec_status;
  logic fb_valid;
  logic fb_ready = 1'b0;
  logic [127:0] fb_data;
  logic fb_last;
  logic [7:0] fb_status;
  logic pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [255:0] pt_out_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  mussel_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_data(fb_data),
    .fb_last(fb_last),
    .fb_status(fb_status),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // model predictions
  logic [127:0] channel_memory [0:4*SET_WORDS-1];
  logic [63:0] decision_memory [0:SETS*SET_WORDS-1];
  logic [31:0] status_memory [0:SETS*MAX_FRAMES-1];
  logic [63:0] config_memory [0:SETS*5-1];
  string set_names [SETS] = '{"converge", "fail", "mixed", "virus", "virus4", "cfgb", "extreme"};
  int set_input [SETS] = '{CONVERGE, FAIL, MIXED, VIRUS, VIRUS, CONVERGE, FAIL};
  int set_sizes [SETS] = '{16, 8, 12, 24, 24, 16, 8};
  int set_frames [SETS];
  config_t set_config [SETS];

  // run state
  string test_name = "";
  int error_count = 0;
  bit finishing = 1'b0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  longint max_cycles = 40000;

  // core domain reset as seen at the ports
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit port_live = 1'b0;

  // first configuration transfer after a release of rst_n
  bit release_watch = 1'b0;
  int release_hclk_edges = 0;
  int release_clk_edges = 0;

  // channel sender
  channel_word_t channel_queue [$];
  channel_word_t channel_current = '0;
  bit channel_current_valid = 1'b0;
  bit channel_pause = 1'b0;
  int channel_idle_percent = 0;
  longint last_take_cycle = 0;
  int frames_accepted = 0;

  // framing as the distributor must see it
  bit frame_open = 1'b0;
  int open_count = 0;
  int open_set = 0;
  int open_frame = 0;
  bit open_consistent = 1'b0;
  bit open_stall_reported = 1'b0;
  config_t open_configs [$];
  bit pending_framing = 1'b0;
  int next_sequence = 0;

  // configurations a newly loaded frame may take
  config_t core_configs [$];
  config_t staged_config = RESET_CONFIG;
  config_t commit_target = RESET_CONFIG;
  bit close_allowed = 1'b0;
  longint commit_complete_edge = 0;

  // outstanding frames
  frame_record frames [$];
  int dec_frame = 0;
  int dec_word = 0;
  bit dec_frame_reported = 1'b0;
  bit dec_gap_reported = 1'b0;
  logic [127:0] fallback_words [0:FALLBACK_WORDS-1];
  int fallback_count = 0;
  int fallback_credits = 0;
  int fallback_frames = 0;
  longint dec_last_cycles [$];
  realtime dec_last_times [$];

  // frames checked against each case set, and those whose configuration was left open
  int checked [SETS] = '{0, 0, 0, 0, 0, 0, 0};
  int checked_open = 0;

  // counters as the registers must report them
  int model_frame_count = 0;
  int model_fail_count = 0;
  int model_framing_count = 0;
  int model_iteration_count = 0;

  // output hold checks
  bit dec_held = 1'b0;
  logic [63:0] dec_held_data = '0;
  logic dec_held_last = 1'b0;
  logic [13:0] dec_held_status = '0;
  bit fb_held = 1'b0;
  logic [127:0] fb_held_data = '0;
  logic fb_held_last = 1'b0;
  logic [7:0] fb_held_status = '0;

  // receivers
  int dec_ready_percent = 100;
  logic [15:0] dec_ready_pattern = 16'hFFFF;
  int dec_ready_period = 1;
  int fb_ready_percent = 100;
  bit fb_after_dec = 1'b0;
  int dec_pattern_step = 0;
  bit dec_pattern_sweep = 1'b0;
  int dec_pause_word = NONE;
  bit dec_paused = 1'b0;

  // pass-through
  int pass_mode = PASS_RANDOM;
  logic pass_prev_valid [2] = '{1'b0, 1'b0};
  logic [255:0] pass_prev_data [2] = '{256'b0, 256'b0};
  int pass_samples = 0;
  int pass_beats = 0;

  // fabric master
  ahb_request_t ahb_queue [$];
  int ahb_pushed = 0;
  int ahb_popped = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_result_data [256];
  bit ahb_result_error [256];
  bit ahb_result_aborted [256];
  bit address_active = 1'b0;
  ahb_request_t address_request = '0;
  int address_id = 0;
  longint address_edge = 0;
  bit data_active = 1'b0;
  ahb_request_t data_request = '0;
  int data_id = 0;
  longint data_edge = 0;
  bit data_expect_error = 1'b0;
  bit error_second = 1'b0;
  bit late_address = 1'b0;
  int fabric_low_edges = 0;
  int reset_write_phase = 0;
  logic [11:0] reset_write_address = '0;
  logic [31:0] reset_write_data = '0;

  // writes to read-only registers
  string register_names [10] = '{"CTRL", "SEED", "THRESH0", "THRESH1", "COMMIT",
                                 "STATUS", "FRAME_COUNT", "FAIL_COUNT", "FRAMING_COUNT", "ITER_COUNT"};
  logic [31:0] read_only_before [5];
  logic [31:0] reset_lowest [5];
  logic [31:0] reset_highest [5];
  int map_ids [10];
  int write_id = 0;
  int next_id = 0;
  ahb_request_t next_request = '0;

  // $finish takes effect only at the end of the time step, so later messages are suppressed
  function automatic void error(string message);
    if (finishing) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
    if (error_count >= 20) begin
      finishing = 1'b1;
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    if (finishing) begin
      return;
    end
    error_count++;
    finishing = 1'b1;
    $display("ERROR %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endfunction

  // clocks

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #0.5;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // the fabric clock starts at an offset of sqrt(2) ns, so the two clocks drift through every phase
  initial begin
    #1.414;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // case files

  function automatic int effective_limit(logic [3:0] limit);
    return (limit == 4'd0) ? 1 : int'(limit);
  endfunction

  // a frame that converged within both limits decodes alike under either
  function automatic int result_for(int input_set, int frame, config_t setting);
    for (int s = 0; s < SETS; s++) begin
      if (set_input[s] == input_set && set_config[s].seed == setting.seed && set_config[s].threshold == setting.threshold) begin
        if (effective_limit(set_config[s].limit) == effective_limit(setting.limit)) begin
          return s;
        end
        if (!failed_of(s, frame) && iterations_of(s, frame) <= effective_limit(setting.limit)) begin
          return s;
        end
      end
    end
    return NONE;
  endfunction

  function automatic string config_text(config_t setting);
    return $sformatf("limit %0d fallback %0d seed %08h thresholds %015h", setting.limit, setting.fallback, setting.seed, setting.threshold);
  endfunction

  task automatic load_cases();
    for (int s = 0; s < SETS; s++) begin
      string base;
      base = {"tests/cases/", set_names[s]};
      $readmemh({base, ".cfg.hex"}, config_memory, s * 5, s * 5 + 4);
      if (set_input[s] == s) begin
        $readmemh({base, ".in.hex"}, channel_memory, s * SET_WORDS);
      end
      $readmemh({base, ".dec.hex"}, decision_memory, s * SET_WORDS);
      $readmemh({base, ".status.hex"}, status_memory, s * MAX_FRAMES);
    end
    for (int s = 0; s < SETS; s++) begin
      set_frames[s] = int'(config_memory[s * 5]);
      set_config[s].limit = config_memory[s * 5 + 1][3:0];
      set_config[s].fallback = config_memory[s * 5 + 2][0];
      set_config[s].seed = config_memory[s * 5 + 3][31:0];
      set_config[s].threshold = config_memory[s * 5 + 4][59:0];
      if (set_frames[s] != set_sizes[s]) begin
        fatal($sformatf("case set %s has %0d frames, expected %0d", set_names[s], set_frames[s], set_sizes[s]));
      end
      for (int f = 0; f < set_frames[s]; f++) begin
        if (iterations_of(s, f) < 1 || iterations_of(s, f) > 15 || $isunknown(status_memory[s * MAX_FRAMES + f])) begin
          fatal($sformatf("case set %s frame %0d has no valid status", set_names[s], f));
        end
      end
    end
    for (int s = CONVERGE; s <= MIXED; s++) begin
      if (set_config[s] != RESET_CONFIG) begin
        $display("%s: %s", set_names[s], config_text(set_config[s]));
        fatal($sformatf("case set %s is not for the reset configuration", set_names[s]));
      end
    end
    if (result_for(CONVERGE, 0, set_config[CFGB]) != CFGB) begin
      fatal("case set cfgb does not decode under a configuration of its own");
    end
    if (result_for(FAIL, 0, set_config[EXTREME]) != EXTREME) begin
      fatal("case set extreme does not decode under a configuration of its own");
    end
  endtask

  function automatic int iterations_of(int s, int f);
    return int'(status_memory[s * MAX_FRAMES + f][3:0]);
  endfunction

  function automatic bit failed_of(int s, int f);
    return status_memory[s * MAX_FRAMES + f][4];
  endfunction

  function automatic int flips_of(int s, int f);
    return int'(status_memory[s * MAX_FRAMES + f][31:8]);
  endfunction

  function automatic logic [63:0] decision_of(int s, int f, int block);
    return decision_memory[s * SET_WORDS + f * BLOCKS + block];
  endfunction

  function automatic logic [127:0] channel_of(int input_set, int f, int word);
    return channel_memory[input_set * SET_WORDS + f * BLOCKS + word];
  endfunction

  function automatic index_list_t frames_where(int s, int min_iterations, int max_iterations, int failed);
    index_list_t list;
    for (int f = 0; f < set_frames[s]; f++) begin
      if (iterations_of(s, f) >= min_iterations && iterations_of(s, f) <= max_iterations && (failed < 0 || failed == int'(failed_of(s, f)))) begin
        list.push_back(f);
      end
    end
    return list;
  endfunction

  // channel words to send

  function automatic void send_words(int input_set, int frame, int from, int to, int first_at, int last_at, int gap);
    for (int word = from; word <= to; word++) begin
      channel_word_t entry;
      entry.data = channel_of(input_set, frame, word);
      entry.first = (word == first_at);
      entry.last = (word == last_at);
      entry.set = 4'(input_set);
      entry.frame = 8'(frame);
      entry.word = 8'(word);
      entry.gap = (word == from) ? 8'(gap) : 8'd0;
      channel_queue.push_back(entry);
    end
  endfunction

  function automatic void send_frame(int input_set, int frame, int gap);
    send_words(input_set, frame, 0, BLOCKS - 1, 0, BLOCKS - 1, gap);
  endfunction

  function automatic void send_junk(int count);
    for (int word = 0; word < count; word++) begin
      channel_word_t entry;
      entry.data = {$urandom, $urandom, $urandom, $urandom};
      entry.first = 1'b0;
      entry.last = (word == count - 1);
      entry.set = NO_SET;
      entry.frame = 8'd0;
      entry.word = 8'd0;
      entry.gap = 8'd0;
      channel_queue.push_back(entry);
    end
  endfunction

  // distributor framing rules

  function automatic void drop_frame();
    model_framing_count++;
    pending_framing = 1'b1;
    frame_open = 1'b0;
  endfunction

  function automatic void open_new_frame(channel_word_t entry);
    frame_open = 1'b1;
    open_count = 0;
    open_set = int'(entry.set);
    open_frame = int'(entry.frame);
    open_consistent = (entry.set != NO_SET) && (entry.word == 8'd0);
    open_stall_reported = 1'b0;
    open_configs = core_configs;
  endfunction

  function automatic void accept_frame();
    frame_record record;
    if (!open_consistent || open_configs.size() > 4) begin
      fatal("the bench sent a frame whose outcome it cannot predict");
    end
    record = new;
    record.input_set = open_set;
    record.frame = open_frame;
    record.sequence_number = next_sequence % 256;
    record.framing = pending_framing;
    record.candidates = open_configs.size();
    foreach (open_configs[k]) begin
      record.result[k] = result_for(open_set, open_frame, open_configs[k]);
      record.fallback[k] = open_configs[k].fallback;
      record.alive[k] = 1'b1;
      if (record.result[k] == NONE) begin
        fatal($sformatf("no case set predicts %s frame %0d under %s", set_names[open_set], open_frame, config_text(open_configs[k])));
      end
    end
    if (record.candidates > 1) begin
      checked_open++;
    end
    frames.push_back(record);
    next_sequence++;
    pending_framing = 1'b0;
    frames_accepted++;
    frame_open = 1'b0;
  endfunction

  function automatic void take_channel_word(channel_word_t entry);
    last_take_cycle = clk_cycle;
    if (entry.first) begin
      if (frame_open) begin
        drop_frame();
      end
      open_new_frame(entry);
    end
    else if (!frame_open) begin
      return;
    end
    else begin
      if (int'(entry.set) != open_set || int'(entry.frame) != open_frame || int'(entry.word) != open_count) begin
        open_consistent = 1'b0;
      end
    end
    if (entry.last && open_count < BLOCKS - 1) begin
      drop_frame();
    end
    else if (open_count == BLOCKS - 1) begin
      if (entry.last) begin
        accept_frame();
      end
      else begin
        drop_frame();
      end
    end
    else begin
      open_count++;
    end
  endfunction

  // decoded output

  function automatic logic [13:0] status_for(frame_record record, int k);
    int s;
    s = record.result[k];
    return {record.framing, failed_of(s, record.frame), 4'(iterations_of(s, record.frame)), 8'(record.sequence_number)};
  endfunction

  function automatic bit needs_fallback(frame_record record, int k);
    return failed_of(record.result[k], record.frame) && record.fallback[k];
  endfunction

  function automatic void take_decoded_word();
    frame_record record;
    bit matched [4];
    bit any;
    int first_alive;
    if (dec_frame >= frames.size()) begin
      error($sformatf("dec_ word with no accepted frame outstanding (data %016h last %0d status %04h)", dec_data, dec_last, dec_status));
      return;
    end
    record = frames[dec_frame];
    any = 1'b0;
    first_alive = NONE;
    for (int k = 0; k < record.candidates; k++) begin
      matched[k] = 1'b0;
      if (record.alive[k]) begin
        if (first_alive == NONE) begin
          first_alive = k;
        end
        matched[k] = dec_data === decision_of(record.result[k], record.frame, dec_word)
                  && dec_last === (dec_word == USER_BLOCKS - 1)
                  && dec_status === ((dec_word == USER_BLOCKS - 1) ? status_for(record, k) : 14'd0);
        any = any | matched[k];
      end
    end
    if (any) begin
      for (int k = 0; k < record.candidates; k++) begin
        record.alive[k] = record.alive[k] & matched[k];
      end
    end
    else if (!dec_frame_reported) begin
      dec_frame_reported = 1'b1;
      error($sformatf("dec_ sequence %0d (%s frame %0d) word %0d: got data %016h last %0d status %04h, expected data %016h last %0d status %04h",
                      record.sequence_number, set_names[record.input_set], record.frame, dec_word, dec_data, dec_last, dec_status,
                      decision_of(record.result[first_alive], record.frame, dec_word), dec_word == USER_BLOCKS - 1,
                      (dec_word == USER_BLOCKS - 1) ? status_for(record, first_alive) : 14'd0));
    end
    if (dec_last === 1'b1 || dec_word == USER_BLOCKS - 1) begin
      bit all_need;
      record.dec_done = 1'b1;
      for (int k = 0; k < record.candidates; k++) begin
        if (record.alive[k]) begin
          checked[record.result[k]]++;
        end
      end
      model_frame_count++;
      model_fail_count += int'(dec_status[12]);
      model_iteration_count += int'(dec_status[11:8]);
      dec_last_cycles.push_back(clk_cycle);
      dec_last_times.push_back($realtime);
      all_need = 1'b1;
      for (int k = 0; k < record.candidates; k++) begin
        if (record.alive[k] && !needs_fallback(record, k)) begin
          all_need = 1'b0;
        end
      end
      if (all_need && !record.fb_done) begin
        fallback_credits++;
      end
      dec_frame++;
      dec_word = 0;
      dec_frame_reported = 1'b0;
      dec_gap_reported = 1'b0;
      dec_paused = 1'b0;
      if (dec_pattern_sweep) begin
        next_dec_pattern();
      end
    end
    else begin
      dec_word++;
    end
  endfunction

  // fallback output

  function automatic bit fallback_matches(frame_record record, int k, output int bad_word);
    bad_word = NONE;
    for (int word = 0; word < FALLBACK_WORDS; word++) begin
      logic [127:0] expected;
      if (word < BLOCKS) begin
        expected = channel_of(record.input_set, record.frame, word);
      end
      else begin
        expected = {64'd0, decision_of(record.result[k], record.frame, word - BLOCKS)};
      end
      if (fallback_words[word] !== expected) begin
        bad_word = word;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void finish_fallback_frame(logic [7:0] sequence_number);
    frame_record record;
    bit matched [4];
    bit any;
    int bad_word;
    int first_bad;
    record = null;
    foreach (frames[i]) begin
      if (record == null && !frames[i].fb_done && frames[i].sequence_number == int'(sequence_number)) begin
        record = frames[i];
      end
    end
    if (record == null) begin
      error($sformatf("fb_ frame with sequence %0d matches no outstanding frame", sequence_number));
      return;
    end

    // failed frames leave fb_ in input order
    for (int i = 0; i < frames.size() && frames[i] != record; i++) begin
      if (!frames[i].fb_done) begin
        bit any_left;
        any_left = 1'b0;
        for (int k = 0; k < frames[i].candidates; k++) begin
          any_left = any_left | (frames[i].alive[k] && !needs_fallback(frames[i], k));
        end
        if (any_left) begin
          for (int k = 0; k < frames[i].candidates; k++) begin
            frames[i].alive[k] = frames[i].alive[k] && !needs_fallback(frames[i], k);
          end
        end
        else begin
          error($sformatf("fb_ frame with sequence %0d left before the older failed frame %0d", sequence_number, frames[i].sequence_number));
          frames[i].fb_done = 1'b1;
        end
      end
    end
    any = 1'b0;
    first_bad = NONE;
    for (int k = 0; k < record.candidates; k++) begin
      matched[k] = 1'b0;
      if (record.alive[k] && needs_fallback(record, k)) begin
        matched[k] = fallback_matches(record, k, bad_word);
        if (!matched[k] && first_bad == NONE) begin
          first_bad = bad_word;
        end
        any = any | matched[k];
      end
    end
    if (!any) begin
      if (first_bad == NONE) begin
        error($sformatf("fb_ frame with sequence %0d (%s frame %0d), which must not fail or has the fallback off", sequence_number, set_names[record.input_set], record.frame));
      end
      else begin
        error($sformatf("fb_ frame with sequence %0d (%s frame %0d) differs from the model at word %0d: got %032h", sequence_number, set_names[record.input_set], record.frame, first_bad, fallback_words[first_bad]));
      end
    end
    else begin
      for (int k = 0; k < record.candidates; k++) begin
        record.alive[k] = record.alive[k] & matched[k];
      end
    end
    if (fb_after_dec) begin
      if (!record.dec_done) begin
        error($sformatf("fb_ frame with sequence %0d left before its status on dec_", sequence_number));
      end
      fallback_credits--;
    end
    record.fb_done = 1'b1;
    fallback_frames++;
  endfunction

  function automatic bit fallback_possible();
    foreach (frames[i]) begin
      if (!frames[i].fb_done) begin
        for (int k = 0; k < frames[i].candidates; k++) begin
          if (frames[i].alive[k] && needs_fallback(frames[i], k)) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fallback_certain();
    foreach (frames[i]) begin
      if (!frames[i].fb_done) begin
        bit all_need;
        all_need = 1'b1;
        for (int k = 0; k < frames[i].candidates; k++) begin
          if (frames[i].alive[k] && !needs_fallback(frames[i], k)) begin
            all_need = 1'b0;
          end
        end
        if (all_need) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_fallback_word();
    if (fallback_count == 0 && !fallback_possible()) begin
      error($sformatf("fb_ word with no failed frame outstanding (data %032h)", fb_data));
    end
    fallback_words[fallback_count] = fb_data;
    if (fallback_count < FALLBACK_WORDS - 1) begin
      if (fb_last !== 1'b0 || fb_status !== 8'd0) begin
        error($sformatf("fb_ word %0d: fb_last %0d status %02h before word %0d", fallback_count, fb_last, fb_status, FALLBACK_WORDS - 1));
        fallback_count = 0;
      end
      else begin
        fallback_count++;
      end
    end
    else begin
      if (fb_last !== 1'b1) begin
        error("fb_ word 287 without fb_last");
      end
      finish_fallback_frame(fb_status);
      fallback_count = 0;
    end
  endfunction

  // core reset as seen from outside: every frame in flight is lost

  function automatic void core_reset_seen();
    frames.delete();
    dec_frame = 0;
    dec_word = 0;
    dec_frame_reported = 1'b0;
    dec_gap_reported = 1'b0;
    dec_paused = 1'b0;
    fallback_count = 0;
    fallback_credits = 0;
    frame_open = 1'b0;
    pending_framing = 1'b0;
    next_sequence = 0;
    model_frame_count = 0;
    model_fail_count = 0;
    model_framing_count = 0;
    model_iteration_count = 0;
    dec_held = 1'b0;
    fb_held = 1'b0;
    if (close_allowed) begin
      core_configs.delete();
      core_configs.push_back(commit_target);
    end
  endfunction

  // receivers

  function automatic logic ready_draw(logic [15:0] pattern, int period, int percent);
    return pattern[4'(clk_cycle % longint'(period))] && ($urandom_range(99) < percent);
  endfunction

  function automatic void set_dec_ready(logic [15:0] pattern, int period, int percent);
    dec_ready_pattern = pattern;
    dec_ready_period = period;
    dec_ready_percent = percent;
  endfunction

  function automatic void next_dec_pattern();
    dec_pattern_step = (dec_pattern_step + 1) % 6;
    case (dec_pattern_step)
      0: set_dec_ready(16'hFFFF, 1, 100);
      1: set_dec_ready(16'h7FFF, 16, 100);
      2: set_dec_ready(16'h007F, 8, 100);
      3: set_dec_ready(16'hFFFF, 1, 92);
      4: set_dec_ready(16'h0007, 4, 100);
      default: set_dec_ready(16'h0001, 2, 100);
    endcase
  endfunction

  // clk domain monitor and drivers

  function automatic void check_quiet_ports();
    if (ch_ready !== 1'b0 || dec_valid !== 1'b0 || fb_valid !== 1'b0) begin
      error($sformatf("ch_ready %b dec_valid %b fb_valid %b while the core domain is in reset", ch_ready, dec_valid, fb_valid));
    end
  endfunction

  function automatic void check_pass_through();
    if (pass_samples >= 2) begin
      if (pt_out_valid !== pass_prev_valid[1]) begin
        error($sformatf("pt_out_valid %b, expected %b from two cycles before", pt_out_valid, pass_prev_valid[1]));
      end
      else if (pass_prev_valid[1] && pt_out_data !== pass_prev_data[1]) begin
        error($sformatf("pt_out_data %064h, expected %064h from two cycles before", pt_out_data, pass_prev_data[1]));
      end
      if (pass_prev_valid[1]) begin
        pass_beats++;
      end
    end
    pass_prev_valid[1] = pass_prev_valid[0];
    pass_prev_data[1] = pass_prev_data[0];
    pass_prev_valid[0] = pt_in_valid;
    pass_prev_data[0] = pt_in_data;
    pass_samples++;
  endfunction

  function automatic void check_held_outputs();
    if ($isunknown({ch_ready, dec_valid, fb_valid})) begin
      error("ch_ready, dec_valid or fb_valid unknown after reset");
    end
    if (dec_held) begin
      if (dec_valid !== 1'b1) begin
        error("dec_valid fell before dec_ready took the word");
      end
      else if (dec_data !== dec_held_data || dec_last !== dec_held_last || dec_status !== dec_held_status) begin
        error("dec_ word changed while dec_ready was low");
      end
    end
    if (dec_word != 0 && dec_valid !== 1'b1 && !dec_gap_reported) begin
      dec_gap_reported = 1'b1;
      error($sformatf("dec_valid low after word %0d of sequence %0d was taken, before dec_last", dec_word - 1,
                      frames[dec_frame].sequence_number));
    end
    if (fb_held) begin
      if (fb_valid !== 1'b1) begin
        error("fb_valid fell before fb_ready took the word");
      end
      else if (fb_data !== fb_held_data || fb_last !== fb_held_last || fb_status !== fb_held_status) begin
        error("fb_ word changed while fb_ready was low");
      end
    end
    if (channel_current_valid && frame_open && open_count >= 3 && ch_ready !== 1'b1 && !open_stall_reported) begin
      open_stall_reported = 1'b1;
      error($sformatf("ch_ready low at word %0d inside a frame", open_count));
    end
  endfunction

  function automatic void remember_held_outputs();
    dec_held = dec_valid && !dec_ready;
    dec_held_data = dec_data;
    dec_held_last = dec_last;
    dec_held_status = dec_status;
    fb_held = fb_valid && !fb_ready;
    fb_held_data = fb_data;
    fb_held_last = fb_last;
    fb_held_status = fb_status;
  endfunction

  function automatic void drive_channel();
    if (!channel_current_valid && !channel_pause && channel_queue.size() != 0) begin
      if (channel_queue[0].gap != 8'd0) begin
        channel_queue[0].gap = channel_queue[0].gap - 8'd1;
      end
      else if ($urandom_range(99) >= channel_idle_percent) begin
        channel_current = channel_queue.pop_front();
        channel_current_valid = 1'b1;
      end
    end
    ch_valid <= channel_current_valid;
    ch_data <= channel_current.data;
    ch_first <= channel_current_valid && channel_current.first;
    ch_last <= channel_current_valid && channel_current.last;
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    if (clk_cycle > max_cycles) begin
      fatal($sformatf("watchdog: run %s exceeded %0d clk cycles", test_name, max_cycles));
    end

    // reset window, allowing two edges for the synchronizer and the synchronous reset to act
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges == 1) begin
        core_reset_seen();
      end
    end
    else begin
      reset_low_edges = 0;
      reset_high_edges++;

      // the first frame after a core reset takes the configuration that is live at its release
      if (reset_high_edges == 1 && close_allowed) begin
        core_configs.delete();
        core_configs.push_back(commit_target);
      end
    end
    port_live = (rst_n === 1'b1) && reset_high_edges > 2;
    if (reset_low_edges >= 3 || (rst_n === 1'b1 && reset_high_edges <= 2)) begin
      check_quiet_ports();
    end

    // The register-block side leaves reset on the second hclk edge after the release and the
    // request then crosses two hclk stages, so the acknowledge rises at the fifth hclk edge at the
    // earliest. The core domain needs two clk edges to see it and a third to take the transfer.
    if (release_watch) begin
      if (rst_n !== 1'b1) begin
        release_watch = 1'b0;
      end
      else begin
        if (release_hclk_edges >= 5) begin
          release_clk_edges++;
        end
        if (ch_ready === 1'b1) begin
          error($sformatf("ch_ready high %0d hclk and %0d clk edges after the release of rst_n, before the first configuration transfer can complete",
                          release_hclk_edges, release_clk_edges));
          release_watch = 1'b0;
        end
        else if (release_clk_edges == 3) begin
          release_watch = 1'b0;
        end
      end
    end
    check_pass_through();

    // transfers
    if (port_live) begin
      check_held_outputs();
      if (channel_current_valid && ch_ready === 1'b1) begin
        take_channel_word(channel_current);
        channel_current_valid = 1'b0;
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        take_decoded_word();
      end
      if (fb_valid === 1'b1 && fb_ready === 1'b1) begin
        take_fallback_word();
      end
      remember_held_outputs();
    end
    else begin
      dec_held = 1'b0;
      fb_held = 1'b0;
    end

    // next cycle
    drive_channel();
    if (dec_pause_word != NONE && dec_word == dec_pause_word && !dec_paused) begin
      dec_ready <= 1'b0;
      dec_paused = 1'b1;
    end
    else begin
      dec_ready <= ready_draw(dec_ready_pattern, dec_ready_period, dec_ready_percent);
    end
    fb_ready <= (!fb_after_dec || fallback_credits > 0) && ready_draw(16'hFFFF, 1, fb_ready_percent);
    if (pass_mode == PASS_INVERT) begin
      pt_in_valid <= 1'b1;
      pt_in_data <= ~pt_in_data;
    end
    else begin
      pt_in_valid <= $urandom_range(99) < 70;
      pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // fabric master

  function automatic bit is_transfer(ahb_request_t request);
    return request.sel && request.trans[1];
  endfunction

  function automatic bit error_expected(ahb_request_t request);
    return request.size != 3'd2 || request.address[1:0] != 2'b00 || request.address > REG_ITER_COUNT
           || (request.write && request.address >= REG_STATUS);
  endfunction

  function automatic void add_core_config(config_t setting);
    foreach (core_configs[i]) begin
      if (core_configs[i] == setting) begin
        return;
      end
    end
    core_configs.push_back(setting);
  endfunction

  // hresetn sets commit_pending, so a later read of zero shows the reset configuration in the core domain
  function automatic void fabric_reset_seen();
    staged_config = RESET_CONFIG;
    commit_target = RESET_CONFIG;
    close_allowed = 1'b1;
    commit_complete_edge = hclk_cycle;
    add_core_config(RESET_CONFIG);
  endfunction

  // the staged registers follow every write that will complete with OKAY
  function automatic void model_issue(ahb_request_t request);
    if (!is_transfer(request) || !request.write || error_expected(request)) begin
      return;
    end
    case (request.address)
      REG_CTRL: begin
        staged_config.limit = request.data[3:0];
        staged_config.fallback = request.data[8];
      end
      REG_SEED: begin
        staged_config.seed = request.data;
      end
      REG_THRESH0: begin
        staged_config.threshold[31:0] = request.data;
      end
      REG_THRESH1: begin
        staged_config.threshold[59:32] = request.data[27:0];
      end
      REG_COMMIT: begin
        if (request.data[0]) begin
          add_core_config(staged_config);
          commit_target = staged_config;
          close_allowed = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void model_complete(ahb_request_t request, longint issue_edge, logic [31:0] read_data);
    if (request.write && request.address == REG_COMMIT && request.data[0]) begin
      close_allowed = 1'b1;
      commit_complete_edge = hclk_cycle;
    end
    if (!request.write && request.address == REG_STATUS && close_allowed && issue_edge > commit_complete_edge && read_data[0] == 1'b0) begin
      core_configs.delete();
      core_configs.push_back(commit_target);
    end
  endfunction

  function automatic void ahb_complete(int id, ahb_request_t request, longint issue_edge, bit error_response, logic [31:0] read_data, bit aborted);
    if (id != ahb_completed) begin
      fatal("AHB transfers completed out of order in the bench");
    end
    ahb_result_data[id % 256] = read_data;
    ahb_result_error[id % 256] = error_response;
    ahb_result_aborted[id % 256] = aborted;
    ahb_completed++;
    if (!aborted && !error_response && is_transfer(request)) begin
      model_complete(request, issue_edge, read_data);
    end
  endfunction

  function automatic void check_fabric_response();
    if (data_active) begin
      if (data_expect_error) begin
        if (!error_second) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
            error($sformatf("AHB %s of %03h: expected the first ERROR cycle, got hreadyout %b hresp %b",
                            data_request.write ? "write" : "read", data_request.address, ahb_hreadyout, ahb_hresp));
          end
          else begin
            error_second = 1'b1;
          end
        end
        else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
          error($sformatf("AHB %s of %03h: expected the second ERROR cycle, got hreadyout %b hresp %b",
                          data_request.write ? "write" : "read", data_request.address, ahb_hreadyout, ahb_hresp));
        end
      end
      else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("AHB %s of %03h: expected OKAY with no wait state, got hreadyout %b hresp %b",
                        data_request.write ? "write" : "read", data_request.address, ahb_hreadyout, ahb_hresp));
      end
    end
    else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      error($sformatf("AHB hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
    end
  endfunction

  function automatic void drive_address(ahb_request_t request, bit active);
    ahb_hsel <= active && request.sel;
    ahb_htrans <= active ? request.trans : IDLE;
    ahb_haddr <= request.address;
    ahb_hwrite <= active && request.write;
    ahb_hsize <= active ? request.size : 3'd2;
    ahb_hburst <= active ? request.burst : 3'd0;
  endfunction

  // a write offered while hresetn is low, which the register block must ignore
  function automatic void drive_reset_write();
    ahb_request_t request;
    request = '0;
    request.sel = 1'b1;
    request.write = 1'b1;
    request.trans = NONSEQ;
    request.size = 3'd2;
    request.address = reset_write_address;
    drive_address(request, reset_write_phase == 1);
    if (reset_write_phase == 1) begin
      reset_write_phase = 2;
    end
    else if (reset_write_phase == 2) begin
      ahb_hwdata <= reset_write_data;
      reset_write_phase = 0;
    end
  endfunction

  always @(posedge hclk) begin
    bit bus_ready;
    bit address_ready;
    hclk_cycle++;
    if (release_watch && release_hclk_edges < 5) begin
      release_hclk_edges++;
    end

    // response checks
    if (hresetn !== 1'b1) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        error($sformatf("AHB hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
      end
    end
    else begin
      fabric_low_edges = 0;
      check_fabric_response();
    end

    // data phase ends, address phase moves on
    bus_ready = (hresetn !== 1'b1) || (ahb_hreadyout === 1'b1);
    if (bus_ready) begin
      if (data_active) begin
        ahb_complete(data_id, data_request, data_edge, ahb_hresp === 1'b1, ahb_hrdata, 1'b0);
      end
      data_active = 1'b0;
      if (address_active) begin
        address_active = 1'b0;
        if (is_transfer(address_request)) begin
          data_active = 1'b1;
          data_request = address_request;
          data_id = address_id;
          data_edge = address_edge;
          data_expect_error = error_expected(address_request);
          error_second = 1'b0;
        end
        else begin
          ahb_complete(address_id, address_request, address_edge, 1'b0, '0, 1'b0);
        end
      end
    end

    // next address phase
    if (!hresetn_next) begin
      if (data_active) begin
        ahb_complete(data_id, data_request, data_edge, 1'b0, '0, 1'b1);
      end
      if (address_active) begin
        ahb_complete(address_id, address_request, address_edge, 1'b0, '0, 1'b1);
      end

      // requests queued before the reset are dropped, those queued during it wait for the release
      if (hresetn === 1'b1) begin
        fabric_reset_seen();
        while (ahb_queue.size() != 0) begin
          ahb_complete(ahb_popped, ahb_queue.pop_front(), hclk_cycle, 1'b0, '0, 1'b1);
          ahb_popped++;
        end
      end
      data_active = 1'b0;
      address_active = 1'b0;
      drive_reset_write();
    end
    else begin
      // with late_address the master drives IDLE in the first ERROR cycle and the next address in
      // the second, as AHB-Lite lets IDLE change to NONSEQ while hreadyout is low
      address_ready = bus_ready;
      if (late_address && data_active && data_expect_error) begin
        address_ready = error_second;
      end
      if (!address_active && address_ready && ahb_queue.size() != 0) begin
        address_request = ahb_queue.pop_front();
        address_id = ahb_popped;
        ahb_popped++;
        address_edge = hclk_cycle;
        address_active = 1'b1;
        model_issue(address_request);
      end
      drive_address(address_request, address_active);
      if (data_active && data_request.write) begin
        ahb_hwdata <= data_request.data;
      end
    end
    hresetn <= hresetn_next;
  end

  // fabric transfers

  function automatic ahb_request_t make_request(bit write, logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.sel = 1'b1;
    request.write = write;
    request.trans = NONSEQ;
    request.size = 3'd2;
    request.burst = 3'd0;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  function automatic int ahb_post(ahb_request_t request);
    int id;
    id = ahb_pushed;
    ahb_pushed++;
    ahb_queue.push_back(request);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    int waited;
    waited = 0;
    while (ahb_completed <= id) begin
      @(negedge hclk);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("AHB transfer %0d did not complete", id));
      end
    end
  endtask

  task automatic ahb_run(ahb_request_t request, output logic [31:0] data, output bit error_response, output bit aborted);
    int id;
    id = ahb_post(request);
    ahb_wait(id);
    data = ahb_result_data[id % 256];
    error_response = ahb_result_error[id % 256];
    aborted = ahb_result_aborted[id % 256];
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error_response;
    bit aborted;
    ahb_run(make_request(1'b1, address, data), ignored, error_response, aborted);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error_response;
    bit aborted;
    ahb_run(make_request(1'b0, address, '0), data, error_response, aborted);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  function automatic logic [31:0] ctrl_value(config_t setting);
    return {23'd0, setting.fallback, 4'd0, setting.limit};
  endfunction

  // the four staged registers as one incrementing burst
  task automatic ahb_configure(config_t setting);
    ahb_request_t request;
    int id;
    request = make_request(1'b1, REG_CTRL, ctrl_value(setting));
    request.burst = 3'b011;
    void'(ahb_post(request));
    request = make_request(1'b1, REG_SEED, setting.seed);
    request.trans = SEQ;
    request.burst = 3'b011;
    void'(ahb_post(request));
    request = make_request(1'b1, REG_THRESH0, setting.threshold[31:0]);
    request.trans = SEQ;
    request.burst = 3'b011;
    void'(ahb_post(request));
    request = make_request(1'b1, REG_THRESH1, {4'd0, setting.threshold[59:32]});
    request.trans = SEQ;
    request.burst = 3'b011;
    id = ahb_post(request);
    ahb_wait(id);
  endtask

  task automatic wait_commit_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd1;
    while (status[0] !== 1'b0) begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fatal("STATUS.commit_pending never cleared");
      end
    end
  endtask

  // the read that follows the write must already show commit_pending
  task automatic ahb_commit();
    int id;
    void'(ahb_post(make_request(1'b1, REG_COMMIT, 32'd1)));
    id = ahb_post(make_request(1'b0, REG_STATUS, '0));
    ahb_wait(id);
    if (ahb_result_data[id % 256] !== 32'd1) begin
      error($sformatf("STATUS reads %08h right after COMMIT, expected commit_pending", ahb_result_data[id % 256]));
    end
    wait_commit_clear();
  endtask

  task automatic check_staged_registers(config_t setting);
    ahb_expect(REG_CTRL, ctrl_value(setting), "CTRL");
    ahb_expect(REG_SEED, setting.seed, "SEED");
    ahb_expect(REG_THRESH0, setting.threshold[31:0], "THRESH0");
    ahb_expect(REG_THRESH1, {4'd0, setting.threshold[59:32]}, "THRESH1");
    ahb_expect(REG_COMMIT, 32'd0, "COMMIT");
  endtask

  task automatic check_counters();
    repeat (200) @(negedge hclk);
    ahb_expect(REG_FRAME_COUNT, model_frame_count, "FRAME_COUNT");
    ahb_expect(REG_FAIL_COUNT, model_fail_count, "FAIL_COUNT");
    ahb_expect(REG_FRAMING_COUNT, model_framing_count, "FRAMING_COUNT");
    ahb_expect(REG_ITER_COUNT, model_iteration_count, "ITER_COUNT");
    ahb_expect(REG_STATUS, 32'd0, "STATUS");
  endtask

  // unsupported transfers, read-only registers and transfers that are not taken
  task automatic check_fabric_errors();
    ahb_request_t request;
    logic [31:0] data;
    bit error_response;
    bit aborted;
    int id;

    request = make_request(1'b1, REG_CTRL, 32'h0000_0001);
    request.size = 3'd0;
    ahb_run(request, data, error_response, aborted);
    request = make_request(1'b1, REG_SEED, 32'h0000_1234);
    request.size = 3'd1;
    ahb_run(request, data, error_response, aborted);
    ahb_run(make_request(1'b1, 12'h006, 32'h0000_0003), data, error_response, aborted);
    ahb_run(make_request(1'b1, 12'h028, 32'hFFFF_FFFF), data, error_response, aborted);
    ahb_run(make_request(1'b0, 12'hFFC, '0), data, error_response, aborted);
    request = make_request(1'b0, REG_STATUS, '0);
    request.size = 3'd0;
    ahb_run(request, data, error_response, aborted);

    // an ERROR followed at once by a read in the next address phase
    request = make_request(1'b1, REG_THRESH0, 32'h0);
    request.size = 3'd3;
    void'(ahb_post(request));
    id = ahb_post(make_request(1'b0, REG_SEED, '0));
    ahb_wait(id);
    if (ahb_result_data[id % 256] !== RESET_CONFIG.seed) begin
      error($sformatf("SEED reads %08h after an ERROR, expected %08h", ahb_result_data[id % 256], RESET_CONFIG.seed));
    end

    ahb_write(REG_FRAME_COUNT, 32'h0000_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    request = make_request(1'b1, REG_SEED, 32'hDEAD_BEEF);
    request.sel = 1'b0;
    ahb_run(request, data, error_response, aborted);
    request = make_request(1'b1, REG_THRESH0, 32'h0);
    request.trans = BUSY;
    ahb_run(request, data, error_response, aborted);
    request = make_request(1'b1, REG_CTRL, 32'h0);
    request.trans = IDLE;
    ahb_run(request, data, error_response, aborted);

    check_staged_registers(RESET_CONFIG);
    ahb_expect(REG_STATUS, 32'd0, "STATUS");
    ahb_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT");
  endtask

  // writes to read-only registers

  function automatic logic [11:0] read_only_address(int r);
    return REG_STATUS + 12'(4 * r);
  endfunction

  function automatic int model_counter(int r);
    case (r)
      1: return model_frame_count;
      2: return model_fail_count;
      3: return model_framing_count;
      default: return model_iteration_count;
    endcase
  endfunction

  task automatic sample_read_only();
    int ids [5];
    for (int r = 0; r < 5; r++) begin
      ids[r] = ahb_post(make_request(1'b0, read_only_address(r), '0));
    end
    ahb_wait(ids[4]);
    for (int r = 0; r < 5; r++) begin
      read_only_before[r] = ahb_result_data[ids[r] % 256];
    end
  endtask

  // FOLLOW_AFTER holds an IDLE address phase through both ERROR cycles. The whole map is read
  // after the next transfer, STATUS first.
  function automatic void post_read_only_write(int r, logic [31:0] data, int follow, int next);
    ahb_request_t idle;
    write_id = ahb_post(make_request(1'b1, read_only_address(r), data));
    if (follow == FOLLOW_AFTER) begin
      idle = make_request(1'b0, REG_CTRL, '0);
      idle.trans = IDLE;
      void'(ahb_post(idle));
    end
    late_address = (follow == FOLLOW_SECOND);
    case (next)
      NEXT_READ: next_request = make_request(1'b0, read_only_address(r), '0);
      NEXT_READ_STAGED: next_request = make_request(1'b0, REG_THRESH0, '0);
      NEXT_WRITE_STAGED: next_request = make_request(1'b1, REG_SEED, ~staged_config.seed);
      default: next_request = make_request(1'b1, REG_COMMIT, 32'd1);
    endcase
    next_id = ahb_post(next_request);
    for (int k = 5; k < 15; k++) begin
      map_ids[k % 10] = ahb_post(make_request(1'b0, 12'(4 * (k % 10)), '0));
    end
  endfunction

  // A counter may have moved on from its value before the write only by the frames that the bench
  // has seen leave dec_, and hresetn alone leaves it. No transfer runs in a core reset, so there a
  // counter reads zero or its count from before the reset. STATUS is checked unless status is NONE.
  function automatic void check_map_value(logic [11:0] address, logic [31:0] value, int status, int counts, string written);
    int r;
    logic [31:0] expected;
    logic [31:0] highest;
    if (address >= REG_FRAME_COUNT) begin
      r = int'((address - REG_STATUS) / 4);
      highest = 32'(model_counter(r));
      if (counts == COUNTS_CORE_RESET) begin
        if (value !== 32'd0 && ($isunknown(value) || value < reset_lowest[r] || value > reset_highest[r])) begin
          error($sformatf("%s reads %0d %s, expected 0 or %0d to %0d", register_names[address / 4], value, written,
                          reset_lowest[r], reset_highest[r]));
        end
      end
      else if ($isunknown(value) || value < read_only_before[r] || value > highest) begin
        error($sformatf("%s reads %0d %s, expected %0d to %0d", register_names[address / 4], value, written, read_only_before[r], highest));
      end
      return;
    end
    case (address)
      REG_CTRL: expected = ctrl_value(staged_config);
      REG_SEED: expected = staged_config.seed;
      REG_THRESH0: expected = staged_config.threshold[31:0];
      REG_THRESH1: expected = {4'd0, staged_config.threshold[59:32]};
      REG_COMMIT: expected = 32'd0;
      default: begin
        if (status == NONE) begin
          return;
        end
        expected = 32'(status);
      end
    endcase
    if (value !== expected) begin
      error($sformatf("%s reads %08h %s, expected %08h", register_names[address / 4], value, written, expected));
    end
  endfunction

  task automatic check_read_only_write(int r, logic [31:0] data, int status, int counts, string when);
    string written;
    ahb_wait(map_ids[4]);
    late_address = 1'b0;
    written = $sformatf("after %08h was written to %s %s", data, register_names[5 + r], when);

    // responses
    if (ahb_result_aborted[write_id % 256] || !ahb_result_error[write_id % 256]) begin
      error($sformatf("write of %08h to %s %s did not end in ERROR", data, register_names[5 + r], when));
    end
    if (ahb_result_aborted[next_id % 256] || ahb_result_error[next_id % 256]) begin
      error($sformatf("%s of %s got no OKAY %s", next_request.write ? "write" : "read", register_names[next_request.address / 4], written));
    end

    // data of the next transfer and of the map
    if (!next_request.write) begin
      check_map_value(next_request.address, ahb_result_data[next_id % 256], status, counts, written);
    end
    for (int k = 0; k < 10; k++) begin
      check_map_value(12'(4 * k), ahb_result_data[map_ids[k] % 256], status, counts, written);
    end

    // the staged register goes back before anything can commit it
    if (next_request.write && next_request.address == REG_SEED) begin
      ahb_write(REG_SEED, ~next_request.data);
    end
  endtask

  // a counter may read zero in a core reset, so after hresetn it is written with its complement
  function automatic logic [31:0] read_only_data(int r, int follow, bit after_reset);
    if (follow == FOLLOW_HELD && (r == 0 || !after_reset)) begin
      return 32'd0;
    end
    return ~read_only_before[r];
  endfunction

  task automatic wait_counting(int limit);
    int waited;
    waited = 0;
    while (model_frame_count < 2 || model_fail_count == 0 || model_framing_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal("the traffic did not move every counter");
      end
    end
  endtask

  // resets

  task automatic power_on();
    rst_n = 1'b0;
    hresetn_next = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn_next = 1'b1;
    repeat (6) @(negedge clk);
    #0.137;
    core_release();
  endtask

  function automatic void core_release();
    rst_n = 1'b1;
    release_watch = 1'b1;
    release_hclk_edges = 0;
    release_clk_edges = 0;
  endfunction

  // asserted and released away from any clk edge, as the pin is asynchronous
  task automatic core_reset_start();
    @(negedge clk);
    #0.211;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    #0.173;
    core_release();
  endtask

  task automatic core_reset(int cycles);
    core_reset_start();
    repeat (cycles) @(negedge clk);
    core_reset_end();
  endtask

  // hresetn is synchronous: it falls and rises at hclk edges, and is left low for the caller to release
  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn_next = 1'b0;
    repeat (cycles) @(negedge hclk);
  endtask

  // waits

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!port_live || ch_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal("ch_ready did not rise after the core reset");
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit);
    int waited;
    waited = 0;
    while (frames_accepted < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("only %0d of %0d frames accepted", frames_accepted, count));
      end
    end
  endtask

  task automatic wait_word(int accepted, int word, int limit);
    int waited;
    waited = 0;
    while (frames_accepted < accepted || !frame_open || open_count < word) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("no frame reached word %0d", word));
      end
    end
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (channel_queue.size() != 0 || channel_current_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("ch_ did not take the words offered (%0d still queued)", channel_queue.size()));
      end
    end
  endtask

  task automatic wait_output(int count, int limit);
    int waited;
    waited = 0;
    while (model_frame_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("only %0d of %0d frames left dec_", model_frame_count, count));
      end
    end
  endtask

  task automatic finish_traffic(int limit);
    int waited;
    waited = 0;
    while (channel_queue.size() != 0 || channel_current_valid || dec_frame < frames.size() || fallback_certain() || fallback_count != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("traffic did not drain: %0d words queued, %0d of %0d frames out on dec_, %0d fb_ frames out, fb_ at word %0d",
                        channel_queue.size(), dec_frame, frames.size(), fallback_frames, fallback_count));
      end
    end
    waited = 0;
    while (fallback_possible() && waited < 1500) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(200);
    foreach (frames[i]) begin
      if (!frames[i].fb_done) begin
        bit any;
        any = 1'b0;
        for (int k = 0; k < frames[i].candidates; k++) begin
          if (frames[i].alive[k] && !needs_fallback(frames[i], k)) begin
            any = 1'b1;
          end
        end
        if (!any) begin
          error($sformatf("no fb_ output for failed frame %0d", frames[i].sequence_number));
        end
      end
    end
  endtask

  function automatic void set_receivers(int dec_percent, int fb_percent);
    set_dec_ready(16'hFFFF, 1, dec_percent);
    fb_ready_percent = fb_percent;
  endfunction

  // runs

  task automatic run_workload(int s);
    int count;
    int first;
    longint cycles;
    real mbps;
    longint flips;
    longint iterations;
    max_cycles = 20000;
    pass_mode = PASS_INVERT;
    channel_idle_percent = 0;
    set_receivers(100, 100);
    power_on();
    ahb_configure(set_config[s]);
    ahb_commit();
    for (int f = 0; f < set_frames[s]; f++) begin
      send_frame(set_input[s], f, 0);
    end
    finish_traffic(15000);

    // steady state: the last four rounds of the four cores
    count = dec_last_cycles.size();
    if (count != set_frames[s]) begin
      fatal($sformatf("%0d frames left dec_, expected %0d", count, set_frames[s]));
    end
    first = count - 17;
    cycles = dec_last_cycles[count - 1] - dec_last_cycles[first];
    mbps = real'(count - 1 - first) * 8192.0 * 1000.0 / (real'(cycles) * period_ns);
    flips = 0;
    iterations = 0;
    for (int f = 0; f < set_frames[s]; f++) begin
      flips += longint'(flips_of(s, f));
      iterations += longint'(iterations_of(s, f));
    end
    $display("%0d frames at limit %0d, %0d cycles for the last %0d frames, %0.1f cycles a frame and core",
             count, set_config[s].limit, cycles, count - 1 - first, 4.0 * real'(cycles) / real'(count - 1 - first));

    // four cores, each holding a frame for its iterations of 148 cycles and at most 16 for the hand-over
    if (4 * cycles > longint'(count - 1 - first) * longint'(effective_limit(set_config[s].limit) * 148 + 16)) begin
      error($sformatf("a frame holds a core for %0.1f cycles, more than %0d", 4.0 * real'(cycles) / real'(count - 1 - first),
                      effective_limit(set_config[s].limit) * 148 + 16));
    end
    $display("flip rate %0.2f%% of lane visits, %0.2f%% of lane cycles", 100.0 * real'(flips) / (64.0 * 144.0 * real'(iterations)),
             100.0 * real'(flips) / (64.0 * 148.0 * real'(iterations)));
    $display("FIGURE power_from_ns %0d", int'(dec_last_times[first]));
    $display("FIGURE power_to_ns %0d", int'(dec_last_times[count - 1]));
    if (s == VIRUS) begin
      $display("FIGURE throughput_mbps %0d", int'(mbps));
    end
    else begin
      $display("throughput at limit %0d: %0d Mb/s", set_config[s].limit, int'(mbps));
    end
    check_counters();
  endtask

  task automatic run_converge();
    config_t zero_limit;
    index_list_t single;
    max_cycles = 25000;
    channel_idle_percent = 15;
    set_receivers(60, 50);
    power_on();
    ahb_expect(REG_STATUS, 32'd1, "STATUS at reset");
    wait_commit_clear();
    check_staged_registers(RESET_CONFIG);
    ahb_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    ahb_expect(REG_FAIL_COUNT, 32'd0, "FAIL_COUNT");
    ahb_expect(REG_FRAMING_COUNT, 32'd0, "FRAMING_COUNT");
    ahb_expect(REG_ITER_COUNT, 32'd0, "ITER_COUNT");
    check_fabric_errors();
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    finish_traffic(15000);
    check_counters();

    // limit 0 is taken as 1, shown on frames that converge in one iteration
    zero_limit = RESET_CONFIG;
    zero_limit.limit = 4'd0;
    ahb_configure(zero_limit);
    ahb_commit();
    single = frames_where(CONVERGE, 1, 1, 0);
    foreach (single[i]) begin
      send_frame(CONVERGE, single[i], 0);
    end
    single = frames_where(MIXED, 1, 1, 0);
    foreach (single[i]) begin
      send_frame(MIXED, single[i], 0);
    end
    finish_traffic(15000);
    check_counters();
  endtask

  task automatic run_fail();
    config_t fallback_off;
    int fallback_before;
    max_cycles = 30000;
    channel_idle_percent = 10;
    set_receivers(70, 40);
    power_on();
    for (int f = 0; f < set_frames[FAIL]; f++) begin
      send_frame(FAIL, f, 0);
    end

    // the fallback goes off while failed frames are still decoding
    wait_accepted(6, 6000);
    fallback_off = RESET_CONFIG;
    fallback_off.fallback = 1'b0;
    ahb_configure(fallback_off);
    ahb_commit();
    for (int f = 0; f < 4; f++) begin
      send_frame(FAIL, f, 0);
    end
    finish_traffic(15000);
    if (fallback_frames < 3) begin
      error($sformatf("only %0d frames left fb_", fallback_frames));
    end
    check_counters();

    // thresholds from -6 to +6 at limit 15, so that every energy meets a threshold equal to it and one above it
    ahb_configure(set_config[EXTREME]);
    ahb_commit();
    set_receivers(90, 80);
    fallback_before = fallback_frames;
    for (int f = 0; f < set_frames[EXTREME]; f++) begin
      send_frame(FAIL, f, 0);
    end
    finish_traffic(20000);
    if (fallback_frames - fallback_before != set_frames[EXTREME]) begin
      error($sformatf("%0d of the %0d frames at limit 15 left fb_", fallback_frames - fallback_before, set_frames[EXTREME]));
    end
    check_counters();
  endtask

  task automatic run_mixed();
    max_cycles = 20000;
    channel_idle_percent = 0;
    set_dec_ready(16'h0001, 2, 100);
    fb_ready_percent = 60;
    power_on();
    for (int f = 0; f < set_frames[MIXED]; f++) begin
      send_frame(MIXED, f, 0);
    end
    wait_output(6, 12000);
    set_dec_ready(16'h0003, 3, 100);
    finish_traffic(15000);
    check_counters();
  endtask

  task automatic wait_stall(int quiet, int limit);
    int waited;
    waited = 0;
    while (clk_cycle - last_take_cycle < longint'(quiet) || frames_accepted == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal("the input never stalled with dec_ready low");
      end
    end
  endtask

  task automatic run_backpressure();
    config_t fallback_off;
    int accepted;
    int output_before;
    int waited;
    longint resume;
    max_cycles = 40000;
    channel_idle_percent = 0;
    set_receivers(0, 50);
    power_on();
    for (int i = 0; i < 8; i++) begin
      send_frame(CONVERGE, 2 * i, 0);
      send_frame(CONVERGE, 2 * i + 1, 0);
      send_frame(FAIL, i, 0);
    end

    // input stops once the reorder and every core are full
    wait_stall(400, 12000);
    wait_clk(2500);
    if (model_frame_count != 0) begin
      error("frames left dec_ while dec_ready was low");
    end
    if (frames_accepted > 12) begin
      error($sformatf("%0d frames accepted with dec_ready low; four slots and two frames a core hold 12", frames_accepted));
    end

    set_receivers(90, 50);
    wait_output(10, 12000);
    set_receivers(0, 50);
    wait_clk(1500);
    set_receivers(100, 50);
    finish_traffic(15000);
    check_counters();

    // Fallback off, every core full and the input stalled. The first frame to leave dec_ lets the
    // next frame of its core be granted, and that drain frees a channel buffer after its 144
    // decision blocks, so the input must resume within the drain and the hand-over allowances.
    fallback_off = RESET_CONFIG;
    fallback_off.fallback = 1'b0;
    ahb_configure(fallback_off);
    ahb_commit();
    set_receivers(0, 100);
    accepted = frames_accepted;
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    wait_accepted(accepted + 12, 6000);
    wait_stall(400, 6000);
    wait_clk(2500);
    output_before = dec_last_cycles.size();
    set_receivers(100, 100);
    waited = 0;
    while (dec_last_cycles.size() == output_before || last_take_cycle <= dec_last_cycles[output_before]) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fatal("the input did not resume after dec_ready rose");
      end
    end
    resume = last_take_cycle - dec_last_cycles[output_before];
    $display("input resumed %0d cycles after the first frame left dec_", resume);
    if (resume > RESUME_LIMIT) begin
      error($sformatf("input resumed %0d cycles after the first frame left dec_, more than %0d for a drain without copy",
                      resume, RESUME_LIMIT));
    end
    finish_traffic(15000);
    check_counters();
  endtask

  // hresetn first, then rst_n; released in the order given
  task automatic both_resets(bit core_first);
    fabric_reset(2);
    core_reset_start();
    repeat (20) @(negedge clk);
    if (core_first) begin
      core_reset_end();
      repeat (6) @(negedge hclk);
      hresetn_next = 1'b1;
    end
    else begin
      hresetn_next = 1'b1;
      repeat (6) @(negedge hclk);
      core_reset_end();
    end
  endtask

  task automatic run_reset_core();
    int waited;
    int accepted;
    max_cycles = 40000;
    channel_idle_percent = 0;
    set_receivers(70, 60);
    power_on();

    // reset in mid-frame with dec_ and fb_ busy
    for (int f = 0; f < set_frames[FAIL]; f++) begin
      send_frame(FAIL, f, 0);
    end
    for (int f = 0; f < 4; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    wait_accepted(5, 8000);
    waited = 0;
    while (!(frame_open && open_count >= 40 && open_count < 110 && (fallback_count != 0 || waited > 3000))) begin
      @(negedge clk);
      waited++;
      if (waited > 8000) begin
        fatal("no point in mid-frame to reset at");
      end
    end
    $display("core reset at word %0d of an incoming frame, dec_ at word %0d of frame %0d, fb_ at word %0d",
             open_count, dec_word, dec_frame, fallback_count);
    core_reset(20);
    finish_traffic(15000);
    if (frames.size() == 0) begin
      error("no frame decoded after the core reset");
    end
    check_counters();

    // configuration B in the core; a reset between frames with the next word 0 offered throughout,
    // and the reset configuration committed during it, which the first frame after it must take
    ahb_configure(set_config[CFGB]);
    ahb_commit();
    for (int f = 0; f < 4; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    wait_sent(8000);
    wait_clk(150);
    channel_pause = 1'b1;
    for (int f = 4; f < 8; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    fork
      core_reset(40);
      begin
        wait_clk(2);
        channel_pause = 1'b0;
        ahb_expect(REG_CTRL, ctrl_value(set_config[CFGB]), "CTRL during the core reset");
        ahb_configure(RESET_CONFIG);
        ahb_commit();
      end
    join
    finish_traffic(15000);
    if (frames.size() != 4) begin
      error($sformatf("%0d frames decoded after the second core reset, expected 4", frames.size()));
    end
    check_counters();

    // both resets in mid-traffic, rst_n released first
    for (int f = 8; f < 16; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    accepted = frames_accepted;
    wait_accepted(accepted + 2, 6000);
    both_resets(1'b1);
    finish_traffic(15000);
    check_staged_registers(RESET_CONFIG);

    // both resets, hresetn released first
    for (int f = 0; f < 6; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    accepted = frames_accepted;
    wait_accepted(accepted + 1, 6000);
    both_resets(1'b0);
    finish_traffic(15000);
    if (frames.size() == 0) begin
      error("no frame decoded after both resets");
    end
    check_counters();

    // short resets released at drifting phases of hclk, each followed by its first transfer
    for (int i = 0; i < 12; i++) begin
      core_reset(16 + i);
      wait_ready(300);
    end
    for (int f = 0; f < 4; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    finish_traffic(15000);
    check_counters();
  endtask

  task automatic run_reset_fabric();
    int id;
    int status_id;
    int accepted;
    max_cycles = 30000;
    channel_idle_percent = 10;
    set_receivers(80, 70);
    power_on();
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    wait_accepted(2, 6000);

    // reset in the middle of staged writes, and a write offered during it
    void'(ahb_post(make_request(1'b1, REG_SEED, 32'h1234_5678)));
    void'(ahb_post(make_request(1'b1, REG_THRESH0, 32'h0)));
    id = ahb_post(make_request(1'b1, REG_CTRL, 32'h0000_0003));
    @(negedge hclk);
    @(negedge hclk);
    fabric_reset(3);
    ahb_wait(id);
    reset_write_address = REG_THRESH1;
    reset_write_data = 32'h0123_4567;
    reset_write_phase = 1;
    repeat (4) @(negedge hclk);

    // a write and reads in the first cycles after the release
    void'(ahb_post(make_request(1'b1, REG_SEED, 32'h1234_5678)));
    id = ahb_post(make_request(1'b0, REG_SEED, '0));
    status_id = ahb_post(make_request(1'b0, REG_STATUS, '0));
    hresetn_next = 1'b1;
    ahb_wait(status_id);
    if (ahb_result_data[id % 256] !== 32'h1234_5678) begin
      error($sformatf("SEED reads %08h after a write in the first cycle after hresetn", ahb_result_data[id % 256]));
    end
    if (ahb_result_data[status_id % 256] !== 32'd1) begin
      error($sformatf("STATUS reads %08h right after hresetn, expected commit_pending", ahb_result_data[status_id % 256]));
    end
    ahb_write(REG_SEED, RESET_CONFIG.seed);
    wait_commit_clear();
    check_staged_registers(RESET_CONFIG);

    // short resets at drifting phases of the handshake
    for (int i = 0; i < 8; i++) begin
      wait_clk(40 + 3 * i);
      fabric_reset(1 + i % 3);
      status_id = ahb_post(make_request(1'b0, REG_STATUS, '0));
      id = ahb_post(make_request(1'b0, REG_CTRL, '0));
      hresetn_next = 1'b1;
      ahb_wait(id);
      if (ahb_result_data[status_id % 256] !== 32'd1) begin
        error($sformatf("STATUS reads %08h in the first cycle after hresetn", ahb_result_data[status_id % 256]));
      end
      if (ahb_result_data[id % 256] !== ctrl_value(RESET_CONFIG)) begin
        error($sformatf("CTRL reads %08h in the second cycle after hresetn", ahb_result_data[id % 256]));
      end
    end
    wait_commit_clear();

    // live configuration B, then a reset that returns the block to the reset configuration
    ahb_configure(set_config[CFGB]);
    ahb_commit();
    accepted = frames_accepted;
    wait_accepted(accepted + 2, 8000);
    wait_clk(50);
    fabric_reset(4);
    hresetn_next = 1'b1;
    wait_commit_clear();
    check_staged_registers(RESET_CONFIG);
    for (int f = 0; f < 4; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    finish_traffic(15000);
    check_counters();

    // one-cycle resets with the bus idle keep every count, read from the first transfer after them
    send_frame(FAIL, 0, 0);
    send_words(CONVERGE, 4, 0, 60, 0, 60, 0);
    send_frame(CONVERGE, 4, 0);
    finish_traffic(15000);
    check_counters();
    for (int i = 0; i < 8; i++) begin
      int ids [4];
      wait_clk(11 * i);
      fabric_reset(1);
      for (int r = 0; r < 4; r++) begin
        ids[r] = ahb_post(make_request(1'b0, read_only_address(r + 1), '0));
      end
      hresetn_next = 1'b1;
      ahb_wait(ids[3]);
      for (int r = 0; r < 4; r++) begin
        if (ahb_result_data[ids[r] % 256] !== 32'(model_counter(r + 1))) begin
          error($sformatf("%s reads %0d in transfer %0d after hresetn, expected %0d", register_names[6 + r],
                          ahb_result_data[ids[r] % 256], r + 1, model_counter(r + 1)));
        end
      end
    end
    wait_commit_clear();
  endtask

  task automatic run_config();
    int accepted;
    max_cycles = 40000;
    channel_idle_percent = 20;
    set_receivers(0, 70);
    power_on();
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end

    // a frame whose word 0 waits in the input register keeps the configuration of its transfer
    wait_stall(300, 12000);
    if (!frame_open || open_count < 1 || open_count > 2) begin
      error($sformatf("the input stalled at word %0d of a frame, expected after word 0", open_count));
    end
    ahb_configure(set_config[CFGB]);
    ahb_commit();
    check_staged_registers(set_config[CFGB]);
    set_receivers(80, 70);

    // staged values take no effect before COMMIT
    accepted = frames_accepted;
    wait_accepted(accepted + 1, 6000);
    ahb_configure(RESET_CONFIG);
    ahb_expect(REG_STATUS, 32'd0, "STATUS with nothing committed");
    ahb_write(REG_COMMIT, 32'd0);
    ahb_expect(REG_STATUS, 32'd0, "STATUS after writing COMMIT with bit 0 clear");
    wait_accepted(accepted + 3, 6000);
    ahb_commit();
    check_staged_registers(RESET_CONFIG);

    // commits at drifting distances before a word 0, alternating the two configurations
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    accepted = frames_accepted;
    for (int k = 0; k < 10; k++) begin
      ahb_configure((k % 2 == 0) ? set_config[CFGB] : RESET_CONFIG);
      wait_word(accepted + k, BLOCKS - 2 - 4 * k, 8000);
      ahb_commit();
    end
    ahb_configure(RESET_CONFIG);
    ahb_commit();

    // reserved fields read as zero
    ahb_write(REG_CTRL, 32'hFFFF_FEF8 | ctrl_value(RESET_CONFIG));
    ahb_write(REG_THRESH1, 32'hF000_0000);
    ahb_write(REG_COMMIT, 32'hFFFF_FFFE);
    check_staged_registers(RESET_CONFIG);
    ahb_expect(REG_STATUS, 32'd0, "STATUS");
    finish_traffic(15000);
    check_counters();

    // then the writes of ro_write, from both resets released in the power-on order
    max_cycles = clk_cycle + 40000;
    channel_idle_percent = 5;
    set_receivers(80, 70);
    both_resets(1'b0);
    read_only_writes();
  endtask

  // Every core holds two frames at limit 15, so a word 0 sent 50 cycles after them waits for a
  // core. The word behind it drops that frame, ch_ready must rise again while every core is still
  // busy, and FRAMING_COUNT is read 450 cycles later with nothing more offered.
  task automatic drop_behind_waiting(bit first, bit last);
    logic [31:0] count;
    longint start;
    int low;
    start = clk_cycle;
    for (int f = 0; f < set_frames[FAIL]; f++) begin
      send_frame(FAIL, f, 0);
    end
    send_words(FAIL, 0, 0, 0, 0, NONE, 50);
    if (first) begin
      send_words(FAIL, 1, 0, 0, 0, last ? 0 : NONE, 0);
    end
    else begin
      send_words(FAIL, 0, 1, 1, NONE, 1, 0);
    end
    wait_sent(3000);

    // The word behind is checked in the cycle after it is taken, and the registered ch_ready may
    // take one more. No buffer can free before the first frame's word 143 and 15 iterations of
    // 144 cycles, and nothing more is offered until the count is read.
    if (ch_ready !== 1'b0) begin
      error("ch_ready high after the word behind a waiting word 0 was taken, expected low");
    end
    low = 0;
    while (ch_ready !== 1'b1 && low < 3) begin
      low++;
      @(negedge clk);
    end
    if (ch_ready !== 1'b1) begin
      error($sformatf("ch_ready low %0d cycles after a drop behind a waiting word 0", low));
    end
    if (clk_cycle >= start + 16 * BLOCKS) begin
      fatal("ch_ready checked behind a waiting word 0 after a core could have freed a buffer");
    end

    wait_clk(450);
    ahb_read(REG_FRAMING_COUNT, count);
    if (count !== 32'(model_framing_count)) begin
      error($sformatf("FRAMING_COUNT reads %0d 450 cycles after a drop behind a waiting word 0, expected %0d", count, model_framing_count));
    end
    if (first && !last) begin
      send_words(FAIL, 1, 1, BLOCKS - 1, NONE, BLOCKS - 1, 0);
    end
    finish_traffic(15000);
  endtask

  task automatic run_framing();
    config_t long_frames;
    max_cycles = 45000;
    channel_idle_percent = 0;
    set_receivers(100, 100);
    power_on();

    // ch_last, ch_first and both behind a word 0 that waits for a core
    long_frames = set_config[EXTREME];
    long_frames.fallback = 1'b0;
    ahb_configure(long_frames);
    ahb_commit();
    drop_behind_waiting(1'b0, 1'b1);
    drop_behind_waiting(1'b1, 1'b0);
    drop_behind_waiting(1'b1, 1'b1);
    ahb_configure(RESET_CONFIG);
    ahb_commit();

    channel_idle_percent = 5;
    set_receivers(70, 100);
    send_frame(CONVERGE, 0, 0);

    // ch_last early, then the rest of that frame without ch_first
    send_words(CONVERGE, 1, 0, 50, 0, 50, 0);
    send_words(CONVERGE, 1, 51, 143, NONE, 143, 0);
    send_frame(CONVERGE, 2, 0);

    // ch_last missing
    send_words(CONVERGE, 3, 0, 143, 0, NONE, 0);
    send_frame(CONVERGE, 4, 0);

    // ch_first in mid-frame
    send_words(CONVERGE, 5, 0, 69, 0, NONE, 0);
    send_frame(CONVERGE, 6, 0);

    // one-word frames, words with no frame open, ch_last on word 142
    send_words(CONVERGE, 7, 0, 0, 0, 0, 0);
    send_words(CONVERGE, 8, 0, 0, 0, 0, 3);
    send_junk(20);
    send_words(CONVERGE, 9, 0, 142, 0, 142, 0);
    send_frame(CONVERGE, 7, 0);
    send_frame(CONVERGE, 8, 0);

    // ch_first on word 143 of an open frame
    send_words(CONVERGE, 10, 0, 142, 0, NONE, 0);
    send_frame(CONVERGE, 11, 0);

    // a one-word frame inside an open frame counts twice
    send_words(CONVERGE, 12, 0, 30, 0, NONE, 0);
    send_words(CONVERGE, 13, 0, 0, 0, 0, 0);
    for (int f = 12; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    finish_traffic(15000);
    if (model_framing_count != 13 || frames.size() != 36) begin
      error($sformatf("the bench counted %0d dropped and %0d accepted frames, expected 13 and 36", model_framing_count, frames.size()));
    end
    check_counters();
  endtask

  task automatic run_fallback_order();
    index_list_t failing;
    index_list_t quick;
    int output_before;
    max_cycles = 30000;
    channel_idle_percent = 0;
    set_receivers(100, 50);
    power_on();
    failing = frames_where(FAIL, 8, 8, 1);
    quick = frames_where(MIXED, 1, 1, 0);
    if (failing.size() < 3 || quick.size() < 6) begin
      fatal("the fail and mixed sets lack the frames this run needs");
    end

    // the second failed frame waits behind a long frame while the third decodes at once
    send_frame(FAIL, failing[0], 0);
    for (int i = 0; i < 3; i++) begin
      send_frame(MIXED, quick[i], 0);
    end
    send_frame(FAIL, failing[1], 0);
    send_frame(FAIL, failing[2], 0);
    for (int i = 3; i < 6; i++) begin
      send_frame(MIXED, quick[i], 0);
    end
    finish_traffic(15000);

    // a receiver that takes fb_ only after the failed status has left dec_
    fallback_credits = 0;
    fb_after_dec = 1'b1;
    set_receivers(85, 70);
    for (int f = 0; f < set_frames[FAIL]; f++) begin
      send_frame(FAIL, f, 0);
      send_frame(MIXED, quick[f % quick.size()], 0);
    end
    finish_traffic(15000);
    check_counters();

    // fb_ready held low with a failed frame in the buffer: the frames behind it need no buffer and still leave dec_
    set_receivers(100, 0);
    output_before = model_frame_count;
    send_frame(FAIL, failing[0], 0);
    foreach (quick[i]) begin
      send_frame(MIXED, quick[i], 0);
    end
    wait_output(output_before + 1 + quick.size(), 6000);
    set_receivers(100, 100);
    finish_traffic(15000);
    check_counters();
  endtask

  task automatic read_only_writes();
    int next;
    int frames_before;
    int accepted;
    int checked_before;
    logic [31:0] data;

    // converging, failing and badly framed frames, so that every counter moves
    for (int f = 0; f < 8; f++) begin
      send_frame(CONVERGE, 2 * f, 0);
      send_frame(FAIL, f, 0);
      send_words(CONVERGE, 2 * f + 1, 0, 30 + f, 0, 30 + f, 0);
      send_frame(CONVERGE, 2 * f + 1, 0);
    end
    wait_counting(10000);
    repeat (40) @(negedge hclk);

    // mid-traffic, each register followed in each of the three ways
    frames_before = model_frame_count;
    for (int r = 0; r < 5; r++) begin
      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
        next = (r + follow) % 4;
        sample_read_only();
        data = read_only_data(r, follow, 1'b0);
        post_read_only_write(r, data, follow, next);
        check_read_only_write(r, data, (next == NEXT_COMMIT) ? 1 : 0, COUNTS_RUNNING, "in mid-traffic");
        wait_commit_clear();
      end
    end
    $display("%0d frames left dec_ during the writes in mid-traffic", model_frame_count - frames_before);
    if (model_frame_count == frames_before) begin
      error("no frame left dec_ during the writes in mid-traffic");
    end

    // The same in the first hclk cycle after hresetn, at drifting phases. The reset sets STATUS,
    // which then clears at a time not known to the cycle, so it is checked only after a COMMIT.
    frames_before = model_frame_count;
    for (int r = 0; r < 5; r++) begin
      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
        next = (r + follow + 1) % 4;
        sample_read_only();
        wait_clk(7 * (3 * r + follow));
        fabric_reset(1 + (r + follow) % 3);
        data = read_only_data(r, follow, 1'b1);
        post_read_only_write(r, data, follow, next);
        hresetn_next = 1'b1;
        check_read_only_write(r, data, (next == NEXT_COMMIT) ? 1 : NONE, COUNTS_RUNNING, "in the first cycle after hresetn");
        wait_commit_clear();
      end
    end
    $display("%0d frames left dec_ during the writes after hresetn", model_frame_count - frames_before);
    if (model_frame_count == frames_before) begin
      error("no frame left dec_ during the writes after hresetn");
    end
    finish_traffic(15000);
    check_counters();

    // a COMMIT right after a read-only write makes configuration B live, and another takes it back
    for (int f = 0; f < set_frames[CONVERGE]; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    accepted = frames_accepted;
    wait_accepted(accepted + 2, 6000);
    ahb_configure(set_config[CFGB]);
    sample_read_only();
    post_read_only_write(2, 32'd0, FOLLOW_SECOND, NEXT_COMMIT);
    check_read_only_write(2, 32'd0, 1, COUNTS_RUNNING, "before a COMMIT");
    wait_commit_clear();
    checked_before = checked[CFGB];
    wait_accepted(accepted + 8, 8000);
    ahb_configure(RESET_CONFIG);
    sample_read_only();
    post_read_only_write(4, 32'hFFFF_FFFF, FOLLOW_AFTER, NEXT_COMMIT);
    check_read_only_write(4, 32'hFFFF_FFFF, 1, COUNTS_RUNNING, "before a COMMIT");
    wait_commit_clear();
    finish_traffic(15000);
    if (checked[CFGB] == checked_before) begin
      error("no frame decoded under configuration B after its COMMIT");
    end
    check_counters();

    // no configuration transfer runs in a core reset, so after hresetn STATUS stays set
    for (int f = 0; f < 8; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    accepted = frames_accepted;
    wait_accepted(accepted + 2, 6000);
    sample_read_only();
    reset_lowest = read_only_before;
    for (int r = 1; r < 5; r++) begin
      reset_highest[r] = 32'(model_counter(r));
    end
    core_reset_start();
    repeat (8) @(negedge hclk);
    for (int r = 0; r < 5; r++) begin
      for (int follow = FOLLOW_HELD; follow <= FOLLOW_AFTER; follow++) begin
        next = (r + follow) % 4;
        sample_read_only();
        fabric_reset(1 + (r + follow) % 3);
        data = read_only_data(r, follow, 1'b1);
        post_read_only_write(r, data, follow, next);
        hresetn_next = 1'b1;
        check_read_only_write(r, data, 1, COUNTS_CORE_RESET, "in the first cycle after hresetn, during a core reset");
      end
    end
    core_reset_end();
    wait_commit_clear();
    for (int f = 8; f < 12; f++) begin
      send_frame(CONVERGE, f, 0);
    end
    finish_traffic(15000);
    check_counters();
  endtask

  task automatic run_ro_write();
    max_cycles = 40000;
    channel_idle_percent = 5;
    set_receivers(80, 70);
    power_on();
    read_only_writes();
  endtask

  task automatic run_drain_phase();
    index_list_t failing;
    index_list_t quick;
    index_list_t short_converge;
    index_list_t two;
    int gap;
    max_cycles = 30000;
    channel_idle_percent = 0;
    set_receivers(100, 100);
    power_on();
    failing = frames_where(FAIL, 8, 8, 1);
    quick = frames_where(MIXED, 1, 1, 0);
    short_converge = frames_where(CONVERGE, 1, 4, 0);
    two = frames_where(CONVERGE, 2, 2, 0);
    if (failing.size() < 2 || quick.size() < 6 || two.size() < 1) begin
      fatal("the case sets lack the frames this run needs");
    end

    // short frames with drifting gaps against a sweep of dec_ready patterns
    dec_pattern_sweep = 1'b1;
    gap = 0;
    foreach (quick[i]) begin
      send_frame(MIXED, quick[i], gap);
      gap = (gap + 3) % 11;
    end
    foreach (short_converge[i]) begin
      send_frame(CONVERGE, short_converge[i], gap);
      gap = (gap + 3) % 11;
    end
    finish_traffic(15000);
    dec_pattern_sweep = 1'b0;
    set_receivers(100, 100);

    // a failed frame followed on its core by a frame that finishes while the copy runs
    send_frame(FAIL, failing[0], 0);
    for (int i = 0; i < 3; i++) begin
      send_frame(MIXED, quick[i], 0);
    end
    send_frame(MIXED, quick[3], 0);
    finish_traffic(15000);
    send_frame(FAIL, failing[1], 0);
    for (int i = 0; i < 3; i++) begin
      send_frame(MIXED, quick[i + 2], 0);
    end
    send_frame(CONVERGE, two[0], 0);
    finish_traffic(15000);
    check_counters();

    // A backlog behind dec_ready low leaves a drain running when each frame's read starts, and
    // frames 161 cycles apart start successive drains in opposite phases of the read. dec_ready
    // then falls for one cycle at word 5 of every frame.
    for (int hold = 550; hold <= 750; hold += 100) begin
      set_receivers(0, 100);
      for (int i = 0; i < 6; i++) begin
        send_frame(MIXED, quick[i], (i == 0) ? 0 : 17);
      end
      wait_clk(hold);
      set_receivers(100, 100);
      dec_pause_word = 5;
      finish_traffic(15000);
      dec_pause_word = NONE;
    end
    check_counters();
  endtask

  // main

  initial begin
    core_configs.push_back(RESET_CONFIG);
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=NAME given");
    end
    load_cases();
    case (test_name)
      "workload": run_workload(VIRUS);
      "workload4": run_workload(VIRUS4);
      "converge": run_converge();
      "fail": run_fail();
      "mixed": run_mixed();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "config": run_config();
      "framing": run_framing();
      "fallback_order": run_fallback_order();
      "drain_phase": run_drain_phase();
      "ro_write": run_ro_write();
      default: fatal($sformatf("unknown run %s", test_name));
    endcase
    $display("%s: %0d frames out on dec_, %0d on fb_, %0d pass-through beats, %0d clk cycles",
             test_name, dec_last_cycles.size(), fallback_frames, pass_beats, clk_cycle);
    $display("frames checked: converge %0d, fail %0d, mixed %0d, virus %0d, virus4 %0d, cfgb %0d, extreme %0d, %0d of them taken while a configuration was crossing",
             checked[CONVERGE], checked[FAIL], checked[MIXED], checked[VIRUS], checked[VIRUS4], checked[CFGB], checked[EXTREME], checked_open);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
    end
    $finish;
  end

  // time limit in case the clocks themselves stop
  initial begin
    #100000;
    fatal("watchdog: 100 us of simulated time");
  end

endmodule

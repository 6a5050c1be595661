// Self-checking top-level testbench of pusch_drm
module pusch_drm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes and limits
  localparam int NCB_MAX = 12672;
  localparam int NCB_EFF_MIN = 128;
  localparam int E_MAX = 131071;
  localparam int QUEUE_DEPTH = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_AFTER_RESET = 264;
  localparam int CORE_RESET_CYCLES = 44;
  localparam int RESET_FAB_CYCLES = 16;
  localparam int CASE_LINES = 262144;

  // Register map
  localparam logic [7:0] DESC_TAG_QM = 8'h00;
  localparam logic [7:0] DESC_E = 8'h04;
  localparam logic [7:0] DESC_K0 = 8'h08;
  localparam logic [7:0] DESC_NCB = 8'h0C;
  localparam logic [7:0] DESC_FILLER = 8'h10;
  localparam logic [7:0] DESC_ZC = 8'h14;
  localparam logic [7:0] PUSH = 8'h18;
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] EVENTS = 8'h24;
  localparam logic [7:0] IRQ_ENABLE = 8'h28;
  localparam logic [7:0] ERROR_TAG = 8'h2C;
  localparam logic [7:0] CB_COUNT = 8'h30;

  // Event bits
  localparam int CB_DONE = 0;
  localparam int DESC_REFUSED = 1;
  localparam int CB_DROPPED = 2;
  localparam int DESC_DROPPED = 3;
  localparam int CB_SHORT = 4;
  localparam int FLUSHED = 5;
  localparam int CB_LONG = 6;
  localparam logic [6:0] CORE_EVENTS = 7'b1011101;

  // LLR distributions
  localparam int DIST_UNIFORM = 0;
  localparam int DIST_LARGE = 1;
  localparam int DIST_SMALL = 2;
  localparam int DIST_EXTREME = 3;

  typedef struct {
    int tag;
    int qm;
    int e;
    int k0;
    int ncb;
    int fs;
    int fl;
    int zc;
  } desc_t;

  typedef struct {
    logic [127:0] data;
    bit first;
    logic [7:0] tag;
    int source;
  } beat_t;

  typedef struct {
    logic [127:0] low;
    logic [127:0] high;
    bit first;
    bit last;
    logic [7:0] tag;
    int word;
  } expect_t;

  typedef struct {
    bit write;
    bit to_dut;
    logic [1:0] trans;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int not_before;
    bit is_push;
    desc_t desc;
    int id;
  } ahb_req_t;

  // Ports
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic llr_in_valid;
  logic llr_in_first;
  wire llr_in_ready;
  logic [127:0] llr_in_data;
  logic [7:0] llr_in_tag;
  wire llr_out_valid;
  wire llr_out_first;
  wire llr_out_last;
  logic llr_out_ready;
  wire [127:0] llr_out_data;
  wire [7:0] llr_out_tag;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire sts_irq;
  wire sts_busy;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  pusch_drm dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .llr_in_valid(llr_in_valid),
    .llr_in_first(llr_in_first),
    .llr_in_ready(llr_in_ready),
    .llr_in_data(llr_in_data),
    .llr_in_tag(llr_in_tag),
    .llr_out_valid(llr_out_valid),
    .llr_out_first(llr_out_first),
    .llr_out_last(llr_out_last),
    .llr_out_ready(llr_out_ready),
    .llr_out_data(llr_out_data),
    .llr_out_tag(llr_out_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .sts_irq(sts_irq),
    .sts_busy(sts_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core side state
  int unsigned core_cycle;
  bit core_rst_q;
  bit core_reset_seen;
  bit core_released;
  int unsigned core_release_cycle;
  int unsigned core_reset_count;
  beat_t in_queue[$];
  bit in_offered;
  bit in_pause;
  int in_gap_pct;
  int out_ready_pct;
  bit out_ready_hold;
  int unsigned beats_accepted;
  int unsigned first_accept_cycle;
  int unsigned stall_run;
  int unsigned words_seen;
  int unsigned codeblocks_seen;
  int unsigned last_word_cycles[$];
  bit out_stalled;
  logic [137:0] out_stalled_word;
  bit out_streak;

  // Throughput window
  bit window_armed;
  int unsigned window_beats;
  int unsigned window_first;
  int unsigned window_last;

  // Expected output words, in order
  expect_t expect_words[$];

  // Fabric side state
  int unsigned fab_cycle;
  bit fab_rst_q;
  bit fab_reset_seen;
  ahb_req_t ahb_queue[$];
  int ahb_next_id;
  bit ahb_done[int];
  bit ahb_error[int];
  logic [31:0] ahb_rdata[int];
  int unsigned ahb_accept_cycle[int];
  int unsigned ahb_done_cycle[int];
  int wait_states;
  event ahb_completed;
  bit address_valid;
  ahb_req_t address_req;
  bit data_valid;
  ahb_req_t data_req;
  bit error_first;
  int other_waits;
  bit drive_data_dut;
  bit drive_other_ready;
  int other_wait_max;

  // Register view expected at the next quiet check
  logic [6:0] events_expect;
  logic [6:0] events_unknown;
  logic [7:0] error_cb_tag;
  logic [7:0] error_desc_tag;
  bit error_cb_unknown;
  bit error_desc_unknown;
  int unsigned cb_count;
  logic [6:0] irq_enable;
  realtime core_reset_time;

  // Tag-rule model of the core, fed in the order in which the core sees pushes and beats
  typedef enum int {
    DISCARD,
    IDLE,
    ACCUMULATE,
    DROP
  } model_state_t;

  model_state_t model_state;
  desc_t model_queue[$];
  beat_t model_beats[$];
  desc_t model_desc;
  int model_source;
  int model_llrs;
  int model_ncb_eff;
  int model_beats_needed;
  int model_beats_taken;
  int model_cursor[8];
  bit model_long_armed;
  logic [7:0] model_long_tag;
  int unsigned long_events;
  realtime long_accept_time;
  int sum_positive[NCB_MAX];
  int sum_negative[NCB_MAX];

  // Vectors from the reference model
  logic [127:0] case_lines[CASE_LINES];
  desc_t case_desc[$];
  int case_beat_line[$];
  int case_beats[$];
  int case_word_line[$];
  int case_words[$];
  int unsigned case_checked;

  // Run control
  string test;
  int unsigned seed;
  real period_ns;
  bit failed;
  bit trace_bus;
  string cases_dir;
  int unsigned rng;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, fab cycle %0d, %0t)", test, message, core_cycle, fab_cycle,
               $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Clocks
  initial begin : core_clock
    realtime high;
    realtime low;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    core_clk = 1'b0;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    fab_clk = 1'b0;
    #0.77;
    forever begin
      #1.25 fab_clk = 1'b1;
      #1.25 fab_clk = 1'b0;
    end
  end

  // Procedures are static methods of one class, so that the simulator compiles each of them once
  // instead of inlining it at every call
  class steps;

    // Descriptor rules

    static function desc_t make_desc(int tag, int qm, int e, int k0, int ncb, int fs, int fl, int zc);
      desc_t d;
      d.tag = tag & 255;
      d.qm = qm;
      d.e = e;
      d.k0 = k0;
      d.ncb = ncb;
      d.fs = fs;
      d.fl = fl;
      d.zc = zc;
      return d;
    endfunction

    static function bit desc_accepted(desc_t d);
      if (!(d.qm inside {2, 4, 6, 8})) return 0;
      if (d.e < d.qm || d.e > E_MAX || d.e % d.qm != 0) return 0;
      if (d.ncb < NCB_EFF_MIN || d.ncb > NCB_MAX) return 0;
      if (d.zc < 2 || d.zc > 384) return 0;
      if (d.k0 >= d.ncb) return 0;
      if (d.fs + d.fl > d.ncb) return 0;
      if (d.ncb - d.fl < NCB_EFF_MIN) return 0;
      return 1;
    endfunction

    static function int beats_of(desc_t d);
      return (d.e / d.qm + 1) / 2;
    endfunction

    static function int words_of(desc_t d);
      return (2 * d.zc + d.ncb + 15) / 16;
    endfunction

    static function string desc_text(desc_t d);
      return $sformatf("tag %0d Qm %0d E %0d k0 %0d Ncb %0d filler %0d+%0d Zc %0d", d.tag, d.qm, d.e, d.k0, d.ncb,
                       d.fs, d.fl, d.zc);
    endfunction

    // Scoreboard

    static function void model_bind(desc_t d, int source);
      int n0;
      model_desc = d;
      model_source = source;
      model_llrs = d.e / d.qm;
      model_ncb_eff = d.ncb - d.fl;
      model_beats_needed = beats_of(d);
      model_beats_taken = 0;
      if (d.k0 < d.fs) n0 = d.k0;
      else if (d.k0 < d.fs + d.fl) n0 = d.fs;
      else n0 = d.k0 - d.fl;
      for (int stream = 0; stream < 8; stream++) begin
        model_cursor[stream] = int'((longint'(n0) + longint'(stream) * longint'(model_llrs)) % longint'(model_ncb_eff));
      end
      for (int p = 0; p < d.ncb; p++) begin
        sum_positive[p] = 0;
        sum_negative[p] = 0;
      end
    endfunction

    static function void model_add(logic [127:0] data);
      for (int half = 0; half < 2; half++) begin
        int symbol = 2 * model_beats_taken + half;
        if (symbol < model_llrs) begin
          for (int row = 0; row < model_desc.qm; row++) begin
            int value = int'($signed(data[64 * half + 8 * row +: 8]));
            int n = model_cursor[row];
            int p = n < model_desc.fs ? n : n + model_desc.fl;
            model_cursor[row] = n + 1 == model_ncb_eff ? 0 : n + 1;
            if (value < -127) value = -127;
            if (value > 0) sum_positive[p] += value;
            else sum_negative[p] += value;
          end
        end
      end
      model_beats_taken++;
    endfunction

    static function int clamp(int value);
      return value > 127 ? 127 : (value < -127 ? -127 : value);
    endfunction

    static function void model_finish(bit short_close);
      desc_t d = model_desc;
      int words = words_of(d);
      int offset = 2 * d.zc;
      if (short_close) begin
        events_expect[CB_SHORT] = 1'b1;
        error_cb_tag = d.tag[7:0];
        error_cb_unknown = 0;
      end else begin
        model_long_armed = 1;
        model_long_tag = d.tag[7:0];
      end
      for (int k = 0; k < words; k++) begin
        expect_t x;
        x.first = k == 0;
        x.last = k == words - 1;
        x.tag = d.tag[7:0];
        x.word = k;
        for (int lane = 0; lane < 16; lane++) begin
          int q = 16 * k + lane;
          int low = 0;
          int high = 0;
          if (q >= offset && q - offset < d.ncb) begin
            int p = q - offset;
            if (p >= d.fs && p < d.fs + d.fl) begin
              low = 127;
              high = 127;
            end else begin
              int positive_first = clamp(clamp(sum_positive[p]) + sum_negative[p]);
              int negative_first = clamp(clamp(sum_negative[p]) + sum_positive[p]);
              low = positive_first < negative_first ? positive_first : negative_first;
              high = positive_first < negative_first ? negative_first : positive_first;
            end
          end
          x.low[8 * lane +: 8] = low[7:0];
          x.high[8 * lane +: 8] = high[7:0];
        end
        if (model_source >= 0) model_compare(model_source, k, x);
        expect_words.push_back(x);
      end
    endfunction

    // The scoreboard must agree with the reference model on every vector it was given
    static function void model_compare(int index, int k, expect_t x);
      logic [127:0] low = case_lines[case_word_line[index] + k];
      logic [127:0] high = case_lines[case_word_line[index] + case_words[index] + k];
      if (case_words[index] != words_of(model_desc)) fail($sformatf("vector %0d has %0d words", index,
                                                                    case_words[index]));
      if (low !== x.low || high !== x.high) begin
        fail($sformatf("scoreboard disagrees with the model on vector %0d word %0d: %h..%h against %h..%h", index,
                       k, x.low, x.high, low, high));
      end
      if (k == 0) case_checked++;
    endfunction

    static function void model_advance();
      while (model_beats.size() > 0) begin
        beat_t b = model_beats[0];
        if (model_state == ACCUMULATE) begin
          if (b.first) begin
            model_finish(1);
            model_state = IDLE;
          end else begin
            void'(model_beats.pop_front());
            model_add(b.data);
            if (model_beats_taken == model_beats_needed) begin
              model_finish(0);
              model_state = IDLE;
            end
          end
        end else if (!b.first) begin
          void'(model_beats.pop_front());
          if (model_long_armed) model_long();
        end else if (model_queue.size() == 0) begin
          model_long_armed = 0;
          return;
        end else begin
          desc_t head = model_queue[0];
          int distance = (int'(b.tag) - head.tag) & 255;
          model_long_armed = 0;
          if (distance == 0) begin
            void'(model_queue.pop_front());
            void'(model_beats.pop_front());
            model_bind(head, b.source);
            model_add(b.data);
            if (model_beats_taken == model_beats_needed) begin
              model_finish(0);
              model_state = IDLE;
            end else begin
              model_state = ACCUMULATE;
            end
          end else if (distance < 128) begin
            void'(model_queue.pop_front());
            events_expect[DESC_DROPPED] = 1'b1;
            error_desc_tag = head.tag[7:0];
            error_desc_unknown = 0;
          end else begin
            void'(model_beats.pop_front());
            events_expect[CB_DROPPED] = 1'b1;
            error_cb_tag = b.tag;
            error_cb_unknown = 0;
            model_state = DROP;
          end
        end
      end
    endfunction

    // First beat without llr_in_first after a complete codeblock
    static function void model_long();
      events_expect[CB_LONG] = 1'b1;
      error_cb_tag = model_long_tag;
      error_cb_unknown = 0;
      model_long_armed = 0;
      long_events++;
      long_accept_time = $realtime;
    endfunction

    static function void model_push(desc_t d);
      model_queue.push_back(d);
      model_advance();
    endfunction

    static function bit model_busy();
      return model_queue.size() > 0 || model_state == ACCUMULATE || expect_words.size() > 0;
    endfunction

    // Core reset as seen at the ports: everything in flight in the core is lost
    static function void core_reset_begin();
      model_queue.delete();
      model_beats.delete();
      model_state = DISCARD;
      model_long_armed = 0;
      expect_words.delete();
      cb_count = 0;
      core_reset_time = $realtime;
      events_expect[FLUSHED] = 1'b1;
      events_unknown = events_unknown | CORE_EVENTS;
      error_cb_unknown = 1;
      error_desc_unknown = 1;
      out_stalled = 0;
      out_streak = 0;
      core_reset_count++;
      if (core_reset_seen) $display("core reset: edge R at core cycle %0d", core_cycle);
    endfunction

    // Output check
    static function void check_word();
      expect_t x;
      if ($isunknown({llr_out_data, llr_out_first, llr_out_last, llr_out_tag})) begin
        fail($sformatf("unknown bits in output word: %h first %b last %b tag %h", llr_out_data, llr_out_first,
                       llr_out_last, llr_out_tag));
      end
      if (expect_words.size() == 0) begin
        fail($sformatf("output word with none expected: tag %0d first %0b last %0b data %h", llr_out_tag,
                       llr_out_first, llr_out_last, llr_out_data));
        return;
      end
      x = expect_words.pop_front();
      if (llr_out_first !== x.first || llr_out_last !== x.last || llr_out_tag !== x.tag) begin
        fail($sformatf("word %0d of codeblock %0d: first %0b last %0b tag %0d, expected first %0b last %0b tag %0d",
                       x.word, x.tag, llr_out_first, llr_out_last, llr_out_tag, x.first, x.last, x.tag));
      end
      for (int lane = 0; lane < 16; lane++) begin
        int seen = int'($signed(llr_out_data[8 * lane +: 8]));
        int low = int'($signed(x.low[8 * lane +: 8]));
        int high = int'($signed(x.high[8 * lane +: 8]));
        if (seen < low || seen > high) begin
          if (low == high) begin
            fail($sformatf("codeblock %0d word %0d lane %0d (decoder index %0d): %0d, expected %0d", x.tag, x.word,
                           lane, 16 * x.word + lane, seen, low));
          end else begin
            fail($sformatf("codeblock %0d word %0d lane %0d (decoder index %0d): %0d, expected %0d to %0d", x.tag,
                           x.word, lane, 16 * x.word + lane, seen, low, high));
          end
        end
      end
      words_seen++;
      if (x.last) begin
        codeblocks_seen++;
        cb_count++;
        events_expect[CB_DONE] = 1'b1;
        last_word_cycles.push_back(core_cycle);
      end
    endfunction

    // Core side: sample at the rising edge, drive at the falling edge
    static task core_sample();
      bit sweeping;
      core_cycle++;
      sweeping = core_released && core_cycle - core_release_cycle <= SWEEP_CYCLES;
      if (core_reset_seen) begin
        if (core_rst_q || sweeping) begin
          if (llr_in_ready !== 1'b0) fail("llr_in_ready not low in core reset or sweep");
          if (llr_out_valid !== 1'b0) fail("llr_out_valid not low in core reset or sweep");
        end else begin
          if ($isunknown({llr_in_ready, llr_out_valid})) fail("llr_in_ready or llr_out_valid unknown");
          if (core_released && core_cycle - core_release_cycle == READY_AFTER_RESET && llr_in_ready !== 1'b1) begin
            fail($sformatf("llr_in_ready still low %0d cycles after a core reset", READY_AFTER_RESET));
          end
          if (out_streak && llr_out_ready && llr_out_valid !== 1'b1) begin
            fail("gap between two words of a codeblock with llr_out_ready high");
          end
          out_streak = 0;
          if (out_stalled) begin
            if (llr_out_valid !== 1'b1) fail("llr_out_valid fell before the word was taken");
            if ({llr_out_data, llr_out_first, llr_out_last, llr_out_tag} !== out_stalled_word) begin
              fail("output word changed before it was taken");
            end
          end
          if (llr_out_valid && llr_out_ready) begin
            out_streak = !llr_out_last;
            check_word();
          end
          out_stalled = llr_out_valid && !llr_out_ready;
          out_stalled_word = {llr_out_data, llr_out_first, llr_out_last, llr_out_tag};
          if (llr_in_valid && !llr_in_ready) stall_run++;
          else stall_run = 0;
          if (llr_in_valid && llr_in_ready) begin
            beat_t b = in_queue.pop_front();
            in_offered = 0;
            if (core_released && first_accept_cycle < core_release_cycle) first_accept_cycle = core_cycle;
            beats_accepted++;
            if (window_armed) begin
              if (window_beats == 0) window_first = core_cycle;
              window_last = core_cycle;
              window_beats++;
            end
            model_beats.push_back(b);
            model_advance();
          end
        end
      end

      // Registered reset of the core domain
      if (core_rst_n !== 1'b1) begin
        if (!core_rst_q) core_reset_begin();
        core_rst_q = 1;
        core_reset_seen = 1;
        core_released = 0;
      end else if (core_rst_q) begin
        core_rst_q = 0;
        core_released = 1;
        core_release_cycle = core_cycle;
        if (core_reset_count > 1) $display("core reset: edge E at core cycle %0d", core_cycle);
      end
    endtask

    static task core_drive();
      if (!in_offered && !in_pause && in_queue.size() > 0 && !chance(in_gap_pct)) in_offered = 1;
      llr_in_valid = in_offered;
      if (in_offered) begin
        llr_in_data = in_queue[0].data;
        llr_in_first = in_queue[0].first;
        llr_in_tag = in_queue[0].tag;
      end else begin
        llr_in_data = {random32(), random32(), random32(), random32()};
        llr_in_first = random32() % 2 == 1;
        llr_in_tag = 8'(random32());
      end
      if (!out_ready_hold) llr_out_ready = out_ready_pct >= 100 || chance(out_ready_pct);
    endtask

    // A push answered OKAY within 4 fab_clk cycles after edge R of a core reset is dropped with the queue.
    // Every later push up to the end of the sweep must be refused.
    static function void push_response(desc_t d, bit error);
      bit sweeping = core_released && core_cycle - core_release_cycle <= SWEEP_CYCLES;
      if (error) begin
        events_expect[DESC_REFUSED] = 1'b1;
      end else if (core_reset_seen && (core_rst_q || sweeping)) begin
        if ($realtime - core_reset_time > 4 * 2.5) begin
          fail($sformatf("push of %s answered OKAY %0.1f ns after a core reset began", desc_text(d),
                         $realtime - core_reset_time));
        end
      end else begin
        model_push(d);
      end
    endfunction

    static function void ahb_complete(int id, bit error, logic [31:0] rdata);
      ahb_done_cycle[id] = fab_cycle;
      ahb_done[id] = 1;
      ahb_error[id] = error;
      ahb_rdata[id] = rdata;
      ->ahb_completed;
    endfunction

    static function void fabric_reset_begin();
      events_expect = events_expect & (7'b1 << FLUSHED);
      events_unknown = events_unknown & (7'b1 << FLUSHED);
      error_cb_tag = 0;
      error_desc_tag = 0;
      error_cb_unknown = 0;
      error_desc_unknown = 0;
      cb_count = 0;
      irq_enable = 0;
    endfunction

    // Fabric side: AHB-Lite master with a second slave on the same bus, so that ahb_hready is the bus's
    // ready and not the block's own hreadyout
    static task fab_sample();
      fab_cycle++;
      if (trace_bus) begin
        $display("fab %0d rst_n %b hsel %b htrans %b haddr %h hwrite %b hsize %0d hready %b hreadyout %b hresp %b",
                 fab_cycle, fab_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hready,
                 ahb_hreadyout, ahb_hresp);
      end
      if (fab_reset_seen && fab_rst_q) begin
        if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout not low in fabric reset");
        if (ahb_hresp !== 1'b0) fail("ahb_hresp not low in fabric reset");
        if (sts_irq !== 1'b0) fail("sts_irq not low in fabric reset");
        wait_states = 0;
      end
      if (data_valid && data_req.to_dut && data_req.trans[1] == 1'b0 && !fab_rst_q) begin
        if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0) fail("IDLE or BUSY transfer not answered OKAY at once");
      end
      if (data_valid) begin
        if (data_req.to_dut) begin
          if (ahb_hready === 1'b1) begin
            bit error = ahb_hresp === 1'b1;
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("ahb_hresp unknown");
            if (error && !error_first) fail($sformatf("ERROR response to %h without its first cycle",
                                                      data_req.addr));
            if (!error && error_first) fail($sformatf("ERROR response to %h ended OKAY", data_req.addr));
            if (!data_req.write && !error && $isunknown(ahb_hrdata)) fail("ahb_hrdata unknown");
            if (data_req.is_push) push_response(data_req.desc, error);
            ahb_complete(data_req.id, error, ahb_hrdata);
            data_valid = 0;
            error_first = 0;
          end else begin
            if (ahb_hready !== 1'b0 && fab_reset_seen) fail("ahb_hreadyout unknown");
            if (error_first) fail($sformatf("ERROR response to %h longer than two cycles", data_req.addr));
            if (ahb_hresp === 1'b1) begin
              error_first = 1;
            end else if (!fab_rst_q) begin
              wait_states++;
              if (wait_states > 2) fail($sformatf("more than two wait states on an access to %h", data_req.addr));
            end
          end
        end else if (ahb_hready === 1'b1) begin
          ahb_complete(data_req.id, 0, '0);
          data_valid = 0;
        end
      end
      if (address_valid && ahb_hready === 1'b1) begin
        data_req = address_req;
        data_valid = 1;
        address_valid = 0;
        wait_states = 0;
        ahb_accept_cycle[data_req.id] = fab_cycle;
        other_waits = data_req.to_dut ? 0 : random_range(0, other_wait_max);
      end

      // Registered reset of the fabric domain
      if (fab_rst_n !== 1'b1) begin
        if (!fab_rst_q) fabric_reset_begin();
        fab_rst_q = 1;
        fab_reset_seen = 1;
      end else begin
        fab_rst_q = 0;
      end
    endtask

    static task fab_drive();
      if (!address_valid && ahb_queue.size() > 0 && int'(fab_cycle) + 1 >= ahb_queue[0].not_before) begin
        address_req = ahb_queue.pop_front();
        address_valid = 1;
      end
      ahb_htrans = address_valid ? address_req.trans : 2'b00;
      ahb_hsel = address_valid && address_req.to_dut;
      ahb_haddr = address_valid ? address_req.addr : 8'(random32());
      ahb_hwrite = address_valid ? address_req.write : random32() % 2 == 1;
      ahb_hsize = address_valid ? address_req.size : 3'd2;
      ahb_hwdata = data_valid && data_req.write ? data_req.wdata : random32();
      drive_data_dut = data_valid && data_req.to_dut;
      if (data_valid && !data_req.to_dut) begin
        drive_other_ready = other_waits == 0;
        if (other_waits > 0) other_waits--;
      end else begin
        drive_other_ready = 1;
      end

      // The bus is ready when the slave of the current data phase is. ahb_hreadyout comes from a register,
      // so it has settled by the falling edge.
      ahb_hready = drive_data_dut ? ahb_hreadyout : drive_other_ready;
    endtask

    // Bus access tasks

    // An access whose address phase is sampled no earlier than fab_clk edge not_before
    static function int ahb_post(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                    bit to_dut = 1, int not_before = 0, logic [1:0] trans = 2'b10);
      ahb_req_t r;
      r.write = write;
      r.to_dut = to_dut;
      r.trans = trans;
      r.not_before = not_before;
      r.addr = addr;
      r.wdata = wdata;
      r.size = size;
      r.id = ahb_next_id++;
      ahb_queue.push_back(r);
      return r.id;
    endfunction

    static task ahb_wait(int id, output bit error, output logic [31:0] rdata);
      while (!ahb_done.exists(id)) @(ahb_completed);
      error = ahb_error[id];
      rdata = ahb_rdata[id];
      ahb_done.delete(id);
      ahb_error.delete(id);
      ahb_rdata.delete(id);
      ahb_accept_cycle.delete(id);
      ahb_done_cycle.delete(id);
    endtask

    static task ahb_access(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output bit error, output logic [31:0] rdata);
      int id = ahb_post(write, addr, wdata, size);
      ahb_wait(id, error, rdata);
    endtask

    static task reg_write(logic [7:0] addr, logic [31:0] value);
      bit error;
      logic [31:0] rdata;
      ahb_access(1, addr, value, 3'd2, error, rdata);
      if (error) fail($sformatf("write of %h to %h answered ERROR", value, addr));
    endtask

    static task reg_read(logic [7:0] addr, output logic [31:0] value);
      bit error;
      ahb_access(0, addr, '0, 3'd2, error, value);
      if (error) fail($sformatf("read of %h answered ERROR", addr));
    endtask

    static task reg_expect(logic [7:0] addr, logic [31:0] want, string what);
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
    endtask

    // A PUSH whose response updates the model when it completes
    static function int ahb_post_push(desc_t d, int not_before = 0);
      int id = ahb_post(1, PUSH, 32'h1, 3'd2, 1, not_before);
      ahb_queue[ahb_queue.size() - 1].is_push = 1;
      ahb_queue[ahb_queue.size() - 1].desc = d;
      return id;
    endfunction

    // Loads the staging registers and pushes
    static task push_desc(desc_t d, output bit error);
      int ids[7];
      bit errors[7];
      logic [31:0] rdata;
      ids[0] = ahb_post(1, DESC_TAG_QM, 32'(d.tag & 255) | 32'(d.qm & 15) << 8);
      ids[1] = ahb_post(1, DESC_E, 32'(d.e));
      ids[2] = ahb_post(1, DESC_K0, 32'(d.k0));
      ids[3] = ahb_post(1, DESC_NCB, 32'(d.ncb));
      ids[4] = ahb_post(1, DESC_FILLER, 32'(d.fs) | 32'(d.fl) << 16);
      ids[5] = ahb_post(1, DESC_ZC, 32'(d.zc));
      ids[6] = ahb_post_push(d);
      for (int i = 0; i < 7; i++) ahb_wait(ids[i], errors[i], rdata);
      for (int i = 0; i < 6; i++) begin
        if (errors[i]) fail($sformatf("staging write %0d of %s answered ERROR", i, desc_text(d)));
      end
      error = errors[6];
    endtask

    static task push_expect(desc_t d, bit accept);
      bit error;
      push_desc(d, error);
      if (error == accept) begin
        fail($sformatf("push of %s answered %s", desc_text(d), error ? "ERROR" : "OKAY"));
      end
    endtask

    static task push_when_room(desc_t d);
      logic [31:0] status;
      forever begin
        reg_read(STATUS, status);
        if (int'(status[3:0]) < QUEUE_DEPTH) break;
        repeat (8) @(posedge fab_clk);
      end
      push_expect(d, 1);
    endtask

    // Beats

    static function logic [7:0] llr_value(int spread);
      int magnitude;
      case (spread)
        DIST_LARGE: begin
          magnitude = random_range(60, 128);
          return chance(50) ? 8'(-magnitude) : 8'(magnitude > 127 ? 127 : magnitude);
        end
        DIST_SMALL: return 8'(random_range(-6, 6));
        DIST_EXTREME: begin
          case (random32() % 4)
            0: return 8'h80;
            1: return 8'h81;
            2: return 8'h7f;
            default: return 8'(random32());
          endcase
        end
        default: return 8'(random32());
      endcase
    endfunction

    static function logic [127:0] make_beat(int spread);
      logic [127:0] data;
      for (int i = 0; i < 16; i++) data[8 * i +: 8] = llr_value(spread);
      return data;
    endfunction

    static function void queue_beat(logic [127:0] data, bit first, int tag, int source = -1);
      beat_t b;
      b.data = data;
      b.first = first;
      b.tag = 8'(tag);
      b.source = source;
      in_queue.push_back(b);
    endfunction

    // Beats of a codeblock: count below zero sends them all, first = 0 leaves the first beat unmarked
    static function void queue_codeblock(desc_t d, int spread, int count = -1, bit first = 1);
      int total = count < 0 ? beats_of(d) : count;
      for (int b = 0; b < total; b++) queue_beat(make_beat(spread), first && b == 0, d.tag);
    endfunction

    // Vectors from the reference model: a header line with the packed descriptor, the beat count and the word
    // count, then the beats, the low bound words and the high bound words
    static task load_cases(string name);
      string path = {cases_dir, "/", name, ".hex"};
      int line = 0;
      for (int i = 0; i < CASE_LINES; i++) case_lines[i] = 'x;
      $readmemh(path, case_lines);
      case_desc.delete();
      case_beat_line.delete();
      case_beats.delete();
      case_word_line.delete();
      case_words.delete();
      while (line < CASE_LINES && !$isunknown(case_lines[line]) && case_lines[line] != 0) begin
        logic [127:0] header = case_lines[line];
        desc_t d;
        d.tag = int'(header[7:0]);
        d.e = int'(header[24:8]);
        d.qm = int'(header[28:25]);
        d.k0 = int'(header[42:29]);
        d.ncb = int'(header[56:43]);
        d.fs = int'(header[70:57]);
        d.fl = int'(header[84:71]);
        d.zc = int'(header[93:85]);
        case_desc.push_back(d);
        case_beats.push_back(int'(header[111:96]));
        case_words.push_back(int'(header[127:112]));
        case_beat_line.push_back(line + 1);
        case_word_line.push_back(line + 1 + int'(header[111:96]));
        line += 1 + int'(header[111:96]) + 2 * int'(header[127:112]);
      end
      if (case_desc.size() == 0) fail($sformatf("no vectors read from %s", path));
      $display("%s: %0d vectors from the reference model", path, case_desc.size());
    endtask

    // Beats of vector index under the given tag
    static function void queue_case(int index, int tag);
      for (int b = 0; b < case_beats[index]; b++) begin
        queue_beat(case_lines[case_beat_line[index] + b], b == 0, tag, index);
      end
    endfunction

    static function desc_t case_with_tag(int index, int tag);
      desc_t d = case_desc[index];
      d.tag = tag & 255;
      return d;
    endfunction

    // Waiting

    static task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task wait_fab(int cycles);
      repeat (cycles) @(posedge fab_clk);
    endtask

    // Every queued beat taken and every expected word seen
    static task wait_drained(string what, int limit = 200000);
      int unsigned start = core_cycle;
      while (in_queue.size() > 0 || expect_words.size() > 0 || in_offered) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: %0d beats not taken and %0d words not seen after %0d cycles", what, in_queue.size(),
                         expect_words.size(), limit));
        end
      end
    endtask

    // Settled registers once the block has gone quiet
    static task check_quiet(string what);
      logic [31:0] value;
      logic [6:0] known;
      int level;
      bit busy;
      wait_drained(what);
      wait_fab(48);
      level = model_queue.size();
      busy = model_busy();
      reg_read(STATUS, value);
      if (value[3:0] !== 4'(level) || value[4] !== (level == QUEUE_DEPTH) || value[5] !== 1'b1 ||
          value[6] !== busy) begin
        fail($sformatf("%s: STATUS %h, expected level %0d core ready busy %0b", what, value, level, busy));
      end
      reg_read(EVENTS, value);
      known = ~events_unknown;
      if ((value[6:0] & known) !== (events_expect & known) || value[31:7] !== 0) begin
        fail($sformatf("%s: EVENTS %h, expected %h (bits %h not judged)", what, value, events_expect,
                       events_unknown));
      end
      reg_read(ERROR_TAG, value);
      if (value[31:16] !== 0 || (!error_cb_unknown && value[7:0] !== error_cb_tag) ||
          (!error_desc_unknown && value[15:8] !== error_desc_tag)) begin
        fail($sformatf("%s: ERROR_TAG %h, expected descriptor %h codeblock %h", what, value, error_desc_tag,
                       error_cb_tag));
      end
      reg_expect(CB_COUNT, {16'h0, 16'(cb_count)}, what);
      if (events_unknown == 0 && sts_irq !== |(events_expect & irq_enable)) begin
        fail($sformatf("%s: sts_irq %b with EVENTS %h and IRQ_ENABLE %h", what, sts_irq, events_expect, irq_enable));
      end
      if (sts_busy !== busy) fail($sformatf("%s: sts_busy %b, expected %b", what, sts_busy, busy));
    endtask

    static task clear_events();
      reg_write(EVENTS, 32'h7f);
      events_expect = 0;
      events_unknown = 0;
    endtask

    // Both resets from power-up, the sweep, then FLUSHED seen and cleared
    static task start_up();
      logic [31:0] value;
      wait_fab(RESET_FAB_CYCLES + 2);
      @(negedge fab_clk);
      fab_rst_n = 1;
      @(negedge core_clk);
      core_rst_n = 1;
      wait_core_ready("start-up");
      reg_read(EVENTS, value);
      if (value !== 32'h20) fail($sformatf("EVENTS %h after the first reset, expected FLUSHED alone", value));
      clear_events();
      error_cb_unknown = 0;
      error_desc_unknown = 0;
      for (int offset = 0; offset < 'h40; offset += 4) begin
        logic [31:0] want = 0;
        if (offset == int'(STATUS)) want = 32'h20;
        reg_expect(8'(offset), want, "register after reset");
      end
    endtask

      // Poll STATUS until core ready. With sweeping set, the first read falls into the sweep and must show it low.
    static task wait_core_ready(string what, bit sweeping = 0);
      logic [31:0] value;
      int unsigned start = core_cycle;
      forever begin
        reg_read(STATUS, value);
        if (sweeping && value[5] !== 1'b0) fail($sformatf("%s: STATUS %h, core ready during the sweep", what, value));
        sweeping = 0;
        if (value[5] === 1'b1) break;
        if (core_cycle - start > 4000) fail($sformatf("%s: core not ready after %0d cycles", what, core_cycle - start));
      end
    endtask

    // Throughput of one codeblock measured with the input FIFO full before its descriptor is pushed
    static task measure_codeblock(desc_t d, int spread, output real rate);
      int unsigned start;
      int unsigned accepted;
      wait_drained("before the measurement");
      queue_codeblock(d, spread);
      start = core_cycle;
      accepted = beats_accepted;
      while (stall_run < 32) begin
        @(posedge core_clk);
        if (core_cycle - start > 20000) fail("input FIFO never filled");
      end
      if (beats_accepted - accepted < 128) begin
        fail($sformatf("llr_in_ready fell after %0d beats with no descriptor", beats_accepted - accepted));
      end
      window_beats = 0;
      window_armed = 1;
      push_expect(d, 1);
      while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
      window_armed = 0;
      rate = 16.0 * real'(window_beats) / real'(window_last - window_first + 1);
      $display("rate %5.2f over %0d beats: %s", rate, window_beats, desc_text(d));
    endtask

    `include "pusch_drm_tb_runs.svh"

  endclass

  initial begin : core_side
    llr_in_valid = 0;
    llr_in_first = 0;
    llr_in_data = '0;
    llr_in_tag = '0;
    llr_out_ready = 0;
    forever begin
      @(posedge core_clk);
      steps::core_sample();
      @(negedge core_clk);
      steps::core_drive();
    end
  end


  initial begin : fab_side
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1;
    forever begin
      @(posedge fab_clk);
      steps::fab_sample();
      @(negedge fab_clk);
      steps::fab_drive();
    end
  end



  // Watchdog
  initial begin : watchdog
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
  end

  initial begin : main
    core_rst_n = 0;
    fab_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    failed = 0;
    core_cycle = 0;
    fab_cycle = 0;
    core_rst_q = 0;
    fab_rst_q = 0;
    core_reset_seen = 0;
    fab_reset_seen = 0;
    core_released = 0;
    core_reset_count = 0;
    in_offered = 0;
    in_pause = 0;
    in_gap_pct = 0;
    out_ready_pct = 100;
    out_ready_hold = 0;
    beats_accepted = 0;
    first_accept_cycle = 0;
    stall_run = 0;
    words_seen = 0;
    codeblocks_seen = 0;
    out_stalled = 0;
    window_armed = 0;
    ahb_next_id = 0;
    address_valid = 0;
    data_valid = 0;
    error_first = 0;
    other_waits = 0;
    other_wait_max = 2;
    drive_data_dut = 0;
    drive_other_ready = 1;
    events_expect = 0;
    events_unknown = 0;
    error_cb_tag = 0;
    error_desc_tag = 0;
    error_cb_unknown = 0;
    error_desc_unknown = 0;
    cb_count = 0;
    irq_enable = 0;
    core_reset_time = 0;
    out_streak = 0;
    wait_states = 0;
    model_state = DISCARD;
    model_long_armed = 0;
    long_events = 0;
    case_checked = 0;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace_bus = $test$plusargs("trace_bus");
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    rng = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng == 0) rng = 1;

    steps::start_up();
    case (test)
      "workload": steps::run_workload();
      "modes": steps::run_modes();
      "repeat": steps::run_repeat();
      "backpressure": steps::run_backpressure();
      "desc_errors": steps::run_desc_errors();
      "tags": steps::run_tags();
      "core_reset": steps::run_core_reset();
      "fab_reset": steps::run_fab_reset();
      "resets": steps::run_resets();
      "small": steps::run_small();
      "idle": steps::run_idle();
      "cb_long": steps::run_cb_long();
      "sweep": steps::run_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase
    steps::check_quiet("end of run");
    $display("%0d codeblocks and %0d words checked, %0d beats sent, %0d core cycles", codeblocks_seen, words_seen,
             beats_accepted, core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

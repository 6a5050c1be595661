// Testbench of pusch_drm's exact port figures and of both resets at their minimum length

// Cycles that sts_busy is held after its sources fall: 0 for release 2.1, 4 for release 2.2
`ifndef BUSY_HOLD
`define BUSY_HOLD 0
`endif

module pusch_drm_grade_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Port figures, each from the interface description as it stands
  // LLR input: beats an empty FIFO accepts, with none taken by the core, before llr_in_ready falls
  localparam int FIFO_BEATS = 131;
  // Resets, Core reset: llr_in_ready low through the sweep's cycles after edge E, high in the next one
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_CYCLE = 257;
  // Decoder output: words of one codeblock leave with no gap while llr_out_ready stays high
  localparam int OUT_GAP_CYCLES = 0;
  // Decoder output, bound of the specification's section Latency: last word within W + 64 cycles of the last beat,
  // measured with the last beat held back for 512 cycles
  localparam int LAST_WORD_SLACK = 64;
  localparam int LAST_BEAT_HOLD = 512;
  // AHB-Lite transfers, Responses: wait states of a PUSH
  localparam int PUSH_WAIT_STATES = 1;
  // Resets, Core reset: FLUSHED set, and pushes refused, within 4 fab_clk cycles after edge R
  localparam int CORE_SEEN_FAB_CYCLES = 4;
  // Resets, Core reset: STATUS bit 5 high within 4 fab_clk cycles after the sweep ends
  localparam int READY_SEEN_FAB_CYCLES = 4;
  // Events: CB_DONE and CB_COUNT within 8 fab_clk cycles after the last word's handshake
  localparam int DONE_FAB_CYCLES = 8;
  // Resets, Core reset: an event of the last 10 ns before edge R may be lost
  localparam real EVENT_LOSS_NS = 10.0;
  // Resets: either reset low for at least 16 fab_clk cycles (40 ns)
  localparam int FAB_RESET_CYCLES = 16;
  localparam real RESET_MIN_NS = 40.0;
  // Events: on an idle block sts_busy rises at the fab_clk edge after edge P, which completes the PUSH, and falls at
  // the third fab_clk edge after the fifth core_clk edge that follows the last word's handshake. Where a pop of a
  // dropped descriptor empties the queue, the hold makes it fall one edge after the level's own register would,
  // so at the second edge after the one at which the queue level in STATUS falls to 0.
  localparam int BUSY_RISE_EDGES = 1;
  localparam int BUSY_IDLE_CORE_EDGES = 5;
  localparam int BUSY_FALL_EDGES = 3;
  localparam int BUSY_AFTER_LEVEL_EDGES = 2;
  // Release 2.2 moves that fall BUSY_HOLD fab_clk edges later, except at a core reset
  localparam int BUSY_HOLD = `BUSY_HOLD;
  // Events, release 2.2: with S the fab_clk edge at which EVENTS takes the last covered event of the work and E the
  // first edge that samples sts_busy low after it, E - S is at least 2 (sts_irq high at E) and at most 4 after a
  // CB_DONE, 6 after a DESC_DROPPED on an idle block
  localparam int BUSY_AFTER_EVENT_MIN = 2;
  localparam int BUSY_AFTER_DONE_MAX = 4;
  localparam int BUSY_AFTER_DESC_MAX = 6;
  // Resets, Core reset: CB_COUNT reads 0 within 4 fab_clk cycles after edge R, with no value between
  localparam int COUNT_CLEAR_FAB_CYCLES = 4;

  // Sweeps of fab_clk against core_clk
  localparam int PHASE_STEP_PS = 25;
  localparam int BIND_DELAY_CYCLES = 48;
  // The event under a fabric reset's end must come late enough for the reset to start after the anchor edge
  localparam int RESET_END_CAUSE_CYCLES = 56;
  // Busy order runs: the cause at each of three consecutive core cycles after the anchor, so that with the phase
  // sweep it meets every 25 ps position of a fab_clk period
  localparam int ORDER_CAUSE_CYCLES = 8;
  localparam int ORDER_CORE_CYCLES = 3;
  localparam int ORDER_POSITIONS = 100;
  // sts_busy is watched this many edges past E, and a case gives up after the longer count
  localparam int ORDER_LOW_EDGES = 12;
  localparam int ORDER_WAIT_EDGES = 400;

  localparam real FAB_PERIOD_NS = 2.5;
  localparam int POSITIONS = 13440;

  // Register map and event bits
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

  localparam int CB_DONE = 0;
  localparam int DESC_REFUSED = 1;
  localparam int CB_DROPPED = 2;
  localparam int DESC_DROPPED = 3;
  localparam int CB_SHORT = 4;
  localparam int FLUSHED = 5;
  localparam int CB_LONG = 6;
  localparam logic [6:0] CORE_EVENTS = 7'b1011101;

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
  } beat_t;

  typedef struct {
    logic [127:0] low;
    logic [127:0] high;
    bit first;
    bit last;
    logic [7:0] tag;
    int word;
  } word_t;

  typedef struct {
    bit write;
    bit to_dut;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int not_before;
    int id;
  } access_t;

  typedef struct {
    bit error;
    logic [31:0] rdata;
    int address_cycle;
    int done_cycle;
    int waits;
    realtime done_time;
  } result_t;

  // One fab_clk edge of the busy order runs, every value as sampled at the edge
  typedef struct {
    int cycle;
    realtime at;
    bit busy;
    bit irq;
    logic [6:0] events;
    logic [15:0] count;
    logic [6:0] strobes;
    logic [4:0][15:0] stages;
  } edge_t;

  typedef enum int {
    ORDER_DONE,
    ORDER_SHORT,
    ORDER_DROPPED,
    ORDER_LONG,
    ORDER_DESC
  } order_kind_t;

  typedef enum int {
    DISCARD,
    IDLE,
    ACCUMULATE,
    DROP
  } state_t;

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

  // White-box view of the crossings for the busy order runs: the first stage of each synchronizer, the core
  // register that feeds it, the event strobes that EVENTS takes and the value that CB_COUNT reads. The probes are
  // built only with GRADE_PROBES defined, because sign-off also builds this bench on a flattened copy of the design
  // for its mutants, where these names do not exist; without them the runs check the ports alone.
  localparam int DONE_SYNC = 0;
  localparam int CB_SYNC = 1;
  localparam int DESC_SYNC = 2;
  localparam int BUSY_SYNC = 3;
  localparam int POINTER_SYNC = 4;
  logic [15:0] done_stage;
  logic [2:0] cb_stage;
  logic [2:0] desc_stage;
  logic [3:0] pointer_stage;
  logic busy_stage;
  logic [15:0] done_source;
  logic [2:0] cb_source;
  logic [2:0] desc_source;
  logic busy_source;
  logic [3:0] pointer_source;
  logic [6:0] events_register;
  logic [15:0] count_register;
  logic [6:0] event_strobes;

`ifdef GRADE_PROBES
  localparam bit PROBES = 1;
  assign busy_stage = dut.u_event_sync.u_sync_core_busy.meta;
  assign done_source = dut.u_event_sync.done_gray;
  assign cb_source = dut.u_event_sync.cb_gray;
  assign desc_source = dut.u_event_sync.desc_gray;
  assign busy_source = dut.u_event_sync.busy_q;
  assign pointer_source = dut.u_desc_queue.read_gray;
  assign events_register = dut.u_ahb_regs.events_word;
  assign count_register = dut.u_ahb_regs.fab_cb_count - dut.u_ahb_regs.count_base;
  assign event_strobes = {dut.u_ahb_regs.fab_cb_long, 1'b0, dut.u_ahb_regs.fab_cb_short,
                          dut.u_ahb_regs.fab_desc_dropped, dut.u_ahb_regs.fab_cb_dropped, 1'b0,
                          dut.u_ahb_regs.fab_cb_done};

  // Bit by bit, because plain Verilator 5.046 stops with an internal error (V3Scope, varref scope) when a generate
  // loop of these references feeds a signal that the class reads
  assign done_stage = {dut.u_event_sync.g_done[15].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[14].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[13].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[12].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[11].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[10].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[9].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[8].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[7].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[6].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[5].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[4].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[3].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[2].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[1].u_sync_done_count.meta,
                       dut.u_event_sync.g_done[0].u_sync_done_count.meta};
  assign cb_stage = {dut.u_event_sync.g_event[2].u_sync_cb_count.meta,
                     dut.u_event_sync.g_event[1].u_sync_cb_count.meta,
                     dut.u_event_sync.g_event[0].u_sync_cb_count.meta};
  assign desc_stage = {dut.u_event_sync.g_event[2].u_sync_desc_count.meta,
                       dut.u_event_sync.g_event[1].u_sync_desc_count.meta,
                       dut.u_event_sync.g_event[0].u_sync_desc_count.meta};
  assign pointer_stage = {dut.u_desc_queue.g_sync[3].u_sync_read_ptr.meta,
                          dut.u_desc_queue.g_sync[2].u_sync_read_ptr.meta,
                          dut.u_desc_queue.g_sync[1].u_sync_read_ptr.meta,
                          dut.u_desc_queue.g_sync[0].u_sync_read_ptr.meta};
`else
  localparam bit PROBES = 0;
  assign {done_stage, cb_stage, desc_stage, pointer_stage, busy_stage} = '0;
  assign {done_source, cb_source, desc_source, busy_source, pointer_source} = '0;
  assign {events_register, count_register, event_strobes} = '0;
`endif

  // Run control
  string test;
  int unsigned seed;
  real period_ns;
  int core_reset_cycles;
  bit failed;
  bit stopped;
  int misses;
  bit trace;
  real watchdog_us;
  int unsigned rng;

  // Core side
  int core_cycle;
  bit core_pin_low;
  int core_edge_r;
  int core_edge_e;
  realtime core_r_time;
  realtime core_e_time;
  realtime core_sweep_end_time;
  int core_reset_left;
  int core_reset_cycle;
  realtime core_reset_time;
  int core_resets;
  beat_t in_queue[$];
  bit in_offered;
  int in_gap_pct;
  bit in_hold;
  int out_ready_pct;
  bit out_ready_hold;
  bit out_held;
  logic [137:0] out_held_word;
  bit out_streak;
  int beats_accepted;
  int last_accept_cycle;
  int last_word_cycle;
  realtime last_word_time;
  int words_checked;
  int codeblocks_checked;
  int full_ready_run;

  // Fabric clock phase: time from a core_clk rising edge to the next fab_clk rising edge
  int core_period_ps;
  int core_first_rise_ps;
  int fab_phase_ps;
  bit fab_phase_request;
  realtime core_rise_time;

  // sts_busy log: from fab_clk cycle busy_log_from, its first sampled value, the cycles in which the sampled
  // value changed and the time of every edge
  bit busy_log_on;
  int busy_log_from;
  bit busy_log_first;
  bit busy_log_last;
  int busy_changes[$];
  realtime busy_edge_times[$];
  // Last word of the watched codeblock and the fifth core_clk edge after it
  int busy_watch_tag;
  int busy_last_word;
  realtime busy_idle_time;
  int sts_irq_rise;
  bit order_log_on;

  // Crossings delayed by the bench's synchronizer model: their names and the delay
  string late_crossings;
  int late_ps;
  int busy_late_ps;

  // Fabric side
  int fab_cycle;
  bit fab_pin_low;
  int fab_edge_r;
  int fab_edge_e;
  realtime fab_r_time;
  realtime fab_e_time;
  realtime fab_first_edge;
  int fab_reset_left;
  int fab_reset_cycle;
  realtime fab_reset_time;
  int fab_resets;
  access_t bus_queue[$];
  bit address_valid;
  access_t address_access;
  bit data_valid;
  access_t data_access;
  int data_address_cycle;
  int data_waits;
  bit error_first;
  int other_waits;
  int other_wait_max;
  int next_id;
  result_t results[int];
  event bus_done;
  bit irq_enable_known;

  // Register view: staging registers as the bus has written them, and what a quiet read must show
  logic [31:0] staging[6];
  logic [6:0] irq_enable;
  logic [6:0] events_expect;
  logic [6:0] events_unknown;
  logic [6:0] events_since_check;
  logic [7:0] error_cb_tag;
  logic [7:0] error_desc_tag;
  bit error_cb_unknown;
  bit error_desc_unknown;
  int cb_count_low;
  int cb_count_high;
  int done_since_fab_reset;

  // Tag rule and accumulation, fed in port order
  state_t state;
  desc_t queue[$];
  beat_t beats[$];
  desc_t current;
  int current_beats;
  int cursor[8];
  bit long_armed;
  logic [7:0] long_tag;
  int sum_positive[POSITIONS];
  int sum_negative[POSITIONS];
  word_t expected[$];

  function automatic void fail(string message);
    if (!stopped) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, fab cycle %0d, %0t)", test, message, core_cycle, fab_cycle,
               $realtime);
    end
    failed = 1;
    stopped = 1;
    $finish;
  endfunction

  // A miss of a swept case is reported and the sweep goes on
  function automatic void miss(string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, fab cycle %0d, %0t)", test, message, core_cycle, fab_cycle,
             $realtime);
    failed = 1;
    misses++;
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
    core_period_ps = int'(period_ns * 1000.0);
    core_first_rise_ps = int'(low * 1000.0);
    core_clk = 1'b0;
    forever begin
      #(low) core_clk = 1'b1;
      core_rise_time = $realtime;
      #(high) core_clk = 1'b0;
    end
  end

  // A phase request stretches one low phase, so that the next rising edge falls the asked time after a
  // core_clk rising edge. The edge times are counted here in ps and not taken from $realtime, because in a
  // product with a real constant $realtime is truncated to whole ns by Verilator 5.046.
  initial begin : fab_clock
    longint fall_ps;
    longint target;
    longint period;
    bit check;
    realtime now;
    int seen_ps;
    fab_clk = 1'b0;
    check = 0;
    #0.41;
    fall_ps = 410;
    forever begin
      #1.25 fab_clk = 1'b1;

      // Stretched edge against the simulator's time
      if (check) begin
        now = $realtime;
        seen_ps = int'(longint'((now - core_rise_time) * 1000.0) % longint'(core_period_ps));
        if (seen_ps != fab_phase_ps) begin
          fail($sformatf("bench: fab_clk edge %0d ps after a core_clk edge, asked for %0d ps", seen_ps, fab_phase_ps));
        end
        check = 0;
      end

      #1.25 fab_clk = 1'b0;
      fall_ps += 2500;
      if (fab_phase_request) begin
        period = longint'(core_period_ps);
        target = longint'(core_first_rise_ps) + longint'(fab_phase_ps);
        if (target < fall_ps + 1250) target += (fall_ps + 1250 - target + period - 1) / period * period;
        #((target - fall_ps - 1250) / 1000.0);
        fall_ps = target - 1250;
        fab_phase_request = 0;
        check = 1;
      end
    end
  end

  class steps;

    // Descriptors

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

    static function bit accepted(desc_t d);
      if (!(d.qm inside {2, 4, 6, 8})) return 0;
      if (d.e < d.qm || d.e > 131071 || d.e % d.qm != 0) return 0;
      if (d.ncb < 128 || d.ncb > 12672) return 0;
      if (d.zc < 2 || d.zc > 384) return 0;
      if (d.k0 >= d.ncb) return 0;
      if (d.fs + d.fl > d.ncb) return 0;
      if (d.ncb - d.fl < 128) return 0;
      return 1;
    endfunction

    static function int beats_of(desc_t d);
      return (d.e / d.qm + 1) / 2;
    endfunction

    static function int words_of(desc_t d);
      return (2 * d.zc + d.ncb + 15) / 16;
    endfunction

    static function string text(desc_t d);
      return $sformatf("tag %0d Qm %0d E %0d k0 %0d Ncb %0d filler %0d+%0d Zc %0d", d.tag, d.qm, d.e, d.k0, d.ncb,
                       d.fs, d.fl, d.zc);
    endfunction

    // Small codeblock, with repetition when asked
    static function desc_t random_desc(int tag, bit repetition);
      desc_t d;
      int qm_choice[4] = '{2, 4, 6, 8};
      int ncb_eff;
      d.tag = tag & 255;
      d.qm = qm_choice[random_range(0, 3)];
      d.ncb = random_range(128, 420);
      d.fl = chance(50) ? 0 : random_range(0, d.ncb - 128);
      d.fs = random_range(0, d.ncb - d.fl);
      d.zc = random_range(2, 40);
      d.k0 = random_range(0, d.ncb - 1);
      ncb_eff = d.ncb - d.fl;
      if (repetition) d.e = random_range(ncb_eff + 1, 2 * ncb_eff);
      else d.e = random_range(d.qm, ncb_eff);
      d.e = d.e / d.qm * d.qm;
      if (d.e < d.qm) d.e = d.qm;
      return d;
    endfunction

    static function desc_t staged_desc();
      desc_t d;
      d.tag = int'(staging[0][7:0]);
      d.qm = int'(staging[0][11:8]);
      d.e = int'(staging[1][16:0]);
      d.k0 = int'(staging[2][13:0]);
      d.ncb = int'(staging[3][13:0]);
      d.fs = int'(staging[4][13:0]);
      d.fl = int'(staging[4][29:16]);
      d.zc = int'(staging[5][8:0]);
      return d;
    endfunction

    // Whether the synchronizer model delays a crossing, named as in +late (core_busy for u_sync_core_busy)
    static function bit late_for(string name);
      int start = 0;
      for (int i = 0; i <= late_crossings.len(); i++) begin
        if (i == late_crossings.len() || late_crossings[i] == ",") begin
          if (late_crossings.substr(start, i - 1) == name) return 1;
          start = i + 1;
        end
      end
      return 0;
    endfunction

    // Model of the block at its ports

    // An event met in or just after a fabric reset may be lost
    static function bit fab_doubtful();
      return fab_pin_low || (fab_edge_e > 0 && $realtime < fab_e_time + 3 * FAB_PERIOD_NS);
    endfunction

    static function void note_event(int bit_index);
      events_expect[bit_index] = 1'b1;
      events_since_check[bit_index] = 1'b1;
      if (fab_doubtful()) events_unknown[bit_index] = 1'b1;
    endfunction

    static function void note_tag(bit descriptor, logic [7:0] tag);
      if (descriptor) begin
        error_desc_tag = tag;
        error_desc_unknown = fab_doubtful();
      end else begin
        error_cb_tag = tag;
        error_cb_unknown = fab_doubtful();
      end
    endfunction

    static function void bind_codeblock(desc_t d);
      int n0;
      int llrs = d.e / d.qm;
      int ncb_eff = d.ncb - d.fl;
      if (trace) $display("%0t bind %s", $realtime, text(d));
      current = d;
      current_beats = 0;
      if (d.k0 < d.fs) n0 = d.k0;
      else if (d.k0 < d.fs + d.fl) n0 = d.fs;
      else n0 = d.k0 - d.fl;
      for (int stream = 0; stream < 8; stream++) begin
        cursor[stream] = int'((longint'(n0) + longint'(stream) * longint'(llrs)) % longint'(ncb_eff));
      end
      for (int p = 0; p < d.ncb; p++) begin
        sum_positive[p] = 0;
        sum_negative[p] = 0;
      end
    endfunction

    static function void add_beat(logic [127:0] data);
      int llrs = current.e / current.qm;
      int ncb_eff = current.ncb - current.fl;
      for (int half = 0; half < 2; half++) begin
        if (2 * current_beats + half < llrs) begin
          for (int row = 0; row < current.qm; row++) begin
            int value = int'($signed(data[64 * half + 8 * row +: 8]));
            int n = cursor[row];
            int p = n < current.fs ? n : n + current.fl;
            cursor[row] = n + 1 == ncb_eff ? 0 : n + 1;
            if (value < -127) value = -127;
            if (value > 0) sum_positive[p] += value;
            else sum_negative[p] += value;
          end
        end
      end
      current_beats++;
    endfunction

    static function int clamp(int value);
      return value > 127 ? 127 : (value < -127 ? -127 : value);
    endfunction

    // Output words of the bound codeblock, from the table of decoder index values
    static function void finish_codeblock(bit short_close);
      desc_t d = current;
      int offset = 2 * d.zc;
      if (trace) $display("%0t codeblock %0d %s", $realtime, d.tag, short_close ? "short" : "complete");
      if (short_close) begin
        note_event(CB_SHORT);
        note_tag(0, d.tag[7:0]);
      end else begin
        long_armed = 1;
        long_tag = d.tag[7:0];
      end
      for (int k = 0; k < words_of(d); k++) begin
        word_t w;
        w.first = k == 0;
        w.last = k == words_of(d) - 1;
        w.tag = d.tag[7:0];
        w.word = k;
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
          w.low[8 * lane +: 8] = low[7:0];
          w.high[8 * lane +: 8] = high[7:0];
        end
        expected.push_back(w);
      end
    endfunction

    // Tag rule of the specification, applied to beats in the order in which they were accepted
    static function void advance();
      while (beats.size() > 0) begin
        beat_t b = beats[0];
        if (state == ACCUMULATE) begin
          if (b.first) begin
            finish_codeblock(1);
            state = IDLE;
          end else begin
            void'(beats.pop_front());
            add_beat(b.data);
            if (current_beats == beats_of(current)) begin
              finish_codeblock(0);
              state = IDLE;
            end
          end
        end else if (!b.first) begin
          void'(beats.pop_front());
          if (state == IDLE && long_armed) begin
            note_event(CB_LONG);
            note_tag(0, long_tag);
            long_armed = 0;
          end
        end else if (queue.size() == 0) begin
          long_armed = 0;
          return;
        end else begin
          desc_t head = queue[0];
          int distance = (int'(b.tag) - head.tag) & 255;
          long_armed = 0;
          if (distance == 0) begin
            void'(queue.pop_front());
            void'(beats.pop_front());
            bind_codeblock(head);
            add_beat(b.data);
            if (current_beats == beats_of(current)) begin
              finish_codeblock(0);
              state = IDLE;
            end else begin
              state = ACCUMULATE;
            end
          end else if (distance < 128) begin
            void'(queue.pop_front());
            note_event(DESC_DROPPED);
            if (trace) $display("%0t descriptor %0d dropped", $realtime, head.tag);
            note_tag(1, head.tag[7:0]);
          end else begin
            void'(beats.pop_front());
            note_event(CB_DROPPED);
            if (trace) $display("%0t codeblock %0d dropped", $realtime, b.tag);
            note_tag(0, b.tag);
            state = DROP;
          end
        end
      end
    endfunction

    static function bit model_busy();
      return queue.size() > 0 || state == ACCUMULATE || expected.size() > 0;
    endfunction

    static function bit first_waiting();
      return beats.size() > 0 && beats[0].first && queue.size() == 0;
    endfunction

    // Registered core reset: all in the core is lost, events since the last quiet check may be
    static function void core_reset_model();
      if (trace) $display("%0t core reset edge R", $realtime);
      queue.delete();
      beats.delete();
      expected.delete();
      state = DISCARD;
      long_armed = 0;
      events_expect[FLUSHED] = 1'b1;
      events_unknown = events_unknown | (events_since_check & CORE_EVENTS);
      if (events_since_check[CB_DROPPED] || events_since_check[CB_SHORT] || events_since_check[CB_LONG]) begin
        error_cb_unknown = 1;
      end
      if (events_since_check[DESC_DROPPED]) error_desc_unknown = 1;
      cb_count_low = 0;
      cb_count_high = 0;
      out_held = 0;
      out_streak = 0;
    endfunction

    // Registered fabric reset: registers cleared, FLUSHED kept, events since the last quiet check undecided
    static function void fab_reset_model();
      if (trace) $display("%0t fabric reset edge R", $realtime);
      for (int i = 0; i < 6; i++) staging[i] = 0;
      irq_enable = 0;
      irq_enable_known = 1;
      events_unknown = events_since_check & CORE_EVENTS;
      events_expect = events_expect & (7'b1 << FLUSHED);
      error_cb_unknown = events_since_check[CB_DROPPED] || events_since_check[CB_SHORT] ||
                         events_since_check[CB_LONG];
      error_desc_unknown = events_since_check[DESC_DROPPED];
      error_cb_tag = 0;
      error_desc_tag = 0;
      cb_count_low = 0;
      cb_count_high = done_since_fab_reset;
    endfunction

    // Output word check
    static function void check_word();
      word_t w;
      if ($isunknown({llr_out_data, llr_out_first, llr_out_last, llr_out_tag})) fail("unknown bits in an output word");
      if (expected.size() == 0) begin
        fail($sformatf("output word with none expected: tag %0d first %0b last %0b", llr_out_tag, llr_out_first,
                       llr_out_last));
        return;
      end
      w = expected.pop_front();
      if (llr_out_first !== w.first || llr_out_last !== w.last || llr_out_tag !== w.tag) begin
        fail($sformatf("word %0d of codeblock %0d: first %0b last %0b tag %0d, expected first %0b last %0b", w.word,
                       w.tag, llr_out_first, llr_out_last, llr_out_tag, w.first, w.last));
      end
      for (int lane = 0; lane < 16; lane++) begin
        int seen = int'($signed(llr_out_data[8 * lane +: 8]));
        int low = int'($signed(w.low[8 * lane +: 8]));
        int high = int'($signed(w.high[8 * lane +: 8]));
        if (seen < low || seen > high) begin
          fail($sformatf("codeblock %0d word %0d lane %0d: %0d, expected %0d to %0d", w.tag, w.word, lane, seen, low,
                         high));
        end
      end
      words_checked++;
      if (w.last) begin
        codeblocks_checked++;
        last_word_cycle = core_cycle;
        last_word_time = $realtime;
        if (busy_watch_tag >= 0 && int'(w.tag) == busy_watch_tag) begin
          busy_last_word = core_cycle;
          busy_watch_tag = -1;
        end
        note_event(CB_DONE);
        if (!fab_doubtful()) cb_count_low++;
        cb_count_high++;
        done_since_fab_reset++;
      end
    endfunction

    static function bit core_quiet_window();
      return core_edge_r > 0 && core_cycle > core_edge_r &&
             (core_pin_low || core_cycle <= core_edge_e + SWEEP_CYCLES);
    endfunction

    // Core side: sample at the rising edge, drive at the falling edge
    static task core_sample();
      core_cycle++;
      if (order_log_on) order_core_sample();
      if (busy_last_word > 0 && core_cycle == busy_last_word + BUSY_IDLE_CORE_EDGES) begin
        realtime now = $realtime;
        busy_idle_time = now;
      end
      if (core_quiet_window()) begin
        if (llr_in_ready !== 1'b0) fail($sformatf("llr_in_ready not low %0d cycles after edge R of a core reset",
                                                  core_cycle - core_edge_r));
        if (llr_out_valid !== 1'b0) fail("llr_out_valid not low in a core reset or its sweep");
        full_ready_run = 0;
      end else begin
        if ($isunknown({llr_in_ready, llr_out_valid})) fail("llr_in_ready or llr_out_valid unknown");
        if (core_edge_e > 0 && core_cycle == core_edge_e + READY_CYCLE && llr_in_ready !== 1'b1) begin
          fail($sformatf("llr_in_ready low in cycle %0d after edge E of a core reset", READY_CYCLE));
        end
        if (out_streak && llr_out_ready && llr_out_valid !== 1'b1) begin
          fail("gap between two words of a codeblock with llr_out_ready high");
        end
        out_streak = 0;
        if (out_held) begin
          if (llr_out_valid !== 1'b1) fail("llr_out_valid fell before the word was taken");
          if ({llr_out_data, llr_out_first, llr_out_last, llr_out_tag} !== out_held_word) begin
            fail("output word changed before it was taken");
          end
        end
        if (llr_out_valid && llr_out_ready) begin
          out_streak = !llr_out_last && OUT_GAP_CYCLES == 0;
          check_word();
        end
        out_held = llr_out_valid && !llr_out_ready;
        out_held_word = {llr_out_data, llr_out_first, llr_out_last, llr_out_tag};
      end

      // A beat taken at edge R is lost
      if (llr_in_valid && llr_in_ready === 1'b1) begin
        beat_t b = in_queue.pop_front();
        in_offered = 0;
        beats_accepted++;
        last_accept_cycle = core_cycle;
        if (!core_pin_low && core_rst_n === 1'b1) begin
          beats.push_back(b);
          advance();
        end
      end

      // Edges R and E of the core reset
      if (core_rst_n !== 1'b1) begin
        if (!core_pin_low) begin
          core_edge_r = core_cycle;
          core_edge_e = 0;
          core_r_time = $realtime;
          core_sweep_end_time = 1.0e12;
          core_resets++;
          core_reset_model();
        end
        core_pin_low = 1;
      end else if (core_pin_low) begin
        core_pin_low = 0;
        core_edge_e = core_cycle;
        core_e_time = $realtime;
        core_sweep_end_time = $realtime + SWEEP_CYCLES * period_ns;
      end
    endtask

    static task core_drive();
      if (trace && core_reset_left == 1) $display("%0t core reset pin rises next", $realtime);
      if (core_reset_cycle >= 0 && core_cycle + 1 >= core_reset_cycle) begin
        if (core_cycle + 1 > core_reset_cycle) fail("bench: core reset planned in the past");
        core_reset_left = core_reset_cycles;
        core_reset_cycle = -1;
      end
      if (core_reset_time >= 0 && $realtime >= core_reset_time) begin
        core_reset_left = core_reset_cycles;
        core_reset_time = -1;
      end
      core_rst_n = core_reset_left > 0 ? 1'b0 : 1'b1;
      if (core_reset_left > 0) core_reset_left--;
      if (!in_offered && !in_hold && in_queue.size() > 0 && !chance(in_gap_pct)) in_offered = 1;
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

    // Fabric side

    static function bit fab_in_reset_window(int cycle);
      return fab_edge_r > 0 && cycle > fab_edge_r && (fab_pin_low || cycle <= fab_edge_e);
    endfunction

    // A push answered OKAY after the fabric domain sees the core in reset is an error; one answered before
    // is dropped with the queue
    static function void push_done(bit error, result_t r);
      desc_t d = staged_desc();
      realtime decided = r.done_time - FAB_PERIOD_NS;
      bit core_seen = core_edge_r > 0 && decided >= core_r_time + CORE_SEEN_FAB_CYCLES * FAB_PERIOD_NS &&
                      decided < core_sweep_end_time;
      bit core_ready_seen = core_edge_r == 0 ||
                            (!core_pin_low && decided >= core_sweep_end_time +
                             (READY_SEEN_FAB_CYCLES + 1) * FAB_PERIOD_NS);
      if (error) begin
        note_event(DESC_REFUSED);
        events_since_check[DESC_REFUSED] = 1'b0;
        if (accepted(d) && queue.size() < 4 && core_ready_seen) begin
          fail($sformatf("push of %s refused with the core ready", text(d)));
        end
        return;
      end
      if (!accepted(d)) fail($sformatf("push of %s answered OKAY", text(d)));
      if (core_seen) fail($sformatf("push answered OKAY %0.1f ns after edge R of a core reset",
                                    decided - core_r_time));
      if (r.waits != PUSH_WAIT_STATES && !fab_in_reset_window(r.address_cycle) &&
          !fab_in_reset_window(r.done_cycle)) begin
        fail($sformatf("push with %0d wait states", r.waits));
      end
      if (core_edge_r > 0 && r.done_time >= core_r_time && (core_pin_low || r.done_time < core_sweep_end_time)) begin
        if (trace) $display("%0t push of %s dropped with the queue", $realtime, text(d));
        return;
      end
      if (trace) $display("%0t push of %s", $realtime, text(d));
      queue.push_back(d);
      advance();
    endfunction

    static function void access_done(access_t a, bit error, logic [31:0] rdata);
      result_t r;
      r.error = error;
      r.rdata = rdata;
      r.address_cycle = data_address_cycle;
      r.done_cycle = fab_cycle;
      r.waits = data_waits;
      r.done_time = $realtime;

      // A size other than 2 is answered ERROR at any offset and has no effect
      if (a.to_dut && a.size != 3'd2) begin
        if (!error) fail($sformatf("access of size %0d to %h answered OKAY", a.size, a.addr));
        results[a.id] = r;
        ->bus_done;
        return;
      end

      if (a.to_dut && a.write) begin
        if (a.addr == PUSH) push_done(error, r);
        else if (error) fail($sformatf("write to %h answered ERROR", a.addr));
        else if (a.addr < PUSH) staging[a.addr / 4] = a.wdata;
        else if (a.addr == IRQ_ENABLE) irq_enable = a.wdata[6:0];
        else if (a.addr == EVENTS) begin
          events_expect = events_expect & ~a.wdata[6:0];
          events_unknown = events_unknown & ~a.wdata[6:0];
          if (a.wdata[FLUSHED] && core_pin_low) events_expect[FLUSHED] = 1'b1;
          else if (a.wdata[FLUSHED] && core_edge_e > 0 &&
                   $realtime < core_e_time + (CORE_SEEN_FAB_CYCLES + 1) * FAB_PERIOD_NS) begin
            events_unknown[FLUSHED] = 1'b1;
          end
        end
      end
      if (a.to_dut && !a.write && error) fail($sformatf("read of %h answered ERROR", a.addr));
      if (a.to_dut && !a.write && a.addr == EVENTS && core_pin_low &&
          $realtime >= core_r_time + (CORE_SEEN_FAB_CYCLES + 1) * FAB_PERIOD_NS && rdata[FLUSHED] !== 1'b1) begin
        fail("FLUSHED clear while the core is in reset");
      end
      results[a.id] = r;
      ->bus_done;
    endfunction

    static task fab_sample();
      fab_cycle++;
      if (fab_cycle == 1) fab_first_edge = $realtime;

      // Response rules in every cycle (AMBA 3 AHB-Lite, section Error response). An ERROR is exactly two cycles,
      // the first with ahb_hreadyout low and the second with it high, and ahb_hresp is low in every other cycle.
      // error_first holds whether the last edge sampled a first ERROR cycle of an access to the block.
      if (fab_edge_r > 0 && fab_cycle > fab_edge_r) begin
        bit second = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
        if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp unknown");
        if (error_first && !second) begin
          fail($sformatf("first ERROR cycle of the access to %h%s followed by hresp %b, hreadyout %b",
                         data_access.addr, fab_cycle == fab_edge_r + 1 ? ", sampled at edge R of a fabric reset," : "",
                         ahb_hresp, ahb_hreadyout));
        end
        if (second && !error_first) fail("ahb_hresp and ahb_hreadyout high with no first ERROR cycle before");
        if (ahb_hresp === 1'b1 && !(data_valid && data_access.to_dut)) begin
          fail("ahb_hresp high with no access to the block in its data phase");
        end
      end

      // A fabric reset holds the bus from the cycle after edge R, except for the second cycle of an ERROR whose
      // first cycle edge R sampled
      if (fab_in_reset_window(fab_cycle) && !(fab_cycle == fab_edge_r + 1 && error_first)) begin
        if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout not low in a fabric reset");
        if (ahb_hresp !== 1'b0) fail("ahb_hresp not low in a fabric reset");
      end
      if (fab_in_reset_window(fab_cycle) && sts_irq !== 1'b0) fail("sts_irq not low in a fabric reset");
      if (fab_edge_r > 0 && fab_cycle > fab_edge_r && (fab_pin_low || fab_cycle <= fab_edge_e + 1) &&
          sts_busy !== 1'b0) begin
        fail("sts_busy not low from edge R through the first cycle after edge E of a fabric reset");
      end
      if (busy_log_on) begin
        realtime now = $realtime;
        bit busy = sts_busy === 1'b1;
        if (sts_busy !== 1'b0 && sts_busy !== 1'b1) fail("sts_busy unknown");
        if (busy_edge_times.size() == 0) begin
          busy_log_from = fab_cycle;
          busy_log_first = busy;
        end else if (busy != busy_log_last) begin
          busy_changes.push_back(fab_cycle);
        end
        busy_log_last = busy;
        busy_edge_times.push_back(now);
      end
      if (sts_irq_rise == 0 && sts_irq === 1'b1) sts_irq_rise = fab_cycle;
      if (order_log_on) order_fab_sample();

      if (data_valid) begin
        if (data_access.to_dut) begin
          if (ahb_hready === 1'b1) begin
            bit error = ahb_hresp === 1'b1;
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("ahb_hresp unknown");
            if (error != error_first) fail($sformatf("ERROR response to %h not two cycles", data_access.addr));
            if (!data_access.write && !error && $isunknown(ahb_hrdata)) fail("ahb_hrdata unknown");
            access_done(data_access, error, ahb_hrdata);
            data_valid = 0;
            error_first = 0;
          end else begin
            if (error_first) fail($sformatf("ERROR response to %h longer than two cycles", data_access.addr));
            if (ahb_hresp === 1'b1) error_first = 1;
            else data_waits++;
          end
        end else if (ahb_hready === 1'b1) begin
          access_done(data_access, 0, '0);
          data_valid = 0;
        end
      end
      if (address_valid && ahb_hready === 1'b1) begin
        data_access = address_access;
        data_valid = 1;
        address_valid = 0;
        data_waits = 0;
        data_address_cycle = fab_cycle;
        other_waits = data_access.to_dut ? 0 : random_range(0, other_wait_max);
      end

      // Edges R and E of the fabric reset
      if (fab_rst_n !== 1'b1) begin
        if (!fab_pin_low) begin
          fab_edge_r = fab_cycle;
          fab_edge_e = 0;
          fab_r_time = $realtime;
          fab_resets++;
          fab_reset_model();
        end
        fab_pin_low = 1;
      end else if (fab_pin_low) begin
        fab_pin_low = 0;
        fab_edge_e = fab_cycle;
        fab_e_time = $realtime;
      end
    endtask

    // Master with a second slave on the bus, so that ahb_hready is the bus's ready
    static task fab_drive();
      if (fab_reset_cycle >= 0 && fab_cycle + 1 >= fab_reset_cycle) begin
        if (fab_cycle + 1 > fab_reset_cycle) fail("bench: fabric reset planned in the past");
        fab_reset_left = FAB_RESET_CYCLES;
        fab_reset_cycle = -1;
      end
      if (fab_reset_time >= 0 && $realtime >= fab_reset_time) begin
        fab_reset_left = FAB_RESET_CYCLES;
        fab_reset_time = -1;
      end
      fab_rst_n = fab_reset_left > 0 ? 1'b0 : 1'b1;
      if (fab_reset_left > 0) fab_reset_left--;
      if (!address_valid && bus_queue.size() > 0 && fab_cycle + 1 >= bus_queue[0].not_before) begin
        address_access = bus_queue.pop_front();
        address_valid = 1;
      end
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_hsel = address_valid && address_access.to_dut;
      ahb_haddr = address_valid ? address_access.addr : 8'(random32());
      ahb_hwrite = address_valid ? address_access.write : random32() % 2 == 1;
      ahb_hsize = address_valid ? address_access.size : 3'd2;
      ahb_hwdata = data_valid && data_access.write ? data_access.wdata : random32();
      if (data_valid && data_access.to_dut) begin
        ahb_hready = ahb_hreadyout;
      end else if (data_valid) begin
        ahb_hready = other_waits == 0;
        if (other_waits > 0) other_waits--;
      end else begin
        ahb_hready = 1'b1;
      end
    endtask

    static function int post(bit write, logic [7:0] addr, logic [31:0] wdata, int not_before = 0, bit to_dut = 1,
                             logic [2:0] size = 3'd2);
      access_t a;
      a.write = write;
      a.to_dut = to_dut;
      a.addr = addr;
      a.wdata = wdata;
      a.size = size;
      a.not_before = not_before;
      a.id = next_id++;
      bus_queue.push_back(a);
      return a.id;
    endfunction

    static task wait_result(int id, output result_t r);
      while (!results.exists(id)) @(bus_done);
      r = results[id];
      results.delete(id);
    endtask

    static task read(logic [7:0] addr, output logic [31:0] value);
      result_t r;
      wait_result(post(0, addr, '0), r);
      value = r.rdata;
    endtask

    static task write(logic [7:0] addr, logic [31:0] value);
      result_t r;
      wait_result(post(1, addr, value), r);
    endtask

    static function void post_stage(desc_t d, int not_before = 0);
      void'(post(1, DESC_TAG_QM, 32'(d.tag & 255) | 32'(d.qm & 15) << 8, not_before));
      void'(post(1, DESC_E, 32'(d.e)));
      void'(post(1, DESC_K0, 32'(d.k0)));
      void'(post(1, DESC_NCB, 32'(d.ncb)));
      void'(post(1, DESC_FILLER, 32'(d.fs) | 32'(d.fl) << 16));
      void'(post(1, DESC_ZC, 32'(d.zc)));
    endfunction

    // Stages and pushes, and returns whether the push was answered ERROR
    static task push(desc_t d, output bit error);
      result_t r;
      post_stage(d);
      wait_result(post(1, PUSH, 32'h1), r);
      error = r.error;
    endtask

    static task push_expect(desc_t d, bit accept);
      bit error;
      push(d, error);
      if (error == accept) fail($sformatf("push of %s answered %s", text(d), error ? "ERROR" : "OKAY"));
    endtask

    // Beats

    static function logic [127:0] random_beat();
      logic [127:0] data;
      for (int i = 0; i < 16; i++) begin
        case (random32() % 8)
          0: data[8 * i +: 8] = 8'h80;
          1: data[8 * i +: 8] = 8'h7f;
          default: data[8 * i +: 8] = 8'(random32());
        endcase
      end
      return data;
    endfunction

    static function void queue_beats(desc_t d, int count = -1, bit first = 1);
      int total = count < 0 ? beats_of(d) : count;
      for (int i = 0; i < total; i++) begin
        beat_t b;
        b.data = random_beat();
        b.first = first && i == 0;
        b.tag = 8'(d.tag);
        in_queue.push_back(b);
      end
    endfunction

    // Resets at their minimum length, driven at the falling edge before edge R

    static function void core_reset_start(int cycles = 0);
      core_reset_left = cycles > 0 ? cycles : core_reset_cycles;
    endfunction

    static function void fab_reset_start();
      fab_reset_left = FAB_RESET_CYCLES;
    endfunction

    static task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task wait_fab(int cycles);
      repeat (cycles) @(posedge fab_clk);
    endtask

    static task wait_resets_over();
      while (core_reset_left > 0 || fab_reset_left > 0 || core_pin_low || fab_pin_low || core_reset_cycle >= 0 ||
             core_reset_time >= 0 || fab_reset_cycle >= 0 || fab_reset_time >= 0) begin
        @(posedge fab_clk);
      end
      while (core_edge_e > 0 && core_cycle <= core_edge_e + READY_CYCLE) @(posedge core_clk);
      wait_fab(READY_SEEN_FAB_CYCLES + 1);
    endtask

    // Every beat taken and every expected word seen; a first beat left waiting with no descriptor is
    // dropped by pushing the next tag
    static task wait_drained(string what, int limit = 100000);
      int start = core_cycle;
      while (in_queue.size() > 0 || expected.size() > 0 || in_offered || beats.size() > 0) begin
        @(posedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: %0d beats not taken and %0d words not seen after %0d cycles", what, in_queue.size(),
                         expected.size(), limit));
        end
        if (in_queue.size() == 0 && !in_offered && expected.size() == 0 && first_waiting()) begin
          wait_core(200);
          if (first_waiting()) begin
            desc_t d = random_desc(take_tag(), 0);
            if (trace) $display("%0t first beat %0d waits with no descriptor", $realtime, beats[0].tag);
            push_expect(d, 1);
            queue_beats(d);
          end
        end
      end
    endtask

    // Registers once the block has gone quiet
    static task check_quiet(string what);
      logic [31:0] value;
      logic [6:0] known;
      int level;
      bit busy;
      wait_drained(what);
      wait_fab(3 * DONE_FAB_CYCLES);
      level = queue.size();
      busy = model_busy();
      read(STATUS, value);
      if (value[3:0] !== 4'(level) || value[4] !== (level == 8) || value[5] !== 1'b1 || value[6] !== busy ||
          value[31:7] !== 0) begin
        fail($sformatf("%s: STATUS %h, expected level %0d, core ready, busy %0b", what, value, level, busy));
      end
      read(EVENTS, value);
      known = ~events_unknown;
      if (cb_count_low != cb_count_high) known[CB_DONE] = 1'b0;
      if ((value[6:0] & known) !== (events_expect & known) || value[31:7] !== 0) begin
        fail($sformatf("%s: EVENTS %h, expected %h (bits %h not judged)", what, value, events_expect, ~known));
      end
      read(ERROR_TAG, value);
      if (value[31:16] !== 0 || (!error_cb_unknown && value[7:0] !== error_cb_tag) ||
          (!error_desc_unknown && value[15:8] !== error_desc_tag)) begin
        fail($sformatf("%s: ERROR_TAG %h, expected descriptor %h codeblock %h", what, value, error_desc_tag,
                       error_cb_tag));
      end
      read(CB_COUNT, value);
      if (value[31:16] !== 0 || int'(value[15:0]) < cb_count_low || int'(value[15:0]) > cb_count_high) begin
        fail($sformatf("%s: CB_COUNT %0d, expected %0d to %0d", what, value, cb_count_low, cb_count_high));
      end
      cb_count_low = int'(value[15:0]);
      cb_count_high = cb_count_low;
      read(IRQ_ENABLE, value);
      if (value !== {25'h0, irq_enable}) fail($sformatf("%s: IRQ_ENABLE %h, expected %h", what, value, irq_enable));
      for (int i = 0; i < 6; i++) begin
        read(8'(4 * i), value);
        if (value !== staging[i]) begin
          fail($sformatf("%s: staging register %h reads %h, expected %h", what, 4 * i, value, staging[i]));
        end
      end
      if (sts_busy !== busy) fail($sformatf("%s: sts_busy %b, expected %b", what, sts_busy, busy));
      read(EVENTS, value);
      if (sts_irq !== |(value[6:0] & irq_enable)) fail($sformatf("%s: sts_irq %b with EVENTS %h", what, sts_irq, value));
      events_expect = value[6:0];
      events_unknown = 0;
      events_since_check = 0;
      error_cb_unknown = 0;
      error_desc_unknown = 0;
      read(ERROR_TAG, value);
      error_cb_tag = value[7:0];
      error_desc_tag = value[15:8];
      done_since_fab_reset = 0;
    endtask

    // A codeblock after a reset comes out right, counted once
    static task prove_working(string what);
      desc_t d;
      int start_count = cb_count_low;
      check_quiet({what, ", before the codeblock that follows"});
      start_count = cb_count_low;
      d = random_desc(take_tag(), chance(30));
      push_expect(d, 1);
      queue_beats(d);
      check_quiet({what, ", codeblock that follows"});
      if (cb_count_low != ((start_count + 1) & 16'hffff)) fail($sformatf("%s: CB_COUNT %0d after one codeblock from %0d",
                                                                    what, cb_count_low, start_count));
    endtask

    static task clear_events();
      write(EVENTS, 32'h7f);
      events_expect = 0;
      events_unknown = 0;
    endtask

    static task start_up();
      logic [31:0] value;
      core_reset_left = core_reset_cycles;
      fab_reset_left = FAB_RESET_CYCLES;
      wait_resets_over();
      read(EVENTS, value);
      if (value !== 32'h20) fail($sformatf("EVENTS %h after power-up, expected FLUSHED alone", value));
      read(STATUS, value);
      if (value !== 32'h20) fail($sformatf("STATUS %h after power-up, expected core ready alone", value));
      clear_events();
      check_quiet("after power-up");
    endtask

    `include "pusch_drm_grade_runs.svh"

  endclass

  initial begin : core_side
    llr_in_valid = 0;
    llr_in_first = 0;
    llr_in_data = '0;
    llr_in_tag = '0;
    llr_out_ready = 1;
    core_rst_n = 0;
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
    fab_rst_n = 0;
    forever begin
      @(posedge fab_clk);
      steps::fab_sample();
      @(negedge fab_clk);
      steps::fab_drive();
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
  end

  initial begin : main
    scan_en = 0;
    scan_in = '0;
    failed = 0;
    stopped = 0;
    misses = 0;
    test = "figures";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng == 0) rng = 1;
    #0.001;

    // Minimum length in core cycles, as the documents count it (44 at 0.909 ns, 48 at 0.833 ns)
    core_reset_cycles = int'($floor(RESET_MIN_NS / period_ns + 0.5));
    $display("period %0.3f ns: core reset %0d cycles (%0.2f ns), fabric reset %0d cycles (%0.1f ns)", period_ns,
             core_reset_cycles, core_reset_cycles * period_ns, FAB_RESET_CYCLES, FAB_RESET_CYCLES * FAB_PERIOD_NS);
    watchdog_us = test inside {"busy_bind", "count_reset", "done_reset_end", "tag_reset_end", "busy_done", "busy_short",
                               "busy_dropped", "busy_long", "busy_desc", "long_late"} ? 2000.0 : 400.0;
    core_cycle = 0;
    fab_cycle = 0;
    fab_phase_request = 0;
    busy_log_on = 0;
    order_log_on = 0;
    busy_watch_tag = -1;
    busy_last_word = 0;
    late_crossings = "";
    late_ps = 0;
    void'($value$plusargs("late=%s", late_crossings));
    void'($value$plusargs("late_ps=%d", late_ps));
    busy_late_ps = steps::late_for("core_busy") ? late_ps : 0;
    if (late_crossings != "") $display("crossings delayed by %0d ps: %s", late_ps, late_crossings);
    core_reset_cycle = -1;
    core_reset_time = -1;
    fab_reset_cycle = -1;
    fab_reset_time = -1;
    in_gap_pct = 0;
    out_ready_pct = 100;
    other_wait_max = 2;
    state = DISCARD;
    for (int i = 0; i < 6; i++) staging[i] = 0;
    irq_enable = 0;
    events_expect = 7'h20;

    steps::start_up();
    case (test)
      "figures": steps::run_figures();
      "core_reset": steps::run_resets(1, 0);
      "fab_reset": steps::run_resets(0, 1);
      "both": steps::run_resets(1, 1);
      "random": steps::run_random();
      "push_cross": steps::run_push_cross();
      "event_done": steps::run_event_done();
      "event_tag": steps::run_event_tag();
      "busy_bind": steps::run_busy_bind();
      "count_reset": steps::run_count_reset();
      "done_reset_end": steps::run_reset_end(0);
      "tag_reset_end": steps::run_reset_end(1);
      "busy_done": steps::run_busy_order(ORDER_DONE);
      "busy_short": steps::run_busy_order(ORDER_SHORT);
      "busy_dropped": steps::run_busy_order(ORDER_DROPPED);
      "busy_long": steps::run_busy_order(ORDER_LONG);
      "busy_desc": steps::run_busy_order(ORDER_DESC);
      "long_late": steps::run_long_late();
      "error_reset": steps::run_error_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    steps::check_quiet("end of run");
    $display("%0d codeblocks and %0d words checked, %0d beats, %0d core resets, %0d fabric resets, %0d core cycles",
             codeblocks_checked, words_checked, beats_accepted, core_resets, fab_resets, core_cycle);
    if (misses > 0) begin
      $display("%0d misses", misses);
      $display("BENCH FAIL");
    end else if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Replay of a recorded run's accepted pushes and beats into pusch_drm
//
// The stimulus file holds one segment of work after another. Each segment lists its pushes and beats in the order
// in which the recorded run's block took them, and ends with the number of output words that the model expects
// from it, then either a core reset or the end of the run. Pushes and beats run as two independent streams, since
// the tag rule gives the same codeblocks for any interleaving of the two. Once a segment's words have all left,
// the bench waits a while for any word too many, and applies the reset.
module transfer_replay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 8;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FAB_RESET_CYCLES = 20;
  localparam int QUIET_CYCLES = 200;
  localparam int STALL_CYCLES = 50000;

  localparam logic [7:0] DESC_TAG_QM = 8'h00;
  localparam logic [7:0] DESC_E = 8'h04;
  localparam logic [7:0] DESC_K0 = 8'h08;
  localparam logic [7:0] DESC_NCB = 8'h0C;
  localparam logic [7:0] DESC_FILLER = 8'h10;
  localparam logic [7:0] DESC_ZC = 8'h14;
  localparam logic [7:0] PUSH = 8'h18;
  localparam logic [7:0] STATUS = 8'h20;

  typedef struct {
    int segment;
    int tag;
    int qm;
    int e;
    int k0;
    int ncb;
    int fs;
    int fl;
    int zc;
  } push_t;

  typedef struct {
    int segment;
    bit first;
    logic [7:0] tag;
    logic [127:0] data;
  } beat_t;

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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire sts_irq;
  wire sts_busy;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // The block is the bus's only slave
  assign ahb_hready = ahb_hreadyout;

  pusch_drm dut (.*);

  push_t pushes[$];
  beat_t beats[$];
  int segment_words[$];
  bit segment_reset[$];
  int segment;
  int words_seen;
  int beats_taken;
  int pushes_done;
  int unsigned core_cycle;
  int unsigned last_progress;
  real period_ns;

  function automatic void fail(string message);
    $display("REPLAY FAIL: %s (segment %0d, core cycle %0d, %0d words, %0d beats, %0d pushes)", message, segment,
             core_cycle, words_seen, beats_taken, pushes_done);
    $finish;
  endfunction

  // Clocks
  initial begin : core_clock
    realtime high;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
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

  // Progress watch: words, beats and pushes all count
  always @(posedge core_clk) begin
    core_cycle++;
    if (llr_out_valid && llr_out_ready) begin
      words_seen++;
      last_progress = core_cycle;
    end
    if (llr_in_valid && llr_in_ready) last_progress = core_cycle;
    if (core_rst_n && core_cycle - last_progress > STALL_CYCLES) fail("no progress");
  end

  // Stimulus
  task automatic read_stimulus(string path);
    int fd;
    string line;
    string kind;
    int count;
    push_t p;
    beat_t b;
    int first;
    int tag;
    int index;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    index = 0;
    while ($fgets(line, fd) > 0) begin
      index++;
      if ($sscanf(line, "%s", kind) != 1) fail($sformatf("%s line %0d is empty", path, index));
      case (kind)
        "P": begin
          p.segment = segment_words.size();
          if ($sscanf(line, "P %d %d %d %d %d %d %d %d", p.tag, p.qm, p.e, p.k0, p.ncb, p.fs, p.fl, p.zc) != 8) begin
            fail($sformatf("%s line %0d: bad push", path, index));
          end
          pushes.push_back(p);
        end
        "B": begin
          b.segment = segment_words.size();
          if ($sscanf(line, "B %d %d %h", first, tag, b.data) != 3) fail($sformatf("%s line %0d: bad beat", path, index));
          b.first = first != 0;
          b.tag = 8'(tag);
          beats.push_back(b);
        end
        "R", "X": begin
          if ($sscanf(line, "%s %d", kind, count) != 2) fail($sformatf("%s line %0d: bad segment end", path, index));
          segment_words.push_back(count);
          segment_reset.push_back(kind == "R");
        end
        default: fail($sformatf("%s line %0d: unknown kind %s", path, index, kind));
      endcase
    end
    $fclose(fd);
    if (segment_words.size() == 0 || segment_reset[segment_words.size() - 1]) fail($sformatf("%s has no end", path));
  endtask

  // Bus: one transfer at a time, address phase then data phase
  task automatic ahb_access(bit write, logic [7:0] addr, logic [31:0] wdata, output bit error,
                            output logic [31:0] rdata);
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge fab_clk); while (!ahb_hready);
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge fab_clk); while (!ahb_hready);
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    bit error;
    logic [31:0] rdata;
    ahb_access(1, addr, value, error, rdata);
    if (error) fail($sformatf("write of %h to %h answered ERROR", value, addr));
  endtask

  task automatic push_desc(push_t p);
    bit error;
    logic [31:0] status;
    forever begin
      ahb_access(0, STATUS, '0, error, status);
      if (error) fail("STATUS read answered ERROR");
      if (status[5] && int'(status[3:0]) < QUEUE_DEPTH) break;
      repeat (8) @(posedge fab_clk);
    end
    reg_write(DESC_TAG_QM, 32'(p.tag & 255) | 32'(p.qm & 15) << 8);
    reg_write(DESC_E, 32'(p.e));
    reg_write(DESC_K0, 32'(p.k0));
    reg_write(DESC_NCB, 32'(p.ncb));
    reg_write(DESC_FILLER, 32'(p.fs) | 32'(p.fl) << 16);
    reg_write(DESC_ZC, 32'(p.zc));
    ahb_access(1, PUSH, 32'h1, error, status);
    if (error) fail($sformatf("push of tag %0d refused", p.tag));
    pushes_done++;
    last_progress = core_cycle;
  endtask

  // Beats back to back, each offered until it is taken
  task automatic send_beats(int index);
    beat_t b;
    @(negedge core_clk);
    while (beats.size() > 0 && beats[0].segment == index) begin
      b = beats.pop_front();
      llr_in_valid = 1;
      llr_in_first = b.first;
      llr_in_tag = b.tag;
      llr_in_data = b.data;
      do @(posedge core_clk); while (!llr_in_ready);
      beats_taken++;
      @(negedge core_clk);
    end
    llr_in_valid = 0;
  endtask

  task automatic run_segment(int index, int words_before);
    fork
      begin
        while (pushes.size() > 0 && pushes[0].segment == index) push_desc(pushes.pop_front());
      end
      send_beats(index);
    join
    while (words_seen < words_before + segment_words[index]) @(posedge core_clk);
    repeat (QUIET_CYCLES) @(posedge core_clk);
  endtask

  initial begin : run
    string path;
    int words_before;
    llr_in_valid = 0;
    llr_in_first = 0;
    llr_in_tag = '0;
    llr_in_data = '0;
    llr_out_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 0;
    scan_in = '0;
    core_cycle = 0;
    last_progress = 0;
    words_seen = 0;
    beats_taken = 0;
    pushes_done = 0;
    segment = 0;
    if (!$value$plusargs("stimulus=%s", path)) fail("no +stimulus=FILE given");
    read_stimulus(path);

    // Both resets at power-up
    core_rst_n = 0;
    fab_rst_n = 0;
    repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
    fab_rst_n = 1;
    core_rst_n = 1;

    words_before = 0;
    for (segment = 0; segment < segment_words.size(); segment++) begin
      run_segment(segment, words_before);
      if (words_seen != words_before + segment_words[segment]) begin
        fail($sformatf("%0d words in the segment, expected %0d", words_seen - words_before, segment_words[segment]));
      end
      words_before = words_seen;
      if (segment_reset[segment]) begin
        @(negedge core_clk);
        core_rst_n = 0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1;
      end
    end
    $display("REPLAY PASS: %0d segments, %0d pushes, %0d beats, %0d words", segment_words.size(), pushes_done,
             beats_taken, words_seen);
    $finish;
  end

endmodule

// Core status and events carried into the fabric clock
//
// Codeblocks done are counted in the core and the count crosses as a 16-bit
// Gray code, so the fabric side sees the exact count however close together
// completions come. Events with a tag go into one of two eight-entry core
// buffers, one for dropped, short and long codeblocks and one for dropped
// descriptors, whose 3-bit Gray write counts cross through sync_2ff. The
// fabric side reads the entries that a count change uncovers, which were
// written before the count moved and are not written again for eight more
// events. Levels and the core reset cross through sync_2ff as they are.
module event_sync (
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ev_cb_done,
  input  logic        ev_cb_dropped,
  input  logic        ev_desc_dropped,
  input  logic        ev_cb_short,
  input  logic        ev_cb_long,
  input  logic [7:0]  ev_tag,
  input  logic        core_busy,
  input  logic        core_ready,

  input  logic        fab_clk,
  output logic        fab_core_reset,
  output logic        fab_core_busy,
  output logic        fab_core_ready,
  output logic        fab_cb_done,
  output logic        fab_cb_dropped,
  output logic        fab_desc_dropped,
  output logic        fab_cb_short,
  output logic        fab_cb_long,
  output logic [7:0]  fab_cb_tag,
  output logic [7:0]  fab_desc_tag,
  output logic [15:0] fab_cb_count
);

  // Core side
  logic busy_q;
  logic ready_q;
  logic count_rst;
  logic [15:0] done_count;
  logic [15:0] done_count_next;
  logic [15:0] done_gray;
  logic cb_event;
  logic [2:0] cb_count;
  logic [2:0] cb_count_next;
  logic [2:0] cb_gray;
  logic [9:0] cb_entries [8];
  logic cb_entry_clk;
  logic [2:0] desc_count;
  logic [2:0] desc_count_next;
  logic [2:0] desc_gray;
  logic [7:0] desc_entries [8];
  logic desc_entry_clk;

  // Fabric side
  logic [15:0] done_gray_fab;
  logic [15:0] done_count_fab;
  logic [15:0] done_count_last;
  logic [2:0] cb_gray_fab;
  logic [2:0] cb_count_fab;
  logic [2:0] cb_count_last;
  logic [2:0] cb_newest;
  logic [2:0] cb_fresh;
  logic cb_any_dropped;
  logic cb_any_short;
  logic cb_any_long;
  logic [2:0] desc_gray_fab;
  logic [2:0] desc_count_fab;
  logic [2:0] desc_count_last;
  logic [2:0] desc_newest;

  // Levels
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      busy_q <= core_busy;
      ready_q <= core_ready;
    end
  end

  sync_2ff u_sync_core_reset (
    .clk (fab_clk),
    .d   (core_rst),
    .q   (fab_core_reset)
  );

  sync_2ff u_sync_core_busy (
    .clk (fab_clk),
    .d   (busy_q),
    .q   (fab_core_busy)
  );

  sync_2ff u_sync_core_ready (
    .clk (fab_clk),
    .d   (ready_q),
    .q   (fab_core_ready)
  );

  // The counts stand still for a core cycle after the reset register rises and
  // drop to zero a cycle later. A drop launched two core periods after the
  // reset copy's source still reaches the fabric side no earlier than that copy,
  // with each crossing at its full one-period bound and the clock skew limit.
  always_ff @(posedge core_clk) begin
    count_rst <= core_rst;
  end

  // Done count, Gray coded across
  assign done_count_next = done_count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (count_rst) begin
      done_count <= '0;
      done_gray <= '0;
    end
    else if (ev_cb_done && !core_rst) begin
      done_count <= done_count_next;
      done_gray <= done_count_next ^ (done_count_next >> 1);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_done
    sync_2ff u_sync_done_count (
      .clk (fab_clk),
      .d   (done_gray[i]),
      .q   (done_gray_fab[i])
    );

    assign done_count_fab[i] = ^done_gray_fab[15:i];
  end

  // Event buffers
  assign cb_event = ev_cb_dropped | ev_cb_short | ev_cb_long;
  assign cb_count_next = cb_count + 3'd1;
  assign desc_count_next = desc_count + 3'd1;

  always_ff @(posedge core_clk) begin
    if (count_rst) begin
      cb_count <= '0;
      cb_gray <= '0;
      desc_count <= '0;
      desc_gray <= '0;
    end
    else if (!core_rst) begin
      if (cb_event) begin
        cb_count <= cb_count_next;
        cb_gray <= cb_count_next ^ (cb_count_next >> 1);
      end
      if (ev_desc_dropped) begin
        desc_count <= desc_count_next;
        desc_gray <= desc_count_next ^ (desc_count_next >> 1);
      end
    end
  end

  // Buffer entries, written only at their events
  clock_gate u_cb_entry_gate (
    .clk         (core_clk),
    .enable      (cb_event),
    .test_enable (scan_en),
    .gated_clk   (cb_entry_clk)
  );

  always_ff @(posedge cb_entry_clk) begin
    // Kind in bits 9:8: dropped 01, short 10, long 11
    cb_entries[cb_count] <= {ev_cb_short | ev_cb_long, ev_cb_dropped | ev_cb_long, ev_tag};
  end

  clock_gate u_desc_entry_gate (
    .clk         (core_clk),
    .enable      (ev_desc_dropped),
    .test_enable (scan_en),
    .gated_clk   (desc_entry_clk)
  );

  always_ff @(posedge desc_entry_clk) begin
    desc_entries[desc_count] <= ev_tag;
  end

  for (genvar i = 0; i < 3; i++) begin : g_event
    sync_2ff u_sync_cb_count (
      .clk (fab_clk),
      .d   (cb_gray[i]),
      .q   (cb_gray_fab[i])
    );

    sync_2ff u_sync_desc_count (
      .clk (fab_clk),
      .d   (desc_gray[i]),
      .q   (desc_gray_fab[i])
    );

    assign cb_count_fab[i] = ^cb_gray_fab[2:i];
    assign desc_count_fab[i] = ^desc_gray_fab[2:i];
  end

  // Entries uncovered since the last cycle, oldest first
  assign cb_fresh = cb_count_fab - cb_count_last;
  assign cb_newest = cb_count_fab - 3'd1;
  assign desc_newest = desc_count_fab - 3'd1;

  always_comb begin
    cb_any_dropped = 1'b0;
    cb_any_short = 1'b0;
    cb_any_long = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (3'(i) < cb_fresh) begin
        cb_any_dropped = cb_any_dropped | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b01);
        cb_any_short = cb_any_short | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b10);
        cb_any_long = cb_any_long | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b11);
      end
    end
  end

  // The reset copy is high by the time a count's drop shows here, so the drop
  // is never taken for an event.
  always_ff @(posedge fab_clk) begin
    fab_cb_count <= done_count_fab;
    done_count_last <= fab_cb_count;
    fab_cb_done <= (fab_cb_count != done_count_last) & ~fab_core_reset;
    cb_count_last <= cb_count_fab;
    desc_count_last <= desc_count_fab;
    fab_cb_dropped <= cb_any_dropped & ~fab_core_reset;
    fab_cb_short <= cb_any_short & ~fab_core_reset;
    fab_cb_long <= cb_any_long & ~fab_core_reset;
    fab_desc_dropped <= (desc_count_fab != desc_count_last) & ~fab_core_reset;
  end

  always_ff @(posedge fab_clk) begin
    if (cb_count_fab != cb_count_last && !fab_core_reset) begin
      fab_cb_tag <= cb_entries[cb_newest][7:0];
    end
    if (desc_count_fab != desc_count_last && !fab_core_reset) begin
      fab_desc_tag <= desc_entries[desc_newest];
    end
  end

endmodule

// Descriptor queue from the fabric clock to the core clock
//
// Eight descriptors are stored in fab_clk flip-flops and handed over by Gray
// pointers, each bit through its own sync_2ff. The core side copies the entry
// at its read pointer into a head register once the synchronized write pointer
// shows it, and frees the slot only when the core pops the head, so the queue
// never holds more than eight. The write side is cleared by the core reset's
// copy in the fabric domain, never by the fabric reset.
module desc_queue
  import drm_pkg::*;
(
  input  logic      scan_en,

  input  logic      fab_clk,
  input  logic      fab_core_reset,
  input  logic      push_valid,
  input  cb_desc_t  push_desc,
  output logic      queue_full,
  output logic [3:0] queue_level,

  input  logic      core_clk,
  input  logic      core_rst,
  output logic      desc_valid,
  input  logic      desc_pop,
  output cb_desc_t  desc
);

  // Write side, fab_clk
  cb_desc_t entries [8];
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_fab;
  logic [3:0] read_bin_fab;
  logic push;
  logic [7:0] entry_clk;

  // Read side, core_clk
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic [3:0] read_bin_next;
  logic [3:0] write_gray_core;
  logic pending;
  logic copy;
  logic head_clk;

  // Pointer synchronizers
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_2ff u_sync_write_ptr (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_core[i])
    );

    sync_2ff u_sync_read_ptr (
      .clk (fab_clk),
      .d   (read_gray[i]),
      .q   (read_gray_fab[i])
    );
  end

  // Fill level
  assign read_bin_fab[3] = read_gray_fab[3];
  assign read_bin_fab[2] = read_bin_fab[3] ^ read_gray_fab[2];
  assign read_bin_fab[1] = read_bin_fab[2] ^ read_gray_fab[1];
  assign read_bin_fab[0] = read_bin_fab[1] ^ read_gray_fab[0];

  // The read pointer's copy can lag the clear by a cycle or two, so the level
  // is forced to zero while the write side is held clear.
  assign queue_level = fab_core_reset ? 4'd0 : (write_bin - read_bin_fab);
  assign queue_full = queue_level[3];

  // Push
  assign push = push_valid & ~queue_full & ~fab_core_reset;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge fab_clk) begin
    if (fab_core_reset) begin
      write_bin <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Entries, each clocked only by its own push. Each is a register of its own, since an array written on eight
  // clocks is read as a memory by some tools.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (push && write_bin[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    cb_desc_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_desc;
    end

    assign entries[i] = entry;
  end

  // Head register
  assign pending = (write_gray_core != read_gray);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_bin <= '0;
      read_gray <= '0;
      desc_valid <= 1'b0;
    end
    else if (desc_valid && desc_pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      desc_valid <= 1'b0;
    end
    else if (!desc_valid && pending) begin
      desc_valid <= 1'b1;
    end
  end

  // The entry was written at least two core cycles before its pointer shows
  // here, and stays until the pop, so the copy never sees it change.
  assign copy = !desc_valid && pending;

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    desc <= entries[read_bin[2:0]];
  end

endmodule

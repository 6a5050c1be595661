// Bank k of both sets, with the read-add-write pipeline and the drain port
//
// A direct write from the crossbar goes straight into its bank. A read-add-write reads its address, registers the
// read data in the next cycle, adds with saturation in the cycle after that and writes the sum in the third cycle
// after the read. Read-add-writes reach a slice at least two cycles apart, so only the word read two cycles
// earlier can still owe its sum to the same address, and we then register that sum instead of the stale read data.
// The drain reads the other set's bank and writes zero behind every read, and the reset sweep writes zero into both
// banks.
module bank_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Word from the crossbar
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [7:0]   word_addr,
  input  logic         word_set,
  input  logic         word_rmw,

  // Reset sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  // Drain port
  input  logic         drain_read,
  input  logic [7:0]   drain_addr,
  input  logic         drain_set,
  input  logic         drain_busy,
  output logic [255:0] drain_rdata,

  output logic [1:0]   slice_busy
);

  // Saturating add of one lane, held to [-127, +127]. The bounds are written as compares on the sum, so that
  // synthesis builds them from the add's own carries.
  function automatic logic [7:0] add_lane(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] sum;
    sum = $signed({a[7], a}) + $signed({b[7], b});
    if (sum > 9'sd127) begin
      return 8'h7f;
    end
    if (sum < -9'sd127) begin
      return 8'h81;
    end
    return sum[7:0];
  endfunction

  logic start_rmw;
  logic start_write;

  logic       sweep_q;
  logic [7:0] sweep_addr_q;
  logic       clear_q;
  logic [7:0] clear_addr_q;
  logic       clear_set_q;

  logic         context_clk;
  logic [255:0] contrib_q;
  logic [7:0]   add_addr_q;
  logic         add_set_q;

  logic         read_q;
  logic         add_q;
  logic         write_q;
  logic         hit;

  logic         read_clk;
  logic [255:0] rdata_q;

  logic         sum_clk;
  logic [255:0] sum_q;
  logic [7:0]   write_addr_q;
  logic         write_set_q;

  logic [255:0] base;
  logic [255:0] sum;

  logic [1:0]   acc_read;
  logic [1:0]   acc_write;
  logic [1:0]   sum_write;
  logic [1:0]   drain_take;
  logic [1:0]   drain_clear;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [255:0] wdata [2];
  logic [255:0] rdata [2];

  assign start_rmw = word_valid && word_rmw;
  assign start_write = word_valid && !word_rmw;

  // Sweep and clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      sweep_q <= sweep_active;
      clear_q <= drain_read;
    end
    sweep_addr_q <= sweep_addr;
    clear_addr_q <= drain_addr;
    clear_set_q <= drain_set;
  end

  // Read-add-write stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      add_q <= 1'b0;
      write_q <= 1'b0;
    end
    else begin
      read_q <= start_rmw;
      add_q <= read_q;
      write_q <= add_q;
    end
  end

  // Word context, held for the two cycles up to the add
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_rmw),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    contrib_q <= word_data;
    add_addr_q <= word_addr;
    add_set_q <= word_set;
  end

  // Read data, or the sum still in flight to the same word
  assign hit = write_q && write_addr_q == add_addr_q && write_set_q == add_set_q;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= base;
  end

  // The forward is taken at the read data register, a cycle ahead of the add, so that the add stage starts from
  // flops alone. The earlier sum is in sum_q from the cycle after its add until the next add.
  assign base = hit ? sum_q : (add_set_q ? rdata[1] : rdata[0]);

  // Add
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      sum[8*j +: 8] = add_lane(rdata_q[8*j +: 8], contrib_q[8*j +: 8]);
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
    write_addr_q <= add_addr_q;
    write_set_q <= add_set_q;
  end

  // Bank access
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      acc_read[m] = start_rmw && word_set == 1'(m);
      acc_write[m] = start_write && word_set == 1'(m);
      sum_write[m] = write_q && write_set_q == 1'(m);
      drain_take[m] = drain_read && drain_set == 1'(m);
      drain_clear[m] = clear_q && clear_set_q == 1'(m);

      ce[m] = sweep_q || acc_read[m] || acc_write[m] || sum_write[m] || drain_take[m] || drain_clear[m];
      we[m] = sweep_q || acc_write[m] || sum_write[m] || drain_clear[m];
      addr[m] = ({8{sweep_q}} & sweep_addr_q)
              | ({8{acc_read[m] || acc_write[m]}} & word_addr)
              | ({8{sum_write[m]}} & write_addr_q)
              | ({8{drain_take[m]}} & drain_addr)
              | ({8{drain_clear[m]}} & clear_addr_q);
      wdata[m] = ({256{acc_write[m]}} & word_data) | ({256{sum_write[m]}} & sum_q);
    end
  end

  sram_sp_256x256 u_bank0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wdata[0]),
    .rdata (rdata[0])
  );

  sram_sp_256x256 u_bank1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wdata[1]),
    .rdata (rdata[1])
  );

  assign drain_rdata = drain_set ? rdata[1] : rdata[0];

  // Sets in flight
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slice_busy[s] = ((read_q || add_q) && add_set_q == 1'(s)) || (write_q && write_set_q == 1'(s));
    end
  end

  // The forwarding above covers one earlier sum only.
  rmw_spacing : assert property (@(posedge clk) disable iff (rst) start_rmw |-> !read_q);

  // No accumulation may touch the set that the drain reads and clears.
  drained_set_quiet : assert property (@(posedge clk) disable iff (rst)
    drain_busy |-> !(acc_read[drain_set] || acc_write[drain_set] || sum_write[drain_set]));

  for (genvar m = 0; m < 2; m++) begin : g_access
    one_access : assert property (@(posedge clk) disable iff (rst)
      $onehot0({sweep_q, acc_read[m], acc_write[m], sum_write[m], drain_take[m], drain_clear[m]}));
  end

endmodule

// Transfer log of pusch_drm, bound into the design so that neither the testbench nor the RTL changes
module transfer_probe (
  input logic         core_clk,
  input logic         fab_clk,
  input logic         core_rst_n,
  input logic         fab_rst_n,
  input logic         llr_in_valid,
  input logic         llr_in_first,
  input logic         llr_in_ready,
  input logic [127:0] llr_in_data,
  input logic [7:0]   llr_in_tag,
  input logic         llr_out_valid,
  input logic         llr_out_first,
  input logic         llr_out_last,
  input logic         llr_out_ready,
  input logic [127:0] llr_out_data,
  input logic [7:0]   llr_out_tag,
  input logic         ahb_hsel,
  input logic         ahb_hwrite,
  input logic         ahb_hready,
  input logic [7:0]   ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hresp
);
  timeunit 1ps;
  timeprecision 1ps;

  int log_file;
  bit core_rst_last;
  bit fab_rst_last;
  bit sweep_pending;
  bit write_pending;
  logic [7:0] write_addr;
  logic [2:0] write_size;

  // File named by +transfer_log=PATH; without it the probe writes nothing
  initial begin : open_file
    string path;
    log_file = 0;
    core_rst_last = 1;
    fab_rst_last = 1;
    sweep_pending = 0;
    write_pending = 0;
    if ($value$plusargs("transfer_log=%s", path)) begin
      log_file = $fopen(path, "w");
      if (log_file == 0) $fatal(1, "transfer log: cannot write %s", path);
    end
  end

  // Core side: accepted beats and words, then edge R of a core reset, edge E at its end, and the first cycle after
  // E in which llr_in_ready is high again (S, the end of the sweep)
  always @(posedge core_clk) begin
    if (log_file != 0) begin
      if (llr_in_valid && llr_in_ready) begin
        $fdisplay(log_file, "B %0t %0d %0d %h", $time, llr_in_first, llr_in_tag, llr_in_data);
      end
      if (llr_out_valid && llr_out_ready) begin
        $fdisplay(log_file, "O %0t %0d %0d %0d %h", $time, llr_out_first, llr_out_last, llr_out_tag, llr_out_data);
      end
      if (!core_rst_n && core_rst_last) $fdisplay(log_file, "R %0t", $time);
      if (sweep_pending && core_rst_n && llr_in_ready) begin
        $fdisplay(log_file, "S %0t", $time);
        sweep_pending = 0;
      end
      if (core_rst_n && !core_rst_last) begin
        $fdisplay(log_file, "E %0t", $time);
        sweep_pending = 1;
      end
    end
    core_rst_last = core_rst_n;
  end

  // Fabric side: completed writes to the block with their response, then the start of a fabric reset. An edge with
  // ahb_hready high ends the data phase in flight and takes the address phase on the bus.
  always @(posedge fab_clk) begin
    if (log_file != 0) begin
      if (write_pending && ahb_hready) begin
        $fdisplay(log_file, "W %0t %h %0d %h %0d", $time, write_addr, write_size, ahb_hwdata, ahb_hresp);
      end
      if (!fab_rst_n && fab_rst_last) $fdisplay(log_file, "F %0t", $time);
    end
    if (ahb_hready) write_pending = ahb_hsel && ahb_htrans[1] && ahb_hwrite;
    if (ahb_hready) begin
      write_addr = ahb_haddr;
      write_size = ahb_hsize;
    end
    fab_rst_last = fab_rst_n;
  end

  // The closing line tells a complete log from one cut short
  final begin
    if (log_file != 0) begin
      $fdisplay(log_file, "end %0t", $time);
      $fclose(log_file);
    end
  end

endmodule

bind pusch_drm transfer_probe u_transfer_probe (.*);

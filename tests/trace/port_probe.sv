// Port trace of pusch_drm, bound into the design so that neither the testbench nor the RTL changes
module port_probe (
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
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [31:0]  ahb_hrdata,
  input logic         sts_irq,
  input logic         sts_busy,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);
  timeunit 1ps;
  timeprecision 1ps;

  int core_file;
  int fab_file;
  longint unsigned core_cycle;
  longint unsigned fab_cycle;

  // Files named by +port_trace=PREFIX; without it the probe writes nothing
  initial begin : open_files
    string prefix;
    core_file = 0;
    fab_file = 0;
    core_cycle = 0;
    fab_cycle = 0;
    if ($value$plusargs("port_trace=%s", prefix)) begin
      core_file = $fopen({prefix, ".core_clk"}, "w");
      fab_file = $fopen({prefix, ".fab_clk"}, "w");
      if (core_file == 0 || fab_file == 0) $fatal(1, "port trace: cannot write %s.*", prefix);
      $fdisplay(core_file, "clock core_clk");
      $fdisplay(core_file, "ports core_rst_n llr_in_valid llr_in_first llr_in_ready llr_in_data llr_in_tag ",
                "llr_out_valid llr_out_first llr_out_last llr_out_ready llr_out_data llr_out_tag scan_en scan_in ",
                "scan_out");
      $fdisplay(fab_file, "clock fab_clk");
      $fdisplay(fab_file, "ports fab_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr ahb_htrans ahb_hsize ",
                "ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata sts_irq sts_busy");
    end
  end

  // One line a rising edge: the edge's number and time in ps, then the values that the edge samples. Registers
  // of the design update after the edge, so the line holds the outputs of the cycle that ends there.
  always @(posedge core_clk) begin
    if (core_file != 0) begin
      $fdisplay(core_file, "%0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", core_cycle, $time, core_rst_n,
                llr_in_valid, llr_in_first, llr_in_ready, llr_in_data, llr_in_tag, llr_out_valid, llr_out_first,
                llr_out_last, llr_out_ready, llr_out_data, llr_out_tag, scan_en, scan_in, scan_out);
    end
    core_cycle++;
  end

  always @(posedge fab_clk) begin
    if (fab_file != 0) begin
      $fdisplay(fab_file, "%0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h", fab_cycle, $time, fab_rst_n, ahb_hsel,
                ahb_hwrite, ahb_hready, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hwdata, ahb_hreadyout, ahb_hresp,
                ahb_hrdata, sts_irq, sts_busy);
    end
    fab_cycle++;
  end

  // The closing line tells a complete trace from one cut short by a crash or a full disk
  final begin
    if (core_file != 0) begin
      $fdisplay(core_file, "end %0d", core_cycle);
      $fclose(core_file);
    end
    if (fab_file != 0) begin
      $fdisplay(fab_file, "end %0d", fab_cycle);
      $fclose(fab_file);
    end
  end

endmodule

bind pusch_drm port_probe u_port_probe (.*);

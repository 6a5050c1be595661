// Both resets from an unknown state: every control output is known once they have acted
`timescale 1ns/1ps
module xreset_tb;
    localparam real CORE_HALF = 0.4165;
    localparam real FAB_HALF = 1.25;
    localparam int RESET_FAB_CYCLES = 16;
    localparam int CORE_CYCLES_AFTER = 600;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic llr_in_valid = 1'b0;
    logic llr_in_first = 1'b0;
    logic [127:0] llr_in_data = '0;
    logic [7:0] llr_in_tag = '0;
    logic llr_out_ready = 1'b1;
    logic ahb_hsel = 1'b0;
    logic ahb_hwrite = 1'b0;
    logic ahb_hready = 1'b1;
    logic [7:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire llr_in_ready;
    wire llr_out_valid;
    wire llr_out_first;
    wire llr_out_last;
    wire [127:0] llr_out_data;
    wire [7:0] llr_out_tag;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire sts_irq;
    wire sts_busy;
    wire [15:0] scan_out;

    pusch_drm dut (.*);

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FAB_HALF) fab_clk = ~fab_clk;

    // Both resets low for the minimum length, each released after a falling edge of its clock
    logic released = 1'b0;
    initial begin
        repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        released = 1'b1;
    end

    // Control outputs, sampled between the edges of their own clock
    int unknown = 0;
    int samples = 0;
    always @(negedge core_clk) begin
        if (released) begin
            samples++;
            if ($isunknown({llr_in_ready, llr_out_valid, llr_out_first, llr_out_last})) begin
                unknown++;
                if (unknown <= 10) begin
                    $error("%t core outputs unknown: llr_in_ready %b llr_out_valid %b llr_out_first %b llr_out_last %b",
                           $realtime, llr_in_ready, llr_out_valid, llr_out_first, llr_out_last);
                end
            end
        end
    end
    always @(negedge fab_clk) begin
        if (released) begin
            samples++;
            if ($isunknown({ahb_hreadyout, ahb_hresp, sts_irq, sts_busy})) begin
                unknown++;
                if (unknown <= 10) begin
                    $error("%t fabric outputs unknown: ahb_hreadyout %b ahb_hresp %b sts_irq %b sts_busy %b",
                           $realtime, ahb_hreadyout, ahb_hresp, sts_irq, sts_busy);
                end
            end
        end
    end

    initial begin
        wait (released);
        repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
        if (samples == 0) $error("no output was sampled");
        $display("xreset: %0d samples after the resets, %0d with an unknown control output", samples, unknown);
        $display("xreset: %s", unknown == 0 && samples > 0 ? "passed" : "failed");
        $finish;
    end
endmodule

// Simulation model of the single-port 256x256 macro
//
// A read returns the word held before the edge and a write replaces the
// whole word, since the macro has no write mask. The output holds while
// ce_in is low. An unknown enable or address spoils what the access could
// have touched, as the silicon would.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  logic addr_known;
  logic write_sure;
  logic write_maybe;
  logic read_sure;

  assign addr_known = (^addr_in !== 1'bx);
  assign write_sure = (ce_in === 1'b1) && (we_in === 1'b1);
  assign write_maybe = (ce_in !== 1'b0) && (we_in !== 1'b0) && !write_sure;
  assign read_sure = (ce_in === 1'b1) && addr_known;

  // Write port
  always @(posedge clk) begin
    if (write_sure && addr_known) begin
      mem[addr_in] <= wd_in;
    end
    else if ((write_sure || write_maybe) && !addr_known) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
    else if (write_maybe) begin
      mem[addr_in] <= 'x;
    end
  end

  // Read port
  always @(posedge clk) begin
    if (read_sure && (we_in !== 1'bx)) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule

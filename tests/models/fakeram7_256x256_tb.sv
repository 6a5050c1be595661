// Checks of the fakeram7_256x256 model against a reference array of its own

module fakeram7_256x256_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [255:0] SPOILED = {256{1'bx}};

  logic         clk = 0;
  logic         ce_in = 0;
  logic         we_in = 0;
  logic [7:0]   addr_in = 0;
  logic [255:0] wd_in = 0;
  logic [255:0] rd_out;

  logic [255:0] shadow [256];
  int errors = 0;

  fakeram7_256x256 dut (.*);

  always #0.5 clk = ~clk;

  // A word whose every byte differs between addresses and seeds, so a dropped lane or address bit shows
  function automatic logic [255:0] pattern(int address, int seed);
    logic [255:0] value;
    for (int lane = 0; lane < 32; lane++) begin
      value[8 * lane +: 8] = 8'(address * 37 + lane * 11 + seed * 101 + (lane >> 3) * address);
    end
    value[255] = address[0] ^ seed[0];
    value[0] = ~value[255];
    return value;
  endfunction

  function automatic void expect_word(string what, logic [255:0] got, logic [255:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: got %h, expected %h", what, got, want);
    end
  endfunction

  // One access: inputs set away from the edge, the output sampled after it
  task automatic access(logic ce, logic we, logic [7:0] address, logic [255:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic write(int address, logic [255:0] data);
    access(1, 1, 8'(address), data);
    shadow[address] = data;
  endtask

  task automatic read_check(string what, int address);
    access(1, 0, 8'(address), pattern(address, 99));
    expect_word($sformatf("%s, address %0d", what, address), rd_out, shadow[address]);
  endtask

  task automatic idle();
    access(0, 1'bx, 8'hxx, 'x);
  endtask

  initial begin
    logic [255:0] held;

    // Every address, every lane
    for (int address = 0; address < 256; address++) write(address, pattern(address, 1));
    for (int address = 255; address >= 0; address--) read_check("fill", address);

    // Read during a write: the old word comes out, the new one is stored
    access(1, 1, 8'd17, pattern(17, 2));
    expect_word("read during write", rd_out, shadow[17]);
    shadow[17] = pattern(17, 2);
    read_check("after write", 17);
    read_check("neighbour below", 16);
    read_check("neighbour above", 18);

    // Whole-word overwrite: no lane of the old word survives
    write(200, ~pattern(200, 1));
    read_check("overwrite", 200);
    write(200, '0);
    read_check("overwrite with zero", 200);

    // Output holds while ce_in is low, whatever the other inputs do, and nothing is written
    read_check("before hold", 42);
    held = rd_out;
    for (int cycle = 0; cycle < 4; cycle++) begin
      access(0, 1, 8'(42 + cycle), pattern(cycle, 7));
      expect_word($sformatf("hold cycle %0d", cycle), rd_out, held);
    end
    idle();
    expect_word("hold with unknown inputs", rd_out, held);
    for (int address = 42; address < 46; address++) read_check("no write while disabled", address);

    // Unknown write enable: the addressed word and the output are spoiled, the rest kept
    access(1, 1'bx, 8'd60, pattern(60, 3));
    expect_word("output after unknown write enable", rd_out, SPOILED);
    shadow[60] = SPOILED;
    read_check("word after unknown write enable", 60);
    read_check("neighbour of unknown write enable", 61);

    // Unknown chip enable: a read spoils the output only, a write spoils its word
    access(1'bx, 0, 8'd70, pattern(70, 3));
    expect_word("output after unknown enable read", rd_out, SPOILED);
    read_check("word after unknown enable read", 70);
    access(1'bx, 1, 8'd71, pattern(71, 3));
    shadow[71] = SPOILED;
    read_check("word after unknown enable write", 71);
    read_check("neighbour of unknown enable write", 72);

    // Unknown address: a read spoils the output only, a write spoils every word
    access(1, 0, 8'b1010x101, 'x);
    expect_word("output after unknown address read", rd_out, SPOILED);
    read_check("word after unknown address read", 165);
    read_check("word after unknown address read", 181);
    access(1, 1, 8'bxxxx0000, pattern(0, 4));
    for (int address = 0; address < 256; address++) shadow[address] = SPOILED;
    for (int address = 0; address < 256; address += 51) read_check("word after unknown address write", address);

    // Known writes restore the words
    write(0, pattern(0, 5));
    write(255, pattern(255, 5));
    read_check("restored", 0);
    read_check("restored", 255);

    if (errors == 0) $display("MODEL PASS fakeram7_256x256");
    else $display("MODEL FAIL fakeram7_256x256: %0d errors", errors);
    $finish;
  end

endmodule

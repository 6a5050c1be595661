// Two-flop synchronizer with a transport delay ahead of the first flop, a bench model built in place of the design's
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic d_late;
  int delay_ps;

  // Delay from +late_ps where +late names the crossing (core_busy for u_sync_core_busy), none otherwise
  initial begin : delay_setup
    string path;
    string names;
    string name;
    int start;
    path = $sformatf("%m");
    names = "";
    delay_ps = 0;
    void'($value$plusargs("late=%s", names));
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = {".u_sync_", names.substr(start, i - 1), "."};
        for (int j = 0; j + name.len() <= path.len(); j++) begin
          if (path.substr(j, j + name.len() - 1) == name) void'($value$plusargs("late_ps=%d", delay_ps));
        end
        start = i + 1;
      end
    end
    if (delay_ps > 0) $display("crossing %s delayed by %0d ps", path, delay_ps);
  end

  always @(d) d_late <= #(delay_ps * 1ps) d;

  always_ff @(posedge clk) begin
    meta <= delay_ps > 0 ? d_late : d;
    q <= meta;
  end

endmodule

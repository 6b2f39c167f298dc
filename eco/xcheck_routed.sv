// The flow sizes every clock gate to an LVT ICGx1 or ICGx4, which the bench's own bind does not reach.
bind ICGx1_ASAP7_75t_L gate_watch u_watch (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind ICGx4_ASAP7_75t_L gate_watch u_watch (
  .CLK  (CLK),
  .GCLK (GCLK)
);

// Every spare flop of release 1.3 is an RVT SDFHx1, which has QN alone.
bind SDFHx1_ASAP7_75t_R flop_watch u_flop_watch (
  .CLK (CLK),
  .QN  (QN)
);

module flop_watch (
  input logic CLK,
  input logic QN
);

  timeunit 1ns;
  timeprecision 1ps;

  // The cell's name lies between the netlist's top and this watch.
  function automatic string cell_name(string path);
    automatic string top = "xcheck_tb.dut.";
    automatic int last = path.len() - 1;
    while (last > 0 && path[last] != ".") begin
      last--;
    end
    return path.substr(top.len(), last - 1);
  endfunction

  initial begin
    automatic string name = cell_name($sformatf("%m"));
    wait (xcheck_tb.released);
    if (xcheck_tb.flop_named(name)) begin
      xcheck_tb.flop_clocks[name] = 0;
      fork
        forever @(posedge CLK) xcheck_tb.flop_clocks[name]++;
        forever @(negedge xcheck_tb.core_clk) xcheck_tb.judge(name, !$isunknown(QN));
      join
    end
  end

endmodule

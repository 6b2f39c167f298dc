package ram_access_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // MACRO CLOCK PINS
  string  pin_path [$];
  string  pin_kind [$];
  string  pin_name [$];
  longint run_before [$];       // edges of the wrapper clock
  longint run_after [$];        // edges of the gated clock at the pin
  longint run_accesses [$];
  longint window_before [$];
  longint window_after [$];
  longint window_accesses [$];

  function automatic int add_pin(string path, string kind, string name);
    pin_path.push_back(path);
    pin_kind.push_back(kind);
    pin_name.push_back(name);
    run_before.push_back(0);
    run_after.push_back(0);
    run_accesses.push_back(0);
    window_before.push_back(0);
    window_after.push_back(0);
    window_accesses.push_back(0);
    return pin_path.size() - 1;
  endfunction

  function automatic string parent(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // WINDOW
  bit  window_read = 1'b0;
  bit  window_set = 1'b0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;

  function automatic bit in_window();
    if (!window_read) begin
      window_read = 1'b1;
      window_set = $value$plusargs("ram_window_from_ns=%f", window_from_ns) != 0;
      window_set = window_set && $value$plusargs("ram_window_to_ns=%f", window_to_ns) != 0;
    end
    return window_set && $realtime >= window_from_ns && $realtime < window_to_ns;
  endfunction

endpackage

module ram_pin_counter #(
  parameter string KIND = "",
  parameter string PIN = ""
) (
  input logic clk,        // wrapper clock, which release 1.1 took to the pin
  input logic gated_clk,  // clock at the macro pin
  input logic enable      // access enable that the macro samples
);

  int index = 0;

  initial begin
    index = ram_access_pkg::add_pin(ram_access_pkg::parent($sformatf("%m")), KIND, PIN);
  end

  always @(posedge clk) begin
    ram_access_pkg::run_before[index]++;
    if (enable) begin
      ram_access_pkg::run_accesses[index]++;
    end
    if (ram_access_pkg::in_window()) begin
      ram_access_pkg::window_before[index]++;
      if (enable) begin
        ram_access_pkg::window_accesses[index]++;
      end
    end
  end

  always @(posedge gated_clk) begin
    ram_access_pkg::run_after[index]++;
    if (ram_access_pkg::in_window()) begin
      ram_access_pkg::window_after[index]++;
    end
  end

endmodule

module ram_access_report (
  input logic core_clk,
  input logic snapshot_clk,
  input logic channelizer_clk,
  input logic correlator_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import ram_access_pkg::*;

  localparam int UNITS = 4;
  localparam string UNIT_NAME [UNITS] = '{"core_clk", "snapshot_clk", "channelizer_clk", "correlator_clk"};

  // UNIT CLOCK CYCLES
  longint run_cycles [UNITS] = '{default: 0};
  longint window_cycles [UNITS] = '{default: 0};

  function automatic void count_cycle(int unit);
    run_cycles[unit]++;
    if (in_window()) begin
      window_cycles[unit]++;
    end
  endfunction

  always @(posedge core_clk) count_cycle(0);
  always @(posedge snapshot_clk) count_cycle(1);
  always @(posedge channelizer_clk) count_cycle(2);
  always @(posedge correlator_clk) count_cycle(3);

  // The steering tables run on core_clk, and every other RAM on the clock of the tracker unit that holds it.
  function automatic int unit_of(string path);
    if (starts_with(path, "u_tracker.u_snapshot")) return 1;
    if (starts_with(path, "u_tracker.u_channelizer.")) return 2;
    if (starts_with(path, "u_tracker.u_correlator.")) return 3;
    return 0;
  endfunction

  // REPORT
  string top;
  real period_ns = 0.888889;
  real edge_pj = 1.345;
  bit enabled = 1'b0;

  initial begin
    top = {parent($sformatf("%m")), "."};
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ram_edge_pj=%f", edge_pj));
    enabled = $test$plusargs("ram_access") != 0;
  end

  function automatic string local_path(string path);
    return starts_with(path, top) ? path.substr(top.len(), path.len() - 1) : path;
  endfunction

  // The bench simulator pads a string on the right whatever the format says, so numbers are padded here
  function automatic string column(longint value);
    string text;
    text = $sformatf("%0d", value);
    while (text.len() < 13) begin
      text = {" ", text};
    end
    return text;
  endfunction

  // Pins in order of path, then read before write
  function automatic void sorted_pins(output int order [$]);
    order.delete();
    for (int pin = 0; pin < pin_path.size(); pin++) begin
      int place;
      place = order.size();
      for (int index = 0; index < order.size(); index++) begin
        if (pin_path[pin] < pin_path[order[index]]
            || (pin_path[pin] == pin_path[order[index]] && pin_name[pin] < pin_name[order[index]])) begin
          place = index;
          break;
        end
      end
      order.insert(place, pin);
    end
  endfunction

  function automatic int report(string title, bit window);
    int order [$];
    int faults;
    longint cycles;
    real span_ns;
    real mw_per_edge;
    real ram_before;
    real ram_after;
    real total_before;
    real total_after;
    string ram;

    sorted_pins(order);
    faults = 0;
    cycles = window ? window_cycles[0] : run_cycles[0];
    span_ns = real'(cycles) * period_ns;
    $display("");
    $display("RAM ACCESS over %s: %0d core cycles at %0.6f ns (%0.1f ns)", title, cycles, period_ns, span_ns);
    $display("%-36s %-12s %-5s %12s %12s %12s %12s", "instance", "kind", "pin", "unit cycles", "edges before",
             "edges after", "accesses");
    foreach (order[index]) begin
      int pin;
      longint edges_before;
      longint edges_after;
      longint accesses;
      longint unit_cycles;
      pin = order[index];
      edges_before = window ? window_before[pin] : run_before[pin];
      edges_after = window ? window_after[pin] : run_after[pin];
      accesses = window ? window_accesses[pin] : run_accesses[pin];
      unit_cycles = window ? window_cycles[unit_of(local_path(pin_path[pin]))]
                           : run_cycles[unit_of(local_path(pin_path[pin]))];
      $display("%-36s %-12s %-5s%s%s%s%s", local_path(pin_path[pin]), pin_kind[pin], pin_name[pin],
               column(unit_cycles), column(edges_before), column(edges_after), column(accesses));
      if (edges_after != accesses) begin
        $display("RAM ACCESS MISMATCH: %s %s has %0d edges and %0d accesses", local_path(pin_path[pin]),
                 pin_name[pin], edges_after, accesses);
        faults++;
      end
      if (edges_before != unit_cycles) begin
        $display("RAM ACCESS MISMATCH: %s %s has %0d wrapper clock edges and %0d cycles of %s",
                 local_path(pin_path[pin]), pin_name[pin], edges_before, unit_cycles,
                 UNIT_NAME[unit_of(local_path(pin_path[pin]))]);
        faults++;
      end
    end

    // Both edges of every pin cost the kit's energy, so a pin's power is 2 * edges * energy / span
    mw_per_edge = span_ns > 0.0 ? 2.0 * edge_pj / span_ns : 0.0;
    $display("");
    $display("CLOCK PIN POWER over %s: %0.3f pJ an edge, both edges", title, edge_pj);
    $display("%-36s %-12s %10s %10s", "instance", "kind", "mW before", "mW after");
    total_before = 0.0;
    total_after = 0.0;
    foreach (order[index]) begin
      int pin;
      pin = order[index];
      if (index == 0 || pin_path[pin] != ram) begin
        ram = pin_path[pin];
        ram_before = 0.0;
        ram_after = 0.0;
      end
      ram_before += mw_per_edge * real'(window ? window_before[pin] : run_before[pin]);
      ram_after += mw_per_edge * real'(window ? window_after[pin] : run_after[pin]);
      if (index == order.size() - 1 || pin_path[order[index + 1]] != ram) begin
        $display("%-36s %-12s %10.3f %10.3f", local_path(ram), pin_kind[pin], ram_before, ram_after);
        total_before += ram_before;
        total_after += ram_after;
      end
    end
    $display("%-36s %-12s %10.3f %10.3f", $sformatf("all %0d RAMs", count_rams(order)), "", total_before,
             total_after);
    return faults;
  endfunction

  function automatic int count_rams(int order [$]);
    int rams;
    rams = 0;
    foreach (order[index]) begin
      if (index == 0 || pin_path[order[index]] != pin_path[order[index - 1]]) begin
        rams++;
      end
    end
    return rams;
  endfunction

  final begin
    int faults;
    if (enabled) begin
      faults = report("the whole run", 1'b0);
      if (window_set) begin
        faults += report($sformatf("%0.1f to %0.1f ns", window_from_ns, window_to_ns), 1'b1);
      end
      $display("");
      if (faults == 0) begin
        $display("RAM ACCESS PASS");
      end else begin
        $display("RAM ACCESS FAIL: %0d mismatches", faults);
      end
    end
  end

endmodule

// BINDS
bind sram_256x32 ram_pin_counter #(.KIND("sram_256x32"), .PIN("clk")) u_count_clk (
  .clk       (clk),
  .gated_clk (ram_clk),
  .enable    (ce)
);

bind tpram_64x64 ram_pin_counter #(.KIND("tpram_64x64"), .PIN("rclk")) u_count_rclk (
  .clk       (clk),
  .gated_clk (read_clk),
  .enable    (re)
);

bind tpram_64x64 ram_pin_counter #(.KIND("tpram_64x64"), .PIN("wclk")) u_count_wclk (
  .clk       (clk),
  .gated_clk (write_clk),
  .enable    (we)
);

bind saury_ttd ram_access_report u_ram_access_report (
  .core_clk        (core_clk),
  .snapshot_clk    (u_tracker.snapshot_clk),
  .channelizer_clk (u_tracker.channelizer_clk),
  .correlator_clk  (u_tracker.correlator_clk)
);

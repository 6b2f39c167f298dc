--- a/tb/saury_ttd_tb.sv
+++ b/tb/saury_ttd_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
   localparam logic [15:0] ADDR_SNAPSHOT = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A77_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A77_0101;
   localparam logic [31:0] CTRL_TRACK = 32'h1;
   localparam logic [31:0] CTRL_FREEZE = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
@@ -51,6 +51,7 @@
   localparam int STATUS_UNDERFLOW = 12;
   localparam int STATUS_RING_DROP = 16;
   localparam int STATUS_TABLE_VALID = 17;
+  localparam int STATUS_TRACKED = 18;
 
   localparam logic [1:0] KIND_READ = 2'b00;
   localparam logic [1:0] KIND_WRITE = 2'b01;
@@ -476,6 +477,480 @@
     frame_strobe = 1'b0;
   endtask
 
+  // LANE_TRACKED PREDICTION
+  // The bench follows the update schedule from the pins and its own register writes, and predicts for each
+  // fit which lanes take part. A lane bit is known where its mask bit is 1.
+  typedef struct packed {
+    logic [3:0] value;
+    logic [3:0] known;
+  } lanes_t;
+
+  localparam lanes_t LANES_NONE = '{value: 4'h0, known: 4'hf};
+  localparam lanes_t LANES_ALL = '{value: 4'hf, known: 4'hf};
+  localparam lanes_t LANES_UNKNOWN = '{value: 4'h0, known: 4'h0};
+  localparam logic [23:0] STRONG_THRESHOLD = 24'h100;  // the noise and source streams correlate far above it
+  localparam int CAPTURE_LENGTH = 512;                 // capture at sched 0 to 511
+
+  function automatic lanes_t lanes_and(lanes_t first, lanes_t second);
+    lanes_t result;
+    result.known = (first.known & second.known) | (first.known & ~first.value) | (second.known & ~second.value);
+    result.value = first.value & second.value & result.known;
+    return result;
+  endfunction
+
+  function automatic lanes_t lanes_or(lanes_t first, lanes_t second);
+    lanes_t result;
+    result.known = (first.known & second.known) | (first.known & first.value) | (second.known & second.value);
+    result.value = (first.value | second.value) & result.known;
+    return result;
+  endfunction
+
+  function automatic lanes_t lanes_not(lanes_t lanes);
+    lanes_t result;
+    result.known = lanes.known;
+    result.value = ~lanes.value & lanes.known;
+    return result;
+  endfunction
+
+  // Bits known and equal in both
+  function automatic lanes_t lanes_merge(lanes_t first, lanes_t second);
+    lanes_t result;
+    result.known = first.known & second.known & ~(first.value ^ second.value);
+    result.value = first.value & result.known;
+    return result;
+  endfunction
+
+  function automatic string lanes_text(lanes_t lanes);
+    string text;
+    text = "";
+    for (int lane = 3; lane >= 0; lane--) begin
+      text = {text, lanes.known[lane] ? (lanes.value[lane] ? "1" : "0") : "x"};
+    end
+    return text;
+  endfunction
+
+  // Register writes as the core may see them. A write takes effect between its header and its response, and
+  // one without an OK response may take effect at any later time until the next write of that register.
+  localparam int SHADOW_CTRL = 0;
+  localparam int SHADOW_PASSBAND = 1;
+  localparam int SHADOW_THRESHOLD = 2;
+
+  typedef struct packed {
+    int          register_index;
+    int          serial;
+    longint      started;
+    longint      settled;
+    logic [31:0] value;
+  } shadow_write_t;
+
+  shadow_write_t shadow_writes [$];
+  int shadow_serial = 0;
+  int shadow_open = -1;  // serial of the write in flight
+
+  function automatic int shadow_register(logic [15:0] address);
+    case (address)
+      ADDR_CTRL: return SHADOW_CTRL;
+      ADDR_PASSBAND: return SHADOW_PASSBAND;
+      ADDR_MAG_THRESHOLD: return SHADOW_THRESHOLD;
+      default: return -1;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] shadow_reset_value(int register_index);
+    case (register_index)
+      SHADOW_CTRL: return 32'h1;
+      SHADOW_PASSBAND: return 32'hf30;
+      default: return 32'h100;
+    endcase
+  endfunction
+
+  function automatic void shadow_begin(logic [7:0] header, logic [15:0] address, logic [31:0] data);
+    shadow_write_t write;
+    int register_index;
+    shadow_open = -1;
+    register_index = shadow_register(address);
+    if (header != {KIND_WRITE, 6'd0} || register_index < 0) begin
+      return;
+    end
+    for (int entry = 0; entry < shadow_writes.size(); entry++) begin
+      if (shadow_writes[entry].register_index == register_index && shadow_writes[entry].settled == NEVER) begin
+        shadow_writes[entry].settled = cycle;
+      end
+    end
+    shadow_serial++;
+    write.register_index = register_index;
+    write.serial = shadow_serial;
+    write.started = cycle;
+    write.settled = NEVER;
+    write.value = data;
+    shadow_writes.push_back(write);
+    shadow_open = shadow_serial;
+  endfunction
+
+  // An error answer means no effect, unless a core reset caught the request.
+  longint model_reset_start = -1000;
+
+  function automatic void shadow_end(bit found, logic [1:0] answer);
+    for (int entry = shadow_writes.size() - 1; entry >= 0 && shadow_open >= 0; entry--) begin
+      if (shadow_writes[entry].serial == shadow_open) begin
+        if (found && answer == KIND_OK) begin
+          shadow_writes[entry].settled = cycle;
+        end else if (found && model_reset_start <= shadow_writes[entry].started) begin
+          shadow_writes.delete(entry);
+        end
+        shadow_open = -1;
+      end
+    end
+    shadow_open = -1;
+  endfunction
+
+  // Lowest and highest value a register may hold, under a mask, in some cycle from first to last
+  function automatic void shadow_range(input int register_index, input longint first, input longint last, input logic [31:0] mask,
+                                       output logic [31:0] low, output logic [31:0] high);
+    logic [31:0] value;
+    value = shadow_reset_value(register_index);
+    for (int entry = 0; entry < shadow_writes.size(); entry++) begin
+      if (shadow_writes[entry].register_index == register_index && shadow_writes[entry].settled < first) begin
+        value = shadow_writes[entry].value;
+      end
+    end
+    low = value & mask;
+    high = low;
+    for (int entry = 0; entry < shadow_writes.size(); entry++) begin
+      if (shadow_writes[entry].register_index == register_index && shadow_writes[entry].settled >= first
+          && shadow_writes[entry].started <= last) begin
+        value = shadow_writes[entry].value & mask;
+        low = value < low ? value : low;
+        high = value > high ? value : high;
+      end
+    end
+  endfunction
+
+  function automatic lanes_t shadow_flag(int register_index, longint first, longint last, logic [31:0] mask);
+    logic [31:0] low;
+    logic [31:0] high;
+    shadow_range(register_index, first, last, mask, low, high);
+    if (low != high) begin
+      return LANES_UNKNOWN;
+    end
+    return low != 0 ? LANES_ALL : LANES_NONE;
+  endfunction
+
+  // Schedule and fit
+  typedef struct packed {
+    longint first;  // first cycle in which a read may see the value
+    longint last;   // first cycle from which every read sees it
+    lanes_t lanes;
+  } field_event_t;
+
+  field_event_t field_events [$];
+  lanes_t model_field = LANES_NONE;
+  int model_sched = 4065;
+  longint model_sched_cycle = 0;  // cycle of model_sched
+  int model_commits = 0;          // since the last core reset
+  longint model_write = NEVER;    // cycle of the next table write
+  longint model_write_latest = NEVER;
+  longint model_fit_start = 0;
+  bit model_in_reset = 1'b1;
+  bit model_restart = 1'b0;
+  bit model_running = 1'b0;
+  bit model_lost = 1'b0;
+  bit model_void = 1'b0;
+  bit model_void_known = 1'b1;
+  bit model_fit_sure = 1'b1;
+  lanes_t model_held = LANES_NONE;
+  lanes_t model_hold = LANES_NONE;
+  lanes_t model_down_this = LANES_ALL;
+  lanes_t model_down_last = LANES_ALL;
+  logic [3:0] model_busy = 4'h0;
+  logic [3:0] model_quiet = 4'h0;
+  logic [3:0] model_fit_busy = 4'h0;
+  logic [3:0] model_fit_quiet = 4'h0;
+  longint model_last_low = -1000;
+  longint model_reset_end = -1000;
+  logic [3:0] model_rx_level = 4'h0;
+  longint model_rx_fall [4] = '{0, 0, 0, 0};
+  longint model_rx_rise [4] = '{0, 0, 0, 0};
+  longint model_disturbed [4] = '{-1000, -1000, -1000, -1000};
+  logic strobe_sampled = 1'b0;
+  logic reset_sampled = 1'b0;
+
+  function automatic void push_field(longint first, longint last, lanes_t lanes);
+    field_event_t event_entry;
+    event_entry.first = first;
+    event_entry.last = last;
+    event_entry.lanes = lanes;
+    field_events.push_back(event_entry);
+    if (field_events.size() > 32) begin
+      void'(field_events.pop_front());
+    end
+    model_field = lanes;
+  endfunction
+
+  // A lane is marked down some cycles after its rx reset and released some cycles after it ends.
+  function automatic lanes_t model_down_now(longint now);
+    lanes_t down;
+    down = LANES_NONE;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (model_rx_level[lane] == 1'b0) begin
+        down.known[lane] = now > model_rx_fall[lane] + 20;
+        down.value[lane] = down.known[lane];
+      end else if (now <= model_rx_rise[lane] + 150 || now <= model_disturbed[lane] + 200 || now <= model_reset_end + 150) begin
+        down.known[lane] = 1'b0;
+      end
+    end
+    return down;
+  endfunction
+
+  function automatic lanes_t model_strong(longint first, longint last);
+    logic [31:0] low;
+    logic [31:0] high;
+    lanes_t strength;
+    strength = LANES_UNKNOWN;
+    shadow_range(SHADOW_THRESHOLD, first, last, 32'hff_ffff, low, high);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (model_fit_quiet[lane]) begin
+        strength.known[lane] = 1'b1;
+      end else if (high == 0 || (model_fit_busy[lane] && high <= 32'(STRONG_THRESHOLD))) begin
+        strength.known[lane] = 1'b1;
+        strength.value[lane] = 1'b1;
+      end
+    end
+    return strength;
+  endfunction
+
+  function automatic void model_enter_reset(longint now);
+    model_in_reset = 1'b1;
+    model_reset_start = now;
+    model_commits = 0;
+    model_lost = 1'b0;
+    model_write = NEVER;
+    model_down_this = LANES_ALL;
+    model_down_last = LANES_ALL;
+    push_field(now, now, LANES_NONE);
+    for (int entry = shadow_writes.size() - 1; entry >= 0; entry--) begin
+      if (shadow_writes[entry].settled != NEVER) begin
+        shadow_writes.delete(entry);
+      end
+    end
+    for (int register_index = 0; register_index < 3; register_index++) begin
+      shadow_write_t write;
+      write.register_index = register_index;
+      write.serial = 0;
+      write.started = now;
+      write.settled = now;
+      write.value = shadow_reset_value(register_index);
+      shadow_writes.push_back(write);
+    end
+  endfunction
+
+  function automatic void model_fit_begin(longint now);
+    logic [31:0] low;
+    logic [31:0] high;
+    int band_bins;
+    model_fit_start = now;
+    model_fit_sure = model_void_known && !model_lost;
+    model_hold = shadow_flag(SHADOW_CTRL, now - 1, now, 32'ha);
+    model_held = lanes_or(model_down_this, model_down_last);
+    model_fit_busy = model_busy;
+    model_fit_quiet = model_quiet;
+    if (model_fit_sure) begin
+      model_down_last = model_down_this;
+      model_down_this = model_down_now(now);
+    end else begin
+      model_down_last = LANES_UNKNOWN;
+      model_down_this = LANES_UNKNOWN;
+    end
+    shadow_range(SHADOW_PASSBAND, now - 1, now, 32'h3f3f, low, high);
+    band_bins = ((int'(low[13:8]) - int'(low[5:0]) + 64) % 64) + 1;
+    if (low != high || band_bins < 8 && band_bins != 4 && band_bins != 2) begin
+      model_write = now + 100;
+      model_write_latest = now + 400;
+    end else begin
+      model_write = now + (band_bins == 4 ? 148 : band_bins == 2 ? 130 : 12 * band_bins + 95);
+      model_write_latest = model_write;
+    end
+  endfunction
+
+  // The table write loses the port to a strobe's read in the same cycle.
+  function automatic void model_fit_write(longint now);
+    lanes_t active;
+    if (strobe_sampled === 1'b1 && model_write == model_write_latest) begin
+      model_write++;
+      model_write_latest++;
+      return;
+    end
+    active = lanes_and(lanes_and(model_strong(model_fit_start, now), lanes_not(model_held)), lanes_not(model_hold));
+    if (!model_fit_sure) begin
+      active = lanes_merge(active, model_field);
+    end
+    push_field(now + 1, model_write_latest + 1, active);
+    model_commits++;
+    model_write = NEVER;
+  endfunction
+
+  function automatic void model_step();
+    longint now;
+    int next;
+    lanes_t freeze;
+    logic [31:0] low;
+    logic [31:0] high;
+    now = cycle;
+
+    // Lanes
+    for (int lane = 0; lane < 4; lane++) begin
+      if (rx_rst_n[lane] !== model_rx_level[lane]) begin
+        if (rx_rst_n[lane] === 1'b1) begin
+          model_rx_rise[lane] = now;
+        end else begin
+          model_rx_fall[lane] = now;
+        end
+        model_rx_level[lane] = rx_rst_n[lane] === 1'b1;
+      end
+      if (rx_stop[lane] || rx_half[lane] != core_period) begin
+        model_disturbed[lane] = now;
+      end
+    end
+
+    // Core reset, held four edges past the pin
+    if (reset_sampled !== 1'b1) begin
+      model_last_low = now;
+    end
+    if (now <= model_last_low + RESET_EDGES) begin
+      if (!model_in_reset) begin
+        model_enter_reset(now);
+      end
+      model_sched = 4065;
+      model_sched_cycle = now;
+      model_restart = 1'b0;
+      model_running = 1'b0;
+      return;
+    end
+    if (model_in_reset) begin
+      model_in_reset = 1'b0;
+      model_reset_end = now;
+    end
+
+    model_down_this = lanes_or(model_down_this, model_down_now(now));
+    next = model_restart ? 4065 : (model_sched + 1) % UPDATE_CYCLES;
+    model_restart = 1'b0;
+    model_sched = next;
+    model_sched_cycle = now;
+
+    // Update start, with track_en as it stands at the step from 4095
+    if (next == 0) begin
+      shadow_range(SHADOW_CTRL, now - 1, now, 32'h1, low, high);
+      model_lost |= low != high;
+      model_running = high[0];
+      model_void = 1'b0;
+      model_void_known = 1'b1;
+    end
+    if (next == 4065) begin
+      model_busy = 4'hf;
+      model_quiet = 4'hf;
+    end
+
+    // Capture, with its lead-in
+    if (next >= 4065 || next < CAPTURE_LENGTH) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (!(lane_mode[lane] inside {MODE_NOISE, MODE_SOURCE}) || rx_rst_n[lane] !== 1'b1 || now <= model_rx_rise[lane] + 150
+            || now <= model_disturbed[lane] + 200) begin
+          model_busy[lane] = 1'b0;
+        end
+        if (lane_mode[lane] != MODE_ZERO || burst_first[lane] != NEVER) begin
+          model_quiet[lane] = 1'b0;
+        end
+      end
+    end
+    if (model_running && next < CAPTURE_LENGTH) begin
+      freeze = shadow_flag(SHADOW_CTRL, now - 1, now, 32'h2);
+      if ((freeze.known[0] && freeze.value[0]) || beam_valid !== 1'b1) begin
+        model_void = 1'b1;
+        model_void_known = 1'b1;
+      end else if (!freeze.known[0] && !model_void) begin
+        model_void_known = 1'b0;
+      end
+    end
+
+    // Strobe seen by the schedule
+    if (strobe_sampled === 1'b1) begin
+      if (model_running && next < CAPTURE_LENGTH) begin
+        model_running = 1'b0;
+        model_restart = 1'b1;
+      end else if (next >= 4065) begin
+        model_restart = 1'b1;
+      end
+    end
+
+    // Fit
+    if (model_running && next == 3160 && !(model_void && model_void_known)) begin
+      model_fit_begin(now);
+    end
+    if (now >= model_write) begin
+      model_fit_write(now);
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    strobe_sampled = frame_strobe;
+    reset_sampled = core_rst_n;
+  end
+
+  always @(negedge core_clk) begin
+    model_step();
+  end
+
+  // Lane sets that a read sampling in some cycle from first to last may see
+  function automatic void field_candidates(input longint first, input longint last, output lanes_t candidates [$]);
+    lanes_t base;
+    base = LANES_NONE;
+    candidates.delete();
+    for (int index = 0; index < field_events.size(); index++) begin
+      if (field_events[index].last <= first) begin
+        base = field_events[index].lanes;
+      end
+    end
+    candidates.push_back(base);
+    for (int index = 0; index < field_events.size(); index++) begin
+      if (field_events[index].last > first && field_events[index].first <= last) begin
+        candidates.push_back(field_events[index].lanes);
+      end
+    end
+  endfunction
+
+  int tracked_checks = 0;   // STATUS reads whose field was compared in full
+  int tracked_partial = 0;  // compared on some lanes only
+  int status_reads = 0;
+
+  function automatic void check_tracked(longint first, longint last, logic [31:0] data);
+    lanes_t candidates [$];
+    bit matched;
+    bit full;
+    bit partial;
+    string text;
+    field_candidates(first - 1, last + 1, candidates);
+    status_reads++;
+    matched = 1'b0;
+    full = 1'b1;
+    partial = 1'b0;
+    text = "";
+    foreach (candidates[index]) begin
+      matched |= ((data[STATUS_TRACKED +: 4] ^ candidates[index].value) & candidates[index].known) == 4'h0;
+      full &= candidates[index].known == 4'hf;
+      partial |= candidates[index].known != 4'h0;
+      text = {text, index == 0 ? "" : " or ", lanes_text(candidates[index])};
+    end
+    if (!matched) begin
+      fail($sformatf("STATUS %h read from cycle %0d to %0d: lane_tracked %b, expected %s", data, first, last,
+                     data[STATUS_TRACKED +: 4], text));
+    end
+    if (data[31:22] != 10'd0) begin
+      fail($sformatf("STATUS %h: unlisted bits 31:22 are not 0", data));
+    end
+    tracked_checks += full ? 1 : 0;
+    tracked_partial += !full && partial ? 1 : 0;
+  endfunction
+
   // RING MASTER
   logic [55:0] ring_frames [$];
   logic [7:0] frame_bytes [7];
@@ -506,6 +981,7 @@
 
   task automatic ring_drive(logic [7:0] header, logic [15:0] address, logic [31:0] data);
     logic [7:0] bytes [7];
+    shadow_begin(header, address, data);
     bytes = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
     for (int index = 0; index < 7; index++) begin
       @(negedge ring_clk);
@@ -533,10 +1009,12 @@
                                   output logic [1:0] answer, output logic [31:0] answer_data);
     bit found;
     logic [55:0] frame;
+    longint start;
     if (ring_frames.size() != 0) begin
       fail($sformatf("%0d unexpected ring frames, first %h", ring_frames.size(), ring_frames[0]));
       ring_frames.delete();
     end
+    start = cycle;
     ring_drive({kind, 6'd0}, address, data);
     ring_wait_frame(RING_TIMEOUT, found, frame);
     answer = 2'bxx;
@@ -554,6 +1032,10 @@
         fail($sformatf("write response to %h carries %h, not the written %h", address, answer_data, data));
       end
     end
+    shadow_end(found, answer);
+    if (found && kind == KIND_READ && address == ADDR_STATUS && answer == KIND_OK) begin
+      check_tracked(start, cycle, answer_data);
+    end
     wait_ring_cycles(2);
   endtask
 
@@ -1567,6 +2049,11 @@
           fail($sformatf("lane %0d: table word %s at commit %0d after the rx reset, held word %s",
                          lane, word_text(data), update + 1, word_text(held)));
         end
+        csr_read(ADDR_STATUS, status);
+        if (status[STATUS_TRACKED + lane]) begin
+          fail($sformatf("lane %0d: STATUS.lane_tracked %b at commit %0d after the rx reset, which holds the lane", lane,
+                         status[STATUS_TRACKED +: 4], update + 1));
+        end
       end
 
       // Tracking again from the third commit
@@ -1577,6 +2064,8 @@
       if (data == held) begin
         fail($sformatf("lane %0d: table word still held at the third commit after the rx reset", lane));
       end
+      csr_expect(ADDR_STATUS, 32'hf << STATUS_TRACKED, 32'hf << STATUS_TRACKED,
+                 $sformatf("lane %0d: lane_tracked at the third commit after the rx reset", lane));
       check_beam($sformatf("while lane %0d is held", lane), window_start, cycle - 2, words, 4'b1111);
       window_start = cycle;
       clear_status();
@@ -3229,6 +3718,309 @@
     end
   endtask
 
+  // STATUS.LANE_TRACKED
+  task automatic expect_tracked(input logic [3:0] expected, input string what);
+    logic [31:0] data;
+    csr_read(ADDR_STATUS, data);
+    if (data[STATUS_TRACKED +: 4] !== expected) begin
+      fail($sformatf("%s: STATUS.lane_tracked reads %b, expected %b", what, data[STATUS_TRACKED +: 4], expected));
+    end
+  endtask
+
+  task automatic expect_counts(input logic [15:0] voids, input logic [15:0] updates, input string what);
+    csr_expect(ADDR_VOID_COUNT, 32'hffff, 32'(voids), $sformatf("%s, VOID_COUNT", what));
+    csr_expect(ADDR_UPDATE_COUNT, 32'hffff, 32'(updates), $sformatf("%s, UPDATE_COUNT", what));
+  endtask
+
+  // Points of the schedule as the bench follows it
+  task automatic wait_sched(int target);
+    @(negedge core_clk);
+    while (model_sched != target) @(negedge core_clk);
+  endtask
+
+  task automatic wait_commits(int count);
+    while (model_commits < count) @(negedge core_clk);
+    wait_cycles(4);
+  endtask
+
+  task automatic strobe_at(longint sampled);
+    wait_until_cycle(sampled - 1);
+    if (cycle != sampled - 1) begin
+      fail($sformatf("bench reached the strobe for edge %0d too late", sampled));
+    end
+    frame_strobe = 1'b1;
+    last_strobe_cycle = sampled;
+    @(negedge core_clk);
+    frame_strobe = 1'b0;
+  endtask
+
+  // READ IN THE CYCLE OF A COMMIT
+  // A register read returns the registers of one core cycle, a fixed number of cycles after the ring falling
+  // edge that drives its header, for headers at one phase against core_clk. Those edges come every second
+  // ring cycle: the nearest whole number of core periods to two ring periods, 9 at 0.888889 ns and 10 at
+  // 0.8 ns. Where that number is more than 1 ps from two ring periods, the slots drift against core_clk and
+  // the bench stops.
+  function automatic int slot_cycles();
+    int cycles;
+    cycles = $rtoi(2.0 * ring_period / core_period + 0.5);
+    if (cycles * core_period - 2.0 * ring_period > 0.001 || 2.0 * ring_period - cycles * core_period > 0.001) begin
+      $error("BENCH FAIL: two ring periods of %0.6f ns are no whole number of core periods of %0.6f ns (%0d make %0.6f ns)",
+             ring_period, core_period, cycles, cycles * core_period);
+      $finish;
+    end
+    return cycles;
+  endfunction
+  longint read_lag = -1;
+  longint slot_reference = 0;
+
+  // Waits for the ring rising edge before the next header slot at or after core cycle earliest, so that a
+  // request made then drives its header in that slot.
+  task automatic wait_header_slot(input longint earliest, output longint slot);
+    real ahead;
+    slot = -1;
+    while (slot < 0) begin
+      @(posedge ring_clk);
+      ahead = ($realtime + ring_period / 2.0 - edge_time[cycle & MASK]) / core_period;
+      if (cycle + longint'($floor(ahead)) >= earliest && ahead - $floor(ahead) < 0.5) begin
+        slot = cycle + longint'($floor(ahead));
+      end
+    end
+  endtask
+
+  // A strobe sampled at edge k loads the reset word into LANE_APPLIED at edge k + 2 while no update has
+  // committed since the core reset, so each trial takes its own REF_DELAY.
+  task automatic read_sees_strobe(input int distance, inout int trial, inout logic [31:0] applied, output bit seen);
+    logic [31:0] value;
+    logic [31:0] word;
+    logic [31:0] data;
+    logic [1:0] answer;
+    longint slot;
+    trial++;
+    value = (32'((trial % 6) + 1) << 9) | 32'((61 * trial) % 512);
+    word = make_word(int'(value[11:9]), int'(value[8:0]), 256, 0);
+    csr_write(ADDR_REF_DELAY, value);
+    wait_header_slot(cycle + 4, slot);
+    fork
+      ring_access(KIND_READ, applied_address(0), 32'd0, answer, data);
+      strobe_at(slot + distance);
+    join
+    slot_reference = slot;
+    seen = data == word;
+    if (!seen && data != applied) begin
+      fail($sformatf("LANE_APPLIED 0 reads %s with a strobe %0d cycles after the header, expected %s or %s", word_text(data),
+                     distance, word_text(applied), word_text(word)));
+    end
+    applied = word;
+  endtask
+
+  task automatic measure_read_lag();
+    logic [31:0] applied;
+    int low;
+    int high;
+    int middle;
+    int trial;
+    bit seen;
+    bit last_seen;
+    low = 12;
+    high = 80;
+    trial = 0;
+    csr_read(applied_address(0), applied);
+    read_sees_strobe(low, trial, applied, seen);
+    read_sees_strobe(high, trial, applied, last_seen);
+    if (!seen || last_seen) begin
+      fail($sformatf("a register read did not see a strobe %0d cycles after its header, or saw one %0d cycles after", low, high));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_sees_strobe(middle, trial, applied, seen);
+      if (seen) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    read_lag = low + 2;
+    note($sformatf("a register read returns the registers of core cycle %0d after its header, found in %0d trials", read_lag, trial));
+  endtask
+
+  // Restarts the schedule in the coming lead-in so that a read in a header slot can sample in the cycle
+  // offset from the next table write. Returns the write cycle.
+  task automatic align_commit(input int offset, output longint write_cycle);
+    longint sampled;
+    if (model_sched >= 4065) begin
+      fail("bench reached the lead-in too late to place a restart");
+    end
+    sampled = model_sched_cycle + (4065 - model_sched) + 2;
+    while ((sampled + 32 + FIT_DONE - 1 + offset - read_lag - slot_reference) % slot_cycles() != 0) begin
+      sampled++;
+    end
+    strobe_at(sampled);
+    write_cycle = sampled + 32 + FIT_DONE - 1;
+  endtask
+
+  task automatic read_status_at(input longint write_cycle, input int offset, output logic [31:0] data);
+    longint slot;
+    logic [1:0] answer;
+    wait_until_cycle(write_cycle + offset - read_lag - 40);
+    if (model_write != write_cycle) begin
+      fail($sformatf("the bench's schedule puts the table write at cycle %0d, expected %0d", model_write, write_cycle));
+    end
+    wait_header_slot(write_cycle + offset - read_lag, slot);
+    if (slot != write_cycle + offset - read_lag) begin
+      fail($sformatf("no header slot for a read in cycle %0d", write_cycle + offset));
+    end
+    ring_access(KIND_READ, ADDR_STATUS, 32'd0, answer, data);
+    if (answer !== KIND_OK) begin
+      fail($sformatf("STATUS read in cycle %0d of a commit answered %b", offset, answer));
+    end
+  endtask
+
+  task automatic test_lane_tracked();
+    logic [31:0] data;
+    logic [31:0] voids;
+    logic [31:0] updates;
+    logic [1:0] answer;
+    longint write_cycle;
+    longint release_at;
+
+    // Lanes on one source since the core reset that ends fifo_flags
+    source_delay = '{0.20, -0.10, 0.30, -0.20};
+    source_phase = '{0.3, -0.9, 0.6, 0.0};
+    build_source();
+    set_modes(MODE_SOURCE);
+    wait_commits(1);
+    expect_tracked(4'h0, "first commit after a core reset");
+    wait_commits(2);
+    expect_tracked(4'h0, "second commit after a core reset");
+    wait_commits(3);
+    expect_tracked(4'hf, "third commit after a core reset");
+    clear_status();
+    expect_tracked(4'hf, "after clear_status");
+
+    // A quiet lane under MAG_THRESHOLD, then one lane alone, which the field shows though no loop moves
+    lane_mode[2] = MODE_ZERO;
+    wait_commits(4);
+    expect_tracked(4'b1011, "lane 2 under MAG_THRESHOLD");
+    lane_mode[1] = MODE_ZERO;
+    lane_mode[3] = MODE_ZERO;
+    wait_commits(5);
+    expect_tracked(4'b0001, "lanes 1 to 3 under MAG_THRESHOLD");
+    csr_write(ADDR_MAG_THRESHOLD, 32'h0);
+    wait_commits(6);
+    expect_tracked(4'b0001, "MAG_THRESHOLD 0 with lanes 1 to 3 quiet, whose zero correlation is weak at every threshold");
+    csr_write(ADDR_MAG_THRESHOLD, 32'h100);
+    set_modes(MODE_SOURCE);
+
+    // track_en 0 runs no update. hold is set too, so that an update that ran would commit 0000.
+    csr_write(ADDR_CTRL, CTRL_HOLD);
+    csr_read(ADDR_UPDATE_COUNT, updates);
+    wait_sched(100);
+    wait_sched(3700);
+    expect_tracked(4'b0001, "track_en 0");
+    csr_expect(ADDR_UPDATE_COUNT, 32'hffff, updates, "track_en 0, UPDATE_COUNT");
+
+    // hold
+    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_HOLD);
+    wait_sched(100);
+    wait_sched(3700);
+    expect_tracked(4'h0, "hold");
+    csr_write(ADDR_CTRL, CTRL_TRACK);
+    wait_sched(100);
+    wait_sched(3700);
+    expect_tracked(4'hf, "hold cleared");
+
+    // freeze set in a capture voids the update. It still holds at the fit's start, so an update that was not
+    // void would commit 0000.
+    csr_read(ADDR_VOID_COUNT, voids);
+    csr_read(ADDR_UPDATE_COUNT, updates);
+    wait_sched(40);
+    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
+    if (model_sched >= CAPTURE_LENGTH) begin
+      fail("bench set freeze after the capture");
+    end
+    wait_sched(3700);
+    expect_tracked(4'hf, "freeze set in a capture");
+    expect_counts(voids[15:0], updates[15:0], "freeze set in a capture");
+    csr_write(ADDR_CTRL, CTRL_TRACK);
+
+    // freeze set after the capture and before the fit makes the fit hold
+    wait_sched(1000);
+    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
+    wait_sched(3700);
+    expect_tracked(4'h0, "freeze set after the capture");
+    expect_counts(voids[15:0], updates[15:0] + 16'd1, "freeze set after the capture");
+    csr_write(ADDR_CTRL, CTRL_TRACK);
+    wait_sched(3700);
+    expect_tracked(4'hf, "freeze cleared");
+
+    // A strobe in a capture voids the update and restarts the schedule. The voided update's commit would
+    // have come 3,440 cycles after the strobe, before sched 3450 of the restarted one.
+    csr_read(ADDR_VOID_COUNT, voids);
+    csr_read(ADDR_UPDATE_COUNT, updates);
+    wait_sched(200);
+    strobe();
+    expect_counts(voids[15:0] + 16'd1, updates[15:0], "strobe in a capture");
+    wait_sched(3450);
+    expect_tracked(4'hf, "update voided by a strobe");
+    csr_expect(ADDR_UPDATE_COUNT, 32'hffff, updates, "update voided by a strobe, UPDATE_COUNT");
+    wait_sched(3700);
+    expect_tracked(4'hf, "update after the restart");
+
+    // Core reset, and the read lag from strobes before the first commit
+    assert_core_reset();
+    hold_core_reset();
+    access_after_core_reset(KIND_READ, ADDR_STATUS, 32'd0, answer, data);
+    if (answer !== KIND_OK || data[STATUS_TRACKED +: 4] !== 4'h0 || data[STATUS_TABLE_VALID] !== 1'b0) begin
+      fail($sformatf("STATUS read in the first ring cycle after a core reset answered %b %h, expected lane_tracked 0000", answer, data));
+    end
+    wait_sched(600);
+    measure_read_lag();
+    if (model_sched >= 3100) begin
+      fail("the read lag was measured into the fit");
+    end
+    csr_write(ADDR_REF_DELAY, 32'h600);
+    wait_commits(1);
+    expect_tracked(4'h0, "first commit after a core reset");
+    wait_commits(2);
+    expect_tracked(4'h0, "second commit after a core reset");
+
+    // Reads in the cycle of a commit and in the cycle after
+    align_commit(1, write_cycle);
+    read_status_at(write_cycle, 1, data);
+    if (data[STATUS_TRACKED +: 4] !== 4'hf || data[STATUS_TABLE_VALID] !== 1'b1) begin
+      fail($sformatf("STATUS %h in the cycle after the third commit after a core reset, expected lane_tracked 1111", data));
+    end
+    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_HOLD);
+    align_commit(0, write_cycle);
+    read_status_at(write_cycle, 0, data);
+    if (data[STATUS_TRACKED +: 4] !== 4'hf || data[STATUS_TABLE_VALID] !== 1'b1) begin
+      fail($sformatf("STATUS %h in the cycle of a commit with hold, expected the old lane_tracked 1111", data));
+    end
+    wait_cycles(20);
+    expect_tracked(4'h0, "hold, after the commit");
+    csr_write(ADDR_CTRL, CTRL_TRACK);
+
+    // The first commit after a core reset, read in its cycle, keeps the old table_valid
+    assert_core_reset();
+    wait_until_cycle(core_reset_cycle + core_reset_cycles());
+    release_at = cycle + 2;
+    while ((release_at + RESET_EDGES + CAPTURE_LEAD + FIT_DONE - 1 - read_lag - slot_reference) % slot_cycles() != 0) begin
+      release_at++;
+    end
+    wait_until_cycle(release_at);
+    core_rst_n = 1'b1;
+    core_release_cycle = cycle;
+    read_status_at(release_at + RESET_EDGES + CAPTURE_LEAD + FIT_DONE - 1, 0, data);
+    if (data[STATUS_TRACKED +: 4] !== 4'h0 || data[STATUS_TABLE_VALID] !== 1'b0) begin
+      fail($sformatf("STATUS %h in the cycle of the first commit after a core reset, expected lane_tracked 0000 and table_valid 0",
+                     data));
+    end
+    wait_cycles(20);
+    csr_expect(ADDR_STATUS, 32'hf << STATUS_TRACKED | 32'h1 << STATUS_TABLE_VALID, 32'h1 << STATUS_TABLE_VALID,
+               "after the first commit after a core reset");
+  endtask
+
 
   // MAIN
   initial begin : main
@@ -3282,11 +4074,22 @@
       "track": test_track();
       "ring_csr": test_ring_csr();
       "phase_sweep": test_phase_sweep();
-      "fifo_flags": test_fifo_flags();
+      "fifo_flags": begin
+        test_fifo_flags();
+        test_lane_tracked();
+      end
       "track_exact": test_track_exact();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    if (status_reads > 0) begin
+      $display("FIGURE lane_tracked_checks %0d", tracked_checks);
+      note($sformatf("%0d STATUS reads, lane_tracked compared in %0d and on some lanes only in %0d", status_reads,
+                     tracked_checks, tracked_partial));
+      if (tracked_checks == 0) begin
+        fail("no STATUS read compared lane_tracked");
+      end
+    end
     $display("FIGURE cycles %0d", cycle);
     note($sformatf("%0d beam samples compared with the reference", checked_samples));
     if (checked_samples == 0 && test_name != "ring_csr") begin

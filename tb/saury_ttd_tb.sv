module saury_ttd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import saury_ref_pkg::*;

  // RECORD SIZES AND CONSTANTS
  localparam int RECORD_BITS = 17;
  localparam int RECORD_DEPTH = 1 << RECORD_BITS;
  localparam longint MASK = RECORD_DEPTH - 1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int RESET_EDGES = 4;      // reset_sync holds a released reset for this many edges
  localparam int RING_TIMEOUT = 400;   // ring cycles
  localparam int LATENCY_LIMIT = 21;
  localparam int UPDATE_CYCLES = 4096;
  localparam int CAPTURE_CYCLES = 1024;
  localparam int MAX_ERRORS = 30;

  localparam int MODE_ZERO = 0;
  localparam int MODE_NOISE = 1;
  localparam int MODE_SOURCE = 2;
  localparam int MODE_FILE = 3;

  // CSR MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_REF_DELAY = 16'h0003;
  localparam logic [15:0] ADDR_PASSBAND = 16'h0004;
  localparam logic [15:0] ADDR_MAG_THRESHOLD = 16'h0005;
  localparam logic [15:0] ADDR_LOOP_SHIFT = 16'h0006;
  localparam logic [15:0] ADDR_VOID_COUNT = 16'h0007;
  localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_COMMIT_INDEX = 16'h0009;
  localparam logic [15:0] ADDR_LANE_BASE = 16'h0010;
  localparam logic [15:0] ADDR_RX_PHASE = 16'h0020;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_SNAPSHOT = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5A77_0100;
  localparam logic [31:0] CTRL_TRACK = 32'h1;
  localparam logic [31:0] CTRL_FREEZE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] CTRL_HOLD = 32'h8;

  localparam int STATUS_DOWN = 0;
  localparam int STATUS_FAULT = 4;
  localparam int STATUS_OVERFLOW = 8;
  localparam int STATUS_UNDERFLOW = 12;
  localparam int STATUS_RING_DROP = 16;
  localparam int STATUS_TABLE_VALID = 17;

  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_OK = 2'b10;
  localparam logic [1:0] KIND_ERROR = 2'b11;

  function automatic logic [15:0] lane_address(int lane, int register);
    return ADDR_LANE_BASE + 16'(4 * lane + register);
  endfunction

  function automatic logic [15:0] delay_state_address(int lane);
    return lane_address(lane, 0);
  endfunction

  function automatic logic [15:0] phase_state_address(int lane);
    return lane_address(lane, 1);
  endfunction

  function automatic logic [15:0] gain_address(int lane);
    return lane_address(lane, 2);
  endfunction

  function automatic logic [15:0] applied_address(int lane);
    return lane_address(lane, 3);
  endfunction

  function automatic logic [15:0] table_address(int lane, int entry);
    return ADDR_TABLE + 16'(256 * lane + (entry & 255));
  endfunction

  function automatic logic [15:0] snapshot_address(int stream, int word);
    return ADDR_SNAPSHOT + 16'(256 * stream + word);
  endfunction

  function automatic logic [31:0] make_word(int delay, int mu, int weight_i, int weight_q);
    word_t word;
    word.delay = 3'(delay);
    word.mu = 9'(mu);
    word.weight_i = 10'(weight_i);
    word.weight_q = 10'(weight_q);
    return 32'(word);
  endfunction

  // PLUSARGS
  string test_name = "workload";
  real core_period = 0.888889;
  real ring_period = 4.0;
  real start_time = 2.0;
  real rx_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  int unsigned seed = 1;
  bit clocks_on = 1'b0;

  // DUT PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  rx_clk = 4'b0000;
  logic [3:0]  rx_rst_n = 4'b1111;
  logic [15:0] rx_data [4] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
  logic [23:0] beam_data;
  logic        beam_valid;
  logic        frame_strobe = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  saury_ttd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .frame_strobe   (frame_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESULTS
  longint cycle = 0;
  int errors = 0;
  longint checked_samples = 0;

  // Every failure is printed, and the run goes on so that later checks still report.
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    if (errors >= MAX_ERRORS) begin
      $error("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // CORE AND RING CLOCKS
  real edge_time [RECORD_DEPTH];
  logic [23:0] beam_record [RECORD_DEPTH];
  logic beam_valid_record [RECORD_DEPTH];

  initial begin : core_clock
    longint edge_count;
    edge_count = 0;
    wait (clocks_on);
    forever begin
      #(start_time + edge_count * core_period / 2.0 - $realtime);
      core_clk = !core_clk;
      edge_count++;
      if (!core_clk && cycle != edge_count / 2) begin
        fail($sformatf("bench lost a core clock edge: %0d rising edges, cycle count %0d", edge_count / 2, cycle));
        cycle = edge_count / 2;
      end
    end
  end

  initial begin : ring_clock
    longint edge_count;
    edge_count = 0;
    wait (clocks_on);
    forever begin
      #(start_time + 1.3 + edge_count * ring_period / 2.0 - $realtime);
      ring_clk = !ring_clk;
      edge_count++;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    edge_time[cycle & MASK] = $realtime;
  end

  always @(negedge core_clk) begin
    beam_record[cycle & MASK] = beam_data;
    beam_valid_record[cycle & MASK] = beam_valid;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // CONVERTER LANES
  real rx_half [4];
  real rx_base [4];
  int rx_version [4] = '{0, 0, 0, 0};
  bit rx_stop [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint rx_rises [4] = '{0, 0, 0, 0};
  longint bus_index [4] = '{0, 0, 0, 0};
  int lane_mode [4] = '{MODE_ZERO, MODE_ZERO, MODE_ZERO, MODE_ZERO};
  longint burst_first [4] = '{NEVER, NEVER, NEVER, NEVER};
  int burst_length [4] = '{0, 0, 0, 0};
  bit burst_fixed [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [15:0] burst_value [4] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
  logic [15:0] lane_sample [4][RECORD_DEPTH];
  real capture_time [4][RECORD_DEPTH];
  logic [15:0] source_table [4][4096];
  real source_delay [4] = '{0.0, 0.0, 0.0, 0.0};
  real source_phase [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic logic [15:0] random_sample(int amplitude);
    logic [7:0] value_i;
    logic [7:0] value_q;
    value_i = 8'($urandom_range(2 * amplitude) - amplitude);
    value_q = 8'($urandom_range(2 * amplitude) - amplitude);
    return {value_i, value_q};
  endfunction

  // I and Q are added separately, and the source stays within 120 so that neither wraps.
  function automatic logic [15:0] add_samples(logic [15:0] first, logic [15:0] second);
    logic [7:0] sum_i;
    logic [7:0] sum_q;
    sum_i = first[15:8] + second[15:8];
    sum_q = first[7:0] + second[7:0];
    return {sum_i, sum_q};
  endfunction

  // Data of the bit-exact tracking run, from the reference model
  localparam int EXACT_PERIOD = 4096;
  localparam int EXACT_LINES = 65;
  localparam logic [31:0] EXACT_MARKER = 32'h5A77_0000 + EXACT_LINES;

  logic [63:0] exact_input [EXACT_PERIOD];
  logic [31:0] exact_snapshot [1280];
  logic [31:0] exact_expect [EXACT_LINES];
  longint exact_shift [4] = '{0, 0, 0, 0};  // period position less bus index, for each lane

  function automatic logic [15:0] next_sample(int lane, longint index);
    if (index >= burst_first[lane] && index < burst_first[lane] + burst_length[lane]) begin
      return burst_fixed[lane] ? burst_value[lane] : random_sample(100);
    end
    case (lane_mode[lane])
      MODE_NOISE: return random_sample(100);
      MODE_SOURCE: return add_samples(source_table[lane][index & 4095], random_sample(5));
      MODE_FILE: return exact_input[(index + exact_shift[lane]) & (EXACT_PERIOD - 1)][16 * lane +: 16];
      default: return 16'h0000;
    endcase
  endfunction

  bit [3:0] rx_reset_request = 4'b0000;
  bit [3:0] rx_reset_level = 4'b1111;
  longint rx_reset_index [4] = '{0, 0, 0, 0};

  // Each lane steps on a grid of quarter rx periods from its base: even steps are clock edges, rising at
  // multiples of four, and odd steps change the data, so every sample is centred on its capturing edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin : lane_driver
      int version;
      real step;
      real count;
      longint position;
      bit rising;
      bit data_due;
      data_due = 1'b0;
      wait (clocks_on);
      forever begin
        version = rx_version[lane];
        step = rx_half[lane] / 2.0;
        count = $floor(($realtime + 0.0005 - rx_base[lane]) / step) + 1.0;
        #(rx_base[lane] + count * step - $realtime);
        position = longint'(count);
        if (version != rx_version[lane]) begin
          continue;
        end
        if (position % 2 == 0) begin
          rising = (position % 4 == 0);
          if (!rx_stop[lane] && rx_clk[lane] != rising) begin
            rx_clk[lane] = rising;
            capture_time[lane][bus_index[lane] & MASK] = $realtime;
            if (rising) begin
              rx_rises[lane]++;
            end
            data_due = 1'b1;
          end
        end else if (data_due) begin
          data_due = 1'b0;
          if (rx_reset_request[lane] && rx_clk[lane]) begin
            rx_rst_n[lane] = rx_reset_level[lane];
            rx_reset_index[lane] = bus_index[lane];
            rx_reset_request[lane] = 1'b0;
          end
          bus_index[lane]++;
          lane_sample[lane][bus_index[lane] & MASK] = next_sample(lane, bus_index[lane]);
          rx_data[lane] = lane_sample[lane][bus_index[lane] & MASK];
        end
      end
    end
  end

  task automatic set_modes(int mode);
    for (int lane = 0; lane < 4; lane++) begin
      lane_mode[lane] = mode;
    end
  endtask

  task automatic set_rx_phase(int lane, real phase);
    rx_base[lane] = start_time + phase;
    rx_half[lane] = core_period;
    rx_version[lane]++;
  endtask

  // Noise band-limited to 0.8 pi, the same on every lane but for the lane's own delay and phase, periodic in
  // 4,096 samples. Each lane is a windowed-sinc interpolation of one white sequence, at about 24 LSB rms.
  task automatic build_source_body();
    real white_i [4096];
    real white_q [4096];
    real shape [4][49];
    real offset;
    real sum_i;
    real sum_q;
    real rotate_i;
    real rotate_q;
    int rounded_i;
    int rounded_q;
    for (int index = 0; index < 4096; index++) begin
      white_i[index] = real'($urandom_range(20000)) / 10000.0 - 1.0;
      white_q[index] = real'($urandom_range(20000)) / 10000.0 - 1.0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < 49; tap++) begin
        offset = real'(tap - 24) - source_delay[lane];
        shape[lane][tap] = (offset > -0.000001 && offset < 0.000001) ? 0.8 : $sin(2.513274123 * offset) / (3.141592654 * offset);
        shape[lane][tap] *= (offset > -27.0 && offset < 27.0) ? 0.5 + 0.5 * $cos(3.141592654 * offset / 27.0) : 0.0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 4096; index++) begin
        sum_i = 0.0;
        sum_q = 0.0;
        for (int tap = 0; tap < 49; tap++) begin
          sum_i += shape[lane][tap] * white_i[(index - tap + 24 + 4096) % 4096];
          sum_q += shape[lane][tap] * white_q[(index - tap + 24 + 4096) % 4096];
        end
        rotate_i = 46.0 * (sum_i * $cos(source_phase[lane]) - sum_q * $sin(source_phase[lane]));
        rotate_q = 46.0 * (sum_i * $sin(source_phase[lane]) + sum_q * $cos(source_phase[lane]));
        rounded_i = $rtoi(rotate_i + (rotate_i < 0.0 ? -0.5 : 0.5));
        rounded_q = $rtoi(rotate_q + (rotate_q < 0.0 ? -0.5 : 0.5));
        rounded_i = rounded_i > 120 ? 120 : (rounded_i < -120 ? -120 : rounded_i);
        rounded_q = rounded_q > 120 ? 120 : (rounded_q < -120 ? -120 : rounded_q);
        source_table[lane][index] = {8'(rounded_i), 8'(rounded_q)};
      end
    end
  endtask

  task automatic wait_rx_rises(int lane, int count);
    longint target;
    target = rx_rises[lane] + count;
    while (rx_rises[lane] < target) @(rx_clk);
  endtask

  // RESETS
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1000;
  longint ring_reset_edges = 0;

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // The lane driver changes an rx reset half an rx period after a rising edge, together with the data, so
  // that no bench event coincides with a core edge. The index is the even sample that edge captured.
  task automatic change_rx_reset(int lane, bit level, output longint index);
    rx_reset_level[lane] = level;
    rx_reset_request[lane] = 1'b1;
    wait (!rx_reset_request[lane]);
    index = rx_reset_index[lane];
  endtask

  task automatic assert_rx_reset(int lane, output longint index);
    change_rx_reset(lane, 1'b0, index);
  endtask

  task automatic release_rx_reset(int lane, output longint index);
    change_rx_reset(lane, 1'b1, index);
  endtask

  // Beam held low in core reset
  longint core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_reset_edges >= 2 && beam_valid !== 1'b0) begin
      fail($sformatf("beam_valid is %b during core reset", beam_valid));
    end
    if (cycle > 40 && core_rst_n && beam_valid === 1'b1 && $isunknown(beam_data)) begin
      fail("beam_data is unknown while beam_valid is high");
    end
  end

  // Ring idle in ring reset
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges = ring_reset_edges + 1;
    end else begin
      ring_reset_edges = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edges >= 2 && ring_out_frame !== 1'b0) begin
      fail($sformatf("ring_out_frame is %b during ring reset", ring_out_frame));
    end
  end

  // STROBES
  longint last_strobe_cycle = -1;
  bit strobing = 1'b0;       // flags seen by forked strobe processes
  bit strobing_done = 1'b0;
  bit burst_done = 1'b0;

  task automatic strobe();
    @(negedge core_clk);
    frame_strobe = 1'b1;
    last_strobe_cycle = cycle + 1;
    @(negedge core_clk);
    frame_strobe = 1'b0;
  endtask

  // RING MASTER
  logic [55:0] ring_frames [$];
  logic [7:0] frame_bytes [7];
  int frame_count = 0;

  // Sample on the rising edge, before the node's outputs change, so that a task woken by a falling edge finds
  // the frames of earlier edges whatever order the simulator runs the two in.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      frame_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (frame_count != 0) begin
        fail($sformatf("ring frame cut short after %0d bytes", frame_count));
      end
      frame_bytes[0] = ring_out_data;
      frame_count = 1;
    end else if (frame_count > 0) begin
      frame_bytes[frame_count] = ring_out_data;
      frame_count++;
      if (frame_count == 7) begin
        ring_frames.push_back({frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5], frame_bytes[6]});
        frame_count = 0;
      end
    end else if (ring_out_frame !== 1'b0 && clocks_on && cycle > 40) begin
      fail($sformatf("ring_out_frame is %b", ring_out_frame));
    end
  end

  task automatic ring_drive(logic [7:0] header, logic [15:0] address, logic [31:0] data);
    logic [7:0] bytes [7];
    bytes = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_frame = (index == 0);
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_wait_frame(int limit, output bit found, output logic [55:0] frame);
    found = 1'b0;
    frame = '0;
    for (int count = 0; count < limit && ring_frames.size() == 0; count++) begin
      @(negedge ring_clk);
    end
    if (ring_frames.size() != 0) begin
      found = 1'b1;
      frame = ring_frames.pop_front();
    end
  endtask

  task automatic ring_transaction(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                                  output logic [1:0] answer, output logic [31:0] answer_data);
    bit found;
    logic [55:0] frame;
    if (ring_frames.size() != 0) begin
      fail($sformatf("%0d unexpected ring frames, first %h", ring_frames.size(), ring_frames[0]));
      ring_frames.delete();
    end
    ring_drive({kind, 6'd0}, address, data);
    ring_wait_frame(RING_TIMEOUT, found, frame);
    answer = 2'bxx;
    answer_data = 'x;
    if (!found) begin
      fail($sformatf("no ring response to %s of %h", kind == KIND_WRITE ? "write" : "read", address));
    end else begin
      answer = frame[55:54];
      answer_data = frame[31:0];
      if (frame[53:48] != 6'd0 || frame[47:32] != address || !(answer inside {KIND_OK, KIND_ERROR})) begin
        fail($sformatf("ring response %h does not answer %s of %h", frame, kind == KIND_WRITE ? "write" : "read", address));
      end else if (answer == KIND_ERROR && answer_data != 32'd0) begin
        fail($sformatf("error response to %h carries data %h", address, answer_data));
      end else if (answer == KIND_OK && kind == KIND_WRITE && answer_data != data) begin
        fail($sformatf("write response to %h carries %h, not the written %h", address, answer_data, data));
      end
    end
    wait_ring_cycles(2);
  endtask

  // Every ring transaction runs in this one process, so that its code is built once.
  int ring_requests = 0;
  int ring_served = 0;
  bit ring_raw = 1'b0;
  logic [7:0] ring_request_header = 8'h00;
  logic [15:0] ring_request_address = 16'h0000;
  logic [31:0] ring_request_data = 32'h0;
  logic [1:0] ring_reply = 2'b00;
  logic [31:0] ring_reply_data = 32'h0;

  initial begin : ring_server
    forever begin
      wait (ring_requests != ring_served);
      if (ring_raw) begin
        ring_drive(ring_request_header, ring_request_address, ring_request_data);
      end else begin
        ring_transaction(ring_request_header[7:6], ring_request_address, ring_request_data, ring_reply, ring_reply_data);
      end
      ring_served++;
    end
  end

  task automatic ring_send(logic [7:0] header, logic [15:0] address, logic [31:0] data);
    ring_raw = 1'b1;
    ring_request_header = header;
    ring_request_address = address;
    ring_request_data = data;
    ring_requests++;
    wait (ring_served == ring_requests);
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] answer, output logic [31:0] answer_data);
    ring_raw = 1'b0;
    ring_request_header = {kind, 6'd0};
    ring_request_address = address;
    ring_request_data = data;
    ring_requests++;
    wait (ring_served == ring_requests);
    answer = ring_reply;
    answer_data = ring_reply_data;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] answer;
    ring_access(KIND_READ, address, 32'd0, answer, data);
    if (answer !== KIND_OK) begin
      fail($sformatf("read of %h answered %b", address, answer));
    end
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] answer;
    logic [31:0] echo;
    ring_access(KIND_WRITE, address, data, answer, echo);
    if (answer !== KIND_OK) begin
      fail($sformatf("write of %h to %h answered %b", data, address, answer));
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [1:0] answer;
    logic [31:0] echo;
    ring_access(kind, address, data, answer, echo);
    if (answer !== KIND_ERROR) begin
      fail($sformatf("%s: %s of %h answered %b, expected an error", what, kind == KIND_WRITE ? "write" : "read", address, answer));
    end
  endtask

  task automatic read_applied(output word_set_t words);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(applied_address(lane), data);
      words[lane] = data;
    end
  endtask

  task automatic read_table(input int entry, output word_set_t words);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(table_address(lane, entry), data);
      words[lane] = data;
    end
  endtask

  task automatic clear_status();
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_CLEAR);
  endtask

  // Polls COMMIT_INDEX until it moves. The commit lies between the start of the last read that saw the old
  // value and the end of the first read that saw the new one.
  longint commit_low = 0;
  longint commit_high = 0;
  int commit_index = 0;

  task automatic wait_commit_body(longint limit);
    logic [31:0] first;
    logic [31:0] now;
    longint previous;
    longint start;
    csr_read(ADDR_COMMIT_INDEX, first);
    previous = cycle;
    now = first;
    while (now == first) begin
      start = cycle;
      csr_read(ADDR_COMMIT_INDEX, now);
      if (now == first) begin
        previous = start;
      end
      if (cycle > limit) begin
        fail($sformatf("no table commit by cycle %0d", limit));
        return;
      end
    end
    commit_low = previous;
    commit_high = cycle;
    commit_index = int'(now[7:0]);
  endtask

  // REFERENCE
  longint lane_offset [4] = '{0, 0, 0, 0};  // output cycle minus lane slot
  longint blank_first [4] = '{NEVER, NEVER, NEVER, NEVER};
  longint blank_last [4] = '{NEVER, NEVER, NEVER, NEVER};
  int lane_latency [4] = '{0, 0, 0, 0};
  word_set_t candidate_sets [$];
  longint switch_cycles [$];
  int switch_sets [$];

  function automatic logic [15:0] effective_sample(int lane, longint index);
    if (index >= blank_first[lane] && index < blank_last[lane]) begin
      return 16'h0000;
    end
    return lane_sample[lane][index & MASK];
  endfunction

  function automatic logic [23:0] reference_beam(longint at, word_set_t words, logic [3:0] lanes);
    longint sum_i;
    longint sum_q;
    longint out_i;
    longint out_q;
    longint slot;
    word_t word;
    window_t taps;
    sum_i = 0;
    sum_q = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        word = word_t'(words[lane]);
        slot = at - lane_offset[lane];
        for (int tap = 0; tap < TAPS; tap++) begin
          taps[tap] = effective_sample(lane, slot - longint'(word.delay) - tap);
        end
        lane_output(taps, word, out_i, out_q);
        sum_i += out_i;
        sum_q += out_q;
      end
    end
    return beam_output(sum_i, sum_q);
  endfunction

  function automatic bit beam_matches(longint at, word_set_t words, logic [3:0] lanes);
    return beam_valid_record[at & MASK] === 1'b1 && beam_record[at & MASK] === reference_beam(at, words, lanes);
  endfunction

  function automatic int count_mismatches(longint first, longint last, word_set_t words, logic [3:0] lanes);
    int bad;
    bad = 0;
    for (longint at = first; at <= last; at++) begin
      if (!beam_matches(at, words, lanes)) begin
        bad++;
      end
    end
    return bad;
  endfunction

  function automatic void check_beam_body(string what, longint first, longint last, word_set_t words, logic [3:0] lanes);
    int bad;
    logic [23:0] expected;
    bad = 0;
    if (last - first >= RECORD_DEPTH - 1000 || last >= cycle) begin
      fail($sformatf("%s: window %0d to %0d is outside the record", what, first, last));
      return;
    end
    for (longint at = first; at <= last; at++) begin
      if (!beam_matches(at, words, lanes)) begin
        expected = reference_beam(at, words, lanes);
        if (bad < 4) begin
          $display("  cycle %0d: beam %h valid %b, reference %h", at, beam_record[at & MASK], beam_valid_record[at & MASK], expected);
        end
        bad++;
      end
    end
    checked_samples += last - first + 1;
    if (bad != 0) begin
      fail($sformatf("%s: %0d of %0d beam samples differ from the reference", what, bad, last - first + 1));
    end
  endfunction

  // Every output must match one of the candidate word sets, taken in order. Returns the index of the last
  // set used.
  function automatic int check_sequence_body(string what, longint first, longint last, logic [3:0] lanes);
    int current;
    int found;
    int bad;
    current = 0;
    bad = 0;
    switch_cycles.delete();
    switch_sets.delete();
    if (last - first >= RECORD_DEPTH - 1000 || last >= cycle) begin
      fail($sformatf("%s: window %0d to %0d is outside the record", what, first, last));
      return -1;
    end
    for (longint at = first; at <= last; at++) begin
      if (beam_matches(at, candidate_sets[current], lanes)) begin
        while (current + 1 < candidate_sets.size() && candidate_sets[current + 1] == candidate_sets[current]) begin
          current++;
        end
      end else begin
        found = -1;
        for (int next = current + 1; next < candidate_sets.size() && found < 0; next++) begin
          if (beam_matches(at, candidate_sets[next], lanes)) begin
            found = next;
          end
        end
        if (found >= 0) begin
          current = found;
          switch_cycles.push_back(at);
          switch_sets.push_back(found);
        end else begin
          if (bad < 4) begin
            $display("  cycle %0d: beam %h valid %b, reference %h with set %0d, %h with set %0d", at,
                     beam_record[at & MASK], beam_valid_record[at & MASK], reference_beam(at, candidate_sets[current], lanes), current,
                     current + 1 < candidate_sets.size() ? reference_beam(at, candidate_sets[current + 1], lanes) : 24'h0, current + 1);
          end
          bad++;
        end
      end
    end
    checked_samples += last - first + 1;
    if (bad != 0) begin
      fail($sformatf("%s: %0d of %0d beam samples match no steering update", what, bad, last - first + 1));
    end
    return current;
  endfunction

  // CALIBRATION
  // A short random burst on each lane in turn, with the other lanes quiet, gives the offset from lane slot
  // to beam cycle, and from it the latency.
  longint calibration_first [4] = '{0, 0, 0, 0};

  task automatic calibrate_body(input word_set_t words, input string what, output bit ok);
    int saved [4];
    longint nearest;
    longint last;
    int hits;
    longint found;
    ok = 1'b1;
    saved = lane_mode;
    set_modes(MODE_ZERO);
    wait_cycles(80);
    for (int lane = 0; lane < 4; lane++) begin
      calibration_first[lane] = ((bus_index[lane] + 40 + 160 * lane) | 1) + 1;
      burst_first[lane] = calibration_first[lane];
      burst_length[lane] = 8;
      burst_fixed[lane] = 1'b0;
    end
    while (bus_index[3] < calibration_first[3] + 8) @(negedge core_clk);
    wait_cycles(140);
    lane_mode = saved;
    for (int lane = 0; lane < 4; lane++) begin
      burst_first[lane] = NEVER;
    end

    for (int lane = 0; lane < 4; lane++) begin
      hits = 0;
      found = 0;
      nearest = cycle - bus_index[lane];
      for (longint offset = nearest - 10; offset <= nearest + 70; offset++) begin
        lane_offset[lane] = offset;
        last = calibration_first[lane] + offset + 8 + 7 + TAPS + 2;
        if (last < cycle && count_mismatches(calibration_first[lane] + offset - 2, last, words, 4'(1 << lane)) == 0) begin
          hits++;
          found = offset;
        end
      end
      if (hits != 1) begin
        fail($sformatf("%s: lane %0d burst found at %0d offsets in the beam", what, lane, hits));
        ok = 1'b0;
      end else begin
        lane_offset[lane] = found;
        lane_latency[lane] = latency_of(lane, calibration_first[lane]);
      end
    end
    if (ok) begin
      note($sformatf("%s: lane offsets %0d %0d %0d %0d, latency %0d %0d %0d %0d cycles", what,
                     lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3],
                     lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3]));
    end
  endtask

  // From the rising rx edge that captures an even sample to the core edge that loads it into the beam
  // register at the interpolation point
  function automatic int latency_of(int lane, longint index);
    longint out_cycle;
    real span;
    out_cycle = index + INTERP_TAP + lane_offset[lane];
    span = edge_time[out_cycle & MASK] - capture_time[lane][index & MASK];
    return $rtoi($ceil(span / core_period - 0.001));
  endfunction

  function automatic int worst_latency();
    int worst;
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      worst = lane_latency[lane] > worst ? lane_latency[lane] : worst;
    end
    return worst;
  endfunction

  // CHECK SERVER
  // Checks, calibration and commit polling each run in this one process, so that their code is built once.
  localparam int RUN_CHECK = 1;
  localparam int RUN_SEQUENCE = 2;
  localparam int RUN_CALIBRATE = 3;
  localparam int RUN_COMMIT = 4;
  localparam int RUN_SOURCE = 5;

  int command_requests = 0;
  int command_served = 0;
  int command = 0;
  string command_text = "";
  longint command_first = 0;
  longint command_last = 0;
  word_set_t command_words = '0;
  logic [3:0] command_lanes = 4'b0000;
  int command_result = 0;
  bit command_ok = 1'b0;

  initial begin : check_server
    forever begin
      wait (command_requests != command_served);
      case (command)
        RUN_CHECK: check_beam_body(command_text, command_first, command_last, command_words, command_lanes);
        RUN_SEQUENCE: command_result = check_sequence_body(command_text, command_first, command_last, command_lanes);
        RUN_CALIBRATE: calibrate_body(command_words, command_text, command_ok);
        RUN_COMMIT: wait_commit_body(command_last);
        RUN_SOURCE: build_source_body();
        default: fail($sformatf("unknown check command %0d", command));
      endcase
      command_served++;
    end
  end

  task automatic run_command(int what);
    command = what;
    command_requests++;
    wait (command_served == command_requests);
  endtask

  task automatic check_beam(string what, longint first, longint last, word_set_t words, logic [3:0] lanes);
    command_text = what;
    command_first = first;
    command_last = last;
    command_words = words;
    command_lanes = lanes;
    run_command(RUN_CHECK);
  endtask

  task automatic check_sequence(input string what, input longint first, input longint last, input logic [3:0] lanes, output int last_set);
    command_text = what;
    command_first = first;
    command_last = last;
    command_lanes = lanes;
    run_command(RUN_SEQUENCE);
    last_set = command_result;
  endtask

  task automatic calibrate(input word_set_t words, input string what, output bit ok);
    command_text = what;
    command_words = words;
    run_command(RUN_CALIBRATE);
    ok = command_ok;
  endtask

  task automatic wait_commit(longint limit);
    command_last = limit;
    run_command(RUN_COMMIT);
  endtask

  task automatic build_source();
    run_command(RUN_SOURCE);
  endtask

  // BRING-UP
  longint filled_cycle = 0;

  // beam_valid rises on the (FARROW_TAPS + 17)th edge that sees the core reset released, and the domain
  // reset runs four edges past the pin.
  function automatic void check_valid_rise(string what);
    longint rise;
    rise = NEVER;
    for (longint at = core_release_cycle + 1; at < cycle && rise == NEVER; at++) begin
      if (beam_valid_record[at & MASK] === 1'b1) begin
        rise = at;
      end
    end
    if (rise - core_release_cycle != RESET_EDGES + TAPS + 17) begin
      fail($sformatf("%s: beam_valid rose %0d cycles after the core reset pin was released, expected %0d", what,
                     rise - core_release_cycle, RESET_EDGES + TAPS + 17));
    end
  endfunction

  task automatic bring_up();
    longint index;
    #0.5;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
    clocks_on = 1'b1;
    wait_cycles(16);
    for (int lane = 0; lane < 4; lane++) begin
      release_rx_reset(lane, index);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(8);
    release_core_reset();
    for (int count = 0; count < 400 && beam_valid !== 1'b1; count++) begin
      @(negedge core_clk);
    end
    if (beam_valid !== 1'b1) begin
      fail("beam_valid never rose after reset");
    end
    filled_cycle = cycle;
    note($sformatf("beam valid %0d cycles after core reset release", filled_cycle - core_release_cycle));
    csr_expect(ADDR_ID, '1, ID_VALUE, "ID after reset");
    check_valid_rise("bring-up");
  endtask

  // Loop states for the next commit
  int program_gain [4] = '{256, 256, 256, 256};

  task automatic program_states(input int delay [4], input int mu [4], input int phase [4]);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(delay_state_address(lane), (32'(delay[lane]) << 17) | (32'(mu[lane]) << 8));
      csr_write(phase_state_address(lane), 32'(phase[lane] & 16'hffff));
      csr_write(gain_address(lane), 32'(program_gain[lane]));
    end
  endtask

  // Both ways of holding the loops are used, so that commits carry the loop states as written.
  task automatic hold_loops();
    csr_write(ADDR_MAG_THRESHOLD, 32'h00ff_ffff);
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_HOLD);
  endtask

  function automatic bit word_is(logic [31:0] word, int delay, int mu);
    word_t fields;
    fields = word_t'(word);
    return fields.delay == 3'(delay) && fields.mu == 9'(mu);
  endfunction

  // Word built from a loop state, the weight within two steps
  function automatic void check_state_word(string what, logic [31:0] word, int delay, int mu, int phase, int gain);
    word_t fields;
    real angle;
    int weight_i;
    int weight_q;
    fields = word_t'(word);
    angle = 6.283185307 * real'(phase & 16'hffff) / 65536.0;
    weight_i = $rtoi(real'(gain) * $cos(angle) + (($cos(angle) < 0.0) ? -0.5 : 0.5));
    weight_q = $rtoi(real'(gain) * $sin(angle) + (($sin(angle) < 0.0) ? -0.5 : 0.5));
    weight_i = weight_i > 511 ? 511 : (weight_i < -512 ? -512 : weight_i);
    weight_q = weight_q > 511 ? 511 : (weight_q < -512 ? -512 : weight_q);
    if (fields.delay != 3'(delay) || fields.mu != 9'(mu)) begin
      fail($sformatf("%s: word %s, expected delay %0d and mu %0d", what, word_text(word), delay, mu));
    end
    if (int'(fields.weight_i) - weight_i > 2 || weight_i - int'(fields.weight_i) > 2
        || int'(fields.weight_q) - weight_q > 2 || weight_q - int'(fields.weight_q) > 2) begin
      fail($sformatf("%s: word %s, expected a weight near (%0d, %0d)", what, word_text(word), weight_i, weight_q));
    end
  endfunction

  // WORKLOAD
  // Programs new loop states, strobes every second cycle across the next commit and returns the first beam
  // cycle computed with the new words.
  task automatic commit_switch(input int tag, output longint switch_cycle);
    word_set_t previous;
    word_set_t current;
    word_set_t committed;
    int delay [4];
    int mu [4];
    int phase [4];
    int last_set;
    longint burst_start;
    longint burst_end;
    for (int lane = 0; lane < 4; lane++) begin
      delay[lane] = (tag + lane + 2) % 8;
      mu[lane] = (173 * tag + 59 * lane) % 512;
      phase[lane] = 9001 * tag + 12007 * lane;
    end
    burst_start = commit_low + UPDATE_CYCLES - 60;
    burst_end = commit_high + UPDATE_CYCLES + 60;
    program_states(delay, mu, phase);
    read_applied(previous);
    read_table(commit_index, current);
    burst_done = 1'b0;
    fork
      begin
        strobe_burst(burst_start, burst_end, 0);
        burst_done = 1'b1;
      end
    join_none
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    read_table(commit_index, committed);
    wait (burst_done);
    wait_cycles(60);
    // Strobes before the commit load the entry that was current, so the beam may switch twice.
    candidate_sets.delete();
    candidate_sets.push_back(previous);
    candidate_sets.push_back(current);
    candidate_sets.push_back(committed);
    check_sequence($sformatf("strobe burst across commit %0d", commit_index), burst_start - 200, cycle - 2, 4'b1111, last_set);
    switch_cycle = -1;
    for (int index = 0; index < switch_sets.size(); index++) begin
      if (switch_sets[index] == 2) begin
        switch_cycle = switch_cycles[index];
      end
    end
    if (last_set != 2 || switch_cycle < 0) begin
      fail($sformatf("strobe burst across commit %0d: the beam never took the new words", commit_index));
    end
  endtask

  task automatic test_workload();
    word_set_t words;
    bit ok;
    logic [31:0] data;
    logic [31:0] voids;
    logic [31:0] updates;
    longint traffic_start;
    longint traffic_end;
    longint handled_strobe;
    longint valid_cycles;
    longint commit_lows [$];
    longint commit_highs [$];
    real low_bound;
    real high_bound;
    int interval;
    int last_set;
    longint first_switch;
    longint last_switch;

    bring_up();
    read_applied(words);
    calibrate(words, "workload", ok);
    csr_read(ADDR_UPDATE_COUNT, updates);

    source_delay = '{0.30, -0.20, 0.15, -0.25};
    source_phase = '{0.5, -0.3, 1.1, -0.8};
    build_source();
    set_modes(MODE_SOURCE);
    candidate_sets.delete();
    candidate_sets.push_back(words);
    traffic_start = cycle;
    traffic_end = traffic_start + 9 * UPDATE_CYCLES;

    fork
      begin : strobes
        for (longint at = traffic_start + 2048; at < traffic_end - 256; at += 2048) begin
          wait_until_cycle(at - 1);
          strobe();
        end
      end
    join_none

    // Commit polling and applied words
    handled_strobe = last_strobe_cycle;
    while (cycle < traffic_end) begin
      if (last_strobe_cycle != handled_strobe) begin
        handled_strobe = last_strobe_cycle;
        read_applied(words);
        candidate_sets.push_back(words);
      end
      wait_commit(traffic_end + UPDATE_CYCLES);
      if (commit_low > traffic_start + 2 * UPDATE_CYCLES) begin
        commit_lows.push_back(commit_low);
        commit_highs.push_back(commit_high);
      end
    end
    wait_cycles(20);

    check_sequence("workload beam", traffic_start + 200, cycle - 2, 4'b1111, last_set);
    if (last_set != candidate_sets.size() - 1) begin
      fail($sformatf("workload: the beam ends on steering update %0d of %0d", last_set, candidate_sets.size() - 1));
    end

    // Beam rate since the pipeline filled
    valid_cycles = 0;
    for (longint at = filled_cycle; at < cycle; at++) begin
      valid_cycles += beam_valid_record[at & MASK] === 1'b1 ? 1 : 0;
    end
    $display("FIGURE beam_rate_pct %0d", (100 * valid_cycles) / (cycle - filled_cycle));
    if (valid_cycles != cycle - filled_cycle) begin
      fail($sformatf("beam_valid low in %0d of %0d cycles", cycle - filled_cycle - valid_cycles, cycle - filled_cycle));
    end

    // Commit windows against one interval
    if (commit_lows.size() < 4) begin
      fail($sformatf("only %0d commits seen in the workload", commit_lows.size()));
    end else begin
      low_bound = 0.0;
      high_bound = 1.0e9;
      for (int index = 1; index < commit_lows.size(); index++) begin
        if (real'(commit_lows[index] - commit_highs[0]) / index > low_bound) low_bound = real'(commit_lows[index] - commit_highs[0]) / index;
        if (real'(commit_highs[index] - commit_lows[0]) / index < high_bound) high_bound = real'(commit_highs[index] - commit_lows[0]) / index;
      end
      note($sformatf("update interval between %0.1f and %0.1f cycles over %0d commits", low_bound, high_bound, commit_lows.size()));
      if (low_bound > high_bound || low_bound > UPDATE_CYCLES || high_bound < UPDATE_CYCLES) begin
        fail($sformatf("update interval is not %0d cycles (between %0.1f and %0.1f)", UPDATE_CYCLES, low_bound, high_bound));
      end
    end
    $display("FIGURE latency_cycles %0d", worst_latency());
    $display("FIGURE traffic_start_ns %0d", $rtoi(edge_time[traffic_start & MASK]));
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));

    csr_read(ADDR_VOID_COUNT, voids);
    csr_read(ADDR_UPDATE_COUNT, data);
    note($sformatf("workload: %0d updates, %0d void, %0d strobes", data[15:0] - updates[15:0], voids[15:0], candidate_sets.size() - 1));

    // The ring sees a commit only to within a read, so the interval figure comes from the beam instead. With
    // the loops held, each of two commits three updates apart brings new words, and strobes every second
    // cycle across it switch the beam in the first strobe after the commit.
    hold_loops();
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    commit_switch(1, first_switch);
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    commit_switch(2, last_switch);
    interval = $rtoi(real'(last_switch - first_switch) / 3.0 + 0.5);
    note($sformatf("beam switched at cycles %0d and %0d, three updates apart", first_switch, last_switch));
    $display("FIGURE update_interval_cycles %0d", interval);
    if (interval != UPDATE_CYCLES) begin
      fail($sformatf("update interval %0d cycles, expected %0d", interval, UPDATE_CYCLES));
    end
    if (voids[15:0] > 1) begin
      fail($sformatf("%0d updates void with strobes every 2,048 cycles", voids[15:0]));
    end
    if (data[15:0] - updates[15:0] < 7) begin
      fail($sformatf("only %0d updates in %0d cycles", data[15:0] - updates[15:0], traffic_end - traffic_start));
    end
  endtask

  // LATENCY
  task automatic test_latency();
    word_set_t words;
    bit ok;
    longint index;
    longint peak;
    longint expected_peak;
    int magnitude;
    int best;
    int latency;
    int worst;
    logic [23:0] value;
    longint window_start;

    bring_up();
    csr_write(ADDR_CTRL, 32'd0);
    csr_write(ADDR_REF_DELAY, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(delay_state_address(lane), 32'd0);
    end
    strobe();
    read_applied(words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != make_word(0, 0, 256, 0)) begin
        fail($sformatf("lane %0d applies %s after a strobe with REF_DELAY 0, expected {0, 0, 256, 0}", lane, word_text(words[lane])));
      end
    end
    calibrate(words, "latency", ok);

    // Impulse on each lane in turn
    worst = 0;
    set_modes(MODE_ZERO);
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(60);
      index = ((bus_index[lane] + 30) | 1) + 1;
      burst_first[lane] = index;
      burst_length[lane] = 1;
      burst_fixed[lane] = 1'b1;
      burst_value[lane] = {8'sd100, 8'sd0};
      window_start = cycle;
      wait_cycles(120);
      burst_first[lane] = NEVER;
      burst_fixed[lane] = 1'b0;
      best = -1;
      peak = 0;
      for (longint at = window_start; at < cycle - 1; at++) begin
        value = beam_record[at & MASK];
        magnitude = $signed(value[23:12]);
        magnitude = magnitude < 0 ? -magnitude : magnitude;
        if (magnitude > best) begin
          best = magnitude;
          peak = at;
        end
      end
      expected_peak = index + INTERP_TAP + lane_offset[lane];
      latency = $rtoi($ceil((edge_time[peak & MASK] - capture_time[lane][index & MASK]) / core_period - 0.001));
      note($sformatf("lane %0d impulse: beam peak %0d (%h) %0d cycles after its rx edge", lane, best, beam_record[peak & MASK], latency));
      if (best != 400 || peak != expected_peak) begin
        fail($sformatf("lane %0d impulse of 100: peak %0d at cycle %0d, expected 400 at cycle %0d", lane, best, peak, expected_peak));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("lane %0d latency %0d cycles, limit %0d", lane, latency, LATENCY_LIMIT));
      end
      if (latency != lane_latency[lane]) begin
        fail($sformatf("lane %0d impulse latency %0d differs from the calibrated %0d", lane, latency, lane_latency[lane]));
      end
      worst = latency > worst ? latency : worst;
    end
    $display("FIGURE latency_cycles %0d", worst);

    // Random stream on all lanes, first with the unit word and then with words that have delays, fractions and
    // weights, which the unit word leaves out of the Horner, weight and rounding steps.
    set_modes(MODE_NOISE);
    window_start = cycle + 40;
    wait_cycles(1500);
    check_beam("latency random stream", window_start, cycle - 2, words, 4'b1111);
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_HOLD);
    apply_states('{5, 2, 7, 1}, '{300, 77, 511, 1}, '{4660, 20480, 40960, 61440}, words, window_start);
    window_start = cycle + 40;
    wait_cycles(1500);
    check_beam("random stream with steering words", window_start, cycle - 2, words, 4'b1111);
  endtask

  // RESET OF THE CORE DOMAIN
  // Reset values, the counters, words and loop states first because the first commit changes them.
  task automatic check_reset_values(string what);
    csr_expect(ADDR_UPDATE_COUNT, '1, 32'h0, what);
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'h0, what);
    csr_expect(ADDR_STATUS, 32'h0002_ff0f, 32'h0, what);
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(applied_address(lane), '1, make_word(3, 0, 256, 0), what);
      csr_expect(delay_state_address(lane), '1, 32'h6_0000, what);
      csr_expect(phase_state_address(lane), '1, 32'h0, what);
      csr_expect(gain_address(lane), '1, 32'd256, what);
    end
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(ADDR_RX_PHASE + 16'(lane), 32'h700, 32'h0, what);
    end
    csr_expect(ADDR_ID, '1, ID_VALUE, what);
    csr_expect(ADDR_CTRL, '1, 32'h1, what);
    csr_expect(ADDR_REF_DELAY, '1, 32'h600, what);
    csr_expect(ADDR_PASSBAND, '1, 32'hf30, what);
    csr_expect(ADDR_MAG_THRESHOLD, '1, 32'h100, what);
    csr_expect(ADDR_LOOP_SHIFT, '1, 32'h202, what);
  endtask

  task automatic write_non_reset_values();
    csr_write(ADDR_PASSBAND, 32'h1a06);
    csr_write(ADDR_LOOP_SHIFT, 32'h0301);
    csr_write(ADDR_MAG_THRESHOLD, 32'h1234);
    csr_write(ADDR_REF_DELAY, 32'h0a5);
    csr_write(gain_address(2), 32'd200);
    csr_write(ADDR_RX_PHASE + 16'd1, 32'h100);
  endtask

  task automatic test_reset_core();
    word_set_t words;
    word_set_t reset_words;
    bit ok;
    longint saved_offset [4];
    longint window_start;
    longint release_at;
    logic [1:0] answer;
    logic [31:0] answer_data;
    word_set_t committed;
    longint burst_start;
    longint commit_offset [3];
    int last_set;

    commit_offset = '{-1, -2, -3};
    bring_up();
    read_applied(words);
    reset_words = words;
    calibrate(words, "before core reset", ok);
    saved_offset = lane_offset;
    source_delay = '{0.4, -0.3, 0.2, 0.6};
    source_phase = '{0.5, -0.7, 0.1, 1.2};
    build_source();
    set_modes(MODE_SOURCE);
    window_start = cycle + 40;
    write_non_reset_values();
    wait_cycles(500);
    check_beam("before core reset", window_start, cycle - 2, words, 4'b1111);

    for (int round = 0; round < 3; round++) begin
      // Strobes throughout the reset
      assert_core_reset();
      wait_cycles(10);
      expect_error(KIND_READ, ADDR_ID, 32'd0, "read during core reset");
      expect_error(KIND_WRITE, ADDR_PASSBAND, 32'h0a0a, "write during core reset");
      if (round == 0) begin
        for (int count = 0; count < 20; count++) begin
          strobe();
          wait_cycles(3);
        end
      end
      wait_until_cycle(core_reset_cycle + 150);

      // Ring request near the release
      fork
        begin : ring_request
          if (round < 2) begin
            wait_ring_cycles(2 * round);
            ring_access(KIND_READ, ADDR_ID, 32'd0, answer, answer_data);
            if (answer !== KIND_ERROR) begin
              fail($sformatf("read of ID ending a ring cycle before core release answered %b %h", answer, answer_data));
            end
          end else begin
            wait (core_rst_n);
            wait_until_cycle(core_release_cycle + RESET_EDGES);
            ring_access(KIND_READ, ADDR_ID, 32'd0, answer, answer_data);
            if (answer !== KIND_OK || answer_data != ID_VALUE) begin
              fail($sformatf("read of ID in the first ring cycle after the core reset ended answered %b %h", answer, answer_data));
            end
          end
        end
        begin : release_and_strobe
          wait_ring_cycles(10);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          core_release_cycle = cycle;
          release_at = cycle;
          if (round == 0) begin
            wait_until_cycle(release_at + 1);
            frame_strobe = 1'b1;
            wait_until_cycle(release_at + 2);
            frame_strobe = 1'b0;
            wait_until_cycle(release_at + RESET_EDGES - 1);
            frame_strobe = 1'b1;
            wait_until_cycle(release_at + RESET_EDGES);
            frame_strobe = 1'b0;
          end else if (round == 1) begin
            wait_until_cycle(release_at + RESET_EDGES);
            frame_strobe = 1'b1;
            last_strobe_cycle = cycle + 1;
            wait_until_cycle(release_at + RESET_EDGES + 1);
            frame_strobe = 1'b0;
          end
        end
      join
      csr_expect(ADDR_ID, '1, ID_VALUE, "read after core release");

      for (int count = 0; count < 400 && beam_valid !== 1'b1; count++) begin
        @(negedge core_clk);
      end
      if (beam_valid !== 1'b1) begin
        fail("beam_valid did not rise after core reset");
      end
      check_valid_rise($sformatf("core reset round %0d", round));
      window_start = cycle + 60;

      // A strobe that leaked through the reset would move the schedule, so the first commit after release is
      // timed to the cycle by strobes every second cycle, which switch the beam to its words.
      burst_start = release_at + 2600;
      burst_done = 1'b0;
      fork
        begin
          strobe_burst(burst_start, release_at + UPDATE_CYCLES + 16, 0);
          burst_done = 1'b1;
        end
      join_none
      check_reset_values($sformatf("core reset round %0d", round));

      // The loops hold in the first update after a core reset, so a new gain marks its commit.
      csr_write(gain_address(0), 32'd200);
      wait_until_cycle(burst_start);
      lane_offset = saved_offset;
      check_beam($sformatf("after core reset round %0d", round), window_start, burst_start - 2, reset_words, 4'b1111);
      wait (burst_done);
      wait_cycles(60);
      read_table(1, committed);
      candidate_sets.delete();
      candidate_sets.push_back(reset_words);
      candidate_sets.push_back(committed);
      check_sequence($sformatf("first commit after core reset round %0d", round), burst_start - 200, cycle - 2, 4'b1111, last_set);
      if (last_set != 1 || switch_cycles.size() != 1) begin
        fail($sformatf("core reset round %0d: the first commit did not reach the beam under strobes", round));
      end else begin
        commit_offset[round] = switch_cycles[0] - release_at;
        note($sformatf("core reset round %0d: first commit reached the beam %0d cycles after release", round, commit_offset[round]));
      end
      csr_expect(ADDR_VOID_COUNT, round == 1 ? 32'hffff_fffe : '1, 32'h0, "VOID_COUNT after the first commit");
      write_non_reset_values();
    end
    if (commit_offset[0] != commit_offset[2]) begin
      fail($sformatf("first commit %0d cycles after release with strobes during the reset, %0d without",
                     commit_offset[0], commit_offset[2]));
    end
    if (commit_offset[1] == commit_offset[2]) begin
      fail("a strobe in the first cycle after core release left the schedule as it was");
    end
  endtask

  // RESET OF ONE CONVERTER LANE
  task automatic test_reset_rx();
    word_set_t words;
    bit ok;
    longint assert_index;
    longint release_index;
    longint assert_cycle;
    longint release_cycle;
    longint window_start;
    longint found;
    longint commit_at;
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] status;
    word_set_t held_set;
    word_set_t table_set;

    bring_up();
    read_applied(words);
    calibrate(words, "before rx resets", ok);
    source_delay = '{0.25, -0.15, 0.35, -0.30};
    source_phase = '{0.4, -0.6, 0.9, -0.2};
    build_source();
    set_modes(MODE_SOURCE);
    clear_status();
    window_start = cycle + 40;

    for (int lane = 0; lane < 4; lane++) begin
      wait_commit(cycle + 3 * UPDATE_CYCLES);
      commit_at = commit_high;
      csr_read(table_address(lane, commit_index), held);

      // Reset after the capture
      wait_until_cycle(commit_at + 1700);
      check_beam($sformatf("before rx reset of lane %0d", lane), window_start, cycle - 2, words, 4'b1111);
      assert_rx_reset(lane, assert_index);
      assert_cycle = cycle;
      wait_cycles(40);
      csr_read(ADDR_STATUS, status);
      if (status[STATUS_DOWN +: 4] != 4'(1 << lane) || !status[STATUS_FAULT + lane]) begin
        fail($sformatf("STATUS %h during rx reset of lane %0d", status, lane));
      end
      wait_until_cycle(commit_at + 2400);
      release_rx_reset(lane, release_index);
      release_cycle = cycle;
      wait_cycles(400);
      csr_read(ADDR_STATUS, status);
      if (status[STATUS_DOWN +: 4] != 4'b0000 || !status[STATUS_FAULT + lane] || status[STATUS_OVERFLOW +: 8] != 8'h00) begin
        fail($sformatf("STATUS %h after rx reset of lane %0d", status, lane));
      end

      // Zero interval of the lane
      blank_last[lane] = NEVER;
      found = NEVER;
      for (longint first = assert_index - 16; first <= assert_index + 16 && found == NEVER; first++) begin
        blank_first[lane] = first;
        if (count_mismatches(assert_cycle - 40, assert_cycle + 120, words, 4'b1111) == 0) begin
          found = first;
        end
      end
      if (found == NEVER) begin
        fail($sformatf("lane %0d: beam around the rx reset fits no cut-off of the lane", lane));
        blank_first[lane] = assert_index;
      end else begin
        note($sformatf("lane %0d: zeros from sample %0d, reset asserted after sample %0d", lane, found, assert_index));
      end
      found = NEVER;
      for (longint last = release_index; last <= release_index + 30 && found == NEVER; last++) begin
        blank_last[lane] = last;
        if (count_mismatches(release_cycle - 40, release_cycle + 250, words, 4'b1111) == 0) begin
          found = last;
        end
      end
      if (found == NEVER) begin
        fail($sformatf("lane %0d: beam after the rx release fits no restart of the lane at the old latency", lane));
      end else begin
        note($sformatf("lane %0d: data again from the even sample of rx edge %0d after release", lane, (found - release_index) / 2));
        if (found[0] || found < release_index + 2 * (RESET_EDGES - 1) || found > release_index + 2 * (RESET_EDGES + 1)) begin
          fail($sformatf("lane %0d: first sample after release is %0d, expected the word of rx edge %0d or %0d after release",
                         lane, found - release_index, RESET_EDGES, RESET_EDGES + 1));
        end
      end
      check_beam($sformatf("lane %0d down", lane), assert_cycle + 120, release_cycle - 40, words, 4'b1111);
      check_beam($sformatf("after rx release of lane %0d", lane), release_cycle + 250, cycle - 2, words, 4'b1111);
      window_start = cycle;
      blank_first[lane] = NEVER;
      blank_last[lane] = NEVER;

      // Word held for two commits
      for (int update = 0; update < 2; update++) begin
        wait_commit(cycle + 2 * UPDATE_CYCLES);
        csr_read(table_address(lane, commit_index), data);
        if (data != held) begin
          fail($sformatf("lane %0d: table word %s at commit %0d after the rx reset, held word %s",
                         lane, word_text(data), update + 1, word_text(held)));
        end
      end

      // Tracking again from the third commit
      wait_commit(cycle + 2 * UPDATE_CYCLES);
      csr_read(table_address(lane, commit_index), data);
      note($sformatf("lane %0d: table word %s at the third commit after the rx reset, held word %s", lane, word_text(data),
                     word_text(held)));
      if (data == held) begin
        fail($sformatf("lane %0d: table word still held at the third commit after the rx reset", lane));
      end
      check_beam($sformatf("while lane %0d is held", lane), window_start, cycle - 2, words, 4'b1111);
      window_start = cycle;
      clear_status();
      csr_expect(ADDR_STATUS, 32'h0000_ffff, 32'h0, "STATUS cleared after an rx reset");
    end

    // Two lanes down over two commits
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    read_table(commit_index, held_set);
    wait_until_cycle(commit_high + 1700);
    assert_rx_reset(0, assert_index);
    assert_rx_reset(3, assert_index);
    assert_cycle = cycle;
    for (int update = 0; update < 2; update++) begin
      wait_commit(cycle + 2 * UPDATE_CYCLES);
      read_table(commit_index, table_set);
      if (table_set[0] != held_set[0] || table_set[3] != held_set[3]) begin
        fail($sformatf("lanes 0 and 3 down: table words %s and %s, held %s and %s", word_text(table_set[0]), word_text(table_set[3]),
                       word_text(held_set[0]), word_text(held_set[3])));
      end
    end
    check_beam("lanes 0 and 3 down", assert_cycle + 120, cycle - 2, words, 4'b0110);
    release_rx_reset(0, release_index);
    release_rx_reset(3, release_index);
    release_cycle = cycle;
    wait_cycles(800);
    check_beam("after lanes 0 and 3 return", release_cycle + 300, cycle - 2, words, 4'b1111);
  endtask

  // RESET OF THE RING NODE
  task automatic test_reset_ring();
    word_set_t words;
    bit ok;
    bit found;
    longint window_start;
    logic [31:0] data;
    logic [55:0] frame;

    bring_up();
    read_applied(words);
    calibrate(words, "before ring resets", ok);
    set_modes(MODE_NOISE);
    window_start = cycle + 40;
    csr_write(ADDR_PASSBAND, 32'h1a06);
    csr_write(ADDR_LOOP_SHIFT, 32'h0301);
    csr_write(ADDR_MAG_THRESHOLD, 32'h00abcd);

    // Reset mid-frame
    fork
      ring_send({KIND_WRITE, 6'd0}, ADDR_MAG_THRESHOLD, 32'h0012_3456);
      begin
        wait_ring_cycles(3);
        ring_rst_n = 1'b0;
      end
    join
    wait_ring_cycles(10);
    ring_rst_n = 1'b1;
    wait_ring_cycles(RESET_EDGES - 1);
    csr_expect(ADDR_MAG_THRESHOLD, '1, 32'h00abcd, "request in the first ring cycle after ring reset");
    csr_expect(ADDR_PASSBAND, '1, 32'h1a06, "after ring reset");
    csr_expect(ADDR_LOOP_SHIFT, '1, 32'h0301, "after ring reset");
    csr_expect(ADDR_ID, '1, ID_VALUE, "after ring reset");

    // Reset with a core access pending
    ring_send({KIND_WRITE, 6'd0}, ADDR_LOOP_SHIFT, 32'h0203);
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    ring_rst_n = 1'b1;
    wait_ring_cycles(40);
    if (ring_frames.size() != 0) begin
      fail($sformatf("ring response %h sent after a ring reset", ring_frames[0]));
      ring_frames.delete();
    end
    csr_read(ADDR_LOOP_SHIFT, data);
    note($sformatf("write pending at ring reset left LOOP_SHIFT at %h", data));
    if (data != 32'h0301 && data != 32'h0203) begin
      fail($sformatf("LOOP_SHIFT reads %h after a write cut by ring reset", data));
    end
    csr_expect(ADDR_ID, '1, ID_VALUE, "second read after a pending access was reset");

    // Reset after the core has taken the access
    // The node raises req one ring cycle after the last byte and the core starts the access within three core
    // cycles of seeing it, so two ring cycles later the write must complete without a response.
    ring_send({KIND_WRITE, 6'd0}, ADDR_LOOP_SHIFT, 32'h0102);
    wait_ring_cycles(2);
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    ring_rst_n = 1'b1;
    wait_ring_cycles(40);
    if (ring_frames.size() != 0) begin
      fail($sformatf("ring response %h sent for an access the core had taken before a ring reset", ring_frames[0]));
      ring_frames.delete();
    end
    csr_expect(ADDR_LOOP_SHIFT, '1, 32'h0102, "write taken by the core before a ring reset");

    // Reset during a response
    ring_send({KIND_READ, 6'd0}, ADDR_ID, 32'd0);
    for (int count = 0; count < 100 && ring_out_frame !== 1'b1; count++) begin
      @(negedge ring_clk);
    end
    wait_ring_cycles(2);
    ring_rst_n = 1'b0;
    wait_ring_cycles(5);
    ring_rst_n = 1'b1;
    wait_ring_cycles(30);
    if (ring_frames.size() != 0) begin
      fail($sformatf("ring response %h completed across a ring reset", ring_frames[0]));
      ring_frames.delete();
    end
    csr_expect(ADDR_ID, '1, ID_VALUE, "read after a response was cut by ring reset");
    csr_expect(ADDR_PASSBAND, '1, 32'h1a06, "after three ring resets");

    // Forwarded frames
    ring_send({KIND_READ, 6'd2}, ADDR_CTRL, 32'hcafe_0001);
    ring_wait_frame(30, found, frame);
    if (!found || frame != {KIND_READ, 6'd1, ADDR_CTRL, 32'hcafe_0001}) begin
      fail($sformatf("request with hop 2 forwarded as %h", frame));
    end
    ring_send({KIND_OK, 6'd5}, 16'h1234, 32'h89ab_cdef);
    ring_wait_frame(30, found, frame);
    if (!found || frame != {KIND_OK, 6'd5, 16'h1234, 32'h89ab_cdef}) begin
      fail($sformatf("response frame forwarded as %h", frame));
    end
    wait_ring_cycles(4);
    csr_expect(ADDR_ID, '1, ID_VALUE, "read after forwarding");

    wait_cycles(100);
    check_beam("beam across ring resets", window_start, cycle - 2, words, 4'b1111);
  endtask

  // FIFO FLAGS
  task automatic test_fifo_flags();
    word_set_t words;
    bit ok;
    int latency_before [4];
    longint index;
    longint window_start;
    logic [31:0] status;

    bring_up();
    read_applied(words);
    calibrate(words, "before FIFO faults", ok);
    latency_before = lane_latency;
    set_modes(MODE_NOISE);
    clear_status();
    csr_expect(ADDR_STATUS, 32'h0001_ffff, 32'h0, "STATUS after clear");

    // Stopped rx clock
    wait_rx_rises(1, 1);
    rx_stop[1] = 1'b1;
    wait_cycles(60);
    rx_stop[1] = 1'b0;
    wait_cycles(40);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_UNDERFLOW + 1] != 1'b1 || (status[15:0] & 16'h5d5f) != 16'h0) begin
      fail($sformatf("STATUS %h after lane 1 stopped, expected underflow on lane 1 and nothing on the other lanes", status));
    end

    // Fast rx clock
    rx_base[2] = $realtime + 0.1;
    rx_half[2] = 0.7 * core_period;
    rx_version[2]++;
    wait_cycles(200);
    set_rx_phase(2, rx_phase[2]);
    wait_cycles(40);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW + 2] != 1'b1 || status[STATUS_UNDERFLOW + 1] != 1'b1 || (status[15:0] & 16'h9999) != 16'h0) begin
      fail($sformatf("STATUS %h after lane 2 ran fast, expected overflow on lane 2, the sticky underflow on lane 1 and nothing on lanes 0 and 3", status));
    end
    wait_cycles(2000);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW + 2] != 1'b1 || status[STATUS_UNDERFLOW + 1] != 1'b1) begin
      fail($sformatf("STATUS %h, flags not sticky", status));
    end

    // Realignment by rx reset
    assert_rx_reset(1, index);
    assert_rx_reset(2, index);
    rx_stop[1] = 1'b1;
    wait_cycles(200);
    rx_stop[1] = 1'b0;
    wait_cycles(40);
    release_rx_reset(1, index);
    release_rx_reset(2, index);
    wait_cycles(300);
    clear_status();
    wait_cycles(2000);
    csr_expect(ADDR_STATUS, 32'h0001_ffff, 32'h0, "STATUS after realignment and clear");
    calibrate(words, "after FIFO faults", ok);
    for (int lane = 0; lane < 4; lane++) begin
      if (ok && lane_latency[lane] != latency_before[lane]) begin
        fail($sformatf("lane %0d latency %0d after realignment, %0d saved_offset", lane, lane_latency[lane], latency_before[lane]));
      end
    end
    set_modes(MODE_NOISE);
    window_start = cycle + 40;
    wait_cycles(1000);
    check_beam("after FIFO realignment", window_start, cycle - 2, words, 4'b1111);

    // Lane in reset with its clock stopped
    assert_rx_reset(3, index);
    rx_stop[3] = 1'b1;
    wait_cycles(300);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW +: 8] != 8'h00 || status[STATUS_DOWN + 3] != 1'b1) begin
      fail($sformatf("STATUS %h with lane 3 in reset and stopped, expected lane 3 down and no FIFO flag", status));
    end
    rx_stop[3] = 1'b0;
    wait_cycles(20);
    release_rx_reset(3, index);
    wait_cycles(600);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW +: 8] != 8'h00 || status[STATUS_DOWN +: 4] != 4'h0) begin
      fail($sformatf("STATUS %h after lane 3 was released, expected no FIFO flag", status));
    end

    // Core reset with lanes running
    assert_core_reset();
    wait_cycles(200);
    release_core_reset();
    wait_cycles(2000);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_OVERFLOW +: 8] != 8'h00 || status[STATUS_DOWN +: 4] != 4'h0) begin
      fail($sformatf("STATUS %h after a core reset, expected no FIFO flag", status));
    end
    calibrate(words, "after core reset", ok);
    for (int lane = 0; lane < 4; lane++) begin
      if (ok && lane_latency[lane] != latency_before[lane]) begin
        fail($sformatf("lane %0d latency %0d after core reset, %0d saved_offset", lane, lane_latency[lane], latency_before[lane]));
      end
    end
  endtask

  // PHASES NEAR A CORE EDGE
  task automatic test_phase_sweep();
    word_set_t words;
    bit ok;
    real phases [3][4];
    longint reference [4];
    logic [31:0] measured [4];
    longint index;
    longint window_start;
    real period;

    period = core_period;
    phases[0] = '{2.0 * period - 0.003, 0.5 * period + 0.002, period - 0.002, 1.5 * period + 0.003};
    phases[1] = '{0.002, 0.5 * period - 0.003, period + 0.003, 1.5 * period - 0.002};
    phases[2] = '{0.25 * period, 0.75 * period, 1.25 * period, 1.75 * period};

    bring_up();
    read_applied(words);
    for (int set = 0; set < 3; set++) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert_rx_reset(lane, index);
        set_rx_phase(lane, phases[set][lane]);
        csr_write(ADDR_RX_PHASE + 16'(lane), 32'h0);
      end
      wait_cycles(40);
      for (int lane = 0; lane < 4; lane++) begin
        release_rx_reset(lane, index);
      end
      wait_cycles(300);
      calibrate(words, $sformatf("phase set %0d", set), ok);
      reference = lane_offset;
      for (int lane = 0; lane < 4; lane++) begin
        csr_read(ADDR_RX_PHASE + 16'(lane), measured[lane]);
        note($sformatf("phase set %0d lane %0d: rx edge %0.3f ns after a core edge, edge %0d slot %0d, latency %0d", set, lane,
                       phases[set][lane], measured[lane][0], measured[lane][1], lane_latency[lane]));
        if (lane_latency[lane] > LATENCY_LIMIT) begin
          fail($sformatf("phase set %0d lane %0d: latency %0d cycles, limit %0d", set, lane, lane_latency[lane], LATENCY_LIMIT));
        end
      end

      // Each lane reset alone. The measured pair holds while the write side is stopped.
      for (int round = 0; round < 2; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          assert_rx_reset(lane, index);
          if (round == 0) begin
            csr_expect(ADDR_RX_PHASE + 16'(lane), 32'h3, measured[lane], $sformatf("phase set %0d lane %0d in rx reset, RX_PHASE", set, lane));
          end
          wait_cycles(30 + 7 * lane + 13 * round);
          release_rx_reset(lane, index);
        end
        wait_cycles(300);
        calibrate(words, $sformatf("phase set %0d, measured pair, reset %0d", set, round + 2), ok);
        for (int lane = 0; lane < 4; lane++) begin
          if (ok && lane_offset[lane] != reference[lane]) begin
            fail($sformatf("phase set %0d lane %0d: latency moved by %0d cycles at reset %0d", set, lane,
                           lane_offset[lane] - reference[lane], round + 2));
          end
        end
      end

      // Forced pair
      for (int lane = 0; lane < 4; lane++) begin
        csr_write(ADDR_RX_PHASE + 16'(lane), 32'h100 | (32'(measured[lane][0]) << 9) | (32'(measured[lane][1]) << 10));
        csr_expect(ADDR_RX_PHASE + 16'(lane), 32'h700, 32'h100 | (32'(measured[lane][0]) << 9) | (32'(measured[lane][1]) << 10),
                   "RX_PHASE force");
      end
      for (int round = 0; round < 2; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          assert_rx_reset(lane, index);
        end
        wait_cycles(25 + 11 * round);
        for (int lane = 0; lane < 4; lane++) begin
          release_rx_reset(lane, index);
        end
        wait_cycles(300);
        calibrate(words, $sformatf("phase set %0d, forced pair, reset %0d", set, round + 1), ok);
        for (int lane = 0; lane < 4; lane++) begin
          if (ok && lane_offset[lane] != reference[lane]) begin
            fail($sformatf("phase set %0d lane %0d: latency moved by %0d cycles with the pair forced", set, lane,
                           lane_offset[lane] - reference[lane]));
          end
        end
      end

      // Beam at these phases
      set_modes(MODE_NOISE);
      window_start = cycle + 40;
      wait_cycles(400);
      check_beam($sformatf("phase set %0d", set), window_start, cycle - 2, words, 4'b1111);
      set_modes(MODE_ZERO);
    end
  endtask

  // STROBES AT EVERY PHASE OF THE UPDATE
  task automatic strobe_burst(longint first, longint last, int parity);
    wait_until_cycle(first - 2);
    while (cycle < last) begin
      @(negedge core_clk);
      frame_strobe = (cycle + 1 >= first && cycle + 1 <= last && int'((cycle + 1) & 1) == parity);
      if (frame_strobe) begin
        last_strobe_cycle = cycle + 1;
      end
    end
    @(negedge core_clk);
    frame_strobe = 1'b0;
  endtask

  // Strobes 450 cycles apart until one voids an update. The capture then restarts 32 cycles after that strobe.
  task automatic find_capture(output longint void_strobe);
    logic [31:0] saved_offset;
    logic [31:0] after;
    longint sent;
    void_strobe = -1;
    csr_read(ADDR_VOID_COUNT, saved_offset);
    for (int attempt = 0; attempt < 10 && void_strobe < 0; attempt++) begin
      strobe();
      sent = last_strobe_cycle;
      csr_read(ADDR_VOID_COUNT, after);
      if (after != saved_offset) begin
        void_strobe = sent;
      end else begin
        wait_until_cycle(sent + 450);
      end
    end
    if (void_strobe < 0) begin
      fail("no strobe voided an update in ten tries 450 cycles apart");
    end
  endtask

  function automatic void check_programmed(string what, word_set_t words, int delay [4], int mu [4], int previous_delay [4], int previous_mu [4]);
    for (int lane = 0; lane < 4; lane++) begin
      if (!word_is(words[lane], delay[lane], mu[lane]) && !word_is(words[lane], previous_delay[lane], previous_mu[lane])) begin
        fail($sformatf("%s: lane %0d table word %s, programmed delay %0d mu %0d", what, lane, word_text(words[lane]), delay[lane], mu[lane]));
      end
    end
  endfunction

  task automatic check_applied(string what, word_set_t expected);
    word_set_t words;
    read_applied(words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != expected[lane]) begin
        fail($sformatf("%s: lane %0d applies %s, the table entry of the last strobe is %s", what, lane,
                       word_text(words[lane]), word_text(expected[lane])));
      end
    end
  endtask

  // A strobe in the cycle of the fit's write reads the entry of the last commit, which must keep its words.
  task automatic check_previous_entry(string what, word_set_t expected);
    word_set_t words;
    read_table(commit_index - 1, words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != expected[lane]) begin
        fail($sformatf("%s: lane %0d entry %0d holds %s after the next commit, it held %s", what, lane, (commit_index - 1) & 255,
                       word_text(words[lane]), word_text(expected[lane])));
      end
    end
  endtask

  task automatic test_strobe_phase();
    word_set_t words;
    word_set_t committed;
    word_set_t earlier;
    bit ok;
    int delay [4];
    int mu [4];
    int phase [4];
    int previous_delay [4];
    int previous_mu [4];
    longint check_start;
    longint void_strobe;
    logic [31:0] voids_before;
    logic [31:0] voids_after;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int last_set;

    bring_up();
    hold_loops();
    read_applied(words);
    calibrate(words, "strobe phases", ok);
    set_modes(MODE_NOISE);
    candidate_sets.delete();
    candidate_sets.push_back(words);
    check_start = cycle + 40;
    previous_delay = '{3, 3, 3, 3};
    previous_mu = '{0, 0, 0, 0};
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    read_table(commit_index, committed);
    candidate_sets.push_back(committed);

    for (int update = 0; update < 9; update++) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay[lane] = (update + 2 * lane + 1) % 8;
        mu[lane] = (97 * update + 131 * lane + 5) % 512;
        phase[lane] = 7919 * update + 16001 * lane;
      end
      program_states(delay, mu, phase);

      // Strobe burst across the commit
      if (update % 3 != 2) begin
        burst_done = 1'b0;
        fork
          begin
            strobe_burst(commit_low + UPDATE_CYCLES - 60, commit_high + UPDATE_CYCLES + 60, update % 2);
            burst_done = 1'b1;
          end
        join_none
      end
      earlier = committed;
      wait_commit(cycle + 3 * UPDATE_CYCLES);
      read_table(commit_index, committed);
      check_programmed($sformatf("update %0d", update), committed, delay, mu, previous_delay, previous_mu);
      check_previous_entry($sformatf("update %0d", update), earlier);
      candidate_sets.push_back(committed);
      previous_delay = delay;
      previous_mu = mu;
      if (update % 3 != 2) begin
        wait (burst_done);
        check_applied($sformatf("after a strobe burst across commit %0d", commit_index), committed);
      end else begin
        // Single strobes at spread phases, some inside the capture.
        for (int offset = 3; offset < 3200; offset += 700) begin
          wait_until_cycle(commit_high + offset);
          strobe();
          check_applied($sformatf("strobe %0d cycles after commit %0d", offset, commit_index), committed);
        end
        wait_commit(cycle + 3 * UPDATE_CYCLES);
        read_table(commit_index, committed);
        candidate_sets.push_back(committed);
      end
    end

    // Periodic strobes from a capture
    find_capture(void_strobe);
    csr_read(ADDR_VOID_COUNT, voids_before);
    csr_read(ADDR_UPDATE_COUNT, updates_before);
    for (int count = 0; count < 6; count++) begin
      wait_until_cycle(void_strobe + 32 + 400 + count * UPDATE_CYCLES - 1);
      strobe();
    end
    wait_cycles(100);
    csr_read(ADDR_VOID_COUNT, voids_after);
    csr_read(ADDR_UPDATE_COUNT, updates_after);
    note($sformatf("periodic strobes: %0d void, %0d updates", voids_after - voids_before, updates_after[15:0] - updates_before[15:0]));
    if (voids_after - voids_before != 1) begin
      fail($sformatf("%0d updates void under strobes every 4,096 cycles, expected exactly one", voids_after - voids_before));
    end
    if (updates_after[15:0] - updates_before[15:0] < 4) begin
      fail($sformatf("only %0d updates under strobes every 4,096 cycles", updates_after[15:0] - updates_before[15:0]));
    end
    read_table(commit_index, committed);
    candidate_sets.push_back(committed);
    wait_cycles(50);
    check_sequence("beam under strobes at every phase", check_start, cycle - 2, 4'b1111, last_set);
    note($sformatf("beam moved through %0d of %0d steering updates", switch_cycles.size(), candidate_sets.size() - 1));
  endtask

  // STEERING SWAP ACROSS AN INTEGER BOUNDARY
  task automatic apply_states(input int delay [4], input int mu [4], input int phase [4], output word_set_t applied, output longint strobe_at);
    word_set_t table_words;
    bit done;
    program_states(delay, mu, phase);
    done = 1'b0;
    for (int tries = 0; tries < 3 && !done; tries++) begin
      wait_commit(cycle + 2 * UPDATE_CYCLES);
      read_table(commit_index, table_words);
      done = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        done &= word_is(table_words[lane], delay[lane], mu[lane]);
      end
    end
    if (!done) begin
      fail($sformatf("programmed loop states not committed after three updates, table holds %s", word_text(table_words[0])));
    end
    strobe();
    strobe_at = last_strobe_cycle;
    read_applied(applied);
    for (int lane = 0; lane < 4; lane++) begin
      if (applied[lane] != table_words[lane]) begin
        fail($sformatf("lane %0d applies %s after a strobe, table entry %s", lane, word_text(applied[lane]), word_text(table_words[lane])));
      end
      check_state_word($sformatf("lane %0d programmed word", lane), applied[lane], delay[lane], mu[lane], phase[lane], program_gain[lane]);
    end
  endtask

  task automatic test_swap();
    word_set_t words;
    word_set_t previous;
    bit ok;
    longint strobe_at;
    longint distance;
    longint first_distance;
    int last_set;
    int saturated;
    int delay [5][4];
    int mu [5][4];
    int phase [5][4];

    delay = '{'{3, 3, 3, 3}, '{4, 4, 4, 4}, '{3, 3, 3, 3}, '{0, 0, 0, 0}, '{7, 7, 7, 7}};
    mu = '{'{511, 511, 511, 511}, '{1, 1, 1, 1}, '{511, 511, 511, 511}, '{0, 0, 0, 0}, '{511, 511, 511, 511}};
    phase = '{'{0, 8192, 24576, 45056}, '{0, 8192, 24576, 45056}, '{0, 8192, 24576, 45056},
              '{0, 8192, 24576, 45056}, '{16384, 36864, 4096, 57344}};

    bring_up();
    hold_loops();
    read_applied(words);
    calibrate(words, "swap", ok);
    set_modes(MODE_NOISE);
    first_distance = -1;
    for (int step = 0; step < 5; step++) begin
      // The last words have gains that reach the weight and beam limits.
      program_gain = step == 4 ? '{1023, 700, 300, 511} : '{256, 256, 256, 256};
      previous = words;
      apply_states(delay[step], mu[step], phase[step], words, strobe_at);
      wait_cycles(200);
      if (step == 0) begin
        continue;
      end
      candidate_sets.delete();
      candidate_sets.push_back(previous);
      candidate_sets.push_back(words);
      check_sequence($sformatf("swap %s to %s", word_text(previous[0]), word_text(words[0])), strobe_at - 150, strobe_at + 150, 4'b1111, last_set);
      if (last_set != 1 || switch_cycles.size() != 1) begin
        fail($sformatf("swap to %s: beam switched %0d times", word_text(words[0]), switch_cycles.size()));
      end else begin
        distance = switch_cycles[0] - strobe_at;
        note($sformatf("swap %s to %s: first new beam sample %0d cycles after the strobe", word_text(previous[0]), word_text(words[0]), distance));
        if (first_distance < 0) begin
          first_distance = distance;
        end else if (distance != first_distance) begin
          fail($sformatf("strobe to beam distance %0d, earlier %0d", distance, first_distance));
        end
      end
    end
    program_gain = '{256, 256, 256, 256};
    saturated = 0;
    for (longint at = strobe_at + 100; at < cycle - 2; at++) begin
      saturated += (beam_record[at & MASK][23:12] == 12'h7ff || beam_record[at & MASK][23:12] == 12'h800) ? 1 : 0;
    end
    note($sformatf("%0d beam samples at the limit after the last swap", saturated));
  endtask

  // DELAY AND PHASE TRACKING
  function automatic real wrap_phase(real angle);
    while (angle > 3.141592654) angle -= 6.283185307;
    while (angle <= -3.141592654) angle += 6.283185307;
    return angle;
  endfunction

  // Words the loops should settle to: equal total delay on every lane, mean delay at REF_DELAY, mean phase kept.
  // A lane's own delay counts its crossing too, since the beam adds the lanes as they leave their FIFOs.
  task automatic measure_tracking(input real reference, input word_set_t words, output real delay_error, output real phase_error, output real mean_delay);
    real mean_source_delay;
    real mean_source_phase;
    real error;
    mean_source_delay = 0.0;
    mean_source_phase = 0.0;
    mean_delay = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      mean_source_delay += (source_delay[lane] + real'(lane_offset[lane])) / 4.0;
      mean_source_phase += source_phase[lane] / 4.0;
      mean_delay += word_delay(words[lane]) / 4.0;
    end
    delay_error = 0.0;
    phase_error = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      error = word_delay(words[lane]) - (reference + mean_source_delay - source_delay[lane] - real'(lane_offset[lane]));
      delay_error = error < 0.0 ? (-error > delay_error ? -error : delay_error) : (error > delay_error ? error : delay_error);
      error = wrap_phase(word_phase(words[lane]) + source_phase[lane] - mean_source_phase);
      phase_error = error < 0.0 ? (-error > phase_error ? -error : phase_error) : (error > phase_error ? error : phase_error);
    end
  endtask

  // Source delays for relative lane delays
  task automatic set_drive(input real drive [4]);
    real mean_offset;
    mean_offset = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      mean_offset += real'(lane_offset[lane]) / 4.0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      source_delay[lane] = drive[lane] - (real'(lane_offset[lane]) - mean_offset);
    end
    build_source();
  endtask

  task automatic read_committed(output word_set_t words);
    wait_commit(cycle + 2 * UPDATE_CYCLES);
    read_table(commit_index, words);
  endtask

  task automatic track_end(string what, int reference_delay, real drive, real settle, int updates);
    word_set_t words;
    logic [31:0] state;
    real start [4];
    csr_write(ADDR_REF_DELAY, 32'(reference_delay) << 9);
    set_drive('{-drive, drive / 3.0, drive / 3.0, drive / 3.0});
    start = '{settle, real'(reference_delay) - drive / 3.0, real'(reference_delay) - drive / 3.0, real'(reference_delay) - drive / 3.0};
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(delay_state_address(lane), 32'($rtoi(start[lane] * 131072.0)));
    end
    for (int update = 0; update < updates; update++) begin
      read_committed(words);
      csr_read(delay_state_address(0), state);
      note($sformatf("%s, update %0d: delays %0.3f %0.3f %0.3f %0.3f, lane 0 state %h", what, update,
                     word_delay(words[0]), word_delay(words[1]), word_delay(words[2]), word_delay(words[3]), state));
      if (update >= 2 && word_delay(words[0]) != (drive > 0.0 ? 7.0 + 511.0 / 512.0 : 0.0)) begin
        fail($sformatf("%s: lane 0 delay %0.4f, expected it held at the end of its range", what, word_delay(words[0])));
      end
      if (update >= 2 && (drive > 0.0 ? state[19:0] < 20'hf_0000 : state[19:0] > 20'h1_0000)) begin
        fail($sformatf("%s: lane 0 loop state %h has left the end of its range", what, state));
      end
    end

    // Drive removed
    set_drive('{drive / 3.0, drive / 3.0, drive / 3.0, drive / 3.0});
    for (int update = 0; update < 5; update++) begin
      read_committed(words);
      note($sformatf("%s released, update %0d: delays %0.3f %0.3f %0.3f %0.3f", what, update,
                     word_delay(words[0]), word_delay(words[1]), word_delay(words[2]), word_delay(words[3])));
      if (update == 2 && (drive > 0.0 ? word_delay(words[0]) > 7.85 : word_delay(words[0]) < 0.15)) begin
        fail($sformatf("%s: lane 0 still at %0.3f two updates after release, wound up", what, word_delay(words[0])));
      end
    end
    if (word_delay(words[0]) - real'(reference_delay) > 0.5 || real'(reference_delay) - word_delay(words[0]) > 0.5) begin
      fail($sformatf("%s: lane 0 at %0.3f five updates after release, REF_DELAY %0d", what, word_delay(words[0]), reference_delay));
    end
  endtask

  task automatic test_track();
    word_set_t words;
    bit ok;
    real delay_error;
    real phase_error;
    real mean_delay;
    real first_delay_error;
    real first_phase_error;

    bring_up();
    read_applied(words);
    calibrate(words, "track", ok);
    source_phase = '{0.6, -0.4, 0.2, -0.4};
    set_drive('{0.85, 0.25, 0.60, 0.30});
    set_modes(MODE_SOURCE);
    measure_tracking(3.0, words, first_delay_error, first_phase_error, mean_delay);
    for (int update = 0; update < 10; update++) begin
      read_committed(words);
      measure_tracking(3.0, words, delay_error, phase_error, mean_delay);
      note($sformatf("track update %0d: delays %0.3f %0.3f %0.3f %0.3f, phases %0.3f %0.3f %0.3f %0.3f, errors %0.3f samples %0.3f rad",
                     update, word_delay(words[0]), word_delay(words[1]), word_delay(words[2]), word_delay(words[3]),
                     word_phase(words[0]), word_phase(words[1]), word_phase(words[2]), word_phase(words[3]), delay_error, phase_error));
      if (mean_delay - 3.0 > 3.0 / 512.0 || 3.0 - mean_delay > 3.0 / 512.0) begin
        fail($sformatf("mean delay %0.4f at update %0d, REF_DELAY 3.0", mean_delay, update));
      end
    end
    if (delay_error > 0.1 || delay_error > first_delay_error / 3.0) begin
      fail($sformatf("delay error %0.3f samples after ten updates, %0.3f at the start", delay_error, first_delay_error));
    end
    if (phase_error > 0.15 || phase_error > first_phase_error / 3.0) begin
      fail($sformatf("phase error %0.3f rad after ten updates, %0.3f at the start", phase_error, first_phase_error));
    end

    track_end("upper end", 7, 2.4, 7.9, 4);
    track_end("lower end", 1, -2.4, 0.1, 4);

    // Sample path after tracking
    begin
      longint window_start;
      read_applied(words);
      calibrate(words, "after tracking", ok);
      window_start = cycle + 40;
      wait_cycles(500);
      check_beam("beam after tracking", window_start, cycle - 2, words, 4'b1111);
    end
  endtask

  // RING ACCESS TO EVERY REGISTER
  task automatic check_read_write(logic [15:0] address, logic [31:0] mask, logic [31:0] restore);
    csr_write(address, 32'hffff_ffff);
    csr_expect(address, mask, mask, "all ones written");
    csr_write(address, 32'ha5a5_a5a5);
    csr_expect(address, mask, 32'ha5a5_a5a5, "pattern written");
    csr_write(address, 32'h5a5a_5a5a);
    csr_expect(address, mask, 32'h5a5a_5a5a, "pattern written");
    csr_write(address, restore);
    csr_expect(address, mask, restore, "restored");
  endtask

  task automatic check_read_only(logic [15:0] address, bit constant);
    logic [31:0] saved_offset;
    logic [31:0] after;
    csr_read(address, saved_offset);

    // A table entry not yet written reads unknown in a four-state run, and its complement must not reach a pin
    if ($isunknown(saved_offset)) begin
      expect_error(KIND_WRITE, address, 32'h5a5a_a5a5, "write to a read-only register");
    end else begin
      expect_error(KIND_WRITE, address, ~saved_offset, "write to a read-only register");
    end
    csr_read(address, after);
    if (constant && after != saved_offset) begin
      fail($sformatf("read-only %h changed from %h to %h by a write", address, saved_offset, after));
    end
  endtask

  // Snapshot search
  task automatic check_snapshots(longint capture_start);
    logic [31:0] words [5][32];
    int word_of [32];
    longint base [5];
    bit good;
    longint at;
    logic [23:0] beam;
    int expected;
    int got;
    for (int index = 0; index < 32; index++) begin
      word_of[index] = index < 24 ? index : 224 + index;
    end
    for (int stream = 0; stream < 5; stream++) begin
      for (int index = 0; index < 32; index++) begin
        csr_read(snapshot_address(stream, word_of[index]), words[stream][index]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      base[lane] = NEVER;
      for (longint first = bus_index[lane] - 30000; first < bus_index[lane] && base[lane] == NEVER; first++) begin
        good = 1'b1;
        for (int index = 0; index < 32 && good; index++) begin
          good = words[lane][index] == {lane_sample[lane][(first + 2 * word_of[index] + 1) & MASK], lane_sample[lane][(first + 2 * word_of[index]) & MASK]};
        end
        if (good) begin
          base[lane] = first;
        end
      end
      if (base[lane] == NEVER) begin
        fail($sformatf("snapshot of lane %0d hits no 512 received samples", lane));
        return;
      end
      if (base[lane] + lane_offset[lane] != base[0] + lane_offset[0]) begin
        fail($sformatf("snapshot of lane %0d starts %0d cycles after lane 0", lane, base[lane] + lane_offset[lane] - base[0] - lane_offset[0]));
      end
    end
    note($sformatf("lane snapshots start at beam cycle %0d, %0d cycles after the restarted capture", base[0] + lane_offset[0],
                   base[0] + lane_offset[0] - capture_start));

    // Beam samples are rounded to 8 bits, so one step either way is taken.
    base[4] = NEVER;
    for (longint first = base[0] + lane_offset[0] - 100; first < base[0] + lane_offset[0] + 100 && base[4] == NEVER; first++) begin
      good = 1'b1;
      for (int index = 0; index < 64 && good; index++) begin
        at = first + 2 * word_of[index / 2] + index % 2;
        beam = beam_record[at & MASK];
        for (int part = 0; part < 2 && good; part++) begin
          expected = int'(saturate(round_shift(longint'($signed(part == 0 ? beam[23:12] : beam[11:0])), 4), 8));
          got = int'($signed(part == 0 ? words[4][index / 2][16 * (index % 2) + 8 +: 8] : words[4][index / 2][16 * (index % 2) +: 8]));
          good = got - expected <= 1 && expected - got <= 1;
        end
      end
      if (good) begin
        base[4] = first;
      end
    end
    if (base[4] == NEVER) begin
      fail("beam snapshot hits no 512 beam samples");
    end else begin
      note($sformatf("beam snapshot starts %0d cycles after the lane snapshots", base[4] - base[0] - lane_offset[0]));
    end
  endtask

  task automatic test_ring_csr();
    word_set_t words;
    word_set_t committed;
    bit ok;
    bit found;
    logic [31:0] data;
    logic [55:0] frame;
    longint void_strobe;
    logic [15:0] unmapped [10];
    logic [15:0] rw_address [$];
    logic [31:0] rw_mask [$];
    logic [31:0] rw_restore [$];
    logic [15:0] ro_address [$];
    bit ro_constant [$];

    // Reset word before the first commit
    bring_up();
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_TABLE_VALID, 32'h0, "table_valid after reset");
    read_applied(words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != make_word(3, 0, 256, 0)) begin
        fail($sformatf("lane %0d applies %s after reset", lane, word_text(words[lane])));
      end
    end
    csr_write(ADDR_REF_DELAY, (32'd5 << 9) | 32'd100);
    strobe();
    read_applied(words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != make_word(5, 100, 256, 0)) begin
        fail($sformatf("lane %0d applies %s after a strobe saved_offset the first commit, REF_DELAY {5, 100}", lane, word_text(words[lane])));
      end
    end
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'h0, "before the first commit");
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(delay_state_address(lane), '1, 32'h6_0000, "delay loop state after reset");
      csr_expect(phase_state_address(lane), '1, 32'h0, "phase loop state after reset");
      csr_expect(gain_address(lane), '1, 32'd256, "gain after reset");
    end
    csr_write(ADDR_REF_DELAY, 32'h600);
    csr_expect(ADDR_CTRL, '1, 32'h1, "CTRL after reset");
    csr_expect(ADDR_PASSBAND, '1, 32'hf30, "PASSBAND after reset");
    csr_expect(ADDR_MAG_THRESHOLD, '1, 32'h100, "MAG_THRESHOLD after reset");
    csr_expect(ADDR_LOOP_SHIFT, '1, 32'h202, "LOOP_SHIFT after reset");
    csr_expect(ADDR_VOID_COUNT, 32'hffff_fffe, 32'h0, "VOID_COUNT after one strobe");
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(ADDR_RX_PHASE + 16'(lane), 32'h700, 32'h0, "RX_PHASE after reset");
    end

    hold_loops();
    calibrate(words, "ring", ok);
    set_modes(MODE_NOISE);

    // Read-write and read-only registers
    note("ring_csr: read-write registers");
    rw_address = '{ADDR_REF_DELAY, ADDR_PASSBAND, ADDR_MAG_THRESHOLD, ADDR_LOOP_SHIFT};
    rw_mask = '{32'hfff, 32'h3f3f, 32'hff_ffff, 32'hf0f};
    rw_restore = '{32'h600, 32'hf30, 32'hff_ffff, 32'h202};
    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_VOID_COUNT, ADDR_UPDATE_COUNT, ADDR_COMMIT_INDEX};
    ro_constant = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    for (int lane = 0; lane < 4; lane++) begin
      rw_address.push_back(delay_state_address(lane));
      rw_mask.push_back(32'hf_ffff);
      rw_restore.push_back(32'h6_0000);
      rw_address.push_back(phase_state_address(lane));
      rw_mask.push_back(32'hffff);
      rw_restore.push_back(32'h0);
      rw_address.push_back(gain_address(lane));
      rw_mask.push_back(32'h3ff);
      rw_restore.push_back(32'd256);
      rw_address.push_back(ADDR_RX_PHASE + 16'(lane));
      rw_mask.push_back(32'h700);
      rw_restore.push_back(32'h0);
      ro_address.push_back(applied_address(lane));
      ro_constant.push_back(1'b1);
      ro_address.push_back(table_address(lane, 0));
      ro_constant.push_back(1'b0);
      ro_address.push_back(table_address(lane, 255));
      ro_constant.push_back(1'b0);
    end
    for (int index = 0; index < rw_address.size(); index++) begin
      check_read_write(rw_address[index], rw_mask[index], rw_restore[index]);
    end
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
    csr_expect(ADDR_CTRL, '1, CTRL_TRACK | CTRL_FREEZE, "CTRL freeze");
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_CLEAR);
    csr_expect(ADDR_CTRL, '1, CTRL_TRACK, "CTRL clear_status reads back zero");
    for (int index = 0; index < ro_address.size(); index++) begin
      check_read_only(ro_address[index], ro_constant[index]);
    end

    // Error responses
    note("ring_csr: unmapped addresses and snapshots while not frozen");
    unmapped = '{16'h000a, 16'h000f, 16'h0024, 16'h0030, 16'h0fff, 16'h1400, 16'h2500, 16'h3000, 16'h8000, 16'hffff};
    for (int index = 0; index < 10; index++) begin
      expect_error(KIND_READ, unmapped[index], 32'h0, "read of an unmapped address");
      expect_error(KIND_WRITE, unmapped[index], 32'h1, "write to an unmapped address");
    end
    for (int stream = 0; stream < 5; stream++) begin
      expect_error(KIND_READ, snapshot_address(stream, 17 * stream), 32'h0, "snapshot read while not frozen");
    end
    expect_error(KIND_WRITE, snapshot_address(0, 0), 32'h0, "snapshot write");

    // Every table entry and steering register while the fit writes and strobes arrive. Strobes skip the
    // captures, which they would void, so that the fit keeps committing.
    note("ring_csr: every table entry during fit writes and strobes");
    find_capture(void_strobe);
    strobing = 1'b1;
    strobing_done = 1'b0;
    fork
      begin : strobes
        while (strobing) begin
          if ((cycle - void_strobe - 32) % UPDATE_CYCLES > CAPTURE_CYCLES + 40 && (cycle - void_strobe - 32) % UPDATE_CYCLES < UPDATE_CYCLES - 40) begin
            strobe();
          end
          wait_cycles(95);
        end
        strobing_done = 1'b1;
      end
    join_none
    for (int entry = 0; entry < 256; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        csr_read(table_address(lane, entry), data);
      end
      if (entry % 16 == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          csr_write(phase_state_address(lane), 32'(entry * 64 + lane));
          csr_expect(phase_state_address(lane), '1, 32'(entry * 64 + lane), "phase loop state during fit writes");
          csr_read(applied_address(lane), data);
        end
      end
    end
    strobing = 1'b0;
    wait (strobing_done);

    // Loop state write to table
    note("ring_csr: a ring write to a loop state reaches the table at the next update");
    csr_write(delay_state_address(1), (32'd2 << 17) | (32'd77 << 8));
    read_committed(committed);
    read_committed(committed);
    if (!word_is(committed[1], 2, 77)) begin
      fail($sformatf("lane 1 table word %s two updates after LANE_DELAY_STATE was written with {2, 77}", word_text(committed[1])));
    end
    strobe();
    check_applied("strobe after the loop state write", committed);

    // Frozen snapshots
    note("ring_csr: frozen snapshots");
    find_capture(void_strobe);
    wait_until_cycle(void_strobe + 32 + CAPTURE_CYCLES + 100);
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
    check_snapshots(void_strobe + 32);
    csr_write(ADDR_CTRL, CTRL_TRACK);
    expect_error(KIND_READ, snapshot_address(4, 3), 32'h0, "snapshot read after unfreeze");

    // Frame dropped while busy
    note("ring_csr: a frame arriving while the node is busy is dropped");
    clear_status();
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_RING_DROP, 32'h0, "ring_drop after clear");
    ring_send({KIND_READ, 6'd0}, ADDR_ID, 32'h0);
    ring_send({KIND_READ, 6'd0}, ADDR_CTRL, 32'h0);
    ring_wait_frame(RING_TIMEOUT, found, frame);
    if (!found || frame != {KIND_OK, 6'd0, ADDR_ID, ID_VALUE}) begin
      fail($sformatf("first of two back-to-back requests answered %h", frame));
    end
    wait_ring_cycles(60);
    if (ring_frames.size() != 0) begin
      fail($sformatf("request arriving while the node was busy answered %h", ring_frames[0]));
      ring_frames.delete();
    end
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_RING_DROP, 32'h1 << STATUS_RING_DROP, "ring_drop after a dropped frame");
    clear_status();
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_RING_DROP, 32'h1 << STATUS_RING_DROP, "ring_drop kept by clear_status");
    wait_ring_cycles(2);
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_rst_n = 1'b1;
    wait_ring_cycles(8);
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_RING_DROP, 32'h0, "ring_drop cleared by a ring reset");
  endtask


  // BIT-EXACT TRACKING
  // The lanes repeat the model's period of 4,096 samples, aligned so that every capture takes positions
  // 0 to 511. sched 0 of the first update falls 35 edges after the core reset pin is released (four
  // edges in reset_sync, then 31 from 4065), and a lane sample is at the tracker's input 11 cycles
  // before the beam output that carries it with D at 0.
  localparam int EXACT_LEAD = 35;
  localparam int EXACT_BEAM_LAG = 11;

  // Expected values, in the order the model writes them
  localparam int EXACT_HOLD = 3;     // delay and phase states, gains, words
  localparam int EXACT_SECOND = 19;  // LOOP_SHIFT, MAG_THRESHOLD, gains, phase load lane and value, states, words
  localparam int EXACT_THIRD = 39;   // states loaded, LOOP_SHIFT, MAG_THRESHOLD, gains, states, words

  function automatic logic [7:0] beam_snapshot_part(logic [11:0] value);
    return 8'(saturate(round_shift(longint'($signed(value)), 4), 8));
  endfunction

  function automatic logic [15:0] beam_snapshot_sample(logic [23:0] beam);
    return {beam_snapshot_part(beam[23:12]), beam_snapshot_part(beam[11:0])};
  endfunction

  // The last lines stay all ones if a file is short.
  task automatic load_exact_data();
    exact_input[EXACT_PERIOD - 1] = '1;
    exact_snapshot[1279] = '1;
    exact_expect[0] = 32'd0;
    exact_expect[EXACT_LINES - 1] = '1;
    $readmemh("tests/cases/track_exact_input.hex", exact_input);
    $readmemh("tests/cases/track_exact_snapshot.hex", exact_snapshot);
    $readmemh("tests/cases/track_exact_expect.hex", exact_expect);
    if (exact_expect[0] !== EXACT_MARKER || exact_expect[EXACT_LINES - 1] === '1 || exact_input[EXACT_PERIOD - 1] === '1
        || exact_snapshot[1279] === '1) begin
      fail("data of the bit-exact tracking run is missing, short or of another layout");
    end
  endtask

  function automatic logic [31:0] own_snapshot_word(int stream, int word, longint capture);
    logic [31:0] value;
    longint index;
    for (int half = 0; half < 2; half++) begin
      if (stream < 4) begin
        index = capture + 2 * word + half + EXACT_BEAM_LAG - lane_offset[stream];
        value[16 * half +: 16] = lane_sample[stream][index & MASK];
      end else begin
        value[16 * half +: 16] = beam_snapshot_sample(beam_record[(capture + 2 * word + half) & MASK]);
      end
    end
    return value;
  endfunction

  // Snapshot words against the model and against the bench's own record of the lanes and the beam. A
  // word that differs is looked for at nearby cycles, to tell a capture that moved from wrong data.
  task automatic check_exact_snapshots(longint capture);
    int picks [4];
    int word;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] own;
    int shift;
    picks = '{0, 1, 128, 255};
    for (int stream = 0; stream < 5; stream++) begin
      for (int pick = 0; pick < 4; pick++) begin
        word = picks[pick];
        csr_read(snapshot_address(stream, word), data);
        expected = exact_snapshot[256 * stream + word];
        own = own_snapshot_word(stream, word, capture);
        if (data !== expected || data !== own) begin
          shift = 1000;
          for (int offset = -40; offset <= 40 && shift == 1000 && data !== own; offset++) begin
            if (own_snapshot_word(stream, word, capture + offset) === data) begin
              shift = offset;
            end
          end
          fail($sformatf("snapshot %0d word %0d reads %h, model %h, bench record %h%s", stream, word, data, expected, own,
                         shift == 1000 ? "" : $sformatf(", which the record holds %0d cycles later", shift)));
        end
      end
    end
  endtask

  task automatic write_exact_states(int base);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(delay_state_address(lane), exact_expect[base + lane]);
      csr_write(phase_state_address(lane), exact_expect[base + 4 + lane]);
    end
  endtask

  task automatic write_exact_gains(int base);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(gain_address(lane), exact_expect[base + lane]);
    end
  endtask

  // Loop states and the committed words, bit for bit
  task automatic check_exact_update(string what, int index, int base);
    logic [31:0] data;
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'(index), $sformatf("%s, COMMIT_INDEX", what));
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(delay_state_address(lane), data);
      if (data !== exact_expect[base + lane]) begin
        fail($sformatf("%s: lane %0d delay state %h, model %h", what, lane, data, exact_expect[base + lane]));
      end
      csr_read(phase_state_address(lane), data);
      if (data !== exact_expect[base + 4 + lane]) begin
        fail($sformatf("%s: lane %0d phase state %h, model %h", what, lane, data, exact_expect[base + 4 + lane]));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(table_address(lane, index), data);
      if (data !== exact_expect[base + 8 + lane]) begin
        fail($sformatf("%s: lane %0d table word %s, model %s", what, lane, word_text(data), word_text(exact_expect[base + 8 + lane])));
      end
    end
  endtask

  function automatic void exact_deadline(string what, longint limit);
    if (cycle > limit) begin
      fail($sformatf("%s ran to cycle %0d, past cycle %0d, which the update schedule allows", what, cycle, limit));
    end
  endfunction

  task automatic test_track_exact();
    word_set_t words;
    word_set_t hold_words;
    word_set_t table_words;
    bit ok;
    longint capture;
    longint window_start;
    longint strobe_at;

    load_exact_data();
    bring_up();
    read_applied(words);
    calibrate(words, "track_exact", ok);

    // Lanes on the model's period
    capture = core_release_cycle + EXACT_LEAD + UPDATE_CYCLES;
    for (int lane = 0; lane < 4; lane++) begin
      exact_shift[lane] = lane_offset[lane] - (core_release_cycle + EXACT_LEAD + EXACT_BEAM_LAG);
    end
    set_modes(MODE_FILE);
    window_start = cycle + 40;

    // The loops hold in the first two updates after a core reset, which commit words from the loaded
    // states. Their gains leave lane 3 alone in the beam.
    csr_write(ADDR_PASSBAND, exact_expect[1]);
    csr_write(ADDR_REF_DELAY, exact_expect[2]);
    write_exact_states(EXACT_HOLD);
    write_exact_gains(EXACT_HOLD + 8);
    exact_deadline("loading the held states", capture - 40);

    // Snapshots of the second update, read while frozen
    wait_until_cycle(capture + CAPTURE_CYCLES / 2 + 10);
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
    check_exact_snapshots(capture);
    csr_write(ADDR_CTRL, CTRL_TRACK);
    exact_deadline("the snapshot reads", capture + 3700);
    check_beam("beam from the data file", window_start, capture + 600, words, 4'b1111);

    // Held words swapped in
    wait_until_cycle(capture + 3800);
    strobe();
    strobe_at = last_strobe_cycle;
    for (int lane = 0; lane < 4; lane++) begin
      hold_words[lane] = exact_expect[EXACT_HOLD + 12 + lane];
    end
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'd2, "COMMIT_INDEX after the held updates");
    read_table(2, table_words);
    for (int lane = 0; lane < 4; lane++) begin
      if (table_words[lane] !== hold_words[lane]) begin
        fail($sformatf("held update: lane %0d table word %s, model %s", lane, word_text(table_words[lane]), word_text(hold_words[lane])));
      end
    end
    check_applied("strobe after the held update", hold_words);

    // Lane 3 below the threshold, so three lanes move, and a phase load during the fit
    capture += UPDATE_CYCLES;
    csr_write(ADDR_LOOP_SHIFT, exact_expect[EXACT_SECOND]);
    csr_write(ADDR_MAG_THRESHOLD, exact_expect[EXACT_SECOND + 1]);
    write_exact_gains(EXACT_SECOND + 2);
    wait_until_cycle(capture + 3200);
    csr_write(phase_state_address(int'(exact_expect[EXACT_SECOND + 6])), exact_expect[EXACT_SECOND + 7]);
    exact_deadline("the phase load during the fit", capture + 3400);
    wait_until_cycle(capture + 3700);
    check_exact_update("second update", 3, EXACT_SECOND + 8);
    check_beam("beam under the held words", strobe_at + 40, cycle - 2, hold_words, 4'b1111);

    // Every lane from odd delay states, loaded during a held update
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_HOLD);
    capture += UPDATE_CYCLES;
    exact_deadline("the hold", capture + 3100);
    write_exact_states(EXACT_THIRD);
    csr_write(ADDR_LOOP_SHIFT, exact_expect[EXACT_THIRD + 8]);
    csr_write(ADDR_MAG_THRESHOLD, exact_expect[EXACT_THIRD + 9]);
    write_exact_gains(EXACT_THIRD + 10);
    wait_until_cycle(capture + 3200);
    csr_write(ADDR_CTRL, CTRL_TRACK);
    capture += UPDATE_CYCLES;
    exact_deadline("loading the third update", capture + 3100);
    wait_until_cycle(capture + 3700);
    check_exact_update("third update", 5, EXACT_THIRD + 14);
  endtask


  // RESETS IN TRAFFIC
  localparam int CAPTURE_LEAD = 31;                // sched runs from 4065 to 0 after a core reset
  localparam int FIT_DONE = 3160 + 12 * 32 + 96;   // sched of the fit's done pulse with the reset band
  localparam int STROBE_TO_BEAM = 14;
  localparam int SWEEP_OFFSETS = 60;

  real ring_rise_time = 0.0;

  always @(posedge ring_clk) begin
    ring_rise_time = $realtime;
  end

  // The interface's minimum of 12 ns with one ring cycle of margin
  function automatic int core_reset_cycles();
    return $rtoi($ceil((12.0 + ring_period) / core_period));
  endfunction

  task automatic hold_core_reset();
    wait_until_cycle(core_reset_cycle + core_reset_cycles());
    release_core_reset();
  endtask

  // The header is driven at the ring falling edge before the first rising edge that follows the last
  // edge of the core domain reset, so that the node samples it in the first ring cycle after the reset.
  task automatic access_after_core_reset(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                                         output logic [1:0] answer, output logic [31:0] answer_data);
    real reset_end;
    real ring_edge;
    reset_end = edge_time[core_release_cycle & MASK] + real'(RESET_EDGES) * core_period;
    ring_edge = ring_rise_time + ring_period * ($floor((reset_end - ring_rise_time) / ring_period) + 1.0);
    if ($realtime > ring_edge - ring_period / 2.0 - 0.01) begin
      fail("bench reached the first ring cycle after the core reset too late");
    end
    if ($realtime < ring_edge - 3.0 * ring_period / 2.0 + 0.01) begin
      #(ring_edge - ring_period - $realtime);
    end
    ring_access(kind, address, data, answer, answer_data);
  endtask

  function automatic void check_reply(string what, logic [15:0] address, logic [31:0] expected, bit found, logic [55:0] frame);
    if (!found) begin
      fail($sformatf("%s: no response", what));
    end else if (frame[53:48] != 6'd0 || frame[47:32] != address) begin
      fail($sformatf("%s: response %h does not answer %h", what, frame, address));
    end else if (frame[55:54] == KIND_ERROR && frame[31:0] != 32'd0) begin
      fail($sformatf("%s: error response carries data %h", what, frame[31:0]));
    end else if (frame[55:54] == KIND_OK && frame[31:0] != expected) begin
      fail($sformatf("%s: OK response carries %h, expected %h", what, frame[31:0], expected));
    end else if (!(frame[55:54] inside {KIND_OK, KIND_ERROR})) begin
      fail($sformatf("%s: response %h is neither OK nor error", what, frame));
    end
  endfunction

  // Sends one request and asserts core_rst_n at the given core cycle after its last byte was driven. The
  // reset is held for its minimum length and until the response is complete.
  task automatic access_cut_by_core_reset(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                                          input int offset, output bit found, output logic [55:0] frame);
    fork
      begin
        ring_send({kind, 6'd0}, address, data);
        ring_wait_frame(RING_TIMEOUT, found, frame);
      end
      begin
        wait (ring_in_frame === 1'b1);
        wait_ring_cycles(6);
        wait_cycles(offset);
        assert_core_reset();
      end
    join
    hold_core_reset();
  endtask

  // Strobes every second cycle of one parity across a commit. Returns the first beam cycle with the new
  // words.
  task automatic commit_under_burst(input string what, input longint first, input longint last, input int parity,
                                    output word_set_t committed, output longint switch_cycle);
    word_set_t previous;
    logic [31:0] data;
    int last_set;
    read_applied(previous);
    burst_done = 1'b0;
    fork
      begin
        strobe_burst(first, last, parity);
        burst_done = 1'b1;
      end
    join_none
    wait (burst_done);
    csr_read(ADDR_COMMIT_INDEX, data);
    commit_index = int'(data[7:0]);
    read_table(commit_index, committed);
    candidate_sets.delete();
    candidate_sets.push_back(previous);
    candidate_sets.push_back(committed);
    check_sequence(what, first - 100, cycle - 2, 4'b1111, last_set);
    switch_cycle = -1;
    if (last_set != 1 || switch_cycles.size() != 1) begin
      fail($sformatf("%s: the beam did not take the words of commit %0d", what, commit_index));
    end else begin
      switch_cycle = switch_cycles[0];
    end
  endtask

  // A strobe sampled at edge j takes a write made at edge j or earlier, and a strobe read in the write's
  // own cycle holds the write off by one cycle, so one of two bursts of opposite parity switches the beam
  // at the write edge + 14 and the other one cycle later.
  task automatic measure_write_edge(output longint write_edge);
    word_set_t committed;
    longint switch_at [2];
    longint first;
    first = core_release_cycle + RESET_EDGES + CAPTURE_LEAD + FIT_DONE - 100;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        csr_write(gain_address(lane), 32'(240 - 16 * round - 3 * lane));
      end
      commit_under_burst($sformatf("commit timing, parity %0d", round), first, first + 250, round, committed, switch_at[round]);
      first = switch_at[round] + UPDATE_CYCLES - STROBE_TO_BEAM - 60;
    end
    switch_at[1] -= UPDATE_CYCLES;
    write_edge = (switch_at[0] < switch_at[1] ? switch_at[0] : switch_at[1]) - STROBE_TO_BEAM;
    if (switch_at[0] - switch_at[1] != 1 && switch_at[1] - switch_at[0] != 1) begin
      fail($sformatf("strobe bursts of both parities switched the beam at %0d and %0d, expected one cycle apart",
                     switch_at[0], switch_at[1]));
    end
  endtask

  // Beam cycle of the first new words under a burst of the given parity, for a write due at write_edge
  function automatic longint burst_switch(longint write_edge, int parity);
    return write_edge + STROBE_TO_BEAM + ((int'(write_edge & 1) != parity) ? 1 : 0);
  endfunction

  task automatic test_reset_traffic();
    word_set_t reset_words;
    word_set_t committed;
    bit ok;
    bit found;
    logic [55:0] frame;
    logic [1:0] answer;
    logic [31:0] data;
    logic [31:0] written;
    logic [15:0] address;
    longint write_offset;
    longint write_edge;
    longint switch_cycle;
    longint capture;
    longint index;
    int saved_latency [4];
    int errors_seen;
    int kept;
    string what;

    bring_up();
    read_applied(reset_words);
    calibrate(reset_words, "reset traffic", ok);
    saved_latency = lane_latency;
    set_modes(MODE_NOISE);
    clear_status();

    // RING ACCESS CUT BY A CORE RESET
    for (int kind = 0; kind < 2; kind++) begin
      errors_seen = 0;
      kept = 0;
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        what = $sformatf("%s cut by a core reset %0d cycles after its last byte", kind == 0 ? "read of ID" : "write of MAG_THRESHOLD", offset);
        written = 32'h005a_0000 + 32'(offset);
        if (kind == 0) begin
          access_cut_by_core_reset(KIND_READ, ADDR_ID, 32'd0, offset, found, frame);
          check_reply(what, ADDR_ID, ID_VALUE, found, frame);
          errors_seen += frame[55:54] == KIND_ERROR ? 1 : 0;
          access_after_core_reset(KIND_READ, ADDR_ID, 32'd0, answer, data);
          if (answer !== KIND_OK || data !== ID_VALUE) begin
            fail($sformatf("%s: read of ID in the first ring cycle after the reset answered %b %h", what, answer, data));
          end
        end else begin
          access_cut_by_core_reset(KIND_WRITE, ADDR_MAG_THRESHOLD, written, offset, found, frame);
          check_reply(what, ADDR_MAG_THRESHOLD, written, found, frame);
          errors_seen += frame[55:54] == KIND_ERROR ? 1 : 0;
          access_after_core_reset(KIND_READ, ADDR_MAG_THRESHOLD, 32'd0, answer, data);
          kept += data === written ? 1 : 0;
          if (answer !== KIND_OK || (data !== 32'h100 && data !== written)) begin
            fail($sformatf("%s: MAG_THRESHOLD read in the first ring cycle after the reset answered %b %h", what, answer, data));
          end
        end
      end
      if (kind == 0) begin
        note($sformatf("%0d of %0d reads cut by a core reset answered with an error", errors_seen, SWEEP_OFFSETS));
      end else begin
        note($sformatf("%0d of %0d writes cut by a core reset answered with an error, %0d kept through the reset", errors_seen,
                       SWEEP_OFFSETS, kept));
      end
    end
    csr_expect(ADDR_STATUS, 32'h1 << STATUS_RING_DROP, 32'h0, "ring_drop after accesses cut by core resets");

    // COMMIT TIMING
    // The schedule restarts at every core reset, so the write edge is counted from the release.
    measure_write_edge(write_edge);
    write_offset = write_edge - core_release_cycle;
    note($sformatf("first commit after a core reset written at edge %0d after the release, sched %0d", write_offset,
                   write_offset - RESET_EDGES - CAPTURE_LEAD - 1));
    if (write_offset - RESET_EDGES - CAPTURE_LEAD - 1 != FIT_DONE - 1) begin
      fail($sformatf("the table write of the first commit after a core reset is at sched %0d, expected %0d, the cycle before the fit is done",
                     write_offset - RESET_EDGES - CAPTURE_LEAD - 1, FIT_DONE - 1));
    end
    read_table(commit_index, committed);

    // TABLE READ HELD OFF BY STROBES
    // Strobes in every cycle keep the ring read off the table, so only the reset can end the access.
    for (int trial = 0; trial < 5; trial++) begin
      address = table_address(trial % 4, commit_index);
      what = $sformatf("table read held off by strobes, core reset %0d cycles after its last byte", 40 * trial);
      @(negedge core_clk);
      frame_strobe = 1'b1;
      access_cut_by_core_reset(KIND_READ, address, 32'd0, 40 * trial, found, frame);
      frame_strobe = 1'b0;
      check_reply(what, address, committed[trial % 4], found, frame);
      if (found && frame[55:54] != KIND_ERROR) begin
        fail($sformatf("%s: answered %h while strobes held the table", what, frame));
      end
      access_after_core_reset(KIND_READ, address, 32'd0, answer, data);
      if (answer !== KIND_OK || data !== committed[trial % 4]) begin
        fail($sformatf("%s: table read in the first ring cycle after the reset answered %b %h, expected %h", what, answer, data,
                       committed[trial % 4]));
      end
    end

    // CORE RESET AT THE TABLE WRITE
    // Each round resets the core within two cycles of a write, strobes in the first cycle after the reset,
    // and times the next commit under a burst. A strobe in the first cycle restarts the schedule two cycles
    // later than the reset alone would.
    write_edge = core_release_cycle + write_offset;
    for (int round = 0; round < 5; round++) begin
      what = $sformatf("core reset %0d cycles from the table write", round - 2);
      wait_until_cycle(write_edge + round - 4);
      assert_core_reset();
      hold_core_reset();
      wait_until_cycle(core_release_cycle + RESET_EDGES);
      frame_strobe = 1'b1;
      wait_until_cycle(core_release_cycle + RESET_EDGES + 1);
      frame_strobe = 1'b0;
      csr_expect(ADDR_COMMIT_INDEX, '1, 32'h0, what);
      csr_expect(ADDR_UPDATE_COUNT, '1, 32'h0, what);
      csr_expect(ADDR_VOID_COUNT, '1, 32'h0, what);
      csr_expect(ADDR_STATUS, 32'h1 << STATUS_TABLE_VALID, 32'h0, what);
      for (int lane = 0; lane < 4; lane++) begin
        csr_expect(applied_address(lane), '1, reset_words[lane], $sformatf("%s, strobe in the first cycle after", what));
      end
      csr_write(gain_address(0), 32'(200 + round));
      write_edge = core_release_cycle + write_offset + 2;
      commit_under_burst(what, write_edge - 60, write_edge + 60, round % 2, committed, switch_cycle);
      check_beam($sformatf("%s, reset words", what), core_release_cycle + 60, write_edge - 200, reset_words, 4'b1111);
      if (commit_index != 1) begin
        fail($sformatf("%s: next commit wrote entry %0d", what, commit_index));
      end
      check_state_word($sformatf("%s, lane 0 word of the next commit", what), committed[0], 3, 0, 0, 200 + round);
      for (int lane = 1; lane < 4; lane++) begin
        if (committed[lane] != reset_words[lane]) begin
          fail($sformatf("%s: lane %0d word of the next commit %s, expected the reset state's %s", what, lane,
                         word_text(committed[lane]), word_text(reset_words[lane])));
        end
      end
      if (switch_cycle >= 0 && switch_cycle != burst_switch(write_edge, round % 2)) begin
        fail($sformatf("%s: next commit reached the beam at cycle %0d, expected %0d", what, switch_cycle,
                       burst_switch(write_edge, round % 2)));
      end
      write_edge += UPDATE_CYCLES;
    end

    // CORE RESET IN A CAPTURE
    // The snapshots of the first update after the reset are read while frozen after the capture, and
    // freeze is cleared before the fit starts so that the update still commits.
    wait_until_cycle(write_edge - write_offset + RESET_EDGES + CAPTURE_LEAD + 200);
    assert_core_reset();
    hold_core_reset();
    capture = core_release_cycle + RESET_EDGES + CAPTURE_LEAD;
    csr_write(gain_address(0), 32'd199);
    wait_until_cycle(capture + CAPTURE_CYCLES / 2 + 40);
    csr_write(ADDR_CTRL, CTRL_TRACK | CTRL_FREEZE);
    for (int stream = 0; stream < 5; stream++) begin
      for (int word = 0; word < 256; word += 127) begin
        csr_read(snapshot_address(stream, word), data);
        if (data !== own_snapshot_word(stream, word, capture)) begin
          fail($sformatf("core reset in a capture: snapshot %0d word %0d reads %h, the capture 31 cycles after the reset holds %h",
                         stream, word, data, own_snapshot_word(stream, word, capture)));
        end
      end
    end
    csr_write(ADDR_CTRL, CTRL_TRACK);
    if (cycle > capture + 3100) begin
      fail("snapshot reads after a core reset in a capture ran into the fit");
    end
    write_edge = core_release_cycle + write_offset;
    commit_under_burst("core reset in a capture", write_edge - 60, write_edge + 60, 0, committed, switch_cycle);
    if (switch_cycle >= 0 && switch_cycle != burst_switch(write_edge, 0)) begin
      fail($sformatf("core reset in a capture: next commit reached the beam at cycle %0d, expected %0d", switch_cycle,
                     burst_switch(write_edge, 0)));
    end
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'h1, "core reset in a capture");
    csr_expect(ADDR_VOID_COUNT, '1, 32'h0, "core reset in a capture");

    // CORE RESET IN A LANE RELEASE
    // The lane is released on a forced slot 1, one cycle late, so a release that kept RX_PHASE through
    // the core reset would show in the beam.
    for (int lane = 1; lane < 4; lane++) begin
      what = $sformatf("core reset in the release of lane %0d", lane);
      csr_write(ADDR_RX_PHASE + 16'(lane), 32'h500);
      assert_rx_reset(lane, index);
      wait_cycles(30);
      release_rx_reset(lane, index);
      wait_rx_rises(lane, 2 * lane - 1);
      wait_cycles(lane - 1);
      assert_core_reset();
      hold_core_reset();
      wait_cycles(200);
      check_beam(what, core_release_cycle + 100, cycle - 2, reset_words, 4'b1111);
      csr_read(ADDR_STATUS, data);
      if (data[15:0] != 16'h0) begin
        fail($sformatf("%s: STATUS %h", what, data));
      end
      csr_expect(ADDR_RX_PHASE + 16'(lane), 32'h700, 32'h0, what);
    end
    calibrate(reset_words, "after core resets", ok);
    for (int lane = 0; lane < 4; lane++) begin
      if (ok && lane_latency[lane] != saved_latency[lane]) begin
        fail($sformatf("lane %0d latency %0d after core resets in traffic, %0d before", lane, lane_latency[lane], saved_latency[lane]));
      end
    end
  endtask

  // Resets lane N in running traffic and checks the beam before, while the lane is down, and after it is
  // back at its old latency. With again set, the reset is asserted once more while the lane releases.
  task automatic rx_reset_in_traffic(input string what, input int lane, input longint down_cycles, input bit again,
                                     input word_set_t words, inout longint window_start);
    longint index;
    longint assert_cycle;
    longint release_cycle;
    logic [31:0] status;
    check_beam($sformatf("before %s", what), window_start, cycle - 2, words, 4'b1111);
    assert_rx_reset(lane, index);
    if (again) begin
      wait_cycles(30);
      release_rx_reset(lane, index);
      wait_rx_rises(lane, RESET_EDGES + 1);
      assert_rx_reset(lane, index);
    end
    assert_cycle = cycle;
    wait_cycles(20);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_DOWN +: 4] != 4'(1 << lane) || !status[STATUS_FAULT + lane]) begin
      fail($sformatf("%s: STATUS %h while the lane is in reset", what, status));
    end
    wait_until_cycle(assert_cycle + down_cycles);
    release_rx_reset(lane, index);
    release_cycle = cycle;
    wait_cycles(150);
    if (release_cycle - assert_cycle > 80) begin
      check_beam($sformatf("%s, lane down", what), assert_cycle + 80, release_cycle + 10, words, 4'(~(1 << lane)));
    end
    window_start = release_cycle + 150;
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_DOWN +: 4] != 4'h0 || !status[STATUS_FAULT + lane] || status[STATUS_OVERFLOW +: 8] != 8'h00) begin
      fail($sformatf("%s: STATUS %h after the release", what, status));
    end
  endtask

  task automatic check_held(string what, int lane, int entry, word_set_t held, word_set_t words);
    if (words[lane] != held[lane]) begin
      fail($sformatf("%s: lane %0d table word %s at entry %0d, held word %s", what, lane, word_text(words[lane]), entry,
                     word_text(held[lane])));
    end
  endtask

  task automatic read_commit(input int entry, output word_set_t words);
    csr_expect(ADDR_COMMIT_INDEX, '1, 32'(entry), $sformatf("commit %0d", entry));
    read_table(entry, words);
  endtask

  // The ring node is reset for three ring cycles, and the header of the next read arrives in the first ring
  // cycle after the ring domain reset ends.
  task automatic ring_reset_in_traffic(input string what, input logic [15:0] address, input logic [31:0] expected);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    ring_rst_n = 1'b1;
    wait_ring_cycles(RESET_EDGES - 1);
    csr_expect(address, '1, expected, what);
  endtask

  task automatic test_reset_traffic_rx_ring();
    word_set_t words;
    word_set_t sets [8];
    bit ok;
    logic [31:0] status;
    longint write_edge;
    longint sched_zero;
    longint window_start;
    int moved;

    bring_up();
    read_applied(words);
    calibrate(words, "rx and ring resets in traffic", ok);
    source_delay = '{0.30, -0.25, 0.20, -0.35};
    source_phase = '{0.6, -0.5, 0.8, -0.3};
    build_source();
    set_modes(MODE_SOURCE);
    clear_status();
    sched_zero = core_release_cycle + RESET_EDGES + CAPTURE_LEAD;
    measure_write_edge(write_edge);
    read_applied(words);
    window_start = cycle + 40;

    // FIRST SET OF LANES
    // A fit that starts while a lane is down, or within one update after its release, holds its word.
    write_edge += 2 * UPDATE_CYCLES;
    wait_until_cycle(write_edge - 3);
    rx_reset_in_traffic("rx reset of lane 1 at the table write", 1, 300, 1'b0, words, window_start);
    read_commit(3, sets[3]);
    wait_until_cycle(sched_zero + 3 * UPDATE_CYCLES + 100);
    rx_reset_in_traffic("rx reset of lane 2 in a capture", 2, 300, 1'b0, words, window_start);
    wait_until_cycle(sched_zero + 3 * UPDATE_CYCLES + 3200);
    rx_reset_in_traffic("rx reset of lane 3 in its release", 3, 40, 1'b1, words, window_start);
    wait_until_cycle(write_edge + UPDATE_CYCLES + 20);
    read_commit(4, sets[4]);
    check_held("lane 1 reset at the table write, next commit", 1, 4, sets[3], sets[4]);
    check_held("lane 2 reset in the capture", 2, 4, sets[3], sets[4]);

    // RING RESETS
    wait_until_cycle(sched_zero + 4 * UPDATE_CYCLES + 150);
    ring_reset_in_traffic("read of ID after a ring reset in a capture", ADDR_ID, ID_VALUE);
    wait_until_cycle(write_edge + 2 * UPDATE_CYCLES - 8);
    ring_reset_in_traffic("COMMIT_INDEX after a ring reset at the table write", ADDR_COMMIT_INDEX, 32'd5);
    read_table(5, sets[5]);
    check_held("lane 3 released after the fit started, commit one update later", 3, 5, sets[4], sets[5]);

    // SECOND SET OF LANES
    wait_until_cycle(sched_zero + 5 * UPDATE_CYCLES + 100);
    rx_reset_in_traffic("rx reset of lane 0 in a capture", 0, 300, 1'b0, words, window_start);
    wait_until_cycle(sched_zero + 5 * UPDATE_CYCLES + 1500);
    rx_reset_in_traffic("rx reset of lane 1 in its release", 1, 40, 1'b1, words, window_start);
    wait_until_cycle(write_edge + 3 * UPDATE_CYCLES - 3);
    rx_reset_in_traffic("rx reset of lane 2 at the table write", 2, 300, 1'b0, words, window_start);
    read_commit(6, sets[6]);
    check_held("lane 0 reset in the capture", 0, 6, sets[5], sets[6]);
    check_held("lane 1 reset in its release", 1, 6, sets[5], sets[6]);
    wait_until_cycle(write_edge + 4 * UPDATE_CYCLES + 20);
    read_commit(7, sets[7]);
    check_held("lane 2 reset at the table write, next commit", 2, 7, sets[6], sets[7]);

    moved = 0;
    for (int entry = 4; entry < 8; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        moved += sets[entry][lane] != sets[entry - 1][lane] ? 1 : 0;
      end
    end
    note($sformatf("%0d of 16 table words moved from one commit to the next", moved));
    wait_cycles(20);
    check_beam("after rx and ring resets", window_start, cycle - 2, words, 4'b1111);
    csr_read(ADDR_STATUS, status);
    if (status[STATUS_DOWN +: 4] != 4'h0 || status[STATUS_FAULT +: 4] != 4'hf || status[STATUS_OVERFLOW +: 8] != 8'h00
        || status[STATUS_RING_DROP]) begin
      fail($sformatf("STATUS %h after rx and ring resets in traffic", status));
    end
  endtask


  // MAIN
  initial begin : main
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("rx_phase_ps=%d", phase_ps)) begin
      for (int lane = 0; lane < 4; lane++) begin
        rx_phase[lane] = rx_phase[lane] + real'(phase_ps) / 1000.0;
      end
    end
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase[lane] = (0.2 + 0.5 * lane) * core_period + rx_phase[lane];
    end
    if ($value$plusargs("rx_phase0_ps=%d", phase_ps)) rx_phase[0] = real'(phase_ps) / 1000.0;
    if ($value$plusargs("rx_phase1_ps=%d", phase_ps)) rx_phase[1] = real'(phase_ps) / 1000.0;
    if ($value$plusargs("rx_phase2_ps=%d", phase_ps)) rx_phase[2] = real'(phase_ps) / 1000.0;
    if ($value$plusargs("rx_phase3_ps=%d", phase_ps)) rx_phase[3] = real'(phase_ps) / 1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_half[lane] = core_period;
      rx_base[lane] = start_time + rx_phase[lane];
      for (int index = 0; index < RECORD_DEPTH; index++) begin
        lane_sample[lane][index] = 16'h0000;
        capture_time[lane][index] = 0.0;
      end
    end
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      edge_time[index] = 0.0;
      beam_record[index] = 24'h0;
      beam_valid_record[index] = 1'b0;
    end
    note($sformatf("test %s, core period %0.6f ns, rx phases %0.3f %0.3f %0.3f %0.3f ns", test_name, core_period,
                   rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": begin
        test_reset_core();
        test_reset_traffic();
      end
      "reset_rx": begin
        test_reset_rx();
        test_reset_traffic_rx_ring();
      end
      "reset_ring": test_reset_ring();
      "strobe_phase": test_strobe_phase();
      "swap": test_swap();
      "track": test_track();
      "ring_csr": test_ring_csr();
      "phase_sweep": test_phase_sweep();
      "fifo_flags": test_fifo_flags();
      "track_exact": test_track_exact();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d beam samples compared with the reference", checked_samples));
    if (checked_samples == 0 && test_name != "ring_csr") begin
      fail("no beam sample was compared");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    limit = 400000;
    if ($value$plusargs("watchdog_cycles=%d", limit)) begin
      note($sformatf("watchdog at %0d cycles", limit));
    end
    wait (clocks_on);
    wait (cycle >= limit);
    $display("BENCH FAIL: watchdog, test %s still running after %0d core cycles", test_name, cycle);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// Control and status registers in core_clk, reached from the ring node.
module csr
  import saury_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req,          // ring domain, synchronized here
  input  logic            req_write,
  input  logic [15:0]     req_addr,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic [31:0]     ack_rdata,
  output logic            ack_error,
  input  logic            ring_drop,    // ring domain, synchronized here
  input  logic [3:0]      lane_down,
  input  logic [3:0]      lane_fault,
  input  logic [3:0]      fifo_overflow,
  input  logic [3:0]      fifo_underflow,
  input  logic [7:0]      phase_measured,
  output logic [3:0]      phase_force,
  output logic [7:0]      phase_forced,
  input  logic [4*32-1:0] applied_words,
  output steer_word_t     reset_word,
  output logic            track_en,
  output logic            freeze,
  output logic            hold,
  output logic [11:0]     ref_delay,
  output logic [5:0]      band_lo,
  output logic [5:0]      band_hi,
  output logic [23:0]     mag_threshold,
  output logic [3:0]      delay_shift,
  output logic [3:0]      phase_shift,
  output logic [3:0]      delay_state_we,
  output logic [19:0]     delay_state_wdata,
  output logic [3:0]      phase_state_we,
  output logic [15:0]     phase_state_wdata,
  output logic [4*10-1:0] lane_gain,
  input  logic [4*20-1:0] delay_state,
  input  logic [4*16-1:0] phase_state,
  input  logic [15:0]     void_count,
  input  logic [15:0]     update_count,
  input  logic [7:0]      commit_index,
  input  logic            table_valid,
  output logic [3:0]      table_req,
  output logic [7:0]      table_addr,
  input  logic [3:0]      table_ack,
  input  logic [4*32-1:0] table_rdata,
  output logic            snap_req,
  output logic [2:0]      snap_sel,
  output logic [7:0]      snap_addr,
  input  logic            snap_ack,
  input  logic [31:0]     snap_rdata
);

  // SYNCHRONIZERS
  logic req_seen;
  logic drop_seen;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  sync_2ff u_drop_sync (
    .clk (clk),
    .d   (ring_drop),
    .q   (drop_seen)
  );

  // REQUEST CAPTURE
  // The ring node holds write, address and data until it has seen ack, so they are taken once when req is seen.
  logic        busy;
  logic        start;
  logic        decode;
  logic        access;
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;

  assign busy = decode || access || table_req != 4'd0 || snap_req || ack;
  assign start = req_seen && !busy;

  always_ff @(posedge clk) begin
    if (start) begin
      write <= req_write;
      addr <= req_addr;
      wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode <= 1'b0;
      access <= 1'b0;
    end else begin
      decode <= start;
      access <= decode;
    end
  end

  // ADDRESS DECODE
  logic in_regs;
  logic in_table;
  logic in_snap;

  always_ff @(posedge clk) begin
    in_regs <= addr[15:6] == 10'd0;
    in_table <= addr[15:10] == 6'b000100;
    in_snap <= addr[15:11] == 5'b00100 && addr[10:8] <= 3'd4;
  end

  assign table_addr = addr[7:0];
  assign snap_sel = addr[10:8];
  assign snap_addr = addr[7:0];

  // STATUS
  logic [3:0] fault_seen;
  logic [3:0] overflow_seen;
  logic [3:0] underflow_seen;
  logic       reg_write;
  logic       clear_status;

  assign reg_write = access && write && in_regs;
  assign clear_status = reg_write && addr[5:0] == 6'h01 && wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_seen <= 4'd0;
      overflow_seen <= 4'd0;
      underflow_seen <= 4'd0;
    end else begin
      fault_seen <= (fault_seen & ~{4{clear_status}}) | lane_fault;
      overflow_seen <= (overflow_seen & ~{4{clear_status}}) | fifo_overflow;
      underflow_seen <= (underflow_seen & ~{4{clear_status}}) | fifo_underflow;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_en <= 1'b1;
      freeze <= 1'b0;
      hold <= 1'b0;
    end else if (reg_write && addr[5:0] == 6'h01) begin
      track_en <= wdata[0];
      freeze <= wdata[1];
      hold <= wdata[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_delay <= {3'd3, 9'd0};
    end else if (reg_write && addr[5:0] == 6'h03) begin
      ref_delay <= wdata[11:0];
    end
  end

  assign reset_word = {ref_delay[11:9], ref_delay[8:0], 10'sd256, 10'sd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_lo <= 6'd48;
      band_hi <= 6'd15;
    end else if (reg_write && addr[5:0] == 6'h04) begin
      band_lo <= wdata[5:0];
      band_hi <= wdata[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_threshold <= 24'h100;
    end else if (reg_write && addr[5:0] == 6'h05) begin
      mag_threshold <= wdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_shift <= 4'd2;
      phase_shift <= 4'd2;
    end else if (reg_write && addr[5:0] == 6'h06) begin
      delay_shift <= wdata[3:0];
      phase_shift <= wdata[11:8];
    end
  end

  // LANE REGISTERS
  // Loop-state writes go to the tracker as one-cycle enables, and the write data stays until the next request.
  assign delay_state_wdata = wdata[19:0];
  assign phase_state_wdata = wdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_state_we <= 4'd0;
      phase_state_we <= 4'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        delay_state_we[lane] <= reg_write && addr[5:0] == 6'h10 + 6'(4 * lane);
        phase_state_we[lane] <= reg_write && addr[5:0] == 6'h11 + 6'(4 * lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_gain <= {4{10'd256}};
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (reg_write && addr[5:0] == 6'h12 + 6'(4 * lane)) begin
          lane_gain[10*lane +: 10] <= wdata[9:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_force <= 4'd0;
      phase_forced <= 8'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (reg_write && addr[5:0] == 6'h20 + 6'(lane)) begin
          phase_force[lane] <= wdata[8];
          phase_forced[2*lane +: 2] <= wdata[10:9];
        end
      end
    end
  end

  // REGISTER READ
  logic [19:0] lane_delay_state;
  logic [15:0] lane_phase_state;
  logic [9:0]  lane_gain_value;
  logic [31:0] lane_applied;
  logic [31:0] rx_phase;
  logic [31:0] reg_read;
  logic        reg_mapped;
  logic        reg_read_only;

  always_comb begin
    case (addr[3:2])
      2'd0: begin
        lane_delay_state = delay_state[19:0];
        lane_phase_state = phase_state[15:0];
        lane_gain_value = lane_gain[9:0];
        lane_applied = applied_words[31:0];
      end
      2'd1: begin
        lane_delay_state = delay_state[39:20];
        lane_phase_state = phase_state[31:16];
        lane_gain_value = lane_gain[19:10];
        lane_applied = applied_words[63:32];
      end
      2'd2: begin
        lane_delay_state = delay_state[59:40];
        lane_phase_state = phase_state[47:32];
        lane_gain_value = lane_gain[29:20];
        lane_applied = applied_words[95:64];
      end
      default: begin
        lane_delay_state = delay_state[79:60];
        lane_phase_state = phase_state[63:48];
        lane_gain_value = lane_gain[39:30];
        lane_applied = applied_words[127:96];
      end
    endcase
  end

  always_comb begin
    case (addr[1:0])
      2'd0: begin
        rx_phase = {21'd0, phase_forced[1:0], phase_force[0], 6'd0, phase_measured[1:0]};
      end
      2'd1: begin
        rx_phase = {21'd0, phase_forced[3:2], phase_force[1], 6'd0, phase_measured[3:2]};
      end
      2'd2: begin
        rx_phase = {21'd0, phase_forced[5:4], phase_force[2], 6'd0, phase_measured[5:4]};
      end
      default: begin
        rx_phase = {21'd0, phase_forced[7:6], phase_force[3], 6'd0, phase_measured[7:6]};
      end
    endcase
  end

  always_comb begin
    reg_read = 32'd0;
    reg_mapped = 1'b1;
    reg_read_only = 1'b0;
    casez (addr[5:0])
      6'h00: begin
        reg_read = 32'h5A77_0100;
        reg_read_only = 1'b1;
      end
      6'h01: begin
        reg_read = {28'd0, hold, 1'b0, freeze, track_en};
      end
      6'h02: begin
        reg_read = {14'd0, table_valid, drop_seen, underflow_seen, overflow_seen, fault_seen, lane_down};
        reg_read_only = 1'b1;
      end
      6'h03: begin
        reg_read = {20'd0, ref_delay};
      end
      6'h04: begin
        reg_read = {18'd0, band_hi, 2'd0, band_lo};
      end
      6'h05: begin
        reg_read = {8'd0, mag_threshold};
      end
      6'h06: begin
        reg_read = {20'd0, phase_shift, 4'd0, delay_shift};
      end
      6'h07: begin
        reg_read = {16'd0, void_count};
        reg_read_only = 1'b1;
      end
      6'h08: begin
        reg_read = {16'd0, update_count};
        reg_read_only = 1'b1;
      end
      6'h09: begin
        reg_read = {24'd0, commit_index};
        reg_read_only = 1'b1;
      end
      6'b01_??00: begin
        reg_read = {12'd0, lane_delay_state};
      end
      6'b01_??01: begin
        reg_read = {16'd0, lane_phase_state};
      end
      6'b01_??10: begin
        reg_read = {22'd0, lane_gain_value};
      end
      6'b01_??11: begin
        reg_read = lane_applied;
        reg_read_only = 1'b1;
      end
      6'b10_00??: begin
        reg_read = rx_phase;
      end
      default: begin
        reg_mapped = 1'b0;
      end
    endcase
  end

  // ACCESS AND RESPONSE
  // Table and snapshot reads wait for their port's ack, every other access answers at once.
  // An access whose req fell before it finished (ring reset) completes without ack, so a later request never gets its data.
  logic held;
  logic access_error;
  logic table_read;
  logic snap_read;
  logic table_done;
  logic snap_done;

  always_comb begin
    if (in_regs) begin
      access_error = !reg_mapped || (write && reg_read_only);
    end else if (in_table) begin
      access_error = write;
    end else if (in_snap) begin
      access_error = write || !freeze;
    end else begin
      access_error = 1'b1;
    end
  end

  assign table_read = access && in_table && !write;
  assign snap_read = access && in_snap && !write && freeze;
  assign table_done = (table_req & table_ack) != 4'd0;
  assign snap_done = snap_req && snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_req <= 4'd0;
      snap_req <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_req[lane] <= (table_read && addr[9:8] == 2'(lane)) || (table_req[lane] && !table_ack[lane]);
      end
      snap_req <= snap_read || (snap_req && !snap_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ack <= 1'b0;
    end else begin
      held <= start || (held && req_seen);
      ack <= req_seen && (ack || (held && ((access && !table_read && !snap_read) || table_done || snap_done)));
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= access_error ? 32'd0 : (write ? wdata : reg_read);
    end else if (table_done) begin
      ack_rdata <= table_rdata[32*addr[9:8] +: 32];
    end else if (snap_done) begin
      ack_rdata <= snap_rdata;
    end
  end

endmodule

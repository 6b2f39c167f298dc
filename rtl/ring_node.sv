// Node of the daisy-chained register ring, with a four-phase handshake into the core.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  input  logic        core_rst_n,  // core domain, synchronized here
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,         // core domain, synchronized here
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  output logic        ring_drop    // sticky until ring reset
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic core_ready;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_core_ready_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  // FRAME RECEIVE
  // A frame always takes the header and the next six bytes, so in_frame is looked at only between frames.
  logic [2:0] rx_count;  // byte of the frame now arriving, 0 between frames
  logic [2:0] tx_count;  // response byte now leaving, 0 when idle
  logic       waiting;
  logic       busy;
  logic       header;
  logic       for_node;
  logic       own_header;
  logic       pass_header;
  logic       last_byte;
  logic       absorb;
  logic       forward;

  assign busy = waiting || tx_count != 3'd0;
  assign header = in_frame && rx_count == 3'd0;
  assign for_node = !in_data[7] && in_data[5:0] == 6'd0;
  assign own_header = header && !busy && for_node;
  assign pass_header = header && !busy && !for_node;
  assign last_byte = rx_count == 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count <= 3'd0;
    end else if (header || rx_count != 3'd0) begin
      rx_count <= last_byte ? 3'd0 : rx_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb <= 1'b0;
      forward <= 1'b0;
    end else begin
      absorb <= own_header || (absorb && !last_byte);
      forward <= pass_header || (forward && !last_byte);
    end
  end

  // A frame that arrives while the node serves its own request is dropped whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_drop <= 1'b0;
    end else if (header && busy) begin
      ring_drop <= 1'b1;
    end
  end

  // CORE HANDSHAKE
  // A new req waits until the ack of an earlier access has fallen, which matters after a ring reset.
  logic send_start;
  logic send_error;

  assign send_start = waiting && (!core_ready || (req && ack_seen));
  assign send_error = !core_ready || ack_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      req <= 1'b0;
    end else begin
      waiting <= (absorb && last_byte) || (waiting && !send_start);
      req <= waiting && core_ready && !ack_seen;
    end
  end

  // REQUEST AND RESPONSE WORD
  // The address and data shift in from the request frame and out again in the response.
  logic [47:0] word;

  always_ff @(posedge clk) begin
    if (own_header) begin
      req_write <= in_data[6];
    end
  end

  always_ff @(posedge clk) begin
    if (absorb || tx_count != 3'd0) begin
      word <= {word[39:0], in_data};
    end else if (send_start) begin
      word[31:0] <= core_ready ? ack_rdata : 32'd0;
    end
  end

  assign req_addr = word[47:32];
  assign req_wdata = word[31:0];

  // FRAME SEND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_count <= 3'd0;
    end else if (send_start || tx_count != 3'd0) begin
      tx_count <= tx_count == 3'd6 ? 3'd0 : tx_count + 3'd1;
    end
  end

  logic [7:0] next_data;

  always_comb begin
    if (pass_header) begin
      next_data = in_data[7] ? in_data : {in_data[7:6], in_data[5:0] - 6'd1};
    end else if (forward) begin
      next_data = in_data;
    end else if (send_start) begin
      next_data = {1'b1, send_error, 6'd0};
    end else if (tx_count != 3'd0) begin
      next_data = word[47:40];
    end else begin
      next_data = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_frame <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_frame <= pass_header || send_start;
      out_data <= next_data;
    end
  end

endmodule

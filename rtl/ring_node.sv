module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [15:0] write_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR_RESPONSE = 2'd3;

  // resets and crossings
  logic reset;
  logic core_running;
  logic acknowledge_seen;

  reset_synchronizer u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (reset)
  );

  synchronizer u_core_reset_seen_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Word position within the incoming packet. After a reset the node takes nothing until it
  // has seen one idle cycle, because it may have missed the head of a packet.
  logic       synced;
  logic [1:0] position;
  logic       header;
  logic [3:0] hops;
  logic [1:0] kind;
  logic       is_request;

  assign header = ring_in_valid && synced && position == 2'd0;
  assign hops = ring_in_data[15:12];
  assign kind = ring_in_data[11:10];
  assign is_request = kind == READ_REQUEST || kind == WRITE_REQUEST;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      synced <= 1'b0;
      position <= 2'd0;
    end else if (!ring_in_valid) begin
      synced <= 1'b1;
      position <= 2'd0;
    end else if (synced && position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  // packet routing, decided at the header
  logic busy;
  logic taking;
  logic passing;
  logic take_now;
  logic pass_now;

  assign take_now = header && is_request && hops == 4'd1;
  assign pass_now = ring_in_valid && synced && (header ? !(is_request && hops == 4'd1) : passing);

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      taking <= 1'b0;
      passing <= 1'b0;
    end else if (!ring_in_valid) begin
      taking <= 1'b0;
      passing <= 1'b0;
    end else if (header) begin
      taking <= take_now && !busy;
      passing <= !take_now;
    end
  end

  // A request taken while another is in hand is dropped without a response.
  logic       command_pending;
  logic [1:0] response_kind;
  logic [15:0] response_data;
  logic       response_pending;
  logic       responding;

  assign busy = taking || command_pending || request || response_pending || responding;

  always_ff @(posedge ring_clk) begin
    if (take_now && !busy) begin
      write <= kind == WRITE_REQUEST;
    end
    if (taking && ring_in_valid && position == 2'd1) begin
      address <= ring_in_data;
    end
    if (taking && ring_in_valid && position == 2'd2) begin
      write_data <= ring_in_data;
    end
  end

  // Request handshake. The request rises one cycle after its data settle and only once the
  // acknowledge of the previous access has fallen, which can take a few cycles after a ring reset.
  logic request_ready;

  assign request_ready = command_pending && !request && !acknowledge_seen && core_running;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      command_pending <= 1'b0;
      request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (taking && ring_in_valid && position == 2'd2) begin
        command_pending <= 1'b1;
      end else if (command_pending && !core_running) begin
        command_pending <= 1'b0;
        request <= 1'b0;
        response_pending <= 1'b1;
      end else if (request_ready) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        command_pending <= 1'b0;
        request <= 1'b0;
        response_pending <= 1'b1;
      end
      if (responding) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_pending && !core_running) begin
      response_kind <= ERROR_RESPONSE;
      response_data <= '0;
    end else if (request && acknowledge_seen) begin
      response_kind <= RESPONSE;
      response_data <= read_data;
    end
  end

  // Passed words wait in a four-word queue while a response leaves. The first word of every
  // packet is marked so that the queue keeps an idle cycle between packets.
  logic [16:0] queue [4];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [16:0] incoming;
  logic [16:0] pass_word;
  logic        pass_available;
  logic        pass_first;

  assign incoming = {header, (header && is_request && hops > 4'd1) ? {hops - 4'd1, ring_in_data[11:0]} : ring_in_data};
  assign pass_available = queue_count != 3'd0 || pass_now;
  assign pass_word = queue_count != 3'd0 ? queue[queue_read] : incoming;
  assign pass_first = pass_word[16];

  // output selection
  logic [1:0] response_word;
  logic       start_response;
  logic       send_pass;
  logic       push;
  logic       pop;

  assign start_response = response_pending && !responding && !ring_out_valid;
  assign send_pass = !responding && !start_response && pass_available && !(pass_first && ring_out_valid);
  assign pop = send_pass && queue_count != 3'd0;
  assign push = pass_now && (queue_count != 3'd0 || !send_pass) && queue_count != 3'd4;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      responding <= 1'b0;
      response_word <= '0;
    end else if (start_response) begin
      responding <= 1'b1;
      response_word <= 2'd1;
    end else if (responding) begin
      responding <= response_word != 2'd2;
      response_word <= response_word + 2'd1;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (start_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {4'd0, response_kind, 10'd0};
    end else if (responding) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_word == 2'd1 ? address : response_data;
    end else if (send_pass) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= pass_word[15:0];
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule

module lane_ingress (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         core_rst_n,
  input  logic [65:0]  lane_data,
  input  logic [3:0]   read_pointer_gray,
  input  logic         flush,
  input  logic         arm,
  output logic [3:0]   write_pointer_gray,
  output logic         flush_ack,
  output logic         locked,
  output logic         aligned,
  output logic         overflow,
  output logic [511:0] entries,
  input  logic         scan_en
);

  // resets and crossings from the core
  logic       reset;
  logic [3:0] read_gray_sync;
  logic       core_running;
  logic       flush_seen;
  logic       arm_seen;

  reset_synchronizer u_lane_reset_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .reset (reset)
  );

  synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (lane_clk),
    .reset    (reset),
    .async_in (read_pointer_gray),
    .sync_out (read_gray_sync)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_seen_sync (
    .clk      (lane_clk),
    .reset    (reset),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  synchronizer u_flush_sync (
    .clk      (lane_clk),
    .reset    (reset),
    .async_in (flush),
    .sync_out (flush_seen)
  );

  synchronizer u_arm_sync (
    .clk      (lane_clk),
    .reset    (reset),
    .async_in (arm),
    .sync_out (arm_seen)
  );

  // input register
  logic [65:0] block;
  logic        block_valid;

  // the block sampled in the edge that ends the reset was presented during it, so it is not taken
  always_ff @(posedge lane_clk) begin
    block <= lane_data;
    block_valid <= !reset;
  end

  // block lock and multiblock alignment
  logic       header_valid;
  logic       header_marker;
  logic       header_data;
  logic [4:0] valid_count;
  logic [1:0] invalid_count;
  logic [4:0] block_index;
  logic       boundary;
  logic       alignment_error;
  logic       lock_lost;

  assign header_valid = block[65] ^ block[64];
  assign header_marker = block[65] & !block[64];
  assign header_data = !block[65] & block[64];
  assign boundary = block_index == 5'd31;
  assign alignment_error = aligned && (boundary ? header_data : header_marker);
  assign lock_lost = !header_valid && invalid_count == 2'd3;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      locked <= 1'b0;
      aligned <= 1'b0;
      valid_count <= '0;
      invalid_count <= '0;
      block_index <= '0;
    end else if (block_valid) begin
      if (!locked) begin
        if (header_valid) begin
          valid_count <= valid_count + 5'd1;
          if (valid_count == 5'd31) begin
            locked <= 1'b1;
            invalid_count <= '0;
          end
        end else begin
          valid_count <= '0;
        end
      end else if (lock_lost || alignment_error) begin
        locked <= 1'b0;
        aligned <= 1'b0;
        valid_count <= '0;
      end else begin
        invalid_count <= header_valid ? 2'd0 : invalid_count + 2'd1;
        if (!aligned && header_marker) begin
          aligned <= 1'b1;
          block_index <= '0;
        end else begin
          block_index <= block_index + 5'd1;
        end
      end
    end
  end

  // write side
  typedef enum logic [1:0] {
    STOPPED,
    IDLE,
    WAITING,
    WRITING
  } write_state_t;

  write_state_t write_state;
  logic         flushing;
  logic [3:0]   write_count;
  logic [3:0]   write_count_next;
  logic [3:0]   read_count;
  logic [3:0]   fill;
  logic         write_enable;
  logic         full;

  assign flushing = flush_seen || !core_running;
  assign write_count_next = write_count + 4'd1;

  assign read_count[3] = read_gray_sync[3];
  assign read_count[2] = read_count[3] ^ read_gray_sync[2];
  assign read_count[1] = read_count[2] ^ read_gray_sync[1];
  assign read_count[0] = read_count[1] ^ read_gray_sync[0];

  assign fill = write_count - read_count;
  // The synchronized read count lags by up to four words, so only a fill of twelve proves that the
  // next write lands on an unread entry. The core sees eight unread words a block earlier and drops.
  assign full = fill >= 4'd12;
  assign write_enable = write_state == WRITING && block_valid && !flushing && arm_seen && aligned && !full;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      write_state <= STOPPED;
      write_count <= '0;
      write_pointer_gray <= '0;
      flush_ack <= 1'b0;
      overflow <= 1'b0;
    end else if (flushing) begin
      write_state <= IDLE;
      write_count <= '0;
      write_pointer_gray <= '0;
      flush_ack <= 1'b1;
      overflow <= 1'b0;
    end else begin
      flush_ack <= 1'b0;
      case (write_state)
        IDLE: begin
          if (arm_seen && aligned) begin
            write_state <= WAITING;
          end
        end
        WAITING: begin
          if (!arm_seen || !aligned) begin
            write_state <= STOPPED;
          end else if (block_valid && boundary && header_marker) begin
            write_state <= WRITING;
          end
        end
        WRITING: begin
          if (!arm_seen || !aligned) begin
            write_state <= STOPPED;
          end else if (block_valid && full) begin
            write_state <= STOPPED;
            overflow <= 1'b1;
          end
        end
        default: begin
          write_state <= STOPPED;
        end
      endcase
      if (write_enable) begin
        write_count <= write_count_next;
        write_pointer_gray <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // buffer entries, one clock gate an entry in place of a hold mux on every bit
  for (genvar entry = 0; entry < 8; entry++) begin : buffer
    logic        entry_clk;
    logic [63:0] payload;

    clock_gate u_entry_gate (
      .clk       (lane_clk),
      .enable    (write_enable && write_count[2:0] == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= block[63:0];
    end

    assign entries[64*entry +: 64] = payload;
  end

endmodule

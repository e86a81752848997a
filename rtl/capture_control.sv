module capture_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        release_start,
  input  logic        release_drop,
  input  logic        sample_valid,
  input  logic        sample_symbol,
  input  logic        decimated_valid,
  input  logic [12:0] capture_offset,
  input  logic        capture_command,
  input  logic        unit_busy,
  output logic        capture_busy,
  output logic        capture_take,
  output logic        write_strobe,
  output logic [11:0] write_location,
  output logic        capture_done,
  output logic        event_capture_aborted,
  output logic        event_command_ignored
);

  typedef enum logic [1:0] {
    IDLE, WAIT_MARK, CAPTURE
  } state_t;

  state_t      state;
  logic [16:0] sample_count;
  logic [13:0] decimated_count;
  logic [13:0] first_sample;
  logic        started;
  logic [11:0] location;

  // sample numbers since the release; decimated sample k follows input 8k + 7
  always_ff @(posedge clk) begin
    if (reset || release_start) begin
      sample_count <= '0;
      decimated_count <= '0;
    end else begin
      if (sample_valid) begin
        sample_count <= sample_count + 17'd1;
      end
      if (decimated_valid) begin
        decimated_count <= decimated_count + 14'd1;
      end
    end
  end

  assign capture_take = (state == CAPTURE) && decimated_valid
                        && (started || (decimated_count == first_sample));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      started <= 1'b0;
      location <= '0;
      write_strobe <= 1'b0;
      capture_done <= 1'b0;
      event_capture_aborted <= 1'b0;
      event_command_ignored <= 1'b0;
    end else begin
      write_strobe <= capture_take;
      capture_done <= 1'b0;
      event_capture_aborted <= 1'b0;
      event_command_ignored <= capture_command && ((state != IDLE) || unit_busy);

      case (state)
        IDLE: begin
          if (capture_command && !unit_busy) begin
            state <= WAIT_MARK;
          end
        end

        WAIT_MARK: begin
          if (release_drop) begin
            state <= IDLE;
            event_capture_aborted <= 1'b1;
          end else if (sample_valid && sample_symbol) begin
            state <= CAPTURE;
            started <= 1'b0;
            location <= '0;
            first_sample <= sample_count[16:3] + 14'(capture_offset);
          end
        end

        CAPTURE: begin
          if (release_drop) begin
            state <= IDLE;
            event_capture_aborted <= 1'b1;
          end else if (capture_take) begin
            started <= 1'b1;
            location <= location + 12'd1;
            if (location == 12'd4095) begin
              state <= IDLE;
              capture_done <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture_take) begin
      write_location <= location;
    end
  end

  assign capture_busy = (state != IDLE);

endmodule

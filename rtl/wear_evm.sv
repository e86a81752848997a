module wear_evm
  import wear_evm_pkg::*;
(
  input  logic        lane_rclk0,
  input  logic        lane_rclk1,
  input  logic        lane_rclk2,
  input  logic        lane_rclk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [65:0] lane_data0,
  input  logic [65:0] lane_data1,
  input  logic [65:0] lane_data2,
  input  logic [65:0] lane_data3,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  input  logic        ref_frame,
  input  logic        ref_symbol,
  input  logic        mf_strobe,

  output logic        egr_valid,
  output logic [31:0] egr_fb,
  output logic [31:0] egr_ref,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [8:0]  res_rb,
  output logic [31:0] res_linear,
  output logic [31:0] res_nonlinear,
  output logic        res_last,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // lane pins as arrays
  logic [LANES-1:0]       lane_clock;
  logic [LANES-1:0]       lane_reset_n;
  logic [LANES-1:0][65:0] lane_block;

  assign lane_clock = {lane_rclk3, lane_rclk2, lane_rclk1, lane_rclk0};
  assign lane_reset_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_block = {lane_data3, lane_data2, lane_data1, lane_data0};

  // core reset
  logic core_reset;

  reset_synchronizer u_core_reset_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .reset   (core_reset)
  );

  // configuration and status
  logic                 enable;
  logic                 correlate;
  logic                 capture_command;
  logic [9:0]           release_delay;
  logic [9:0]           arm_delay;
  logic [5:0]           ref_offset;
  logic [15:0]          cadence_step;
  logic [15:0]          cadence_modulus;
  logic [12:0]          capture_offset;
  logic [5:0]           result_shift;
  logic [7:0]           batch_count;
  logic                 matrix_ready_clear;

  logic                 matrix_ready;
  logic                 active_bank;
  logic                 array_busy;
  logic [15:0]          batch_cycles;
  logic                 released;
  logic [LANES-1:0]     lanes_aligned;
  logic [15:0]          lane_fill;
  logic                 capture_busy;
  logic                 transform_busy;

  logic                 event_overflow;
  logic                 event_underflow;
  logic                 event_refused;
  logic                 event_strobe_phase;
  logic                 event_ref_distance;
  logic                 event_ref_window;
  logic                 event_pairing_window;
  logic                 event_unpaired;
  logic                 event_lock_lost;
  logic                 event_release_dropped;
  logic                 event_batch_discarded;
  logic                 event_capture_aborted;
  logic                 event_command_ignored;
  logic                 event_result_saturated;
  logic                 event_basis_parity;
  logic                 event_capture_parity;

  // sram windows
  logic                 twiddle_write_request;
  logic                 twiddle_write_cancel;
  logic [7:0]           twiddle_write_address;
  logic [127:0]         twiddle_write_data;
  logic                 twiddle_write_done;
  logic                 matrix_read_request;
  logic [6:0]           matrix_read_address;
  logic                 matrix_read_done;
  logic [63:0]          matrix_read_data;

  // lane crossings
  logic [LANES-1:0][3:0]   write_pointer_gray;
  logic [LANES-1:0][3:0]   read_pointer_gray;
  logic [LANES-1:0][511:0] buffer_entries;
  logic [LANES-1:0]        lane_flush_ack;
  logic [LANES-1:0]        lane_locked;
  logic [LANES-1:0]        lane_aligned;
  logic [LANES-1:0]        lane_overflow;
  logic                    lane_flush;
  logic                    lane_arm;

  // lane ingress, one slice a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    lane_ingress u_ingress (
      .lane_clk           (lane_clock[lane]),
      .lane_rst_n         (lane_reset_n[lane]),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .lane_data          (lane_block[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .flush              (lane_flush),
      .arm                (lane_arm),
      .write_pointer_gray (write_pointer_gray[lane]),
      .flush_ack          (lane_flush_ack[lane]),
      .locked             (lane_locked[lane]),
      .aligned            (lane_aligned[lane]),
      .overflow           (lane_overflow[lane]),
      .entries            (buffer_entries[lane])
    );
  end

  // release, unpack and reference pairing
  logic        release_start;
  logic        release_drop;
  logic        read_sample;
  logic        sample_valid;
  logic [31:0] sample_fb;
  logic [31:0] sample_ref;
  logic        sample_symbol;
  logic        phase_known;

  release_unpack u_release (
    .clk                (core_clk),
    .reset              (core_reset),
    .lane_rst_n         (lane_reset_n),
    .write_pointer_gray (write_pointer_gray),
    .entries            (buffer_entries),
    .lane_flush_ack     (lane_flush_ack),
    .lane_locked        (lane_locked),
    .lane_aligned       (lane_aligned),
    .lane_overflow      (lane_overflow),
    .read_pointer_gray  (read_pointer_gray),
    .lane_flush         (lane_flush),
    .lane_arm           (lane_arm),
    .mf_strobe          (mf_strobe),
    .enable             (enable),
    .release_delay      (release_delay),
    .arm_delay          (arm_delay),
    .cadence_step       (cadence_step),
    .cadence_modulus    (cadence_modulus),
    .phase_known        (phase_known),
    .release_start      (release_start),
    .release_drop       (release_drop),
    .read_sample        (read_sample),
    .sample_valid       (sample_valid),
    .sample_fb          (sample_fb),
    .released           (released),
    .lanes_aligned      (lanes_aligned),
    .lane_fill          (lane_fill),
    .event_overflow     (event_overflow),
    .event_underflow    (event_underflow),
    .event_refused      (event_refused),
    .event_unpaired     (event_unpaired),
    .event_strobe_phase (event_strobe_phase),
    .event_lock_lost    (event_lock_lost),
    .event_dropped      (event_release_dropped)
  );

  reference_delay u_reference (
    .clk                (core_clk),
    .reset              (core_reset),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_frame          (ref_frame),
    .ref_symbol         (ref_symbol),
    .ref_offset         (ref_offset),
    .release_start      (release_start),
    .release_drop       (release_drop),
    .read_sample        (read_sample),
    .sample_ref         (sample_ref),
    .sample_symbol      (sample_symbol),
    .phase_known        (phase_known),
    .event_distance     (event_ref_distance),
    .event_window       (event_pairing_window),
    .scan_en            (scan_en)
  );

  // a release point refused for an unknown phase also counts as a pairing outside the window
  assign event_ref_window = event_pairing_window || event_unpaired;

  egress_port u_egress (
    .clk          (core_clk),
    .reset        (core_reset),
    .sample_valid (sample_valid),
    .sample_fb    (sample_fb),
    .sample_ref   (sample_ref),
    .egr_valid    (egr_valid),
    .egr_fb       (egr_fb),
    .egr_ref      (egr_ref)
  );

  // correlation
  logic         batch_ready;
  logic         basis_read_enable;
  logic [5:0]   basis_read_address;
  logic [255:0] basis_read_data;

  basis_generator u_basis (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .release_start      (release_start),
    .release_drop       (release_drop),
    .sample_valid       (sample_valid),
    .sample_fb          (sample_fb),
    .sample_ref         (sample_ref),
    .correlate          (correlate),
    .array_busy         (array_busy),
    .batch_ready        (batch_ready),
    .read_enable        (basis_read_enable),
    .read_address       (basis_read_address),
    .read_data          (basis_read_data),
    .event_discarded    (event_batch_discarded)
  );

  correlation_array u_array (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .batch_ready         (batch_ready),
    .basis_read_enable   (basis_read_enable),
    .basis_read_address  (basis_read_address),
    .basis_read_data     (basis_read_data),
    .batch_count         (batch_count),
    .matrix_ready_clear  (matrix_ready_clear),
    .matrix_ready        (matrix_ready),
    .active_bank         (active_bank),
    .busy                (array_busy),
    .batch_cycles        (batch_cycles),
    .window_request      (matrix_read_request),
    .window_address      (matrix_read_address),
    .window_done         (matrix_read_done),
    .window_data         (matrix_read_data),
    .event_basis_parity  (event_basis_parity)
  );

  // decimation, capture, transform and results
  logic        decimated_valid;
  logic [18:0] decimated_fb_i;
  logic [18:0] decimated_fb_q;
  logic [18:0] decimated_ref_i;
  logic [18:0] decimated_ref_q;
  logic        decimator_fb_valid;

  decimator u_decimator_fb (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .restart    (release_start | release_drop),
    .in_valid   (sample_valid),
    .in_i       (sample_fb[31:16]),
    .in_q       (sample_fb[15:0]),
    .out_valid  (decimator_fb_valid),
    .out_i      (decimated_fb_i),
    .out_q      (decimated_fb_q)
  );

  decimator u_decimator_ref (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .restart    (release_start | release_drop),
    .in_valid   (sample_valid),
    .in_i       (sample_ref[31:16]),
    .in_q       (sample_ref[15:0]),
    .out_valid  (decimated_valid),
    .out_i      (decimated_ref_i),
    .out_q      (decimated_ref_q)
  );

  logic        result_valid;
  logic        result_ready;
  logic [8:0]  result_rb;
  logic [31:0] result_linear;
  logic [31:0] result_nonlinear;
  logic        result_last;

  spectral_unit u_spectral (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .release_start          (release_start),
    .release_drop           (release_drop),
    .sample_valid           (sample_valid),
    .sample_symbol          (sample_symbol),
    .decimated_valid        (decimated_valid),
    .decimated_fb_i         (decimated_fb_i),
    .decimated_fb_q         (decimated_fb_q),
    .decimated_ref_i        (decimated_ref_i),
    .decimated_ref_q        (decimated_ref_q),
    .capture_command        (capture_command),
    .capture_offset         (capture_offset),
    .result_shift           (result_shift),
    .twiddle_write_request  (twiddle_write_request),
    .twiddle_write_cancel   (twiddle_write_cancel),
    .twiddle_write_address  (twiddle_write_address),
    .twiddle_write_data     (twiddle_write_data),
    .twiddle_write_done     (twiddle_write_done),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_rb              (result_rb),
    .result_linear          (result_linear),
    .result_nonlinear       (result_nonlinear),
    .result_last            (result_last),
    .capture_busy           (capture_busy),
    .transform_busy         (transform_busy),
    .event_capture_aborted  (event_capture_aborted),
    .event_command_ignored  (event_command_ignored),
    .event_result_saturated (event_result_saturated),
    .event_capture_parity   (event_capture_parity)
  );

  result_port u_result (
    .clk              (core_clk),
    .reset            (core_reset),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_rb        (result_rb),
    .result_linear    (result_linear),
    .result_nonlinear (result_nonlinear),
    .result_last      (result_last),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_rb           (res_rb),
    .res_linear       (res_linear),
    .res_nonlinear    (res_nonlinear),
    .res_last         (res_last)
  );

  // register ring
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [15:0] ring_write_data;
  logic        ring_acknowledge;
  logic [15:0] ring_read_data;

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (ring_request),
    .write            (ring_write),
    .address          (ring_address),
    .write_data       (ring_write_data),
    .acknowledge      (ring_acknowledge),
    .read_data        (ring_read_data)
  );

  register_file u_registers (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .request                (ring_request),
    .write                  (ring_write),
    .address                (ring_address),
    .write_data             (ring_write_data),
    .acknowledge            (ring_acknowledge),
    .read_data              (ring_read_data),
    .enable                 (enable),
    .correlate              (correlate),
    .capture_command        (capture_command),
    .release_delay          (release_delay),
    .arm_delay              (arm_delay),
    .ref_offset             (ref_offset),
    .cadence_step           (cadence_step),
    .cadence_modulus        (cadence_modulus),
    .capture_offset         (capture_offset),
    .result_shift           (result_shift),
    .batch_count            (batch_count),
    .matrix_ready_clear     (matrix_ready_clear),
    .matrix_ready           (matrix_ready),
    .active_bank            (active_bank),
    .array_busy             (array_busy),
    .batch_cycles           (batch_cycles),
    .released               (released),
    .lanes_aligned          (lanes_aligned),
    .lane_fill              (lane_fill),
    .capture_busy           (capture_busy),
    .transform_busy         (transform_busy),
    .events                 ({event_capture_parity, event_basis_parity, event_result_saturated,
                              event_command_ignored, event_capture_aborted, event_batch_discarded,
                              event_release_dropped, event_lock_lost, event_ref_window,
                              event_ref_distance, event_strobe_phase, event_refused,
                              event_underflow, event_overflow}),
    .twiddle_write_request  (twiddle_write_request),
    .twiddle_write_cancel   (twiddle_write_cancel),
    .twiddle_write_address  (twiddle_write_address),
    .twiddle_write_data     (twiddle_write_data),
    .twiddle_write_done     (twiddle_write_done),
    .matrix_read_request    (matrix_read_request),
    .matrix_read_address    (matrix_read_address),
    .matrix_read_done       (matrix_read_done),
    .matrix_read_data       (matrix_read_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

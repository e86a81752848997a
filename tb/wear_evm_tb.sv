`timescale 1ns / 1ps

module wear_evm_tb;
  import wear_evm_pkg::*;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_RELEASE_DELAY = 16'h0002;
  localparam logic [15:0] ADDRESS_ARM_DELAY = 16'h0003;
  localparam logic [15:0] ADDRESS_REF_OFFSET = 16'h0004;
  localparam logic [15:0] ADDRESS_CADENCE_STEP = 16'h0005;
  localparam logic [15:0] ADDRESS_CADENCE_MODULUS = 16'h0006;
  localparam logic [15:0] ADDRESS_CAPTURE_OFFSET = 16'h0007;
  localparam logic [15:0] ADDRESS_RESULT_SHIFT = 16'h0008;
  localparam logic [15:0] ADDRESS_BATCH_COUNT = 16'h0009;
  localparam logic [15:0] ADDRESS_MATRIX_STATUS = 16'h000a;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000b;
  localparam logic [15:0] ADDRESS_STATE = 16'h000c;
  localparam logic [15:0] ADDRESS_REFUSED_COUNT = 16'h000d;
  localparam logic [15:0] ADDRESS_LANE_FILL = 16'h000e;
  localparam logic [15:0] ADDRESS_BATCH_CYCLES = 16'h000f;
  localparam logic [15:0] ADDRESS_BUILD = 16'h0010;
  localparam logic [15:0] TWIDDLE_WINDOW = 16'h1000;
  localparam logic [15:0] MATRIX_WINDOW = 16'h2000;

  // control bits
  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] CORRELATE = 16'h0002;
  localparam logic [15:0] CAPTURE = 16'h0004;

  // status bits
  localparam logic [15:0] LANE_OVERFLOW = 16'h0001;
  localparam logic [15:0] LANE_UNDERFLOW = 16'h0002;
  localparam logic [15:0] RELEASE_REFUSED = 16'h0004;
  localparam logic [15:0] STROBE_PHASE = 16'h0008;
  localparam logic [15:0] REF_DISTANCE = 16'h0010;
  localparam logic [15:0] REF_WINDOW = 16'h0020;
  localparam logic [15:0] LOCK_LOST = 16'h0040;
  localparam logic [15:0] RELEASE_DROPPED = 16'h0080;
  localparam logic [15:0] BATCH_DISCARDED = 16'h0100;
  localparam logic [15:0] CAPTURE_ABORTED = 16'h0200;
  localparam logic [15:0] COMMAND_IGNORED = 16'h0400;
  localparam logic [15:0] RESULT_SATURATED = 16'h0800;

  // state bits
  localparam logic [15:0] STATE_RELEASED = 16'h0001;
  localparam logic [15:0] STATE_ALIGNED = 16'h001e;
  localparam logic [15:0] STATE_ARRAY_BUSY = 16'h0020;
  localparam logic [15:0] STATE_CAPTURE = 16'h0040;
  localparam logic [15:0] STATE_TRANSFORM = 16'h0080;

  // ring packet types
  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  // cadence and release settings
  localparam longint STEP = 49152;
  localparam longint MODULUS = 53125;
  localparam int RELEASE_DELAY = 300;
  localparam int ARM_DELAY = 120;
  localparam int RESPONSE_CYCLES = 16;
  localparam int REFERENCE_DEPTH = 72;

  // The accumulator runs a few cycles ahead of the egress pins, so a cadence write's window is
  // widened by this many cycles when the egr_valid pattern is judged.
  localparam int CADENCE_LATENCY = 8;

  // a symbol with its cyclic prefix, in aligned samples
  localparam longint SYMBOL_SAMPLES = 35072;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 36;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;

  // release point positions
  localparam int MIDDLE = 0;
  localparam int LOW_EDGE = 1;
  localparam int HIGH_EDGE = 2;
  localparam int BELOW_WINDOW = 3;
  localparam int ABOVE_WINDOW = 4;

  // pins
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [3:0]  lane_clock;
  logic [3:0]  lane_reset_n;
  logic [65:0] lane_data [4];
  logic        ref_valid;
  logic [31:0] ref_data;
  logic        ref_frame;
  logic        ref_symbol;
  logic        mf_strobe;
  logic        egr_valid;
  logic [31:0] egr_fb;
  logic [31:0] egr_ref;
  logic        res_valid;
  logic        res_ready;
  logic [8:0]  res_rb;
  logic [31:0] res_linear;
  logic [31:0] res_nonlinear;
  logic        res_last;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  wear_evm dut (
    .lane_rclk0     (lane_clock[0]),
    .lane_rclk1     (lane_clock[1]),
    .lane_rclk2     (lane_clock[2]),
    .lane_rclk3     (lane_clock[3]),
    .lane_rst_n0    (lane_reset_n[0]),
    .lane_rst_n1    (lane_reset_n[1]),
    .lane_rst_n2    (lane_reset_n[2]),
    .lane_rst_n3    (lane_reset_n[3]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
    .ref_frame      (ref_frame),
    .ref_symbol     (ref_symbol),
    .mf_strobe      (mf_strobe),
    .egr_valid      (egr_valid),
    .egr_fb         (egr_fb),
    .egr_ref        (egr_ref),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_rb         (res_rb),
    .res_linear     (res_linear),
    .res_nonlinear  (res_nonlinear),
    .res_last       (res_last),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // run bookkeeping
  string  test_name = "workload";
  int     errors = 0;
  int     seed = 1;
  bit     timing_ready = 0;
  int     latencies [$];
  string  latency_case = "";
  string  latency_cases [$];
  int     latency_count [string];
  int     latency_low [string];
  int     latency_high [string];

  // clock periods and edge origins in ns
  real core_period = 0.941176;
  real lane_period = 8.13802;
  real ring_period = 8.0;
  real core_origin = 1.0;
  real ring_origin = 3.0;
  real lane_origin [4];
  real lane_phase [4] = '{0.10, 0.55, 0.80, 0.09};

  longint core_cycle = -1;
  longint ring_cycle = -1;
  longint lane_edge [4] = '{-1, -1, -1, -1};

  // case data
  bit          case_active = 0;
  logic [31:0] case_config [0:7];
  logic [64:0] case_aligned [0:65535];
  logic [127:0] case_twiddle [0:255];
  logic [63:0] case_matrix [0:127];
  logic [75:0] case_results [0:272];
  longint      case_samples = 0;
  longint      case_block_base = -1000000;
  longint      case_ref_base = -1000000;

  // lane drivers
  int lane_offset [4] = '{0, 0, 0, 0};
  bit lane_headers_valid [4] = '{1, 1, 1, 1};
  int lane_invalid_every [4] = '{0, 0, 0, 0};
  logic [1:0] forced_headers [longint];

  // reference driver
  bit     ref_running = 0;
  longint ref_index = 0;
  longint ref_accumulator = 0;
  longint ref_frame_origin = 0;
  longint ref_extra_cycle = -1;
  int     ref_lead = 0;
  bit     ref_mirror = 0;
  longint ref_mirror_mark = 0;
  bit     ref_frames_held = 0;
  real    ref_last_frame_time = -1.0;

  // strobe generator
  bit strobe_cycles [longint];
  int strobe_train = 0;

  // egress monitor
  localparam int EGRESS_IDLE = 0;
  localparam int EGRESS_PLANNED = 1;
  localparam int EGRESS_LIVE = 2;

  bit          egress_watch = 0;
  int          egress_state = EGRESS_IDLE;
  bit          egress_refusal = 0;
  bit          egress_check_ref = 1;
  longint      egress_release_cycle = 0;
  longint      egress_first_cycle = 0;
  longint      egress_next_cycle = 0;
  longint      egress_count = 0;
  longint      egress_fb_base = 0;
  longint      egress_ref_base = 0;
  longint      egress_drop_from = -1;
  longint      egress_drop_by = -1;
  bit          egress_hold_known = 0;
  logic [31:0] egress_last_fb = '0;
  logic [31:0] egress_last_ref = '0;
  int          egress_mismatches = 0;
  int          release_number = 0;
  logic [31:0] egress_log_fb [$];
  logic [31:0] egress_log_ref [$];

  // cadence writes while released
  bit          egress_free = 0;
  int          egress_low_run = 0;
  bit          cadence_logging = 0;
  bit          cadence_log [$];
  typedef struct {
    longint lo;
    longint hi;
    longint step;
    longint modulus;
    string  label;
  } cadence_write_t;
  cadence_write_t cadence_writes [$];
  bit          cadence_states [longint];

  // batches seen at the egress
  bit          correlate_on = 0;
  typedef struct {
    int     release_number;
    longint batch;
    longint terms [110];
  } batch_t;
  batch_t      batches [$];

  // result monitor
  bit          result_watch = 0;
  int          result_total = 0;
  int          result_count = 0;
  int          ready_mode = 0;
  longint      ready_stall_until = 0;
  bit          result_stalled = 0;
  logic [73:0] result_held = '0;
  int          stall_at_result = -1;
  longint      first_result_cycle = -1;
  longint      last_result_cycle = -1;
  longint      transform_end_cycle = -1;
  bit          result_unexpected = 0;

  // ring driver and monitor
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [15:0] data;
  } ring_entry_t;

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
  } packet_t;

  ring_entry_t ring_queue [$];
  longint      ring_sent_cycle = 0;
  int          ring_sent_count = 0;
  bit          ring_watch = 0;
  packet_t     ring_received [$];
  longint      ring_received_cycle [$];
  logic [15:0] ring_words [3];
  int          ring_word_count = 0;
  int          ring_reset_low = 0;

  // one host process drives every request, so callers only queue and wait
  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] address;
    logic [15:0] data;
    int          limit;
  } request_t;

  request_t host_requests [$];
  int       host_issued = 0;
  int       host_done = 0;
  bit       host_answered = 0;
  packet_t  host_response = '0;
  longint   host_latency = 0;

  // expected configuration
  logic [15:0] control_value = ENABLE;
  int          release_delay = RELEASE_DELAY;
  int          arm_delay = ARM_DELAY;
  longint      cadence_step = STEP;
  longint      cadence_modulus = MODULUS;
  int          ref_offset = 0;
  int          capture_offset = 0;
  int          result_shift = 0;
  int          batch_count = 1;

  // resets
  real quiet_until = 0.0;
  real core_reset_end_time = 0.0;

  // release planning
  int     write_lag = 1;
  bit     write_lag_known = 0;
  longint plan_strobe = 0;
  longint plan_block = 0;
  bit     plan_refuse = 0;
  bit     plan_phase_unknown = 0;
  int     plan_fill_min [4];
  int     plan_fill_max [4];
  real    plan_first_write [4];
  real    plan_sample_time = 0.0;

  bit release_status_check = 1;

  // matrix window
  logic [63:0] matrix_read_words [0:109];

  // The steps are static methods of a class so that Verilator compiles each once. As module tasks they
  // are copied into every caller, which made the C++ of the testbench take twenty minutes to build.
  class bench;

    static function void fail(input string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL %s (%0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
    endfunction

    static function void note(input string message);
      $display("note: %s (%0.3f ns, core cycle %0d)", message, $realtime, core_cycle);
    endfunction

    static function real core_edge_time(input longint cycle);
      return core_origin + cycle * core_period;
    endfunction

    static function longint core_cycle_at(input real time_ns);
      return longint'($floor((time_ns - core_origin) / core_period));
    endfunction

    // feedback and reference streams
    static function logic [31:0] feedback_sample(input longint sample);
      longint index;
      logic [31:0] bits;
      index = sample - 8 * case_block_base;
      if (case_active && index >= 0 && index < case_samples)
        return case_aligned[index][63:32];
      bits = sample[31:0];
      return {bits[15:0] ^ 16'h1c3a, bits[31:16] ^ (bits[15:0] * 16'd5)};
    endfunction

    static function logic [31:0] reference_sample(input longint sample);
      longint index;
      logic [31:0] bits;
      index = sample - case_ref_base;
      if (case_active && index >= 0 && index < case_samples)
        return ref_mirror ? case_aligned[index][63:32] : case_aligned[index][31:0];
      bits = sample[31:0];
      return {bits[15:0] ^ 16'h9e37, (bits[15:0] * 16'd7) ^ bits[31:16] ^ 16'h4d2b};
    endfunction

    static function logic reference_mark(input longint sample);
      longint index;
      index = sample - case_ref_base;
      if (case_active && index >= 0 && index < case_samples)
        return ref_mirror ? index == ref_mirror_mark : case_aligned[index][64];
      return 1'b0;
    endfunction

    static function logic [65:0] lane_block(input int lane, input longint block);
      logic [1:0] header;
      longint sample;
      header = ((block % 32 + 32) % 32 == 31) ? 2'b10 : 2'b01;
      if (!lane_headers_valid[lane])
        header = 2'b00;
      if (lane_invalid_every[lane] > 0 && (block % lane_invalid_every[lane] + lane_invalid_every[lane]) % lane_invalid_every[lane] == 0)
        header = 2'b11;
      if (forced_headers.exists(4 * block + lane))
        header = forced_headers[4 * block + lane];
      sample = 8 * block + 2 * lane;
      return {header, feedback_sample(sample), feedback_sample(sample + 1)};
    endfunction

    static function real lane_block_time(input int lane, input longint block);
      return lane_origin[lane] + (block + lane_offset[lane]) * lane_period;
    endfunction

    static function longint lane_block_ahead(input int lane, input int blocks);
      return lane_edge[lane] + 1 - lane_offset[lane] + blocks;
    endfunction

    // first block at least the given number ahead that ends a multiblock
    static function longint marker_ahead(input int lane, input int blocks);
      longint block;
      block = lane_block_ahead(lane, blocks);
      while ((block % 32 + 32) % 32 != 31)
        block++;
      return block;
    endfunction

    static function longint reference_newest(input longint cycle);
      longint index;
      longint accumulator;
      index = ref_index - 1;
      accumulator = ref_accumulator;
      for (longint c = core_cycle; c <= cycle; c++) begin
        accumulator += STEP;
        if (accumulator >= MODULUS) begin
          accumulator -= MODULUS;
          index++;
        end
      end
      return index;
    endfunction

    static function longint due_offset(input longint sample);
      return (sample * cadence_modulus + cadence_step - 1) / cadence_step;
    endfunction

    static function void egress_expect_drop(input longint from_cycle, input longint by_cycle);
      egress_drop_from = from_cycle;
      egress_drop_by = by_cycle;
    endfunction

    static function bit egress_drop_allowed(input longint cycle);
      return egress_drop_from >= 0 && cycle >= egress_drop_from;
    endfunction

    static function void egress_sample();
      logic [31:0] expected_fb;
      logic [31:0] expected_ref;
      expected_fb = feedback_sample(egress_fb_base + egress_count);
      expected_ref = reference_sample(egress_ref_base + egress_count);
      if (egr_fb !== expected_fb || (egress_check_ref && egr_ref !== expected_ref)) begin
        egress_mismatches++;
        if (egress_mismatches <= 10)
          fail($sformatf("egress sample %0d is fb %h ref %h, expected fb %h ref %h",
                         egress_count, egr_fb, egr_ref, expected_fb, expected_ref));
      end
      egress_log_fb.push_back(egr_fb);
      egress_log_ref.push_back(egr_ref);
      if (correlate_on && egress_count % 4096 == 63)
        add_batch(egress_count - 63);
      egress_count++;
      egress_next_cycle = egress_first_cycle + due_offset(egress_count);
    endfunction

    // correlation model
    static function longint clamp12(input longint value);
      if (value > 2047)
        return 2047;
      if (value < -2048)
        return -2048;
      return value;
    endfunction

    static function void add_batch(input longint first);
      batch_t batch;
      longint vr [10];
      longint vi [10];
      longint xr;
      longint xi;
      longint m2;
      longint m4;
      longint index;
      logic [31:0] x;
      int t;
      batch.release_number = release_number;
      batch.batch = first / 4096;
      for (int w = 0; w < 110; w++)
        batch.terms[w] = 0;
      for (longint n = first; n < first + 64; n++) begin
        for (int tap = 0; tap < 3; tap++) begin
          index = n - tap;
          x = (index < 0) ? 32'h0 : egress_log_ref[index];
          xr = longint'($signed(x[31:16])) >>> 4;
          xi = longint'($signed(x[15:0])) >>> 4;
          m2 = (xr * xr + xi * xi) >>> 11;
          m4 = (m2 * m2) >>> 11;
          vr[3 * tap] = xr;
          vi[3 * tap] = xi;
          vr[3 * tap + 1] = clamp12((xr * m2) >>> 11);
          vi[3 * tap + 1] = clamp12((xi * m2) >>> 11);
          vr[3 * tap + 2] = clamp12((xr * m4) >>> 11);
          vi[3 * tap + 2] = clamp12((xi * m4) >>> 11);
        end
        vr[9] = longint'($signed(egress_log_fb[n][31:16])) >>> 4;
        vi[9] = longint'($signed(egress_log_fb[n][15:0])) >>> 4;
        t = 0;
        for (int i = 0; i < 9; i++)
          for (int j = i; j < 9; j++) begin
            batch.terms[2 * t] += vr[i] * vr[j] + vi[i] * vi[j];
            batch.terms[2 * t + 1] += vr[i] * vi[j] - vi[i] * vr[j];
            t++;
          end
        for (int i = 0; i < 10; i++) begin
          batch.terms[2 * t] += vr[i] * vr[9] + vi[i] * vi[9];
          batch.terms[2 * t + 1] += vr[i] * vi[9] - vi[i] * vr[9];
          t++;
        end
      end
      batches.push_back(batch);
    endfunction

    static function void ring_push(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data, input bit mark);
      ring_queue.push_back({1'b1, 1'b0, header});
      ring_queue.push_back({1'b1, 1'b0, address});
      ring_queue.push_back({1'b1, mark, data});
      ring_queue.push_back({1'b0, 1'b0, 16'h0000});
    endfunction

    static function void ring_push_idle(input int cycles);
      repeat (cycles) ring_queue.push_back({1'b0, 1'b0, 16'h0000});
    endfunction

    static function logic [15:0] ring_header(input int hops, input logic [1:0] kind);
      return {hops[3:0], kind, 10'd0};
    endfunction

    // first response to an address
    static function int ring_find_response(input logic [15:0] address, input longint after);
      for (int i = 0; i < ring_received.size(); i++)
        if (ring_received[i].header[15:12] == 4'd0 && ring_received[i].header[11] == 1'b1
            && ring_received[i].address == address && ring_received_cycle[i] > after)
          return i;
      return -1;
    endfunction

    static task ring_request(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data,
                                input int limit, output bit answered, output packet_t response, output longint latency);
      int ticket;
      ticket = host_issued;
      host_issued++;
      host_requests.push_back({kind, address, data, limit});
      while (host_done <= ticket)
        @(posedge ring_clk);
      answered = host_answered;
      response = host_response;
      latency = host_latency;
    endtask

    static task ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [15:0] data, output logic [15:0] value);
      bit answered;
      packet_t response;
      longint latency;
      ring_request(kind, address, data, RESPONSE_CYCLES, answered, response, latency);
      value = response.data;
      if (!answered)
        fail($sformatf("no response to %s of %h", kind == READ ? "read" : "write", address));
      else if (response.header[11:10] != RESPONSE)
        fail($sformatf("response type %0d to %s of %h", response.header[11:10], kind == READ ? "read" : "write", address));
    endtask

    static task ring_read(input logic [15:0] address, output logic [15:0] value);
      ring_access(READ, address, 16'h0000, value);
    endtask

    static task ring_write(input logic [15:0] address, input logic [15:0] data);
      logic [15:0] value;
      ring_access(WRITE, address, data, value);
    endtask

    static task expect_register(input logic [15:0] address, input logic [15:0] expected, input string label);
      logic [15:0] value;
      ring_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
    endtask

    // status check, then clear
    static task check_status(input logic [15:0] required, input logic [15:0] allowed, input string label);
      logic [15:0] value;
      ring_read(ADDRESS_STATUS, value);
      if ((value & required) != required)
        fail($sformatf("%s: STATUS %h lacks %h", label, value, required & ~value));
      if ((value & ~(required | allowed)) != 0)
        fail($sformatf("%s: STATUS %h has unexpected bits %h", label, value, value & ~(required | allowed)));
      if (value != 0)
        ring_write(ADDRESS_STATUS, value);
    endtask

    // waits
    static task core_wait(input longint cycles);
      repeat (cycles) @(posedge core_clk);
      #0.1;
    endtask

    static task core_wait_until(input longint cycle);
      while (core_cycle < cycle)
        @(posedge core_clk);
      #0.1;
    endtask

    static task wait_until_time(input real time_ns);
      if (time_ns > $realtime)
        #(time_ns - $realtime);
    endtask

    static task configure();
      ring_write(ADDRESS_RELEASE_DELAY, 16'(release_delay));
      ring_write(ADDRESS_ARM_DELAY, 16'(arm_delay));
      ring_write(ADDRESS_REF_OFFSET, 16'(ref_offset));
      ring_write(ADDRESS_CAPTURE_OFFSET, 16'(capture_offset));
      ring_write(ADDRESS_RESULT_SHIFT, 16'(result_shift));
      ring_write(ADDRESS_BATCH_COUNT, 16'(batch_count));
      ring_write(ADDRESS_CONTROL, control_value);
    endtask

    static function void hold_quiet(input real time_ns);
      if (time_ns > quiet_until)
        quiet_until = time_ns;
    endfunction

    static function void expect_core_drop();
      egress_expect_drop(core_cycle, core_cycle + 8);
      egress_hold_known = 0;
    endfunction

    // pins change just after a clock edge, so the next cycle is the first one after the reset
    static task pulse_core_reset(input real length);
      @(posedge core_clk);
      #0.1;
      expect_core_drop();
      if (result_count < result_total)
        result_total = result_count;
      core_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
      hold_quiet($realtime + 24 * lane_period);
    endtask

    static task pulse_lane_reset(input int lane, input real length);
      egress_expect_drop(core_cycle, core_cycle + 12);
      lane_reset_n[lane] = 1'b0;
      #(length);
      lane_reset_n[lane] = 1'b1;
      hold_quiet($realtime + 24 * lane_period);
    endtask

    static task pulse_ring_reset(input real length);
      @(posedge ring_clk);
      #0.1;
      ring_rst_n = 1'b0;
      #(length);
      ring_rst_n = 1'b1;
    endtask

    // every reset at its minimum length
    static task reset_all();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      lane_reset_n = 4'b0000;
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(core_period / 3.0);
          core_rst_n = 1'b1;
        end
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(ring_period / 3.0);
          ring_rst_n = 1'b1;
        end
        begin
          wait_until_time(lane_origin[0] + (LANE_RESET_CYCLES - 0.8) * lane_period);
          lane_reset_n[0] = 1'b1;
        end
        begin
          wait_until_time(lane_origin[1] + (LANE_RESET_CYCLES - 0.8) * lane_period);
          lane_reset_n[1] = 1'b1;
        end
        begin
          wait_until_time(lane_origin[2] + (LANE_RESET_CYCLES - 0.8) * lane_period);
          lane_reset_n[2] = 1'b1;
        end
        begin
          wait_until_time(lane_origin[3] + (LANE_RESET_CYCLES - 0.8) * lane_period);
          lane_reset_n[3] = 1'b1;
        end
      join
      hold_quiet($realtime + 24 * lane_period);
      repeat (6) @(posedge ring_clk);
      ring_watch = 1;
      egress_watch = 1;
      result_watch = 1;
      egress_drop_from = -1;
      egress_drop_by = -1;
      #0.1;
    endtask

    static task wait_aligned();
      logic [15:0] value;
      int polls;
      polls = 0;
      value = '0;
      while ((value & STATE_ALIGNED) != STATE_ALIGNED && polls < 400) begin
        ring_read(ADDRESS_STATE, value);
        polls++;
      end
      if ((value & STATE_ALIGNED) != STATE_ALIGNED)
        fail($sformatf("lanes not aligned, STATE %h", value));
    endtask

    static function int writes_by(input real first_write, input real time_ns);
      if (time_ns < first_write)
        return 0;
      return int'($floor((time_ns - first_write) / lane_period)) + 1;
    endfunction

    static function void predict_fills(input int lag);
      for (int lane = 0; lane < 4; lane++) begin
        plan_first_write[lane] = lane_block_time(lane, plan_block) + lag * lane_period;
        plan_fill_min[lane] = writes_by(plan_first_write[lane] + 3.0 * core_period, plan_sample_time - core_period);
        plan_fill_max[lane] = writes_by(plan_first_write[lane], plan_sample_time + core_period);
      end
    endfunction

    // strobe and reference plan for one release
    static function void plan_release(input int position, input int distance, input bit use_case);
      real    latest;
      real    earliest;
      real    target;
      real    arm_time;
      real    block_start;
      longint strobe;
      longint earliest_strobe;
      longint newest;
      bit     any_low;
      bit     any_high;
      bit     all_inside;
      earliest_strobe = core_cycle + 40;
      if (core_cycle_at(quiet_until) + 1 > earliest_strobe)
        earliest_strobe = core_cycle_at(quiet_until) + 1;
      plan_block = 32 * ((lane_edge[0] + 64) / 32);
      forever begin
        latest = -1.0e30;
        earliest = 1.0e30;
        for (int lane = 0; lane < 4; lane++) begin
          target = lane_block_time(lane, plan_block) + write_lag * lane_period;
          if (target > latest)
            latest = target;
          if (target < earliest)
            earliest = target;
        end
        case (position)
          LOW_EDGE:
            strobe = longint'($ceil((latest + lane_period + 4.5 * core_period - core_origin) / core_period));
          HIGH_EDGE:
            strobe = longint'($floor((earliest + 6.0 * lane_period - 1.5 * core_period - core_origin) / core_period));
          BELOW_WINDOW:
            strobe = longint'($floor((latest + lane_period - 1.5 * core_period - core_origin) / core_period));
          ABOVE_WINDOW:
            strobe = longint'($ceil((earliest + 6.0 * lane_period + 4.5 * core_period - core_origin) / core_period));
          default:
            strobe = longint'($floor(((latest + lane_period + 3.0 * core_period + earliest + 6.0 * lane_period) / 2.0
                                      - core_origin) / core_period + 0.5));
        endcase
        strobe = strobe - release_delay - 1;
        if (strobe >= earliest_strobe)
          break;
        plan_block += 32;
      end
      plan_strobe = strobe;
      plan_sample_time = core_edge_time(strobe + release_delay + 1);

      // arm well inside the preceding multiblock
      arm_time = core_edge_time(strobe + arm_delay + 1);
      for (int lane = 0; lane < 4; lane++) begin
        block_start = lane_block_time(lane, plan_block);
        if (arm_time > block_start - 6.0 * lane_period || arm_time < block_start - 26.0 * lane_period)
          fail($sformatf("bench plan puts the arm %0.1f ns from lane %0d's multiblock boundary", block_start - arm_time, lane));
      end

      predict_fills(write_lag);
      any_low = 0;
      any_high = 0;
      all_inside = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (plan_fill_max[lane] < 2)
          any_low = 1;
        if (plan_fill_min[lane] > 6)
          any_high = 1;
        if (plan_fill_min[lane] < 2 || plan_fill_max[lane] > 6)
          all_inside = 0;
      end

      // paired reference sample
      newest = reference_newest(strobe + release_delay);
      plan_phase_unknown = ref_frames_held && ref_last_frame_time < core_reset_end_time + 4.0 * core_period;
      // with no frame since the last one marked, the pairing follows that frame
      if (ref_frames_held && !plan_phase_unknown)
        distance = int'(((newest - ref_frame_origin + ref_offset) % 256 + 256) % 256);
      egress_ref_base = newest - distance;
      ref_frame_origin = egress_ref_base + ref_offset;
      egress_fb_base = 8 * plan_block;
      egress_check_ref = (distance >= 0 && distance <= 64);
      if (use_case) begin
        case_block_base = plan_block;
        case_ref_base = egress_ref_base;
      end
      if (ref_frames_held)
        note($sformatf("frames withheld, phase %0s, newest phase %0d at the release point, paired sample %0d before it",
                       plan_phase_unknown ? "unknown" : "known", ((newest - ref_frame_origin) % 256 + 256) % 256, distance));

      // outcome
      plan_refuse = any_low || any_high || plan_phase_unknown;
      if (!plan_refuse && !all_inside && write_lag_known)
        fail("bench plan leaves the release outcome open");

      release_number++;
      egress_refusal = plan_refuse;
      egress_release_cycle = strobe + release_delay;
      egress_drop_from = -1;
      egress_drop_by = -1;
      egress_state = EGRESS_PLANNED;
      strobe_cycles[strobe] = 1'b1;
      for (int k = 1; k <= strobe_train; k++)
        strobe_cycles[strobe + multiblock_offset(k)] = 1'b1;
    endfunction

    static function longint multiblock_offset(input int multiblocks);
      return longint'($floor(multiblocks * 256.0 * MODULUS / STEP + 0.5));
    endfunction

    // lane write lag from the fills
    static function void calibrate_lag(input logic [15:0] fills);
      int candidates [$];
      bit fits;
      int fill;
      for (int lag = 0; lag < 4; lag++) begin
        predict_fills(lag);
        fits = 1;
        for (int lane = 0; lane < 4; lane++) begin
          fill = fills[4 * lane +: 4];
          if (fill < plan_fill_min[lane] || fill > plan_fill_max[lane])
            fits = 0;
        end
        if (fits)
          candidates.push_back(lag);
      end
      if (candidates.size() == 0) begin
        fail($sformatf("LANE_FILL %h fits no write lag of 0 to 3 lane cycles", fills));
        return;
      end
      write_lag = candidates[0];
      write_lag_known = 1;
      note($sformatf("lanes write entry 0 %0d lane cycles after the block's edge at the pin (LANE_FILL %h)", write_lag, fills));
      predict_fills(write_lag);
    endfunction

    // one release and its fills
    static task do_release(input int position, input int distance, input bit use_case);
      logic [15:0] fills;
      logic [15:0] count_before;
      logic [15:0] count_after;
      bit          expect_refuse;
      int          fill;
      ring_read(ADDRESS_REFUSED_COUNT, count_before);
      plan_release(position, distance, use_case);
      expect_refuse = plan_refuse;
      core_wait_until(plan_strobe + release_delay + 12);
      ring_read(ADDRESS_LANE_FILL, fills);
      if (!write_lag_known) begin
        calibrate_lag(fills);
        expect_refuse = plan_refuse;
      end
      for (int lane = 0; lane < 4; lane++) begin
        fill = fills[4 * lane +: 4];
        if (fill < plan_fill_min[lane] || fill > plan_fill_max[lane])
          fail($sformatf("lane %0d fill %0d at the release point, expected %0d to %0d",
                         lane, fill, plan_fill_min[lane], plan_fill_max[lane]));
      end
      ring_read(ADDRESS_REFUSED_COUNT, count_after);
      if (expect_refuse) begin
        if (count_after != count_before + 1)
          fail($sformatf("REFUSED_COUNT went from %0d to %0d on a refused release", count_before, count_after));
        if (release_status_check)
          check_status(RELEASE_REFUSED | (plan_phase_unknown ? REF_WINDOW : 16'h0000), LOCK_LOST, "refused release");
        hold_quiet($realtime + 24 * lane_period);
      end else begin
        if (count_after != count_before)
          fail($sformatf("REFUSED_COUNT went from %0d to %0d on a good release", count_before, count_after));
        expect_released("release");
      end
    endtask

    // drop by clearing ENABLE
    static task drop_by_enable();
      egress_expect_drop(core_cycle, core_cycle + 100000);
      ring_write(ADDRESS_CONTROL, control_value & ~ENABLE);
      egress_expect_drop(egress_drop_from, core_cycle + 8);
      core_wait(10);
      hold_quiet($realtime + 24 * lane_period);
      ring_write(ADDRESS_CONTROL, control_value);
    endtask

    static task settle_after_drop();
      core_wait(20);
      egress_drop_from = -1;
      egress_drop_by = -1;
    endtask

    // common start of every run
    static task start_run(input bit lanes_valid);
      for (int lane = 0; lane < 4; lane++)
        lane_headers_valid[lane] = lanes_valid;
      ref_running = 1;
      reset_all();
    endtask

    // released and aligned
    static task expect_released(input string label);
      logic [15:0] value;
      ring_read(ADDRESS_STATE, value);
      if ((value & (STATE_RELEASED | STATE_ALIGNED)) != (STATE_RELEASED | STATE_ALIGNED))
        fail($sformatf("%s: STATE %h", label, value));
    endtask

    static task read_matrix();
      logic [15:0] value;
      for (int word = 0; word < 110; word++)
        for (int part = 0; part < 4; part++) begin
          ring_read(MATRIX_WINDOW + 16'(word * 4 + part), value);
          matrix_read_words[word][16 * part +: 16] = value;
        end
    endtask

    static function void model_bank(input int first, input int last, output longint sums [110]);
      for (int w = 0; w < 110; w++)
        sums[w] = 0;
      for (int b = first; b <= last; b++)
        for (int w = 0; w < 110; w++)
          sums[w] += batches[b].terms[w];
    endfunction

    static function void compare_matrix(input longint expected [110], input string label);
      int mismatches;
      mismatches = 0;
      for (int w = 0; w < 110; w++)
        if (matrix_read_words[w] !== 64'(expected[w])) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: matrix word %0d reads %h, expected %h", label, w, matrix_read_words[w], 64'(expected[w])));
        end
      if (mismatches > 4)
        fail($sformatf("%s: %0d matrix words differ", label, mismatches));
    endfunction

    static task wait_matrix_ready(input longint limit);
      logic [15:0] value;
      longint deadline;
      deadline = core_cycle + limit;
      value = '0;
      while (value[0] !== 1'b1 && core_cycle < deadline)
        ring_read(ADDRESS_MATRIX_STATUS, value);
      if (value[0] !== 1'b1)
        fail("MATRIX_STATUS.READY never set");
    endtask

    // figures
    static task print_build_figures();
      logic [15:0] value;
      ring_read(ADDRESS_BATCH_CYCLES, value);
      $display("FIGURE batch_cycles %0d", value);
      if (value == 0 || value > 4096 / MAC_COLUMNS)
        fail($sformatf("BATCH_CYCLES %0d outside 1 to %0d", value, 4096 / MAC_COLUMNS));
      ring_read(ADDRESS_BUILD, value);
      $display("FIGURE columns %0d", value[2:0]);
      if (value != 16'(MAC_COLUMNS))
        fail($sformatf("BUILD %h, expected %0d columns", value, MAC_COLUMNS));
    endtask

    // case files
    static function bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    static task load_case(input string name);
      string folder;
      longint mark;
      folder = {"tests/cases/", name, "/"};
      if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "aligned.hex"}) || !file_exists({folder, "twiddle.hex"})
          || !file_exists({folder, "matrix.hex"}) || !file_exists({folder, "results.hex"})) begin
        fail({"missing scenario files in ", folder});
        return;
      end
      $readmemh({folder, "config.hex"}, case_config);
      case_samples = case_config[4];
      if (case_samples < 1 || case_samples > 65536) begin
        fail($sformatf("scenario %s has %0d samples", name, case_samples));
        case_samples = 0;
        return;
      end
      $readmemh({folder, "aligned.hex"}, case_aligned, 0, int'(case_samples) - 1);
      $readmemh({folder, "twiddle.hex"}, case_twiddle);
      $readmemh({folder, "matrix.hex"}, case_matrix);
      $readmemh({folder, "results.hex"}, case_results);
      mark = -1;
      for (longint n = 0; n < case_samples && mark < 0; n++)
        if (case_aligned[n][64])
          mark = n;
      if (mark != longint'(case_config[7]))
        fail($sformatf("scenario %s marks sample %0d first, config says %0d", name, mark, case_config[7]));
      ref_offset = case_config[0];
      capture_offset = case_config[1];
      result_shift = case_config[2];
      batch_count = case_config[3];
      case_active = 1;
      note($sformatf("scenario %s: %0d samples, REF_OFFSET %0d, CAPTURE_OFFSET %0d, RESULT_SHIFT %0d, BATCH_COUNT %0d, mark at %0d",
                     name, case_samples, ref_offset, capture_offset, result_shift, batch_count, mark));
    endtask

    // Parts 0 to 6 stay staged after a part 7 write, so a word whose lower parts repeat the last
    // word's needs part 7 alone.
    static task load_twiddles(input logic [127:0] table_words [0:255]);
      for (int word = 0; word < 256; word++) begin
        if (word == 0 || table_words[word][111:0] != table_words[word - 1][111:0])
          for (int part = 0; part < 7; part++)
            ring_write(TWIDDLE_WINDOW + 16'(word * 8 + part), table_words[word][16 * part +: 16]);
        ring_write(TWIDDLE_WINDOW + 16'(word * 8 + 7), table_words[word][127:112]);
      end
    endtask

    // capture command
    static task capture_command(input longint mark);
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      if (egress_state != EGRESS_LIVE || egress_count + 40 > mark)
        fail($sformatf("capture command took effect at egress sample %0d, too close to the mark at %0d", egress_count, mark));
    endtask

    static task wait_results(input longint limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (result_count < result_total && core_cycle < deadline)
        core_wait(200);
      if (result_count < result_total)
        fail($sformatf("%0d of %0d results after %0d core cycles", result_count, result_total, limit));
    endtask

    static function void start_latency_case(input string name);
      latency_case = name;
      if (name != "" && !latency_count.exists(name)) begin
        latency_cases.push_back(name);
        latency_count[name] = 0;
      end
    endfunction

    static function void record_latency(input int latency);
      latencies.push_back(latency);
      if (latency_case == "")
        return;
      if (latency_count[latency_case] == 0 || latency < latency_low[latency_case])
        latency_low[latency_case] = latency;
      if (latency_count[latency_case] == 0 || latency > latency_high[latency_case])
        latency_high[latency_case] = latency;
      latency_count[latency_case]++;
    endfunction

    static function void print_latency();
      int worst;
      int releases;
      releases = 0;
      foreach (latency_cases[i]) begin
        if (latency_count[latency_cases[i]] == 0) begin
          fail($sformatf("no release latency measured for %s", latency_cases[i]));
          continue;
        end
        if (latency_low[latency_cases[i]] != latency_high[latency_cases[i]])
          fail($sformatf("release latency for %s from %0d to %0d", latency_cases[i],
                         latency_low[latency_cases[i]], latency_high[latency_cases[i]]));
        releases += latency_count[latency_cases[i]];
        $display("FIGURE release_latency_%s %0d", latency_cases[i], latency_high[latency_cases[i]]);
      end
      if (latency_cases.size() > 0)
        $display("release latency: %0d cases over %0d releases, %0d releases in the run", latency_cases.size(), releases,
                 latencies.size());
      if (latencies.size() == 0)
        return;
      worst = latencies[0];
      foreach (latencies[i])
        if (latencies[i] != latencies[0]) begin
          fail($sformatf("release latency %0d differs from %0d", latencies[i], latencies[0]));
          if (latencies[i] > worst)
            worst = latencies[i];
        end
      $display("FIGURE release_latency %0d", worst);
    endfunction

    // waits for the transform, then writes parts 0 to 6 of a twiddle word
    static task stage_during_transform(input logic [127:0] twiddle_word, input int word, output bit running);
      logic [15:0] state;
      longint deadline;
      deadline = core_cycle + 100000;
      state = '0;
      while ((state & STATE_TRANSFORM) == 0 && core_cycle < deadline)
        ring_read(ADDRESS_STATE, state);
      running = (state & STATE_TRANSFORM) != 0;
      if (!running) begin
        fail("transform never seen running");
        return;
      end
      for (int part = 0; part < 7; part++)
        ring_write(TWIDDLE_WINDOW + 16'(word * 8 + part), twiddle_word[16 * part +: 16]);
    endtask

    // A ring reset cuts a twiddle write that the transform holds. The word is rewritten with its loaded
    // value, so the transform in progress and its results are unchanged whichever copy lands.
    static task ring_reset_during_held_write(input logic [127:0] twiddle_word, input int word);
      bit answered;
      packet_t response;
      longint latency;
      bit running;
      stage_during_transform(twiddle_word, word, running);
      if (!running)
        return;
      ring_request(WRITE, TWIDDLE_WINDOW + 16'(word * 8 + 7), twiddle_word[127:112], 24, answered, response, latency);
      if (answered)
        fail("twiddle write during a transform answered without waiting");
      pulse_ring_reset(RING_RESET_CYCLES * ring_period);
      repeat (4) @(posedge ring_clk);
      ring_received.delete();
      ring_received_cycle.delete();

      // the next request is a read, which the response bound covers
      ring_request(READ, ADDRESS_ID, 16'h0000, 200000, answered, response, latency);
      if (!answered || response.header[11:10] != RESPONSE || response.data != 16'h5745)
        fail($sformatf("read of ID after a ring reset that cut a held twiddle write answered %0d with %h", answered, response));
      else if (latency > RESPONSE_CYCLES)
        fail($sformatf("read of ID after a ring reset that cut a held twiddle write answered after %0d ring cycles", latency));

      // the host repeats the lost write
      ring_request(WRITE, TWIDDLE_WINDOW + 16'(word * 8 + 7), twiddle_word[127:112], 200000, answered, response, latency);
      if (!answered || response.header[11:10] != RESPONSE)
        fail($sformatf("repeated twiddle write answered %0d with %h", answered, response));
      else if (latency > RESPONSE_CYCLES)
        transform_end_cycle = answer_cycle(latency);
    endtask

    // core cycle in which the response to the last request started
    static function longint answer_cycle(input longint latency);
      return core_cycle_at(ring_origin + (ring_sent_cycle + latency) * ring_period);
    endfunction

    // The transform holds a twiddle write until it ends, so the answer marks its end. The word is
    // rewritten with its loaded value.
    static task time_transform_end(input logic [127:0] twiddle_word, input int word);
      bit answered;
      packet_t response;
      longint latency;
      bit running;
      stage_during_transform(twiddle_word, word, running);
      if (!running)
        return;
      ring_request(WRITE, TWIDDLE_WINDOW + 16'(word * 8 + 7), twiddle_word[127:112], 200000, answered, response, latency);
      if (!answered || response.header[11:10] != RESPONSE)
        fail($sformatf("twiddle write during a transform answered %0d with %h", answered, response));
      else if (latency <= RESPONSE_CYCLES)
        fail($sformatf("twiddle write during a transform answered after %0d ring cycles", latency));
      else
        transform_end_cycle = answer_cycle(latency);
    endtask

    // The 273 results have the time of a whole symbol from the transform's end. The end is taken
    // at the held write's answer, which comes a few ring cycles after it, so the bound errs toward passing.
    static function void check_result_time(input string label);
      longint bound;
      longint capture_end;
      bound = SYMBOL_SAMPLES * MODULUS / STEP;
      if (transform_end_cycle < 0 || first_result_cycle < 0 || last_result_cycle < 0) begin
        fail($sformatf("%s: RB unit time not measured (transform end %0d, results %0d to %0d)", label,
                       transform_end_cycle, first_result_cycle, last_result_cycle));
        return;
      end
      capture_end = egress_first_cycle + due_offset(8 * (longint'(case_config[6]) + 4095) + 7);
      note($sformatf("%s: transform ended %0d core cycles after the capture's last sample, results from %0d to %0d cycles after it",
                     label, transform_end_cycle - capture_end, first_result_cycle - transform_end_cycle,
                     last_result_cycle - transform_end_cycle));
      if (last_result_cycle - transform_end_cycle > bound)
        fail($sformatf("%s: RB unit: last of the 273 results %0d core cycles after the transform's end, beyond the %0d of a symbol",
                       label, last_result_cycle - transform_end_cycle, bound));
    endfunction

    // spectral scenario
    static task run_scenario(input string name, input bit workload);
      longint sums [110];
      longint mark;
      longint first_egress;
      longint samples;
      longint cycles;
      logic [15:0] value;
      load_case(name);
      if (!case_active)
        return;
      mark = case_config[7];
      start_run(1);
      control_value = ENABLE | CORRELATE;
      correlate_on = 1;
      configure();
      load_twiddles(case_twiddle);
      wait_aligned();
      result_total = 273;
      do_release(MIDDLE, 32, 1);
      capture_command(mark);
      expect_released("scenario release");

      wait_matrix_ready(40000);
      read_matrix();
      for (int w = 0; w < 110; w++)
        sums[w] = longint'(case_matrix[w]);
      compare_matrix(sums, {name, " matrix against matrix.hex"});
      if (batches.size() >= batch_count) begin
        model_bank(0, batch_count - 1, sums);
        for (int w = 0; w < 110; w++)
          if (64'(sums[w]) !== case_matrix[w]) begin
            fail($sformatf("testbench correlation model disagrees with matrix.hex at word %0d", w));
            break;
          end
      end else
        fail("fewer batches seen at the egress than BATCH_COUNT");

      if (name == "linear")
        ring_reset_during_held_write(case_twiddle[7], 7);
      else
        time_transform_end(case_twiddle[7], 7);
      wait_results(250000);
      check_result_time(name);
      if (workload) begin
        first_egress = egress_first_cycle;
        samples = egress_count;
        cycles = core_cycle - first_egress;
        $display("egress: %0d samples in %0d core cycles, %0.6f a cycle (%0.6f expected), %0.2f MSPS",
                 samples, cycles, real'(samples) / real'(cycles), real'(STEP) / real'(MODULUS),
                 real'(samples) / (real'(cycles) * core_period) * 1000.0);
        if (egress_state != EGRESS_LIVE)
          fail("egress stopped during the workload");
        $display("FIGURE egress_samples %0d", samples);
        $display("FIGURE egress_cycles %0d", cycles);
      end
      print_build_figures();
      check_status(case_config[5] != 0 ? RESULT_SATURATED : 16'h0000, 16'h0000, {name, " final status"});
      ring_read(ADDRESS_MATRIX_STATUS, value);
      if (value[0] !== 1'b1)
        fail("MATRIX_STATUS.READY cleared without a write");
    endtask

    // A later scenario of the same run starts from a dropped release, so that its core reset finds
    // the egress idle, and keeps its own batches and results.
    static task close_scenario();
      drop_by_enable();
      settle_after_drop();
      batches.delete();
      result_count = 0;
      result_total = 0;
      result_unexpected = 0;
      first_result_cycle = -1;
      last_result_cycle = -1;
      transform_end_cycle = -1;
    endtask

    // lane skews and window edges
    static task run_skew();
      int offsets [3][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 1}, '{0, 1, 1, 2}};
      int positions [5] = '{MIDDLE, LOW_EDGE, HIGH_EDGE, BELOW_WINDOW, ABOVE_WINDOW};
      string position_names [5] = '{"in the middle of the window", "at its low edge", "at its high edge",
                                    "just below it", "just above it"};
      logic [15:0] value;
      start_run(1);
      control_value = ENABLE;
      configure();
      wait_aligned();
      do_release(MIDDLE, 32, 0);
      core_wait(600);
      for (int skew = 0; skew < 3; skew++) begin
        egress_expect_drop(core_cycle, core_cycle + 100000);
        ring_write(ADDRESS_CONTROL, 16'h0000);
        core_wait(20);
        lane_reset_n = 4'b0000;
        for (int lane = 0; lane < 4; lane++)
          lane_offset[lane] = offsets[skew][lane];
        #(LANE_RESET_CYCLES * lane_period);
        lane_reset_n = 4'b1111;
        hold_quiet($realtime + 24 * lane_period);
        check_status(16'h0000, RELEASE_DROPPED | LOCK_LOST, "skew change");
        ring_write(ADDRESS_CONTROL, control_value);
        wait_aligned();
        settle_after_drop();
        start_latency_case($sformatf("skew%0d", skew));
        foreach (positions[p]) begin
          note($sformatf("skew %0d blocks, release point %s", skew, position_names[p]));
          do_release(positions[p], 32, 0);
          if (!plan_refuse) begin
            core_wait(400);
            check_status(16'h0000, 16'h0000, "released");
            drop_by_enable();
            check_status(RELEASE_DROPPED, 16'h0000, "drop by ENABLE");
            settle_after_drop();
          end
        end
      end
      start_latency_case("");
      ring_write(ADDRESS_REFUSED_COUNT, 16'h0000);
      expect_register(ADDRESS_REFUSED_COUNT, 16'h0000, "REFUSED_COUNT cleared");
    endtask

    // resets
    static task core_reset_then_access(input real length);
      bit answered;
      packet_t response;
      longint latency;
      pulse_core_reset(length);
      ref_extra_cycle = core_cycle;
      strobe_cycles[core_cycle] = 1'b1;
      ring_request(READ, ADDRESS_CONTROL, 16'h0000, 64, answered, response, latency);
      if (!answered)
        fail("no response to a read right after a core reset");
      else if (response.header[11:10] == RESPONSE && response.data != 16'h0000)
        fail($sformatf("CONTROL reads %h right after a core reset", response.data));
      else if (response.header[11:10] == ERROR && response.data != 16'h0000)
        fail("error response with nonzero data");
      expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after a core reset");
      expect_register(ADDRESS_REF_OFFSET, 16'h0000, "REF_OFFSET after a core reset");
      expect_register(ADDRESS_RELEASE_DELAY, 16'h0000, "RELEASE_DELAY after a core reset");
      check_status(16'h0000, 16'h0000, "after a core reset");
      configure();
    endtask

    static task ring_reset_then_access(input real length);
      bit answered;
      packet_t response;
      longint latency;
      pulse_ring_reset(length);
      ring_request(READ, ADDRESS_ID, 16'h0000, 24, answered, response, latency);
      if (answered)
        fail("the ring node answered a request whose header came before its reset ended");
      ring_received.delete();
      ring_received_cycle.delete();
      expect_register(ADDRESS_ID, 16'h5745, "ID after a ring reset");
      expect_register(ADDRESS_REF_OFFSET, 16'(ref_offset), "REF_OFFSET after a ring reset");
      expect_register(ADDRESS_RELEASE_DELAY, 16'(release_delay), "RELEASE_DELAY after a ring reset");
      expect_register(ADDRESS_CONTROL, control_value, "CONTROL after a ring reset");
    endtask

    static task rerelease(input string label, input bit after_lane_reset);
      if (after_lane_reset)
        check_status(RELEASE_DROPPED, LOCK_LOST, label);
      wait_aligned();
      settle_after_drop();
      do_release(MIDDLE, 32, 0);
      core_wait(300);
      check_status(16'h0000, 16'h0000, {label, ", new release"});
    endtask

    static task run_resets();
      real at;
      longint word;
      start_run(1);
      ref_offset = 5;
      control_value = ENABLE;
      configure();
      wait_aligned();
      do_release(MIDDLE, 32, 0);
      core_wait(1500);

      // each reset alone in mid-traffic
      note("core reset in mid-traffic");
      core_reset_then_access(3.0 * CORE_RESET_CYCLES * core_period);
      start_latency_case("core_reset");
      rerelease("core reset", 0);
      start_latency_case("");
      core_wait(800);
      note("ring reset in mid-traffic");
      ring_reset_then_access(3.0 * RING_RESET_CYCLES * ring_period);
      core_wait(800);
      check_status(16'h0000, 16'h0000, "ring reset");
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop after the ring reset");
      settle_after_drop();
      start_latency_case("ring_reset");
      do_release(MIDDLE, 32, 0);
      start_latency_case("");
      core_wait(300);
      check_status(16'h0000, 16'h0000, "release after the ring reset");
      for (int lane = 0; lane < 4; lane++) begin
        note($sformatf("lane %0d reset in mid-traffic", lane));
        start_latency_case($sformatf("lane%0d_reset", lane));
        pulse_lane_reset(lane, 3.0 * LANE_RESET_CYCLES * lane_period);
        rerelease($sformatf("lane %0d reset", lane), 1);
        start_latency_case("");
        core_wait(500);
      end

      // minimum lengths, alone and together
      note("resets at minimum length");
      core_reset_then_access(CORE_RESET_CYCLES * core_period);
      start_latency_case("core_reset");
      rerelease("minimum core reset", 0);
      start_latency_case("");
      ring_reset_then_access(RING_RESET_CYCLES * ring_period);
      core_wait(300);
      for (int lane = 0; lane < 4; lane++) begin
        start_latency_case($sformatf("lane%0d_reset", lane));
        pulse_lane_reset(lane, LANE_RESET_CYCLES * lane_period);
        rerelease($sformatf("minimum lane %0d reset", lane), 1);
      end
      start_latency_case("");
      expect_core_drop();
      egress_drop_by = core_cycle + 12;
      result_total = result_count;
      fork
        begin
          core_rst_n = 1'b0;
          #(CORE_RESET_CYCLES * core_period);
          core_rst_n = 1'b1;
        end
        begin
          ring_rst_n = 1'b0;
          #(RING_RESET_CYCLES * ring_period);
          ring_rst_n = 1'b1;
        end
        begin
          lane_reset_n = 4'b0000;
          #(LANE_RESET_CYCLES * lane_period);
          lane_reset_n = 4'b1111;
        end
      join
      hold_quiet($realtime + 24 * lane_period);
      repeat (4) @(posedge ring_clk);
      #0.1;
      expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after all resets");
      check_status(16'h0000, LOCK_LOST, "all resets together");
      configure();
      start_latency_case("all_resets");
      rerelease("all resets together", 0);
      start_latency_case("");

      // lane reset swept over a write pointer transfer
      for (int offset = 0; offset < 9; offset++) begin
        at = lane_origin[0] + (lane_edge[0] + 2) * lane_period + (offset + 0.35) * core_period;
        wait_until_time(at);
        note($sformatf("lane 0 reset %0d core cycles after a lane edge", offset));
        start_latency_case("lane0_reset");
        pulse_lane_reset(0, LANE_RESET_CYCLES * lane_period);
        rerelease($sformatf("swept lane reset %0d", offset), 1);
      end
      start_latency_case("");

      // core reset swept over a word read
      for (int offset = 0; offset < 9; offset++) begin
        word = egress_count / 8 + 20;
        core_wait_until(egress_first_cycle + due_offset(8 * word) - 4 + offset);
        #(0.3 * core_period);
        note($sformatf("core reset %0d core cycles around a word read", offset));
        core_reset_then_access(CORE_RESET_CYCLES * core_period);
        start_latency_case("core_reset");
        rerelease($sformatf("swept core reset %0d", offset), 0);
      end
      start_latency_case("");

      // second lane reset swept over the restart handshake of the first
      for (int offset = 0; offset < 25; offset++) begin
        note($sformatf("lane 2 reset %0.1f lane cycles after lane 1's reset ends", 0.5 * offset));
        start_latency_case("lane1_lane2_resets");
        pulse_lane_reset(1, LANE_RESET_CYCLES * lane_period);
        #(0.5 * offset * lane_period);
        pulse_lane_reset(2, LANE_RESET_CYCLES * lane_period);
        rerelease($sformatf("lane reset during the handshake %0d", offset), 1);
      end
      start_latency_case("");
    endtask

    // ring and registers
    static task run_ring();
      logic [15:0] value;
      bit answered;
      packet_t response;
      longint latency;
      longint sums [110];
      int passing;
      logic [15:0] writable [9] = '{ADDRESS_RELEASE_DELAY, ADDRESS_ARM_DELAY, ADDRESS_REF_OFFSET, ADDRESS_CADENCE_STEP,
                                    ADDRESS_CADENCE_MODULUS, ADDRESS_CAPTURE_OFFSET, ADDRESS_RESULT_SHIFT,
                                    ADDRESS_BATCH_COUNT, ADDRESS_CONTROL};
      logic [15:0] masks [9] = '{16'h03ff, 16'h03ff, 16'h003f, 16'hffff, 16'hffff, 16'h1fff, 16'h003f, 16'h00ff, 16'h0003};
      logic [15:0] resets [9] = '{16'h0000, 16'h0000, 16'h0000, 16'd49152, 16'd53125, 16'h0000, 16'h0000, 16'h0001, 16'h0000};
      logic [15:0] patterns [3] = '{16'hffff, 16'ha5a5, 16'h5a5a};
      logic [15:0] unmapped [8] = '{16'h0011, 16'h00ff, 16'h0800, 16'h0fff, 16'h1800, 16'h2200, 16'h8000, 16'hffff};
      int response_hops [3] = '{1, 2, 15};
      start_run(0);

      // reset values, lanes unlocked
      expect_register(ADDRESS_ID, 16'h5745, "ID");
      for (int r = 0; r < 9; r++)
        expect_register(writable[r], resets[r], "reset value");
      expect_register(ADDRESS_MATRIX_STATUS, 16'h0000, "MATRIX_STATUS reset value");
      expect_register(ADDRESS_STATUS, 16'h0000, "STATUS reset value");
      expect_register(ADDRESS_STATE, 16'h0000, "STATE reset value");
      expect_register(ADDRESS_REFUSED_COUNT, 16'h0000, "REFUSED_COUNT reset value");
      expect_register(ADDRESS_LANE_FILL, 16'h0000, "LANE_FILL reset value");
      expect_register(ADDRESS_BATCH_CYCLES, 16'h0000, "BATCH_CYCLES reset value");
      expect_register(ADDRESS_BUILD, 16'(MAC_COLUMNS), "BUILD");

      // write and read back, capture bit aside
      for (int r = 0; r < 9; r++)
        foreach (patterns[p]) begin
          value = patterns[p];
          if (writable[r] == ADDRESS_CONTROL)
            value = value & ~CAPTURE;
          ring_access(WRITE, writable[r], value, value);
          if (value !== (patterns[p] & masks[r] & (writable[r] == ADDRESS_CONTROL ? ~CAPTURE : 16'hffff)))
            fail($sformatf("write response of %h shows %h", writable[r], value));
          expect_register(writable[r], patterns[p] & masks[r], "read back");
        end
      for (int r = 0; r < 9; r++)
        ring_write(writable[r], resets[r]);
      ring_write(ADDRESS_ID, 16'h1234);
      expect_register(ADDRESS_ID, 16'h5745, "ID after a write");
      ring_write(ADDRESS_BUILD, 16'h0000);
      expect_register(ADDRESS_BUILD, 16'(MAC_COLUMNS), "BUILD after a write");

      // unmapped addresses and the write-only twiddle window
      foreach (unmapped[u]) begin
        ring_access(WRITE, unmapped[u], 16'hffff, value);
        expect_register(unmapped[u], 16'h0000, "unmapped address");
      end
      expect_register(TWIDDLE_WINDOW + 16'h0123, 16'h0000, "twiddle window read");

      // packets for other nodes
      for (int hops = 0; hops < 4; hops++) begin
        if (hops == 1)
          continue;
        ring_push(ring_header(hops, WRITE), ADDRESS_REF_OFFSET, 16'h0015, 0);
        repeat (24) @(posedge ring_clk);
        if (ring_received.size() != 1)
          fail($sformatf("%0d packets came out for a request with hop count %0d", ring_received.size(), hops));
        else if (ring_received[0] != {ring_header(hops == 0 ? 0 : hops - 1, WRITE), ADDRESS_REF_OFFSET, 16'h0015})
          fail($sformatf("request with hop count %0d came out as %h", hops, ring_received[0]));
        ring_received.delete();
        ring_received_cycle.delete();
      end
      expect_register(ADDRESS_REF_OFFSET, 16'h0000, "REF_OFFSET after requests for other nodes");
      ring_push(ring_header(0, RESPONSE), 16'h7e00, 16'hbeef, 0);
      repeat (12) @(posedge ring_clk);
      if (ring_received.size() != 1 || ring_received[0] != {ring_header(0, RESPONSE), 16'h7e00, 16'hbeef})
        fail("a second node's response did not pass unchanged");
      ring_received.delete();
      ring_received_cycle.delete();

      // responses pass whatever their hop count
      foreach (response_hops[h])
        for (int kind = RESPONSE; kind <= ERROR; kind++) begin
          ring_push(ring_header(response_hops[h], 2'(kind)), 16'h7e40 + 16'(h), 16'hc300 + 16'(kind), 0);
          repeat (12) @(posedge ring_clk);
          if (ring_received.size() != 1
              || ring_received[0] != {ring_header(response_hops[h], 2'(kind)), 16'h7e40 + 16'(h), 16'hc300 + 16'(kind)})
            fail($sformatf("response of type %0d with hop count %0d did not pass unchanged", kind, response_hops[h]));
          ring_received.delete();
          ring_received_cycle.delete();
        end

      // a packet meeting a response
      for (int gap = 0; gap < 20; gap++) begin
        ring_push(ring_header(1, READ), ADDRESS_ID, 16'h0000, 1);
        ring_push_idle(gap);
        ring_push(ring_header(0, RESPONSE), 16'h7e00 + 16'(gap), 16'(gap), 0);
        repeat (40) @(posedge ring_clk);
        passing = 0;
        foreach (ring_received[i]) begin
          if (ring_received[i] == {ring_header(0, RESPONSE), ADDRESS_ID, 16'h5745})
            passing += 1;
          else if (ring_received[i] == {ring_header(0, RESPONSE), 16'h7e00 + 16'(gap), 16'(gap)})
            passing += 16;
          else
            fail($sformatf("unexpected ring packet %h with a passing packet %0d cycles after a request", ring_received[i], gap));
        end
        if (passing != 17)
          fail($sformatf("response and passing packet %0d cycles apart did not both come out once", gap));
        ring_received.delete();
        ring_received_cycle.delete();
      end

      // sticky bits
      for (int lane = 0; lane < 4; lane++)
        lane_headers_valid[lane] = 1;
      control_value = ENABLE;
      ref_offset = 9;
      configure();
      wait_aligned();
      do_release(MIDDLE, 32, 0);
      core_wait(200);
      drop_by_enable();
      settle_after_drop();
      release_status_check = 0;
      do_release(BELOW_WINDOW, 32, 0);
      do_release(ABOVE_WINDOW, 32, 0);
      release_status_check = 1;
      expect_register(ADDRESS_REFUSED_COUNT, 16'd2, "REFUSED_COUNT after two refusals");
      ring_write(ADDRESS_STATUS, 16'h0000);
      expect_register(ADDRESS_STATUS, RELEASE_REFUSED | RELEASE_DROPPED, "STATUS after writing 0");
      ring_write(ADDRESS_STATUS, RELEASE_REFUSED);
      expect_register(ADDRESS_STATUS, RELEASE_DROPPED, "STATUS after clearing one bit");
      ring_write(ADDRESS_STATUS, 16'hffff);
      expect_register(ADDRESS_STATUS, 16'h0000, "STATUS after clearing all");
      ring_write(ADDRESS_REFUSED_COUNT, 16'h0001);
      expect_register(ADDRESS_REFUSED_COUNT, 16'h0000, "REFUSED_COUNT after a write");

      // matrix readout while batches run
      control_value = ENABLE | CORRELATE;
      correlate_on = 1;
      ring_write(ADDRESS_CONTROL, control_value);
      batches.delete();
      do_release(MIDDLE, 32, 0);
      wait_matrix_ready(20000);
      read_matrix();
      if (batches.size() == 0 || batches[0].release_number != release_number || batches[0].batch != 0)
        fail("no batch 0 seen at the egress");
      else begin
        model_bank(0, 0, sums);
        compare_matrix(sums, "idle bank after the first swap");
      end
      print_build_figures();
      ring_write(ADDRESS_MATRIX_STATUS, 16'h0001);
      expect_register(ADDRESS_MATRIX_STATUS, 16'h0000, "MATRIX_STATUS after clearing");

      // ring reset during a release
      ring_reset_then_access(RING_RESET_CYCLES * ring_period);
      core_wait(500);
      check_status(16'h0000, 16'h0000, "ring reset during a release");

      // error responses during a core reset
      expect_core_drop();
      result_total = result_count;
      core_rst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      ring_request(WRITE, ADDRESS_REF_OFFSET, 16'h0021, RESPONSE_CYCLES, answered, response, latency);
      if (!answered || response.header[11:10] != ERROR || response.data != 16'h0000)
        fail($sformatf("write during a core reset answered %0d with %h", answered, response));
      ring_request(READ, ADDRESS_ID, 16'h0000, RESPONSE_CYCLES, answered, response, latency);
      if (!answered || response.header[11:10] != ERROR || response.data != 16'h0000)
        fail($sformatf("read during a core reset answered %0d with %h", answered, response));
      core_rst_n = 1'b1;
      hold_quiet($realtime + 24 * lane_period);
      repeat (8) @(posedge ring_clk);
      expect_register(ADDRESS_REF_OFFSET, 16'h0000, "REF_OFFSET after a write during a core reset");
      expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after a core reset");

      // core reset during a request
      ring_push(ring_header(1, READ), ADDRESS_ID, 16'h0000, 1);
      @(posedge ring_clk);
      @(posedge ring_clk);
      core_rst_n = 1'b0;
      repeat (40) @(posedge ring_clk);
      core_rst_n = 1'b1;
      if (ring_received.size() != 1 || ring_received[0].header[11] != 1'b1 || ring_received[0].address != ADDRESS_ID)
        fail("a request that met a core reset got no single response");
      ring_received.delete();
      ring_received_cycle.delete();
      hold_quiet($realtime + 24 * lane_period);
      repeat (8) @(posedge ring_clk);

      // core reset alone
      ref_offset = 37;
      configure();
      expect_register(ADDRESS_REF_OFFSET, 16'd37, "REF_OFFSET programmed");
      pulse_core_reset(CORE_RESET_CYCLES * core_period);
      repeat (8) @(posedge ring_clk);
      for (int r = 0; r < 9; r++)
        expect_register(writable[r], resets[r], "after a core reset");
      check_status(16'h0000, 16'h0000, "after a core reset");
      configure();
      wait_aligned();
      settle_after_drop();
      do_release(MIDDLE, 32, 0);
      core_wait(300);
    endtask

    // reference pairing and strobes
    static task run_reference();
      real multiframe;
      int outside [2] = '{80, -10};
      int late_delays [3] = '{400, 600, 1000};
      start_run(1);
      multiframe = 256.0 * MODULUS / STEP;
      control_value = ENABLE;
      ref_offset = 0;
      configure();
      wait_aligned();
      do_release(MIDDLE, 5, 0);
      for (int k = 1; k <= 40; k++)
        strobe_cycles[plan_strobe + longint'($floor(2.0 * k * multiframe + 0.5))] = 1'b1;
      core_wait_until(plan_strobe + longint'(81.0 * multiframe));
      check_status(16'h0000, 16'h0000, "offset 0 with periodic strobes");
      strobe_cycles[plan_strobe + longint'($floor(82.5 * multiframe))] = 1'b1;
      core_wait_until(plan_strobe + longint'(82.5 * multiframe) + release_delay + 20);
      check_status(STROBE_PHASE, 16'h0000, "misplaced strobe");
      core_wait(2000);

      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop before offset 63");
      ref_offset = 63;
      ring_write(ADDRESS_REF_OFFSET, 16'(ref_offset));
      settle_after_drop();
      do_release(MIDDLE, 59, 0);
      core_wait(25000);
      check_status(16'h0000, 16'h0000, "offset 63");

      foreach (outside[i]) begin
        drop_by_enable();
        check_status(RELEASE_DROPPED, 16'h0000, "drop before the window case");
        settle_after_drop();
        do_release(MIDDLE, outside[i], 0);
        core_wait(600);
        check_status(REF_WINDOW, REF_DISTANCE, "paired sample outside the buffer");
      end
      drop_by_enable();
      egress_check_ref = 1;
      check_status(RELEASE_DROPPED, 16'h0000, "drop after the window case");
      settle_after_drop();
      do_release(MIDDLE, 40, 0);
      core_wait(3000);
      check_status(16'h0000, 16'h0000, "offset 63 again");

      // A burst in ref_valid fills the buffer to all 72 entries, and the stream then holds that lead
      // with its gaps. Every write lands on the entry that is read in the same cycle, so nothing
      // unread is overwritten until the lead grows by one more sample.
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop before the full buffer");
      settle_after_drop();
      do_release(MIDDLE, 64, 0);
      ref_lead = REFERENCE_DEPTH;
      core_wait(5000);
      check_status(16'h0000, 16'h0000, "reference 72 samples ahead of the reads");
      egress_check_ref = 0;
      ref_lead = REFERENCE_DEPTH + 1;
      core_wait(300);
      check_status(REF_DISTANCE, 16'h0000, "reference 73 samples ahead of the reads");
      ref_lead = 0;
      drop_by_enable();
      egress_check_ref = 1;
      check_status(RELEASE_DROPPED, REF_DISTANCE, "drop after the full buffer");
      settle_after_drop();

      // release points more than one strobe period after their strobes
      foreach (late_delays[i])
        later_strobes(late_delays[i]);
      release_delay = RELEASE_DELAY;
      arm_delay = ARM_DELAY;
      ring_write(ADDRESS_RELEASE_DELAY, 16'(release_delay));
      ring_write(ADDRESS_ARM_DELAY, 16'(arm_delay));
    endtask

    // A strobe every multiblock from the arming one on, with one strobe 40 cycles early and a later
    // one 40 cycles late. With RELEASE_DELAY above the strobe period several strobes wait for their
    // release points at a time.
    static task later_strobes(input int delay);
      int    first;
      int    early;
      int    late;
      int    last;
      string label;
      label = $sformatf("strobe every multiblock, RELEASE_DELAY %0d", delay);
      release_delay = delay;
      arm_delay = delay - (RELEASE_DELAY - ARM_DELAY);
      ring_write(ADDRESS_RELEASE_DELAY, 16'(release_delay));
      ring_write(ADDRESS_ARM_DELAY, 16'(arm_delay));
      first = 1;
      while (multiblock_offset(first) <= delay + 10)
        first++;
      early = first + 2;
      late = early + 5;
      last = late + 4;
      strobe_train = last;
      do_release(MIDDLE, 32, 0);
      strobe_train = 0;
      strobe_cycles.delete(plan_strobe + multiblock_offset(early));
      strobe_cycles[plan_strobe + multiblock_offset(early) - 40] = 1'b1;
      strobe_cycles.delete(plan_strobe + multiblock_offset(late));
      strobe_cycles[plan_strobe + multiblock_offset(late) + 40] = 1'b1;

      core_wait_until(plan_strobe + multiblock_offset(early - 1) + delay + 20);
      check_status(16'h0000, 16'h0000, {label, ", later strobes on the grid"});
      core_wait_until(plan_strobe + multiblock_offset(early) + delay);
      check_status(STROBE_PHASE, 16'h0000, {label, ", STROBE_PHASE at the release point of a strobe 37 samples early"});
      core_wait_until(plan_strobe + multiblock_offset(late - 1) + delay + 20);
      check_status(16'h0000, 16'h0000, {label, ", strobes on the grid after the early one"});
      core_wait_until(plan_strobe + multiblock_offset(late) + 40 + delay + 20);
      check_status(STROBE_PHASE, 16'h0000, {label, ", STROBE_PHASE at the release point of a strobe 37 samples late"});
      core_wait_until(plan_strobe + multiblock_offset(last) + delay + 20);
      check_status(16'h0000, 16'h0000, {label, ", strobes on the grid after the late one"});
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, {label, ", drop"});
      settle_after_drop();
    endtask

    // A lane reset ends the arming, before or after the release point depending on the offset. With
    // the phase unknown, REF_WINDOW and RELEASE_REFUSED are set together or not at all.
    static task lane_reset_at_release_point(input int offset, output bit refused);
      logic [15:0] count_before;
      logic [15:0] count_after;
      logic [15:0] status;
      string label;
      label = $sformatf("lane reset %0d core cycles from the release point, phase unknown", offset);
      wait_aligned();
      settle_after_drop();
      ring_read(ADDRESS_REFUSED_COUNT, count_before);
      plan_release(MIDDLE, 24, 0);
      if (!plan_phase_unknown)
        fail({label, ": bench saw a frame since the core reset"});

      // the core sees the pin two edges after it falls
      core_wait_until(egress_release_cycle - 2 + offset);
      pulse_lane_reset(0, LANE_RESET_CYCLES * lane_period);
      core_wait(20);
      ring_read(ADDRESS_REFUSED_COUNT, count_after);
      ring_read(ADDRESS_STATUS, status);
      refused = (status & RELEASE_REFUSED) != 0;
      note($sformatf("%s: STATUS %h, REFUSED_COUNT %0d to %0d", label, status, count_before, count_after));
      if (((status & REF_WINDOW) != 0) != refused)
        fail($sformatf("%s: STATUS %h sets only one of REF_WINDOW and RELEASE_REFUSED", label, status));
      if (count_after != count_before + 16'(refused))
        fail($sformatf("%s: REFUSED_COUNT went from %0d to %0d with STATUS %h", label, count_before, count_after, status));
      if ((status & ~(RELEASE_REFUSED | REF_WINDOW | LOCK_LOST)) != 0)
        fail($sformatf("%s: STATUS %h has unexpected bits", label, status));
      if (status != 0)
        ring_write(ADDRESS_STATUS, status);
      hold_quiet($realtime + 24 * lane_period);
    endtask

    // reference phase across resets
    static task run_phase();
      int refused_trials;
      bit refused;
      start_run(1);
      ref_offset = 40;
      control_value = ENABLE;
      configure();
      wait_aligned();
      do_release(MIDDLE, 24, 0);
      core_wait(1500);
      check_status(16'h0000, 16'h0000, "newest phase 240 with frames");

      // the phase survives a lane reset, a ring reset and a drop with no frame after them
      ref_frames_held = 1;
      note("frames withheld, lane 1 reset");
      pulse_lane_reset(1, LANE_RESET_CYCLES * lane_period);
      rerelease("lane 1 reset without frames", 1);
      if (!egress_check_ref)
        fail("bench plan puts the paired sample outside the buffer");
      core_wait(1000);
      note("frames withheld, ring reset and a drop by ENABLE");
      ring_reset_then_access(RING_RESET_CYCLES * ring_period);
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop without frames");
      settle_after_drop();
      do_release(MIDDLE, 24, 0);
      core_wait(1000);
      check_status(16'h0000, 16'h0000, "release after a ring reset and a drop without frames");

      // core reset, then a release point before the first frame
      note("frames withheld, core reset in mid-traffic");
      pulse_core_reset(3.0 * CORE_RESET_CYCLES * core_period);
      repeat (8) @(posedge ring_clk);
      configure();
      wait_aligned();
      settle_after_drop();
      do_release(MIDDLE, 24, 0);
      if (!plan_phase_unknown)
        fail("bench saw a frame between the core reset and the release point");
      note($sformatf("release point %0d core cycles after the core reset ended",
                     egress_release_cycle - core_cycle_at(core_reset_end_time)));
      // a release made in error would run on into the next case
      drop_by_enable();
      check_status(16'h0000, RELEASE_DROPPED, "drop after the refused release");
      settle_after_drop();

      // lane reset swept over the release point, phase still unknown
      refused_trials = 0;
      for (int offset = -3; offset <= 3; offset++) begin
        lane_reset_at_release_point(offset, refused);
        refused_trials += refused;
      end
      if (refused_trials == 0 || refused_trials == 7)
        fail($sformatf("lane reset sweep refused %0d of 7 release points, so it missed the release point", refused_trials));

      // frames again, so the next release pairs
      ref_frames_held = 0;
      core_wait(600);
      if (ref_last_frame_time < core_reset_end_time)
        fail("no frame driven after the core reset");
      do_release(MIDDLE, 24, 0);
      core_wait(1500);
      check_status(16'h0000, 16'h0000, "release after the first frame");
    endtask

    // a fault on one lane while released
    static task lane_fault(input int lane, input longint block, input int blocks, input logic [1:0] header,
                           input bit drops, input string label);
      longint at;
      logic [15:0] value;
      for (int k = 0; k < blocks; k++)
        forced_headers[4 * (block + k) + lane] = header;
      at = core_cycle_at(lane_block_time(lane, block + blocks - 1));
      if (drops)
        egress_expect_drop(at, at + 40);
      core_wait_until(at + 60);
      // past the next marker
      if (!drops) begin
        core_wait(longint'(34.0 * lane_period / core_period));
        check_status(16'h0000, 16'h0000, label);
        expect_released(label);
        return;
      end
      check_status(LOCK_LOST | RELEASE_DROPPED, 16'h0000, label);
      ring_read(ADDRESS_STATE, value);
      if (value[0] !== 1'b0 || value[1 + lane] !== 1'b0)
        fail($sformatf("%s: STATE %h, lane %0d still aligned or still released", label, value, lane));
      hold_quiet($realtime + 24 * lane_period);
      wait_aligned();
      settle_after_drop();
      do_release(MIDDLE, 32, 0);
      core_wait(300);
    endtask

    // a release whose cadence empties or fills the buffers
    static task cadence_fault(input longint step, input int distance, input logic [15:0] cause, input longint limit,
                              input string label);
      logic [15:0] count_before;
      cadence_step = step;
      ring_write(ADDRESS_CADENCE_STEP, 16'(step));
      ring_read(ADDRESS_REFUSED_COUNT, count_before);
      plan_release(MIDDLE, distance, 0);
      egress_expect_drop(egress_release_cycle + 6, egress_release_cycle + limit);
      core_wait_until(egress_release_cycle + limit);
      if (egress_count < 8)
        fail($sformatf("%s: %0d samples left before the drop", label, egress_count));
      check_status(cause | RELEASE_DROPPED, 16'h0000, label);
      expect_register(ADDRESS_REFUSED_COUNT, count_before, {label, ", REFUSED_COUNT"});
      cadence_step = STEP;
      ring_write(ADDRESS_CADENCE_STEP, 16'(STEP));
      hold_quiet($realtime + 24 * lane_period);
      settle_after_drop();
    endtask

    // a cadence register written while released, with the window the write can take effect in
    static task cadence_write(input logic [15:0] address, input logic [15:0] data);
      cadence_write_t write;
      string name;
      write.lo = core_cycle - egress_first_cycle;
      ring_write(address, data);
      write.hi = core_cycle - egress_first_cycle + CADENCE_LATENCY;
      if (address == ADDRESS_CADENCE_STEP)
        cadence_step = data;
      else
        cadence_modulus = data;
      write.step = cadence_step;
      write.modulus = cadence_modulus;
      name = address == ADDRESS_CADENCE_STEP ? "CADENCE_STEP" : "CADENCE_MODULUS";
      write.label = $sformatf("%s written %h while released", name, data);
      cadence_writes.push_back(write);
    endtask

    // accumulator values that fit a stretch of the pattern at one step and modulus, from every start
    static function void seed_cadence(input longint step, input longint modulus, input longint first, input longint last);
      longint sum;
      bit     fits;
      cadence_states.delete();
      for (longint start = 0; start < modulus; start++) begin
        sum = start;
        fits = 1;
        for (longint c = first; c <= last && fits; c++) begin
          sum += step;
          fits = (sum >= modulus) == cadence_log[c];
          if (sum >= modulus)
            sum -= modulus;
        end
        if (fits)
          cadence_states[sum] = 1'b1;
      end
    endfunction

    // The egr_valid pattern since the release is followed from every accumulator value, and each
    // write may switch the step and modulus once, after any cycle of its window. A write that no
    // single switch explains is reported, and the values are then taken afresh after its window.
    static function void check_cadence_writes(input longint start_step, input longint start_modulus);
      bit     next [longint];
      longint step;
      longint modulus;
      longint value;
      longint sum;
      longint last;
      longint seed_end;
      int     write;
      int     blamed;
      bit     taken;
      bit     broken;
      step = start_step;
      modulus = start_modulus;
      write = 0;
      broken = 0;
      seed_end = 63;
      if (cadence_writes.size() > 0 && cadence_writes[0].lo < seed_end)
        seed_end = cadence_writes[0].lo;
      if (seed_end >= cadence_log.size())
        seed_end = cadence_log.size() - 1;
      seed_cadence(step, modulus, 0, seed_end);
      for (longint c = seed_end + 1; c < cadence_log.size(); c++) begin
        next.delete();
        // bit 20 of a state marks the pending write as taken
        foreach (cadence_states[key]) begin
          value = key & 20'hfffff;
          for (int now = 0; now < 2; now++) begin
            taken = key[20] || now == 1;
            if (now == 1 && (key[20] || write >= cadence_writes.size() || c <= cadence_writes[write].lo
                             || c > cadence_writes[write].hi + 1))
              continue;
            if (!taken && write < cadence_writes.size() && c > cadence_writes[write].hi)
              continue;
            sum = value + (taken ? cadence_writes[write].step : step);
            last = taken ? cadence_writes[write].modulus : modulus;
            if ((sum >= last) != cadence_log[c])
              continue;
            if (sum >= last)
              sum -= last;
            next[(longint'(taken) << 20) | sum] = 1'b1;
          end
        end
        cadence_states = next;

        if (cadence_states.size() == 0) begin
          blamed = write;
          if (write >= cadence_writes.size() || c <= cadence_writes[write].lo)
            blamed = write - 1;
          if (blamed < 0) begin
            fail($sformatf("egr_valid pattern before any cadence write fits no accumulator, broken at cycle %0d after the first egr_valid", c));
            return;
          end
          fail($sformatf("%s takes effect in no single cycle: egr_valid fits no accumulator that switches from step %0d modulus %0d to step %0d modulus %0d after a cycle from %0d to %0d after the first egr_valid (broken at cycle %0d)",
                         cadence_writes[blamed].label, blamed == 0 ? start_step : cadence_writes[blamed - 1].step,
                         blamed == 0 ? start_modulus : cadence_writes[blamed - 1].modulus, cadence_writes[blamed].step,
                         cadence_writes[blamed].modulus, cadence_writes[blamed].lo, cadence_writes[blamed].hi, c));
          broken = 1;
          if (blamed == write) begin
            c = cadence_writes[write].hi + 1;
            step = cadence_writes[write].step;
            modulus = cadence_writes[write].modulus;
            write++;
          end
          seed_end = c + 64;
          if (write < cadence_writes.size() && cadence_writes[write].lo < seed_end)
            seed_end = cadence_writes[write].lo;
          if (seed_end >= cadence_log.size())
            break;
          seed_cadence(step, modulus, c + 1, seed_end);
          c = seed_end;
          continue;
        end

        // past the window every state has taken the write
        if (write < cadence_writes.size() && c == cadence_writes[write].hi + 1) begin
          next.delete();
          foreach (cadence_states[key])
            next[key & 20'hfffff] = 1'b1;
          cadence_states = next;
          step = cadence_writes[write].step;
          modulus = cadence_writes[write].modulus;
          write++;
        end
      end
      if (!broken)
        note($sformatf("cadence: %0d cycles of egr_valid fit one switch for each of %0d writes, %0d accumulator values left",
                       cadence_log.size(), cadence_writes.size(), cadence_states.size()));
    endfunction

    // One cadence register rewritten in mid-stream. Each write has a release of its own, so that the
    // accumulator starts from its restart value.
    static task cadence_rewrite(input logic [15:0] address, input logic [15:0] old_value, input logic [15:0] new_value,
                                input longint delay);
      longint start_step;
      longint start_modulus;
      ring_write(address, old_value);
      if (address == ADDRESS_CADENCE_STEP)
        cadence_step = old_value;
      else
        cadence_modulus = old_value;
      start_step = cadence_step;
      start_modulus = cadence_modulus;
      cadence_writes.delete();
      cadence_logging = 1;
      do_release(MIDDLE, 32, 0);
      core_wait_until(egress_first_cycle + delay);
      egress_free = 1;
      cadence_write(address, new_value);
      core_wait(1500);
      check_cadence_writes(start_step, start_modulus);
      check_status(16'h0000, 16'h0000, cadence_writes[0].label);
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, {cadence_writes[0].label, ", drop"});
      egress_free = 0;
      cadence_logging = 0;
      cadence_step = STEP;
      cadence_modulus = MODULUS;
      ring_write(ADDRESS_CADENCE_STEP, 16'(STEP));
      ring_write(ADDRESS_CADENCE_MODULUS, 16'(MODULUS));
      settle_after_drop();
    endtask

    // lock gained and lost on one lane before it aligns, with nothing released
    static task lock_without_alignment(input int lane, input int locked_blocks, input logic [1:0] invalid);
      longint block;
      logic [15:0] value;
      string label;
      label = $sformatf("lane %0d", lane);
      block = lane_block_ahead(lane, 4);
      for (int k = 0; k < 90; k++)
        forced_headers[4 * (block + k) + lane] = 2'b00;
      for (int k = 90; k < 90 + locked_blocks; k++)
        forced_headers[4 * (block + k) + lane] = 2'b01;
      for (int k = 90 + locked_blocks; k < 114 + locked_blocks; k++)
        forced_headers[4 * (block + k) + lane] = invalid;

      // aligned lane loses lock and searches
      core_wait_until(core_cycle_at(lane_block_time(lane, block + 8)));
      check_status(LOCK_LOST, 16'h0000, {"LOCK_LOST after ", label, " lost lock while aligned, nothing released"});
      core_wait_until(core_cycle_at(lane_block_time(lane, block + 40)));
      ring_write(ADDRESS_STATUS, 16'hffff);
      expect_register(ADDRESS_STATUS, 16'h0000, {label, " searching for lock"});

      // locked after 32 valid headers, never aligned
      if (locked_blocks > 64) begin
        core_wait_until(core_cycle_at(lane_block_time(lane, block + 124)));
        ring_read(ADDRESS_STATE, value);
        if (value[1 + lane] !== 1'b0)
          fail($sformatf("%s aligned with no marker, STATE %h", label, value));
        expect_register(ADDRESS_STATUS, 16'h0000, {label, " locked without alignment"});
      end

      // four invalid headers, then more
      core_wait_until(core_cycle_at(lane_block_time(lane, block + 114 + locked_blocks)));
      check_status(LOCK_LOST, 16'h0000, $sformatf("LOCK_LOST after %s lost lock before alignment (%0d valid headers, then header %b)",
                                                   label, locked_blocks, invalid));
      wait_aligned();
      check_status(16'h0000, 16'h0000, {label, " aligned again"});
    endtask

    // lane faults, buffer limits and delay settings
    static task run_faults();
      logic [15:0] value;
      logic [15:0] count_before;
      longint block;
      longint strobe;
      start_run(1);
      control_value = ENABLE;
      ref_offset = 3;

      // lock needs 32 valid headers in a row, and one invalid header among them loses nothing
      lane_invalid_every[2] = 32;
      lane_invalid_every[3] = 33;
      configure();
      for (int poll = 0; poll < 6; poll++) begin
        core_wait(400);
        ring_read(ADDRESS_STATE, value);
        if (value[3] !== 1'b0)
          fail($sformatf("lane 2 aligned with an invalid header after every 31 valid ones, STATE %h", value));
      end
      if ((value & STATE_ALIGNED) != 16'h0016)
        fail($sformatf("lanes 0, 1 and 3 not aligned, STATE %h", value));
      lane_invalid_every[2] = 0;
      wait_aligned();
      do_release(MIDDLE, 32, 0);
      core_wait(1500);
      check_status(16'h0000, 16'h0000, "single invalid headers on lane 3");
      lane_invalid_every[3] = 0;

      // invalid headers that keep the lock
      lane_fault(0, lane_block_ahead(0, 4), 3, 2'b00, 0, "three invalid headers on lane 0");
      lane_fault(1, marker_ahead(1, 4), 1, 2'b11, 0, "invalid header in place of a marker on lane 1");

      // faults that drop the release
      lane_fault(0, lane_block_ahead(0, 4), 4, 2'b11, 1, "four invalid headers on lane 0");
      block = lane_block_ahead(1, 4);
      if ((block % 32 + 32) % 32 == 31)
        block++;
      lane_fault(1, block, 1, 2'b10, 1, "misplaced marker on lane 1");
      lane_fault(2, marker_ahead(2, 4), 1, 2'b01, 1, "missing marker on lane 2");
      lane_fault(3, marker_ahead(3, 4), 1, 2'b00, 0, "invalid header in place of a marker on lane 3");
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop before the armed fault");
      settle_after_drop();

      // alignment lost between the arm and the first write
      ring_read(ADDRESS_REFUSED_COUNT, count_before);
      plan_release(MIDDLE, 32, 0);
      block = plan_block - 3;
      forced_headers[4 * block + 1] = 2'b10;
      egress_expect_drop(core_cycle_at(lane_block_time(1, block)), core_cycle_at(lane_block_time(1, block)) + 40);
      core_wait_until(plan_strobe + release_delay + 20);
      check_status(LOCK_LOST, RELEASE_DROPPED, "misplaced marker while armed");
      expect_register(ADDRESS_REFUSED_COUNT, count_before, "REFUSED_COUNT after a release lost while armed");
      hold_quiet($realtime + 24 * lane_period);
      wait_aligned();
      settle_after_drop();

      // reads at about half the lane rate fill the buffers, reads at almost every cycle empty them
      cadence_fault(24576, 8, LANE_OVERFLOW, 400, "reads at half the lane rate");
      cadence_fault(53000, 60, LANE_UNDERFLOW, 1500, "reads in almost every cycle");
      do_release(MIDDLE, 32, 0);
      core_wait(600);
      check_status(16'h0000, 16'h0000, "release at the reset cadence");
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop before the late release point");
      settle_after_drop();

      // step and modulus rewritten while released, each in both bytes
      cadence_rewrite(ADDRESS_CADENCE_STEP, 16'(STEP), 16'hc17f, 300);
      cadence_rewrite(ADDRESS_CADENCE_STEP, 16'hc17f, 16'(STEP), 500);
      cadence_rewrite(ADDRESS_CADENCE_MODULUS, 16'(MODULUS), 16'hd104, 700);
      cadence_rewrite(ADDRESS_CADENCE_MODULUS, 16'hd104, 16'(MODULUS), 400);

      // a release point far behind the arm lets every lane fill to 12 and stop
      ring_read(ADDRESS_REFUSED_COUNT, count_before);
      ring_write(ADDRESS_RELEASE_DELAY, 16'd1023);
      plan_release(MIDDLE, 32, 0);
      egress_refusal = 1;
      egress_release_cycle = plan_strobe + 1023;
      core_wait_until(plan_strobe + 1023 + 12);
      expect_register(ADDRESS_LANE_FILL, 16'hcccc, "LANE_FILL at a release point 1,023 cycles after the strobe");
      expect_register(ADDRESS_REFUSED_COUNT, count_before + 16'd1, "REFUSED_COUNT after the late release point");
      check_status(LANE_OVERFLOW | RELEASE_REFUSED, 16'h0000, "late release point");
      hold_quiet($realtime + 24 * lane_period);

      // release point in the strobe's own cycle, before any lane is armed
      release_delay = 0;
      arm_delay = 0;
      ring_write(ADDRESS_RELEASE_DELAY, 16'h0000);
      ring_write(ADDRESS_ARM_DELAY, 16'h0000);
      strobe = core_cycle + 40;
      if (core_cycle_at(quiet_until) + 1 > strobe)
        strobe = core_cycle_at(quiet_until) + 1;
      strobe_cycles[strobe] = 1'b1;
      core_wait_until(strobe + 20);
      expect_register(ADDRESS_LANE_FILL, 16'h0000, "LANE_FILL with RELEASE_DELAY 0");
      expect_register(ADDRESS_REFUSED_COUNT, count_before + 16'd2, "REFUSED_COUNT with RELEASE_DELAY 0");
      check_status(RELEASE_REFUSED, 16'h0000, "RELEASE_DELAY 0");
      hold_quiet($realtime + 24 * lane_period);

      // arm in the strobe's cycle
      release_delay = 200;
      ring_write(ADDRESS_RELEASE_DELAY, 16'(release_delay));
      do_release(MIDDLE, 32, 0);
      core_wait(300);
      check_status(16'h0000, 16'h0000, "ARM_DELAY 0");

      // capture command waiting for a symbol mark that never comes
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      ring_read(ADDRESS_STATE, value);
      if ((value & STATE_CAPTURE) == 0)
        fail($sformatf("capture not waiting after a command, STATE %h", value));
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      check_status(COMMAND_IGNORED, 16'h0000, "second capture command");
      drop_by_enable();
      check_status(CAPTURE_ABORTED | RELEASE_DROPPED, 16'h0000, "drop while the capture waits");
      ring_read(ADDRESS_STATE, value);
      if ((value & STATE_CAPTURE) != 0)
        fail($sformatf("capture still waiting after a drop, STATE %h", value));
      settle_after_drop();
      do_release(MIDDLE, 32, 0);
      core_wait(300);
      ring_read(ADDRESS_STATE, value);
      if ((value & STATE_CAPTURE) != 0)
        fail($sformatf("capture waiting after a new release with no new command, STATE %h", value));
      check_status(16'h0000, 16'h0000, "release after the aborted capture");

      // lock lost before alignment, nothing released
      drop_by_enable();
      check_status(RELEASE_DROPPED, 16'h0000, "drop before the unaligned lock losses");
      settle_after_drop();
      for (int lane = 0; lane < 4; lane++)
        lock_without_alignment(lane, lane < 2 ? 40 : 72, lane % 2 == 0 ? 2'b00 : 2'b11);
    endtask

    // requests that meet
    static task run_collisions(input string name);
      longint sums [110];
      longint mark;
      longint lane_drop_at;
      longint batch;
      logic [15:0] value;
      logic [15:0] state;
      bit answered;
      packet_t response;
      longint latency;
      longint transform_seen;
      longint gap_sample;
      load_case(name);
      if (!case_active)
        return;
      mark = case_config[7];
      batch_count = 1;
      start_run(1);
      control_value = ENABLE | CORRELATE;
      correlate_on = 1;
      configure();
      load_twiddles(case_twiddle);
      wait_aligned();

      // capture aborted by a lane reset
      do_release(MIDDLE, 32, 1);
      capture_command(mark);
      wait_matrix_ready(20000);
      core_wait_until(egress_first_cycle + due_offset(mark + 100));
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      lane_drop_at = egress_first_cycle + due_offset(4096 + 32);
      core_wait_until(lane_drop_at);
      pulse_lane_reset(2, LANE_RESET_CYCLES * lane_period);
      check_status(CAPTURE_ABORTED | BATCH_DISCARDED | RELEASE_DROPPED | COMMAND_IGNORED, LOCK_LOST, "lane reset during a capture and a batch");
      if (batches.size() != 1)
        fail($sformatf("%0d batches completed before the drop, expected 1", batches.size()));

      // second release with READY still set
      wait_aligned();
      settle_after_drop();
      result_total = 273;
      do_release(MIDDLE, 32, 1);
      capture_command(mark);
      read_matrix();
      model_bank(0, 0, sums);
      compare_matrix(sums, "idle bank while READY stays set");

      // READY cleared between batches
      // a batch at one column ends about 3,330 samples after its first sample
      gap_sample = 4096 * (egress_count / 4096) + 3700;
      if (egress_count % 4096 > 3600)
        gap_sample += 4096;
      core_wait_until(egress_first_cycle + due_offset(gap_sample));
      ring_read(ADDRESS_STATE, state);
      if (state & STATE_ARRAY_BUSY)
        fail("array still busy 3,700 samples after a batch started");
      ring_write(ADDRESS_MATRIX_STATUS, 16'h0001);
      batch = (egress_count + 4095) / 4096;
      note($sformatf("READY cleared at egress sample %0d, swap expected after batch %0d", egress_count, batch));
      wait_matrix_ready(10000);

      // The bank that swapped in holds every batch completed since the first swap, across the drop.
      for (int w = 0; w < 110; w++)
        sums[w] = 0;
      foreach (batches[i])
        if ((batches[i].release_number != release_number && batches[i].batch >= 1)
            || (batches[i].release_number == release_number && batches[i].batch <= batch))
          for (int w = 0; w < 110; w++)
            sums[w] += batches[i].terms[w];

      // capture command and twiddle write during the transform
      transform_seen = -1;
      while (transform_seen < 0) begin
        ring_read(ADDRESS_STATE, state);
        if (state & STATE_TRANSFORM)
          transform_seen = core_cycle;
        else if (core_cycle > egress_first_cycle + 80000) begin
          fail("transform never started");
          break;
        end
      end
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      for (int part = 0; part < 7; part++)
        ring_write(TWIDDLE_WINDOW + 16'(5 * 8 + part), 16'h1111 * 16'(part));
      ring_request(WRITE, TWIDDLE_WINDOW + 16'(5 * 8 + 7), 16'h7777, 200000, answered, response, latency);
      if (!answered || response.header[11:10] != RESPONSE)
        fail("twiddle write during a transform never answered");
      else if (latency <= RESPONSE_CYCLES)
        fail($sformatf("twiddle write during a transform answered after %0d ring cycles", latency));
      else
        note($sformatf("twiddle write held %0d ring cycles by the transform", latency));
      if (first_result_cycle >= 0 && first_result_cycle < core_cycle - 200)
        fail("results came out before a held twiddle write was answered");
      check_status(COMMAND_IGNORED, LOCK_LOST, "capture command during a transform");

      // back-pressure and a drop during results
      ready_mode = 1;
      ready_stall_until = core_cycle + 6000;
      stall_at_result = 3;
      drop_by_enable();
      read_matrix();
      compare_matrix(sums, "idle bank after the swap that followed clearing READY");
      wait_results(300000);
      check_status(RELEASE_DROPPED | (case_config[5] != 0 ? RESULT_SATURATED : 16'h0000), BATCH_DISCARDED | LOCK_LOST,
                   "collisions final status");
      print_build_figures();

      // The decimators restart with zero history at each release. With the reference carrying the
      // feedback from the release on, the two captures from decimated sample 0 are equal, G is
      // exactly 1, and every result is 0.
      capture_offset = 0;
      ring_write(ADDRESS_CAPTURE_OFFSET, 16'h0000);
      ring_write(ADDRESS_CONTROL, control_value | CAPTURE);
      ring_read(ADDRESS_STATE, state);
      if ((state & STATE_CAPTURE) == 0)
        fail($sformatf("capture command before a release not waiting, STATE %h", state));
      for (int rb = 0; rb < 273; rb++)
        case_results[rb] = {12'(rb), 64'd0};
      result_count = 0;
      result_total = 273;
      result_unexpected = 0;
      ref_mirror = 1;
      ref_mirror_mark = 3;
      do_release(MIDDLE, 32, 1);
      wait_results(250000);
      check_status(16'h0000, 16'h0000, "capture from the first decimated sample");
    endtask

  endclass

  // clocks
  initial begin
    longint half;
    core_clk = 1'b0;
    half = 0;
    wait (timing_ready);
    forever begin
      #(core_origin + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      half++;
    end
  end

  initial begin
    longint half;
    ring_clk = 1'b0;
    half = 0;
    wait (timing_ready);
    forever begin
      #(ring_origin + half * ring_period / 2.0 - $realtime);
      ring_clk = ~ring_clk;
      half++;
    end
  end

  always @(posedge core_clk) core_cycle++;

  always @(posedge core_rst_n) core_reset_end_time = $realtime;

  always @(posedge ring_clk) ring_cycle++;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      longint half;
      lane_clock[lane] = 1'b0;
      lane_data[lane] = '0;
      half = 0;
      wait (timing_ready);
      forever begin
        #(lane_origin[lane] + half * lane_period / 2.0 - $realtime);
        lane_clock[lane] = ~lane_clock[lane];
        half++;
      end
    end

    always @(posedge lane_clock[lane]) lane_edge[lane]++;

    always @(negedge lane_clock[lane])
      lane_data[lane] <= bench::lane_block(lane, lane_edge[lane] + 1 - lane_offset[lane]);
  end

  // A sample driven in cycle c is written into the delay buffer at the end of cycle c + 1, the
  // edge at which the sample register takes the reference of the egress sample in cycle c + 3.
  // With a lead, reference sample r goes out three cycles before the egress of the pair that holds
  // reference sample r - lead.
  always @(negedge core_clk) begin
    logic valid;
    logic due;
    longint behind;
    valid = 1'b0;
    ref_valid <= 1'b0;
    ref_frame <= 1'b0;
    ref_symbol <= 1'b0;
    if (ref_running) begin
      ref_accumulator += STEP;
      due = ref_accumulator >= MODULUS;
      if (due)
        ref_accumulator -= MODULUS;
      if (ref_lead > 0) begin
        behind = ref_index - egress_ref_base - ref_lead;
        due = behind < 0 || egress_first_cycle + bench::due_offset(behind) - 3 <= core_cycle;
      end
      if (due) begin
        valid = 1'b1;
        ref_valid <= 1'b1;
        ref_data <= bench::reference_sample(ref_index);
        if (!ref_frames_held && (ref_index - ref_frame_origin) % 256 == 0) begin
          ref_frame <= 1'b1;
          ref_last_frame_time = $realtime;
        end
        ref_symbol <= bench::reference_mark(ref_index);
        ref_index++;
      end
    end
    if (core_cycle == ref_extra_cycle && !valid) begin
      ref_valid <= 1'b1;
      ref_data <= 32'h7fff8000;
    end
  end

  always @(negedge core_clk) mf_strobe <= strobe_cycles.exists(core_cycle);

  always @(negedge core_clk) begin
    longint cycle;
    longint latency;
    cycle = core_cycle;
    // a core reset may clear the egress registers, so the hold rule rests until the next sample
    if (core_rst_n !== 1'b1)
      egress_hold_known = 0;
    if (egress_watch) begin
      if (egr_valid !== 1'b1 && egr_valid !== 1'b0)
        bench::fail("egr_valid is unknown");
      if (egr_valid !== 1'b1 && egress_hold_known && (egr_fb !== egress_last_fb || egr_ref !== egress_last_ref))
        bench::fail("egr_fb or egr_ref changed while egr_valid was low");
      if (core_rst_n === 1'b0 && egr_valid === 1'b1 && egress_drop_by >= 0 && cycle > egress_drop_by)
        bench::fail("egr_valid high during a core reset");
      case (egress_state)
        EGRESS_IDLE: begin
          if (egr_valid === 1'b1)
            bench::fail("egr_valid high with no release");
        end
        EGRESS_PLANNED: begin
          if (egr_valid === 1'b1) begin
            latency = cycle - egress_release_cycle;
            bench::record_latency(int'(latency));
            if (egress_refusal)
              bench::fail("egress after a release that should have been refused");
            if (latency != 5)
              bench::fail($sformatf("release latency %0d core cycles, expected 5", latency));
            egress_state = EGRESS_LIVE;
            egress_first_cycle = cycle;
            egress_count = 0;
            egress_log_fb.delete();
            egress_log_ref.delete();
            cadence_log.delete();
            bench::egress_sample();
          end else if (bench::egress_drop_allowed(cycle)) begin
            egress_state = EGRESS_IDLE;
          end else if (cycle > egress_release_cycle + 40) begin
            if (!egress_refusal)
              bench::fail("no egress after the release point");
            egress_state = EGRESS_IDLE;
          end
        end
        EGRESS_LIVE: begin
          // with the cadence rewritten, every egr_valid is the next sample and the pattern is judged later
          if (egress_free) begin
            if (egr_valid === 1'b1) begin
              bench::egress_sample();
              egress_low_run = 0;
            end else begin
              egress_low_run++;
              if (egress_low_run > 1 && bench::egress_drop_allowed(cycle))
                egress_state = EGRESS_IDLE;
            end
          end else if (cycle == egress_next_cycle) begin
            if (egr_valid === 1'b1)
              bench::egress_sample();
            else begin
              if (!bench::egress_drop_allowed(cycle))
                bench::fail($sformatf("egr_valid missing for sample %0d", egress_count));
              egress_state = EGRESS_IDLE;
            end
          end else if (egr_valid === 1'b1) begin
            bench::fail($sformatf("egr_valid out of cadence after sample %0d", egress_count));
            egress_state = EGRESS_IDLE;
          end
          if (egress_state == EGRESS_LIVE && egress_drop_by >= 0 && cycle > egress_drop_by) begin
            bench::fail("egr_valid still high after a release drop");
            egress_state = EGRESS_IDLE;
          end
        end
        default: ;
      endcase
      if (cadence_logging && egress_state == EGRESS_LIVE)
        cadence_log.push_back(egr_valid === 1'b1);
    end
    if (egr_valid === 1'b1 && core_rst_n === 1'b1) begin
      egress_last_fb = egr_fb;
      egress_last_ref = egr_ref;
      egress_hold_known = egress_watch;
    end
  end

  always @(negedge core_clk) begin
    logic ready;
    logic [75:0] expected;
    ready = 1'b1;
    if (ready_mode == 1 && stall_at_result >= 0 && result_count >= stall_at_result && res_valid === 1'b1) begin
      ready_stall_until = core_cycle + 3000;
      stall_at_result = -1;
    end
    if (ready_mode == 1)
      ready = (core_cycle >= ready_stall_until) && ($urandom % 3 != 0);
    if (result_watch) begin
      if (result_stalled && (res_valid !== 1'b1 || {res_rb, res_linear, res_nonlinear, res_last} !== result_held))
        bench::fail("result changed while res_ready was low");
      if (core_rst_n === 1'b0 && res_valid === 1'b1)
        bench::fail("res_valid high during a core reset");
      if (res_valid === 1'b1) begin
        if (result_count >= result_total) begin
          if (!result_unexpected)
            bench::fail($sformatf("unexpected result for resource block %0d", res_rb));
          result_unexpected = 1;
        end else if (ready) begin
          expected = case_results[result_count];
          if (first_result_cycle < 0)
            first_result_cycle = core_cycle;
          if ({3'b000, res_rb} !== expected[75:64] || res_linear !== expected[63:32] || res_nonlinear !== expected[31:0])
            bench::fail($sformatf("result %0d is rb %0d linear %h nonlinear %h, expected rb %0d linear %h nonlinear %h",
                           result_count, res_rb, res_linear, res_nonlinear, expected[75:64], expected[63:32], expected[31:0]));
          if (res_last !== (result_count == 272))
            bench::fail($sformatf("res_last is %b on result %0d", res_last, result_count));
          if (result_count == 272)
            last_result_cycle = core_cycle;
          result_count++;
        end
        result_stalled = !ready;
        result_held = {res_rb, res_linear, res_nonlinear, res_last};
      end else
        result_stalled = 1'b0;
    end else
      result_stalled = 1'b0;
    res_ready <= ready;
  end

  always @(negedge ring_clk) begin
    ring_entry_t entry;
    if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      ring_in_valid <= entry.valid;
      ring_in_data <= entry.data;
      if (entry.last) begin
        ring_sent_cycle = ring_cycle;
        ring_sent_count++;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  always @(negedge ring_clk) begin
    ring_reset_low = (ring_rst_n === 1'b0) ? ring_reset_low + 1 : 0;
    if (ring_watch) begin
      if (ring_reset_low >= 4 && ring_out_valid !== 1'b0)
        bench::fail("ring_out_valid high during a ring reset");
      if (ring_out_valid === 1'b1) begin
        if (ring_word_count >= 3)
          bench::fail("ring packet longer than three words");
        else begin
          ring_words[ring_word_count] = ring_out_data;
          ring_word_count++;
          if (ring_word_count == 3) begin
            ring_received.push_back({ring_words[0], ring_words[1], ring_words[2]});
            ring_received_cycle.push_back(ring_cycle - 2);
          end
        end
      end else begin
        if (ring_word_count == 1 || ring_word_count == 2)
          bench::fail($sformatf("ring packet of %0d words", ring_word_count));
        ring_word_count = 0;
      end
    end else
      ring_word_count = 0;
  end

  initial begin
    request_t request;
    int count;
    int found;
    longint sent;
    forever begin
      @(posedge ring_clk);
      if (host_requests.size() > 0) begin
        request = host_requests.pop_front();
        host_answered = 0;
        host_response = '0;
        host_latency = -1;
        count = ring_sent_count;
        bench::ring_push(bench::ring_header(1, request.kind), request.address, request.data, 1);
        while (ring_sent_count <= count)
          @(posedge ring_clk);
        sent = ring_sent_cycle;
        forever begin
          @(posedge ring_clk);
          found = bench::ring_find_response(request.address, sent);
          if (found >= 0) begin
            host_response = ring_received[found];
            host_latency = ring_received_cycle[found] - sent;
            ring_received.delete(found);
            ring_received_cycle.delete(found);
            host_answered = 1;
            break;
          end
          if (ring_cycle > sent + request.limit + 4)
            break;
        end
        if (host_answered && host_response.header[9:0] != 10'd0)
          bench::fail($sformatf("response header %h has nonzero low bits", host_response.header));
        if (host_answered && host_latency > request.limit)
          bench::fail($sformatf("response to %h after %0d ring cycles", request.address, host_latency));
        host_done++;
      end
    end
  end

  // watchdog
  initial begin
    real limit;
    wait (timing_ready);
    limit = (test_name == "workload" || test_name == "tone" || test_name == "linear" || test_name == "inverted"
             || test_name == "earliest_capture" || test_name == "latest_capture" || test_name == "collisions") ? 6.0e5 : 2.0e5;
    #(limit);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f ns", test_name, limit);
    $finish;
  end

  initial begin
    real period;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_reset_n = 4'b0000;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    ref_frame = 1'b0;
    ref_symbol = 1'b0;
    mf_strobe = 1'b0;
    res_ready = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($urandom(seed));
    lane_period = core_period * 8.0 * real'(MODULUS) / real'(STEP);
    for (int lane = 0; lane < 4; lane++) begin
      if (seed != 1)
        lane_phase[lane] = real'($urandom % 1000) / 1000.0 * (lane == 3 ? 0.1 : 0.9);
      lane_origin[lane] = 2.0 + lane_phase[lane] * lane_period;
    end
    ref_accumulator = $urandom % MODULUS;
    bench::note($sformatf("run %s, core %0.6f ns, lanes %0.6f ns, ring %0.3f ns", test_name, core_period, lane_period, ring_period));
    timing_ready = 1;

    case (test_name)
      "workload": bench::run_scenario("workload", 1);
      "tone": bench::run_scenario("tone", 0);
      "linear": bench::run_scenario("linear", 0);
      "inverted": begin
        bench::run_scenario("inverted", 0);
        bench::close_scenario();
        bench::run_scenario("large_bins", 0);
      end
      "earliest_capture": bench::run_scenario("earliest_capture", 0);
      "latest_capture": bench::run_scenario("latest_capture", 0);
      "skew": bench::run_skew();
      "resets": bench::run_resets();
      "ring": bench::run_ring();
      "reference": bench::run_reference();
      "phase": bench::run_phase();
      "collisions": bench::run_collisions("tone");
      "faults": bench::run_faults();
      default: bench::fail({"unknown run ", test_name});
    endcase

    bench::print_latency();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule

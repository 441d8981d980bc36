module blenheim_dpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes follow the design's default LANES, for which the case files are generated
  localparam LANES = 4;
  localparam [3:0] NODE = 4'h5;
  localparam ROW_BEATS = 512 / LANES;
  localparam FIRST_COMPLETING_BEAT = (LANES + 7) / LANES;
  localparam LATENCY_LIMIT = 48;

  localparam BEAT_LIMIT = 1 << 18;
  localparam EXPECT_LIMIT = 1 << 18;
  localparam RING_LIMIT = 4096;
  localparam CONTROL_LIMIT = 1024;
  localparam PACKETS = 256;
  localparam LATENCY_DEPTH = 4096;

  localparam INITIAL_CORE_RESET = 1000;
  localparam INITIAL_RING_RESET = 3;
  localparam STALL_LIMIT = 20000;
  localparam TAIL_CYCLES = 200;
  localparam MISMATCH_LIMIT = 8;
  localparam TRIES = 64;

  localparam [95:0] BEAT_END = {96{1'b1}};
  localparam [159:0] EXPECT_END = {160{1'b1}};
  localparam [127:0] RING_END = {128{1'b1}};
  localparam [63:0] CONTROL_END = {64{1'b1}};
  localparam [15:0] RESUME = 16'hFFFE;
  localparam [15:0] REPEAT = 16'hFFFD;
  localparam [95:0] BEAT_UNREAD = {3{32'h0BAD_F11E}};
  localparam [159:0] EXPECT_UNREAD = {5{32'h0BAD_F11E}};
  localparam [127:0] RING_UNREAD = {4{32'h0BAD_F11E}};
  localparam [63:0] CONTROL_UNREAD = {2{32'h0BAD_F11E}};

  localparam INPUT_START = 0;
  localparam INPUT_SWITCH = 1;
  localparam INPUT_HOLD = 2;
  localparam INPUT_GAP = 3;
  localparam INPUT_OFFER = 4;
  localparam INPUT_MARKER = 5;
  localparam INPUT_RESET = 6;
  localparam INPUT_DONE = 7;

  localparam CONTROL_START = 0;
  localparam CONTROL_NEXT = 1;
  localparam CONTROL_HOLD = 2;
  localparam CONTROL_RANDOM = 3;
  localparam CONTROL_CORE_RESET = 4;
  localparam CONTROL_RING_RESET = 5;
  localparam CONTROL_DONE = 6;

  // clocks
  real period_ns = 0.909;
  integer clock_low_ps = 455;
  integer clock_high_ps = 454;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("bench: no +period_ns given, clk runs at %0.3f ns", period_ns);
    clock_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    forever begin
      #(clock_low_ps / 1000.0);
      clk = 1'b1;
      #(clock_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the ring clock starts at an odd offset and stays asynchronous to clk
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ports
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg s_raw_tvalid = 1'b0;
  reg [12*LANES-1:0] s_raw_tdata = 0;
  reg [5:0] s_raw_tuser = 6'd0;
  reg s_raw_tlast = 1'b0;
  wire s_raw_tready;
  wire m_rgb_tvalid;
  reg m_rgb_tready = 1'b1;
  wire [36*LANES-1:0] m_rgb_tdata;
  wire [5:0] m_rgb_tuser;
  wire m_rgb_tlast;
  reg switch_valid = 1'b0;
  wire switch_ready;
  reg [1:0] switch_context = 2'd0;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_ctrl = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_ctrl;
  wire [15:0] scan_out;

  blenheim_dpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_raw_tvalid(s_raw_tvalid),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata(s_raw_tdata),
    .s_raw_tuser(s_raw_tuser),
    .s_raw_tlast(s_raw_tlast),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(m_rgb_tready),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast),
    .switch_valid(switch_valid),
    .switch_ready(switch_ready),
    .switch_context(switch_context),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(NODE),
    .ring_in_data(ring_in_data),
    .ring_in_ctrl(ring_in_ctrl),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // case files
  reg [95:0] beat_words [0:BEAT_LIMIT-1];
  reg [159:0] expect_words [0:EXPECT_LIMIT-1];
  reg [127:0] ring_words [0:RING_LIMIT-1];
  reg [63:0] control_words [0:CONTROL_LIMIT-1];

  string test_name = "";
  string case_folder = "tests/cases";
  reg case_loaded = 1'b0;
  reg verbose = 1'b0;
  integer beat_count = 0;
  integer band_count = 0;
  integer expect_count = 0;
  integer ring_count = 0;
  integer control_count = 0;
  integer cycle_limit = 0;

  // shared state, each variable written by one process
  reg bench_failed = 1'b0;
  integer cycle = 0;
  reg core_reset_q = 1'b1;

  integer core_pulse_left = INITIAL_CORE_RESET;
  integer core_pulses_started = 1;
  integer core_pulses_finished = 0;
  real core_reset_start_time = 0.0;
  integer core_requests_control = 0;
  integer core_served_control = 0;
  integer core_length_control = 0;
  integer core_requests_ring = 0;
  integer core_served_ring = 0;
  integer core_length_ring = 0;

  integer ring_pulse_left = INITIAL_RING_RESET;
  integer ring_pulses_started = 1;
  integer ring_requests_control = 0;
  integer ring_served_control = 0;
  integer ring_length_control = 0;

  integer input_state = INPUT_START;
  integer beat_index = 0;
  reg [95:0] current_word = 96'd0;
  reg [95:0] last_word = 96'd0;
  integer word_beats_left = 0;
  reg band_start_pending = 1'b0;
  reg current_repeated = 1'b0;
  integer hold_operations = 0;
  integer gap_left = 0;
  reg stream_started = 1'b0;
  integer input_idle_cycles = 0;
  integer input_gap_cycles = 0;
  reg switch_stripe_start = 1'b0;
  real gap_start_time = 0.0;
  real longest_gap_start = 0.0;
  real longest_gap_end = 0.0;

  integer accepted_beats = 0;
  integer switch_count = 0;
  integer switch_base = 0;
  reg awaiting_switch = 1'b1;
  integer context_rows [0:3];
  integer row_beat = 0;
  reg [1:0] current_context = 2'd0;
  integer latency_accept [0:LATENCY_DEPTH-1];
  integer latency_write = 0;
  integer band_start_cycle = -1;
  integer band_start_disturbance = 0;
  integer band_interval_sum = 0;
  integer band_intervals = 0;
  integer last_switch_cycle = 0;
  integer last_switch_disturbance = 0;
  reg last_switch_stripe = 1'b0;

  integer expect_index = 0;
  integer expect_repeat_left = 0;
  reg [159:0] last_expected = 160'd0;
  integer output_beats = 0;
  integer output_band_ends = 0;
  integer output_band_base = 0;
  integer latency_read = 0;
  integer mismatches = 0;
  integer output_band = 0;
  integer output_row = 0;
  integer output_row_beat = 0;
  reg output_holding = 1'b0;
  reg output_clean = 1'b1;
  integer valid_start_cycle = 0;
  reg valid_start_clean = 1'b0;
  integer valid_start_disturbance = 0;
  integer latency_max = -1;
  integer swap_max = -1;
  integer stripe_start_max = -1;
  real first_output_time = -1.0;
  real last_output_time = -1.0;
  integer ready_low_cycles = 0;

  integer control_state = CONTROL_START;
  integer control_index = 0;
  integer control_left = 0;
  integer control_wait_cycles = 0;
  reg [15:0] random_state = 16'hACE1;

  reg ring_prefix_done = 1'b0;
  reg ring_ops_done = 1'b0;
  integer ring_op = 0;
  integer ring_kind = 0;
  string ring_activity = "starting";
  integer ring_operations_done = 0;
  reg clear_command_sent = 1'b0;
  reg clear_done = 1'b0;
  integer packets_started = 0;
  integer ring_packets_completed = 0;
  real register_write_time [0:63];

  function [31:0] reset_value(input [15:0] address);
    begin
      if (address >= 16'h0040)
        reset_value = 32'd0;
      else begin
        case (address[3:0])
          4'h0: reset_value = 32'd256;
          4'h1: reset_value = 32'd4;
          4'h2: reset_value = 32'd3840;
          4'h3: reset_value = 32'd2160;
          4'h4: reset_value = 32'd960;
          4'h5: reset_value = 32'd1920;
          4'h6: reset_value = 32'd2880;
          4'h7: reset_value = 32'd540;
          4'h8: reset_value = 32'd1080;
          4'h9: reset_value = 32'd1620;
          default: reset_value = 32'd0;
        endcase
      end
    end
  endfunction

  function string input_state_name(input integer state);
    begin
      case (state)
        INPUT_START: input_state_name = "waiting for the ring set-up";
        INPUT_SWITCH: input_state_name = "waiting for switch_ready";
        INPUT_HOLD: input_state_name = "holding for the ring operations of the resume marker";
        INPUT_GAP: input_state_name = "in an input gap";
        INPUT_OFFER: input_state_name = "waiting for s_raw_tready";
        INPUT_MARKER: input_state_name = "stopped at a resume marker until a core reset";
        INPUT_RESET: input_state_name = "waiting for the core reset to end";
        default: input_state_name = "finished";
      endcase
    end
  endfunction

  function string describe_state;
    begin
      describe_state = $sformatf(
        "bench: at %0.3f ns: %0d of %0d input beats accepted (%s), %0d of %0d output beats, ring operation %0d of %0d (%s), control operation %0d of %0d",
        $realtime, accepted_beats, beat_count, input_state_name(input_state), output_beats, expect_count,
        ring_op, ring_count, ring_activity, control_index, control_count);
    end
  endfunction

  task fail(input string reason);
    begin
      if (!bench_failed) begin
        bench_failed = 1'b1;
        $display("%s", describe_state());
        $display("BENCH FAIL %s", reason);
        $finish;
      end
    end
  endtask

  function string lane_colours(input [36*LANES-1:0] data);
    integer lane;
    begin
      lane_colours = "";
      for (lane = 0; lane < LANES; lane = lane + 1)
        lane_colours = {lane_colours, $sformatf(" lane %0d R %0d G %0d B %0d", lane,
          data[36*lane +: 12], data[36*lane + 12 +: 12], data[36*lane + 24 +: 12])};
    end
  endfunction

  // loading
  initial begin : load_case
    integer index;
    integer i;
    string path;
    for (i = 0; i < 64; i = i + 1)
      register_write_time[i] = -1.0e9;
    for (i = 0; i < 4; i = i + 1)
      context_rows[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("cases=%s", case_folder))
      $display("bench: case files from %s", case_folder);
    path = {case_folder, "/", test_name, "/"};

    beat_words[0] = BEAT_UNREAD;
    expect_words[0] = EXPECT_UNREAD;
    ring_words[0] = RING_UNREAD;
    control_words[0] = CONTROL_UNREAD;
    $readmemh({path, "beats.hex"}, beat_words);
    $readmemh({path, "expect.hex"}, expect_words);
    $readmemh({path, "ring.hex"}, ring_words);
    $readmemh({path, "control.hex"}, control_words);
    if (beat_words[0] === BEAT_UNREAD)
      fail({"cannot read ", path, "beats.hex"});
    if (expect_words[0] === EXPECT_UNREAD)
      fail({"cannot read ", path, "expect.hex"});
    if (ring_words[0] === RING_UNREAD)
      fail({"cannot read ", path, "ring.hex"});
    if (control_words[0] === CONTROL_UNREAD)
      fail({"cannot read ", path, "control.hex"});

    // find the end words and size the watchdog
    cycle_limit = 200000;
    index = 0;
    while (index < BEAT_LIMIT && beat_words[index] !== BEAT_END) begin
      if ($isunknown(beat_words[index]))
        index = BEAT_LIMIT;
      else begin
        if (beat_words[index][95:80] == REPEAT) begin
          beat_count = beat_count + beat_words[index][31:0];
          cycle_limit = cycle_limit + 3 * beat_words[index][31:0];
        end else if (beat_words[index][95:80] != RESUME) begin
          beat_count = beat_count + 1;
          cycle_limit = cycle_limit + 3 + 2 * beat_words[index][95:80];
          if (beat_words[index][74]) begin
            band_count = band_count + 1;
            cycle_limit = cycle_limit + 4000;
          end
        end
        index = index + 1;
      end
    end
    if (index >= BEAT_LIMIT)
      fail("beats.hex has no end word within the bench's buffer");
    index = 0;
    while (index < EXPECT_LIMIT && expect_words[index] !== EXPECT_END) begin
      if ($isunknown(expect_words[index]))
        index = EXPECT_LIMIT;
      else begin
        if (expect_words[index][158] && !expect_words[index][159])
          expect_count = expect_count + expect_words[index][31:0];
        else if (!expect_words[index][159])
          expect_count = expect_count + 1;
        index = index + 1;
      end
    end
    if (index >= EXPECT_LIMIT)
      fail("expect.hex has no end word within the bench's buffer");
    while (ring_count < RING_LIMIT && ring_words[ring_count] !== RING_END) begin
      if ($isunknown(ring_words[ring_count]))
        ring_count = RING_LIMIT;
      else begin
        cycle_limit = cycle_limit + 3000;
        if (ring_words[ring_count][95:88] == 8'd5)
          cycle_limit = cycle_limit + 2 * ring_words[ring_count][63:32];
        if (ring_words[ring_count][95:88] == 8'd4 || ring_words[ring_count][95:88] == 8'd7)
          cycle_limit = cycle_limit + 30 * ring_words[ring_count][63:32];
        ring_count = ring_count + 1;
      end
    end
    if (ring_count >= RING_LIMIT)
      fail("ring.hex has no end word within the bench's buffer");
    while (control_count < CONTROL_LIMIT && control_words[control_count] !== CONTROL_END) begin
      if ($isunknown(control_words[control_count]))
        control_count = CONTROL_LIMIT;
      else begin
        cycle_limit = cycle_limit + 2 * control_words[control_count][23:0];
        if (control_words[control_count][31:24] == 8'd4)
          cycle_limit = cycle_limit + 30 * control_words[control_count][23:0];
        control_count = control_count + 1;
      end
    end
    if (control_count >= CONTROL_LIMIT)
      fail("control.hex has no end word within the bench's buffer");

    if (!bench_failed)
      $display("bench: test %s, %0d input beats in %0d bands, %0d output beats, %0d ring operations, %0d control operations, clk %0.3f ns",
        test_name, beat_count, band_count, expect_count, ring_count, control_count, period_ns);
    case_loaded = !bench_failed;
  end

  // cycle count and the bench's own copy of the retimed core reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_q <= rst_n;
  end

  // core reset pulses, the power-up one included
  always @(posedge clk) begin : core_reset_driver
    if (core_pulse_left > 0) begin
      core_pulse_left <= core_pulse_left - 1;
      if (core_pulse_left == 1) begin
        rst_n <= 1'b1;
        core_pulses_finished <= core_pulses_finished + 1;
      end
    end else if (core_requests_control != core_served_control) begin
      rst_n <= 1'b0;
      core_pulse_left <= (core_length_control > 0) ? core_length_control : 1;
      core_served_control <= core_requests_control;
      core_pulses_started <= core_pulses_started + 1;
      core_reset_start_time <= $realtime;
    end else if (core_requests_ring != core_served_ring) begin
      rst_n <= 1'b0;
      core_pulse_left <= (core_length_ring > 0) ? core_length_ring : 1;
      core_served_ring <= core_requests_ring;
      core_pulses_started <= core_pulses_started + 1;
      core_reset_start_time <= $realtime;
    end
  end

  // handshake outputs during core reset
  always @(posedge clk) begin : core_port_checks
    if (cycle >= 1) begin
      if ($isunknown(m_rgb_tvalid))
        fail("m_rgb_tvalid is unknown after reset");
      if ($isunknown(s_raw_tready))
        fail("s_raw_tready is unknown after reset");
      if ($isunknown(switch_ready))
        fail("switch_ready is unknown after reset");
    end
    if (core_reset_q === 1'b0) begin
      if (s_raw_tready !== 1'b0)
        fail("s_raw_tready is high in a cycle after rst_n was sampled low");
      if (switch_ready !== 1'b0)
        fail("switch_ready is high in a cycle after rst_n was sampled low");
      if (m_rgb_tvalid !== 1'b0)
        fail("m_rgb_tvalid is high in a cycle after rst_n was sampled low");
    end
  end

  // input stream driver
  // bit 65 of a band's first beat sends the switch to the context in bits 67:66 rather than the one in tuser
  task raise_switch(input [95:0] word);
    begin
      switch_valid <= 1'b1;
      switch_context <= word[65] ? word[67:66] : word[76:75];
      switch_stripe_start <= word[73];
    end
  endtask

  task offer_beat;
    reg [95:0] next_word;
    integer index;
    begin
      s_raw_tvalid <= 1'b1;
      s_raw_tdata <= current_word[12*LANES-1:0];
      s_raw_tuser <= current_word[77:72];
      s_raw_tlast <= current_word[64];
      stream_started = 1'b1;
      hold_operations = 0;
      input_state = INPUT_OFFER;

      // the switch for the next band goes up with the first beat of this one, so that it waits
      // through the input gaps of the band and its drain
      if (current_word[74] && !current_repeated) begin
        index = beat_index;
        while (beat_words[index] !== BEAT_END && !(beat_words[index][95:80] < REPEAT && beat_words[index][77]))
          index = index + 1;
        next_word = (beat_words[index] === BEAT_END) ? BEAT_END : beat_words[index + 1];
        if (next_word !== BEAT_END && next_word[95:80] < REPEAT && next_word[74])
          raise_switch(next_word);
      end
    end
  endtask

  // a beat waits for its switch, then for the ring operations of a resume marker, then for its gap
  task proceed;
    begin
      s_raw_tvalid <= 1'b0;
      if (band_start_pending) begin
        if (switch_valid !== 1'b1)
          raise_switch(current_word);
        input_state = INPUT_SWITCH;
      end else if (ring_operations_done < hold_operations)
        input_state = INPUT_HOLD;
      else if (gap_left > 0) begin
        gap_start_time = $realtime;
        input_state = INPUT_GAP;
      end else
        offer_beat();
    end
  endtask

  task load_word;
    reg [95:0] word;
    begin
      word = beat_words[beat_index];
      while (word !== BEAT_END && word[95:80] == REPEAT && word[31:0] == 32'd0) begin
        beat_index = beat_index + 1;
        word = beat_words[beat_index];
      end
      band_start_pending = 1'b0;
      s_raw_tvalid <= 1'b0;
      if (word === BEAT_END)
        input_state = INPUT_DONE;
      else if (word[95:80] == RESUME)
        input_state = INPUT_MARKER;
      else begin
        // a repeat word sends the previous beat again, markers and gap included
        current_repeated = (word[95:80] == REPEAT);
        if (current_repeated) begin
          word_beats_left = word[31:0];
          current_word = last_word;
        end else begin
          word_beats_left = 1;
          current_word = word;
          last_word = word;
          band_start_pending = word[74];
        end
        gap_left = {16'd0, current_word[95:80]};
        proceed();
      end
    end
  endtask

  always @(posedge clk) begin : input_driver
    reg accepted;
    reg switched;
    accepted = (s_raw_tvalid === 1'b1) && (s_raw_tready === 1'b1);
    switched = (switch_valid === 1'b1) && (switch_ready === 1'b1);
    if (rst_n === 1'b0 && core_reset_q === 1'b1) begin
      // a reset before the first beat has been offered leaves the stream where it is
      if (input_state != INPUT_START) begin
        if (stream_started) begin
          while (beat_words[beat_index] !== BEAT_END && beat_words[beat_index][95:80] != RESUME)
            beat_index = beat_index + 1;
          if (beat_words[beat_index] !== BEAT_END) begin
            hold_operations = beat_words[beat_index][31:0];
            beat_index = beat_index + 1;
          end
        end
        s_raw_tvalid <= 1'b0;
        switch_valid <= 1'b0;
        input_state = INPUT_RESET;
      end
    end else begin
      case (input_state)
        INPUT_SWITCH:
          if (switched) begin
            switch_valid <= 1'b0;
            band_start_pending = 1'b0;
            proceed();
          end
        INPUT_START:
          if (rst_n === 1'b1 && ring_prefix_done) begin
            if (!clear_done)
              fail("the case streams before it has cleared the memories over the ring");
            load_word();
          end
        INPUT_RESET:
          if (rst_n === 1'b1)
            load_word();
        INPUT_HOLD: begin
          input_idle_cycles <= input_idle_cycles + 1;
          if (ring_operations_done >= hold_operations)
            proceed();
        end
        INPUT_GAP: begin
          input_idle_cycles <= input_idle_cycles + 1;
          input_gap_cycles <= input_gap_cycles + 1;
          gap_left = gap_left - 1;
          if (gap_left <= 0) begin
            if ($realtime - gap_start_time > longest_gap_end - longest_gap_start) begin
              longest_gap_start = gap_start_time;
              longest_gap_end = $realtime;
            end
            proceed();
          end
        end
        INPUT_OFFER:
          if (accepted) begin
            word_beats_left = word_beats_left - 1;
            if (word_beats_left > 0) begin
              gap_left = {16'd0, current_word[95:80]};
              proceed();
            end else begin
              beat_index = beat_index + 1;
              load_word();
            end
          end
        default: ;
      endcase
    end
  end

  // accepted input beats and switch commands
  always @(posedge clk) begin : input_monitor
    reg accepted;
    reg switched;
    reg first_reset_edge;
    reg band_open;
    integer disturbance;
    integer row;
    accepted = (s_raw_tvalid === 1'b1) && (s_raw_tready === 1'b1);
    switched = (switch_valid === 1'b1) && (switch_ready === 1'b1);
    first_reset_edge = (rst_n === 1'b0) && (core_reset_q === 1'b1);
    disturbance = input_idle_cycles + ready_low_cycles;
    band_open = (switch_count - switch_base) > (output_band_ends - output_band_base);

    if (cycle >= 1 && awaiting_switch && s_raw_tready === 1'b1)
      fail("s_raw_tready is high before the switch that must follow a band end or a core reset");
    if (band_open && switch_ready === 1'b1)
      fail($sformatf("switch_ready is high before output band %0d has left the block", output_band));

    if (switched) begin
      switch_count <= switch_count + 1;
      current_context = switch_context;
      last_switch_cycle <= cycle;
      last_switch_disturbance <= disturbance;
      last_switch_stripe <= switch_stripe_start;
      awaiting_switch <= 1'b0;
    end

    if (accepted) begin
      accepted_beats <= accepted_beats + 1;
      if (row_beat == 0 && s_raw_tuser[1])
        context_rows[current_context] = 0;
      row = context_rows[current_context];

      // band figures count only bands whose input and output never waited on the bench
      if (row_beat == 0 && s_raw_tuser[2]) begin
        if (band_start_cycle >= 0 && !s_raw_tuser[1] && disturbance == band_start_disturbance) begin
          band_interval_sum <= band_interval_sum + (cycle - band_start_cycle);
          band_intervals <= band_intervals + 1;
        end
        band_start_cycle <= cycle;
        band_start_disturbance <= disturbance;
      end

      if (row >= 4 && row_beat >= FIRST_COMPLETING_BEAT && !first_reset_edge) begin
        if (latency_write - latency_read >= LATENCY_DEPTH)
          fail("more beats in flight than the bench can track");
        latency_accept[latency_write % LATENCY_DEPTH] <= cycle;
        latency_write <= latency_write + 1;
      end

      // rows are counted as the block counts them, since a case may move s_raw_tlast on purpose
      if (s_raw_tuser[5] && row_beat != ROW_BEATS - 1)
        fail($sformatf("beats.hex ends a band on beat %0d of a row, the bench expects rows of %0d beats (LANES %0d)",
          row_beat, ROW_BEATS, LANES));
      if (row_beat == ROW_BEATS - 1) begin
        row_beat = 0;
        context_rows[current_context] = row + 1;
        if (s_raw_tuser[5])
          awaiting_switch <= 1'b1;
      end else
        row_beat = row_beat + 1;
    end

    if (first_reset_edge) begin
      awaiting_switch <= 1'b1;
      switch_base <= switch_count + (switched ? 1 : 0);
      row_beat = 0;
      for (row = 0; row < 4; row = row + 1)
        context_rows[row] = 0;
      band_start_cycle <= -1;
    end
  end

  always @(posedge clk)
    if (m_rgb_tready !== 1'b1)
      ready_low_cycles <= ready_low_cycles + 1;

  // output stream checker
  always @(posedge clk) begin : output_checker
    reg handshake;
    reg first_reset_edge;
    reg repeated;
    reg [159:0] word;
    reg [36*LANES-1:0] expected_data;
    integer latency;
    integer disturbance;
    string note;
    handshake = (cycle >= 1) && (m_rgb_tvalid === 1'b1) && (m_rgb_tready === 1'b1);
    first_reset_edge = (rst_n === 1'b0) && (core_reset_q === 1'b1);
    disturbance = input_idle_cycles + ready_low_cycles;

    // the latency counts to the first cycle of valid, and only while nothing waits in the output queue
    if (cycle >= 1 && m_rgb_tvalid === 1'b1 && !output_holding) begin
      valid_start_cycle = cycle;
      valid_start_clean = output_clean;
      valid_start_disturbance = disturbance;
    end
    if (m_rgb_tvalid !== 1'b1)
      output_clean = 1'b1;
    else if (m_rgb_tready !== 1'b1)
      output_clean = 1'b0;
    output_holding = (m_rgb_tvalid === 1'b1) && !handshake;

    if (handshake) begin
      word = expect_words[expect_index];
      repeated = (word !== EXPECT_END) && !word[159] && word[158];
      if (repeated) begin
        if (expect_repeat_left == 0)
          expect_repeat_left = word[31:0];
        word = last_expected;
      end
      expected_data = word[36*LANES-1:0];
      if (word === EXPECT_END)
        fail($sformatf("output beat %0d is more than expect.hex holds (tuser %02h tlast %0d)", output_beats, m_rgb_tuser, m_rgb_tlast));
      else if (word[159])
        fail($sformatf("output beat %0d arrived where expect.hex waits for a core reset", output_beats));
      else begin
        if (m_rgb_tdata !== expected_data || m_rgb_tuser !== word[157:152] || m_rgb_tlast !== word[144]) begin
          mismatches = mismatches + 1;
          if (!bench_failed) begin
            $display("bench: output beat %0d (band %0d, row %0d of the band, beat %0d of the row) differs:",
              output_beats, output_band, output_row, output_row_beat);
            $display("bench:   expected tuser %02h tlast %0d%s", word[157:152], word[144], lane_colours(expected_data));
            $display("bench:   got      tuser %02h tlast %0d%s", m_rgb_tuser, m_rgb_tlast, lane_colours(m_rgb_tdata));
          end
          if (mismatches >= MISMATCH_LIMIT)
            fail($sformatf("%0d output beats differ from expect.hex", mismatches));
        end

        // pipeline latency from the raw beat that completes the window
        if (latency_read == latency_write)
          fail($sformatf("output beat %0d appeared before the input beat that completes its window was accepted", output_beats));
        latency = valid_start_cycle - latency_accept[latency_read % LATENCY_DEPTH];
        latency_read <= latency_read + 1;
        if (valid_start_clean) begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("output beat %0d took %0d cycles from the input beat that completes its window, more than %0d",
              output_beats, latency, LATENCY_LIMIT));
        end

        // switch latency
        if (word[154] && verbose) begin
          note = last_switch_stripe ? " into a stripe start" : " into a continuing band";
          if (valid_start_disturbance != last_switch_disturbance)
            note = {note, ", not counted since the bench held input or output"};
          $display("bench: output band %0d starts %0d cycles after its switch%s", output_band,
            valid_start_cycle - last_switch_cycle, note);
        end
        if (word[154] && valid_start_disturbance == last_switch_disturbance) begin
          latency = valid_start_cycle - last_switch_cycle;
          if (last_switch_stripe) begin
            if (latency > stripe_start_max)
              stripe_start_max = latency;
          end else if (latency > swap_max)
            swap_max = latency;
        end

        if (first_output_time < 0.0)
          first_output_time = $realtime;
        last_output_time = $realtime;
        output_beats = output_beats + 1;
        if (repeated) begin
          expect_repeat_left = expect_repeat_left - 1;
          if (expect_repeat_left <= 0)
            expect_index = expect_index + 1;
        end else begin
          last_expected = word;
          expect_index = expect_index + 1;
        end
        while (expect_words[expect_index] !== EXPECT_END && !expect_words[expect_index][159]
               && expect_words[expect_index][158] && expect_words[expect_index][31:0] == 32'd0)
          expect_index = expect_index + 1;
        output_row_beat = output_row_beat + 1;
        if (word[144]) begin
          output_row = output_row + 1;
          output_row_beat = 0;
        end
        if (word[157]) begin
          output_band_ends <= output_band_ends + 1;
          output_band = output_band + 1;
          output_row = 0;
        end
      end
    end

    // a core reset in the stream skips to the resync marker
    if (first_reset_edge && cycle > 0) begin
      latency_read <= latency_write;
      output_band_base <= output_band_ends + ((handshake && word[157]) ? 1 : 0);
      if (stream_started && expect_words[expect_index] !== EXPECT_END) begin
        while (expect_index < EXPECT_LIMIT - 1 && expect_words[expect_index] !== EXPECT_END && !expect_words[expect_index][159]) begin
          if (expect_words[expect_index][157] && !expect_words[expect_index][158])
            output_band = output_band + 1;
          expect_index = expect_index + 1;
        end
        if (expect_words[expect_index] === EXPECT_END)
          fail("a core reset came, but expect.hex has no resync marker for it");
        expect_index = expect_index + 1;
        expect_repeat_left = 0;
      end
      output_row = 0;
      output_row_beat = 0;
    end
  end

  // output back-pressure, and reset pulses if control.hex asks for them
  always @(posedge clk) begin : control_driver
    reg [63:0] word;
    case (control_state)
      CONTROL_START:
        if (case_loaded && core_pulses_finished >= 1)
          control_state = CONTROL_NEXT;
      CONTROL_NEXT: begin
        word = control_words[control_index];
        if (word === CONTROL_END)
          control_state = CONTROL_DONE;
        else if (word[63:32] > beat_count)
          fail($sformatf("control.hex operation %0d waits for %0d accepted input beats, but beats.hex holds %0d",
            control_index, word[63:32], beat_count));
        else if (accepted_beats >= word[63:32]) begin
          control_left = {8'd0, word[23:0]};
          case (word[31:24])
            8'd1: begin
              m_rgb_tready <= 1'b0;
              control_state = CONTROL_HOLD;
            end
            8'd2:
              control_state = CONTROL_RANDOM;
            8'd3: begin
              core_length_control <= {8'd0, word[23:0]};
              core_requests_control <= core_requests_control + 1;
              control_state = CONTROL_CORE_RESET;
            end
            8'd4: begin
              ring_length_control <= {8'd0, word[23:0]};
              ring_requests_control <= ring_requests_control + 1;
              control_state = CONTROL_RING_RESET;
            end
            default:
              fail($sformatf("control.hex operation %0d has the unknown kind %0d", control_index, word[31:24]));
          endcase
          if (control_left == 0 && word[31:24] <= 8'd2) begin
            m_rgb_tready <= 1'b1;
            control_index = control_index + 1;
            control_state = CONTROL_NEXT;
          end
        end
      end
      CONTROL_HOLD: begin
        control_wait_cycles <= control_wait_cycles + 1;
        if (control_left <= 1) begin
          m_rgb_tready <= 1'b1;
          control_index = control_index + 1;
          control_state = CONTROL_NEXT;
        end else
          control_left = control_left - 1;
      end
      CONTROL_RANDOM: begin
        control_wait_cycles <= control_wait_cycles + 1;
        random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
        if (control_left <= 0) begin
          m_rgb_tready <= 1'b1;
          control_index = control_index + 1;
          control_state = CONTROL_NEXT;
        end else begin
          m_rgb_tready <= random_state[0];
          control_left = control_left - 1;
        end
      end
      CONTROL_CORE_RESET:
        if (core_served_control == core_requests_control && core_pulse_left == 0 && rst_n === 1'b1) begin
          control_index = control_index + 1;
          control_state = CONTROL_NEXT;
        end
      CONTROL_RING_RESET:
        if (ring_served_control == ring_requests_control && ring_pulse_left == 0 && ring_rst_n === 1'b1) begin
          control_index = control_index + 1;
          control_state = CONTROL_NEXT;
        end
      default: ;
    endcase
  end

  // ring packets
  reg [7:0] packet_header [0:PACKETS-1];
  reg [15:0] packet_address [0:PACKETS-1];
  reg [31:0] packet_data [0:PACKETS-1];
  reg [7:0] packet_status [0:PACKETS-1];
  reg [15:0] packet_flags [0:PACKETS-1];
  reg [31:0] packet_expected_data [0:PACKETS-1];
  reg [31:0] packet_mask [0:PACKETS-1];
  reg [7:0] packet_expected_status [0:PACKETS-1];
  reg packet_tolerant [0:PACKETS-1];
  reg packet_unchanged [0:PACKETS-1];
  integer packet_op [0:PACKETS-1];
  reg packet_done [0:PACKETS-1];
  reg packet_lost [0:PACKETS-1];
  reg packet_retry [0:PACKETS-1];
  reg [31:0] packet_got_data [0:PACKETS-1];
  reg [7:0] packet_got_status [0:PACKETS-1];

  function [7:0] packet_byte(input integer id, input integer position);
    begin
      case (position)
        0: packet_byte = packet_header[id];
        1: packet_byte = packet_address[id][15:8];
        2: packet_byte = packet_address[id][7:0];
        3: packet_byte = packet_data[id][31:24];
        4: packet_byte = packet_data[id][23:16];
        5: packet_byte = packet_data[id][15:8];
        6: packet_byte = packet_data[id][7:0];
        default: packet_byte = packet_status[id];
      endcase
    end
  endfunction

  function string packet_name(input integer id);
    begin
      if (packet_op[id] >= 0)
        packet_name = $sformatf("ring.hex operation %0d (header %02h address %04h)", packet_op[id], packet_header[id], packet_address[id]);
      else
        packet_name = $sformatf("the bench's packet (header %02h address %04h)", packet_header[id], packet_address[id]);
    end
  endfunction

  // what the driver put on ring_in for each sampling edge
  reg [7:0] history_data [0:31];
  reg history_ctrl [0:31];
  integer history_packet [0:31];
  integer history_position [0:31];

  task finish_packet(input integer id);
    reg retry;
    reg accepted;
    reg [7:0] status;
    reg [15:0] flags;
    begin
      status = packet_got_status[id];
      flags = packet_flags[id];
      if (packet_tolerant[id])
        retry = status == 8'h02 || status == 8'h03 || status == 8'h04;
      else
        retry = (flags[2] && (status == 8'h02 || status == 8'h03)) || (flags[3] && status == 8'h04);
      packet_retry[id] = retry && !packet_lost[id];
      accepted = (status == packet_expected_status[id]) || (status < 8'd8 && flags[8 + status[2:0]]);
      if (!packet_lost[id] && !retry && !flags[6]) begin
        if (flags[1] && !accepted)
          fail($sformatf("%s returned status %02h, expected %02h", packet_name(id), status, packet_expected_status[id]));
        if (flags[0] && (packet_unchanged[id] || status == 8'h01)
            && ((packet_got_data[id] ^ packet_expected_data[id]) & packet_mask[id]) != 32'd0)
          fail($sformatf("%s returned data %08h, expected %08h (mask %08h), status %02h",
            packet_name(id), packet_got_data[id], packet_expected_data[id], packet_mask[id], status));
      end
      packet_done[id] = 1'b1;
      ring_packets_completed = ring_packets_completed + 1;
    end
  endtask

  // returned bytes: each leaves 16 ring cycles after it arrived, unless a ring reset came between
  integer ring_cycle = 0;
  reg ring_reset_previous = 1'b0;
  integer last_inactive = 0;
  integer inactive_run = 0;

  always @(posedge ring_clk) begin : ring_monitor
    reg active;
    reg clean;
    integer sample;
    integer slot;
    integer id;
    integer position;
    ring_cycle = ring_cycle + 1;

    // the node takes a byte sampled at this edge only if ring_rst_n was high at the edge before
    active = ring_reset_previous;
    ring_reset_previous = (ring_rst_n === 1'b1);
    if (ring_cycle >= 2) begin
      if (!active) begin
        last_inactive = ring_cycle;
        inactive_run = inactive_run + 1;
      end else
        inactive_run = 0;
      if ($isunknown(ring_out_ctrl))
        fail("ring_out_ctrl is unknown after the ring reset");

      sample = ring_cycle - 16;
      slot = sample % 32;
      clean = (sample > last_inactive) && (sample >= 2);
      id = (sample >= 2) ? history_packet[slot] : -1;
      position = (sample >= 2) ? history_position[slot] : 0;
      if (!clean) begin
        if (ring_out_ctrl !== 1'b0)
          fail($sformatf("ring_out_ctrl is high at ring cycle %0d, in or after a ring reset where only cleared bytes can leave", ring_cycle));
        if ((active || inactive_run >= 2) && ring_out_data !== 8'd0)
          fail($sformatf("ring_out_data is %02h at ring cycle %0d, in or after a ring reset that clears it", ring_out_data, ring_cycle));
        if (id >= 0) begin
          packet_lost[id] = 1'b1;
          if (position == 7 && !packet_done[id])
            finish_packet(id);
        end
      end else begin
        if (ring_out_ctrl !== history_ctrl[slot])
          fail($sformatf("ring_out_ctrl is %b at ring cycle %0d, 16 cycles after ring_in_ctrl %b", ring_out_ctrl, ring_cycle, history_ctrl[slot]));
        if (id < 0) begin
          if (ring_out_data !== history_data[slot])
            fail($sformatf("ring_out_data is %02h at ring cycle %0d, 16 cycles after an idle byte %02h", ring_out_data, ring_cycle, history_data[slot]));
        end else if (!packet_lost[id]) begin
          if ((packet_unchanged[id] || position <= 2) && ring_out_data !== history_data[slot])
            fail($sformatf("%s left with byte %0d changed from %02h to %02h", packet_name(id), position, history_data[slot], ring_out_data));
          case (position)
            3: packet_got_data[id][31:24] = ring_out_data;
            4: packet_got_data[id][23:16] = ring_out_data;
            5: packet_got_data[id][15:8] = ring_out_data;
            6: packet_got_data[id][7:0] = ring_out_data;
            7: packet_got_status[id] = ring_out_data;
            default: ;
          endcase
        end
        if (id >= 0 && position == 7 && !packet_done[id])
          finish_packet(id);
      end
    end
  end

  // ring driver: it owns ring_in_*, ring_rst_n and every ring cycle, so its timing is exact.
  // it sets them 1 ns after each ring_clk edge, since Verilator makes an initial block's <= blocking.
  integer bus_packet = -1;
  integer bus_position = 0;
  integer ring_steps = 0;
  integer next_packet = 0;

  task ring_step;
    reg [7:0] value;
    reg ctrl;
    integer slot;
    begin
      if (ring_pulse_left == 0 && ring_requests_control != ring_served_control) begin
        ring_served_control = ring_requests_control;
        ring_pulse_left = (ring_length_control > 0) ? ring_length_control : 1;
        ring_pulses_started = ring_pulses_started + 1;
      end
      if (ring_pulse_left > 0) begin
        ring_rst_n = 1'b0;
        ring_pulse_left = ring_pulse_left - 1;
      end else
        ring_rst_n = 1'b1;

      value = 8'd0;
      ctrl = 1'b0;
      slot = (ring_steps + 1) % 32;
      history_packet[slot] = bus_packet;
      history_position[slot] = bus_position;
      if (bus_packet >= 0) begin
        value = packet_byte(bus_packet, bus_position);
        ctrl = (bus_position == 0);
        bus_position = bus_position + 1;
        if (bus_position == 8)
          bus_packet = -1;
      end
      ring_in_data = value;
      ring_in_ctrl = ctrl;
      history_data[slot] = value;
      history_ctrl[slot] = ctrl;
      ring_steps = ring_steps + 1;
      @(posedge ring_clk);
      #1;
    end
  endtask

  task make_packet(output integer id, input [7:0] header, input [15:0] address, input [31:0] data,
                   input [7:0] status, input [15:0] flags, input [31:0] expected_data, input [31:0] mask,
                   input [7:0] expected_status, input tolerant, input integer op);
    begin
      id = next_packet % PACKETS;
      next_packet = next_packet + 1;
      packet_header[id] = header;
      packet_address[id] = address;
      packet_status[id] = status;
      packet_flags[id] = flags;
      packet_expected_data[id] = expected_data;
      packet_mask[id] = mask;
      packet_expected_status[id] = expected_status;
      packet_tolerant[id] = tolerant;
      packet_op[id] = op;
      packet_unchanged[id] = (header[7:4] != NODE) || (header[3:0] != 4'd1 && header[3:0] != 4'd2) || (status != 8'hA5);
      // a read carries the complement of its expected data, so an unfilled packet cannot pass
      if (!packet_unchanged[id] && header[3:0] == 4'd1)
        packet_data[id] = ~data;
      else
        packet_data[id] = data;
      packet_done[id] = 1'b0;
      packet_lost[id] = 1'b0;
      packet_retry[id] = 1'b0;
      packet_got_data[id] = 32'd0;
      packet_got_status[id] = 8'd0;
    end
  endtask

  task copy_packet(output integer id, input integer original);
    begin
      make_packet(id, packet_header[original], packet_address[original],
        (packet_header[original][3:0] == 4'd1 && !packet_unchanged[original]) ? ~packet_data[original] : packet_data[original],
        packet_status[original], packet_flags[original], packet_expected_data[original], packet_mask[original],
        packet_expected_status[original], packet_tolerant[original], packet_op[original]);
    end
  endtask

  // the packet goes out from the next ring cycle on, once the bytes before it have gone
  task start_packet(input integer id);
    begin
      while (bus_packet >= 0)
        ring_step();
      if (packet_header[id] == {NODE, 4'd2} && packet_status[id] == 8'hA5 && packet_address[id] < 16'h0040)
        register_write_time[packet_address[id][5:0]] = $realtime;
      if (packet_header[id] == {NODE, 4'd2} && packet_status[id] == 8'hA5 && packet_address[id] == 16'h0040 && packet_data[id][0])
        clear_command_sent = 1'b1;
      bus_packet = id;
      bus_position = 0;
      packets_started = packets_started + 1;
    end
  endtask

  task await_packet(input integer id);
    integer waited;
    begin
      waited = 0;
      ring_activity = {"waiting for the return of ", packet_name(id)};
      while (!packet_done[id]) begin
        ring_step();
        waited = waited + 1;
        if (waited > 4000)
          fail($sformatf("%s never came back", packet_name(id)));
      end
    end
  endtask

  task await_all_packets;
    integer waited;
    begin
      waited = 0;
      ring_activity = "waiting for every packet to return";
      while (ring_packets_completed < packets_started) begin
        ring_step();
        waited = waited + 1;
        if (waited > 4000)
          fail("a ring packet never came back");
      end
    end
  endtask

  task access_with_retry(inout integer id);
    integer tries;
    integer again;
    begin
      tries = 1;
      start_packet(id);
      await_packet(id);
      while ((packet_retry[id] || packet_lost[id]) && tries < TRIES) begin
        copy_packet(again, id);
        id = again;
        start_packet(id);
        await_packet(id);
        tries = tries + 1;
      end
      if (packet_retry[id] || packet_lost[id])
        fail($sformatf("%s still failed after %0d tries (status %02h)", packet_name(id), TRIES, packet_got_status[id]));
    end
  endtask

  // configuration registers against their reset values; the first time after power-up the status registers too
  task read_back(input power_up);
    integer index;
    integer count;
    integer id;
    integer context_index;
    integer offset;
    integer ids [0:63];
    reg [15:0] address;
    real since;
    begin
      since = core_reset_start_time - 640.0;
      count = 0;
      for (context_index = 0; context_index < 4; context_index = context_index + 1)
        for (offset = 0; offset <= (power_up ? 10 : 9); offset = offset + 1) begin
          address = 16'(16 * context_index + offset);
          if (register_write_time[address[5:0]] < since) begin
            make_packet(id, {NODE, 4'd1}, address, reset_value(address), 8'hA5, 16'h0003, reset_value(address),
              (offset == 10) ? 32'h0000_0003 : 32'hFFFF_FFFF, 8'h01, 1'b1, -1);
            ids[count] = id;
            count = count + 1;
          end
        end
      if (power_up) begin
        make_packet(id, {NODE, 4'd1}, 16'h0041, 32'd0, 8'hA5, 16'h0003, 32'd0, 32'h0000_001F, 8'h01, 1'b1, -1);
        ids[count] = id;
        count = count + 1;
        make_packet(id, {NODE, 4'd1}, 16'h003F, 32'd0, 8'hA5, 16'h0003, 32'd0, 32'hFFFF_FFFF, 8'h01, 1'b1, -1);
        ids[count] = id;
        count = count + 1;
      end
      for (index = 0; index < count; index = index + 1)
        start_packet(ids[index]);
      await_all_packets();
      for (index = 0; index < count; index = index + 1)
        if (packet_retry[ids[index]] || packet_lost[ids[index]]) begin
          copy_packet(id, ids[index]);
          access_with_retry(id);
        end
    end
  endtask

  initial begin : ring_driver
    reg [127:0] word;
    reg [15:0] flags;
    reg prefix;
    reg clear_finished;
    integer id;
    integer polls;
    integer after;
    integer length;
    integer count;
    ring_step();
    while (!case_loaded)
      ring_step();
    while (ring_pulse_left > 0)
      ring_step();
    ring_step();

    // in the first cycle after the power-up ring reset, while the core is still in reset
    make_packet(id, 8'hA2, 16'h0001, 32'h1234_5678, 8'hA5, 16'h0003, 32'h1234_5678, 32'hFFFF_FFFF, 8'hA5, 1'b0, -1);
    start_packet(id);
    make_packet(id, {NODE, 4'd3}, 16'h0041, 32'h5A3C_96E1, 8'hA5, 16'h0003, 32'h5A3C_96E1, 32'hFFFF_FFFF, 8'hA5, 1'b0, -1);
    start_packet(id);
    make_packet(id, {NODE, 4'd1}, 16'h0000, 32'd256, 8'hA5, 16'h0002, 32'd0, 32'hFFFF_FFFF, 8'h04, 1'b0, -1);
    start_packet(id);
    await_all_packets();
    while (core_pulses_finished == 0)
      ring_step();
    read_back(1'b1);

    prefix = 1'b1;
    ring_op = 0;
    while (ring_op < ring_count) begin
      word = ring_words[ring_op];
      after = word[127:96];
      ring_kind = {24'd0, word[95:88]};
      flags = word[15:0];
      length = word[63:32];
      if (prefix && (after != 0 || ring_kind == 3)) begin
        await_all_packets();
        prefix = 1'b0;
        ring_prefix_done = 1'b1;
      end
      ring_activity = $sformatf("waiting for %0d accepted input beats", after);
      if (after > beat_count)
        fail($sformatf("ring.hex operation %0d waits for %0d accepted input beats, but beats.hex holds %0d",
          ring_op, after, beat_count));
      while (accepted_beats < after)
        ring_step();
      ring_activity = $sformatf("kind %0d", ring_kind);
      case (ring_kind)
        1: begin
          make_packet(id, word[87:80], word[79:64], word[63:32], word[31:24], flags, word[63:32],
            32'hFFFF_FFFF, word[23:16], 1'b0, ring_op);
          if (flags[4] || flags[5] || flags[6]) begin
            start_packet(id);
            if (flags[5])
              while (bus_packet == id && bus_position <= 2)
                ring_step();
            else
              while (bus_packet == id)
                ring_step();
          end else
            access_with_retry(id);
        end
        2: begin
          polls = 0;
          clear_finished = 1'b0;
          while (!clear_finished) begin
            make_packet(id, {NODE, 4'd1}, 16'h0041, 32'd0, 8'hA5, 16'h0002, 32'd0, 32'hFFFF_FFFF, 8'h01, 1'b1, ring_op);
            access_with_retry(id);
            clear_finished = !packet_got_data[id][0];
            polls = polls + 1;
            if (polls >= 1000)
              fail("GLOBAL_STATUS still shows the clear busy after 1000 reads");
          end
          if (clear_command_sent)
            clear_done = 1'b1;
        end
        3: begin
          ring_activity = "waiting for both streams to finish";
          while (!(input_state == INPUT_DONE && expect_words[expect_index] === EXPECT_END))
            ring_step();
        end
        4: begin
          // the pulse ends with one cycle of ring_rst_n high before the node takes bytes again
          ring_pulse_left = (length > 0) ? length : 1;
          ring_pulses_started = ring_pulses_started + 1;
          if (!flags[4]) begin
            while (ring_pulse_left > 0)
              ring_step();
            ring_step();
          end
        end
        5: begin
          count = core_pulses_started;
          core_length_ring = length;
          core_requests_ring = core_requests_ring + 1;
          while (core_pulses_started == count)
            ring_step();
          if (!flags[4])
            while (core_pulses_finished != core_pulses_started)
              ring_step();
        end
        6: begin
          ring_activity = "waiting for the core reset to end";
          while (core_pulses_finished != core_pulses_started || core_pulse_left != 0)
            ring_step();
        end
        7:
          for (count = 0; count < length; count = count + 1)
            ring_step();
        default:
          fail($sformatf("ring.hex operation %0d has the unknown kind %0d", ring_op, ring_kind));
      endcase
      ring_op = ring_op + 1;
      ring_operations_done = ring_op;
    end
    await_all_packets();
    ring_prefix_done = 1'b1;

    // after a core reset in the run, every register not written since must still hold its reset value
    if (core_pulses_started > 1) begin
      while (core_pulses_finished != core_pulses_started)
        ring_step();
      read_back(1'b0);
    end
    ring_ops_done = 1'b1;
    ring_activity = "done";
    forever
      ring_step();
  end

  // watchdogs
  integer stall_cycles = 0;
  integer last_progress = 0;

  always @(posedge clk) begin : watchdog
    integer progress;
    progress = accepted_beats + output_beats + switch_count + ring_packets_completed + ring_operations_done
             + core_pulses_started + ring_pulses_started + input_gap_cycles + control_wait_cycles + core_pulse_left;
    if (progress != last_progress) begin
      last_progress = progress;
      stall_cycles = 0;
    end else
      stall_cycles = stall_cycles + 1;
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("watchdog: nothing moved for %0d cycles", STALL_LIMIT));
    if (case_loaded && cycle > cycle_limit)
      fail($sformatf("watchdog: the run is not done after %0d cycles", cycle_limit));
  end

  // end of the run
  integer tail_left = -1;

  always @(posedge clk) begin : run_end
    if (tail_left < 0) begin
      if (input_state == INPUT_DONE && expect_words[expect_index] === EXPECT_END && ring_ops_done
          && control_state == CONTROL_DONE && rst_n === 1'b1 && ring_rst_n === 1'b1 && core_pulse_left == 0)
        tail_left = TAIL_CYCLES;
    end else if (tail_left > 0)
      tail_left = tail_left - 1;
    else if (tail_left == 0) begin
      tail_left = -2;
      finish_run();
    end
  end

  task finish_run;
    begin
      $display("bench: %0d beats in, %0d beats out, %0d switches, %0d ring packets, %0d core resets, %0d ring resets",
        accepted_beats, output_beats, switch_count, ring_packets_completed, core_pulses_started, ring_pulses_started);
      if (mismatches > 0)
        fail($sformatf("%0d output beats differ from expect.hex", mismatches));
      else if (test_name == "workload" && band_intervals < 8)
        fail($sformatf("the workload has %0d continuing bands that the bench can time, at least 8 are needed", band_intervals));
      else if (test_name == "workload" && swap_max < 0)
        fail("the workload has no switch into a continuing band with its input waiting");
      else if (!bench_failed) begin
        if (band_intervals >= 8)
          $display("FIGURE band_cycles %0d", (band_interval_sum + band_intervals / 2) / band_intervals);
        if (swap_max >= 0)
          $display("FIGURE swap_cycles %0d", swap_max);
        if (stripe_start_max >= 0)
          $display("FIGURE stripe_start_cycles %0d", stripe_start_max);
        if (latency_max >= 0)
          $display("FIGURE pipeline_latency_cycles %0d", latency_max);
        if (test_name == "idle") begin
          $display("FIGURE idle_start_ns %0d", $rtoi(longest_gap_start + 0.999));
          $display("FIGURE idle_end_ns %0d", $rtoi(longest_gap_end));
        end
        if (test_name == "quarter" || test_name == "workload") begin
          $display("FIGURE %s_start_ns %0d", test_name, $rtoi(first_output_time + 0.999));
          $display("FIGURE %s_end_ns %0d", test_name, $rtoi(last_output_time));
        end
        $display("BENCH PASS");
        $finish;
      end
    end
  endtask

endmodule

`timescale 1ps / 1ps

module capture_gap_tb;

  localparam LANES = 2;
  localparam [3:0] NODE = 4'h5;
  localparam [15:0] REGISTER_ADDRESS = 16'h0002;
  localparam [15:0] MEMORY_ADDRESS = 16'h1037;
  localparam [11:0] REGISTER_RESET_VALUE = 12'd3840;
  localparam RING_RESET_CYCLES = 8;
  localparam IDLE_RING_CYCLES = 3;
  localparam IDLE_LIMIT = 400;
  localparam KINDS = 2;
  localparam PHASES = 6;

  // ring and core periods in ps; the core period is the part's, +core_period=909 for example
  localparam RING_PERIOD = 10000;
  integer core_period = 833;
  integer core_high;
  integer core_low;

  // sweep, narrowed by plusargs
  integer first_length = 1;
  integer last_length = 40;
  integer first_offset = -4;
  integer last_offset = 4;
  integer shift_step = 1;
  integer shifts = 12;

  // core clock phases against the ring clock's rising edge, in ps, spread over one core period
  integer phase_ps [0:PHASES-1];
  integer phase_index;

  // ring clock, never moved
  reg ring_clk = 1'b0;

  initial begin
    #3217;
    forever begin
      ring_clk = 1'b1;
      #5000;
      ring_clk = 1'b0;
      #5000;
    end
  end

  // The core clock is held low once before each trial until realign_at, so that every trial starts from the same
  // phase of the two clocks. The design is idle then, so the long low phase changes nothing in it.
  reg clk = 1'b0;
  reg realign = 1'b0;
  time realign_at;

  initial begin
    if ($value$plusargs("core_period=%d", core_period)) ;
    core_high = (core_period + 1) / 2;
    core_low = core_period - core_high;
    for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1)
      phase_ps[phase_index] = 70 + (core_period + PHASES - 1) / PHASES * phase_index;

    forever begin
      if (realign) begin
        #((realign_at - $time));
        realign = 1'b0;
      end
      clk = 1'b1;
      #(core_high);
      clk = 1'b0;
      #(core_low);
    end
  end

  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_ctrl = 1'b0;
  wire s_raw_tready;
  wire m_rgb_tvalid;
  wire [36*LANES-1:0] m_rgb_tdata;
  wire [5:0] m_rgb_tuser;
  wire m_rgb_tlast;
  wire switch_ready;
  wire [7:0] ring_out_data;
  wire ring_out_ctrl;
  wire [15:0] scan_out;

  blenheim_dpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_raw_tvalid(1'b0),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata({12*LANES{1'b0}}),
    .s_raw_tuser(6'd0),
    .s_raw_tlast(1'b0),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(1'b1),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast),
    .switch_valid(1'b0),
    .switch_ready(switch_ready),
    .switch_context(2'd0),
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

  // event log, in ps
  reg logging = 1'b0;

  always @(dut.registers.acknowledge_value)
    if (logging)
      $display("GAP change %0d %h", $time, dut.registers.acknowledge_value);

  always @(posedge dut.registers.acknowledge_hold)
    if (logging)
      $display("GAP acknowledge %0d", $time);

  // the retimed core reset, as the core's registers take it
  time reset_fall;

  always @(negedge dut.reset_n)
    reset_fall = $time;

  always @(posedge dut.reset_n)
    if (logging)
      $display("GAP reset %0d %0d", reset_fall, $time);

  // the capture register's own clock, so that every capture is seen and nothing else
  always @(posedge dut.ring.read_data_clk)
    if (logging)
      $strobe("GAP capture %0d %h", $time, dut.ring.read_data);

  // idle: no packet, handshake, read slot or reply in the ring node, the core's access sequence at rest
  function idle;
    input dummy;
    idle = rst_n && dut.ring.core_ready === 1'b1 && dut.ring.request_active === 1'b0
           && dut.ring.acknowledge_seen === 1'b0 && dut.ring.read_active === 1'b0
           && dut.ring.reply_count === 3'd0 && dut.ring.packet_open === 1'b0
           && dut.ring.line_occupied === 1'b0 && dut.registers.state === 3'd0
           && dut.registers.acknowledge_hold === 1'b0;
  endfunction

  integer trial = 0;

  task wait_idle;
    integer waited;
    integer quiet;
    begin
      waited = 0;
      quiet = 0;
      while (quiet < IDLE_RING_CYCLES) begin
        @(negedge ring_clk);
        quiet = idle(1'b0) ? quiet + 1 : 0;
        waited = waited + 1;
        if (waited == IDLE_LIMIT) begin
          $display("GAP stuck %0d", trial);
          $finish;
        end
      end
    end
  endtask

  // one read packet, with its core clock phase set and an optional core reset placed against the acknowledge
  time start;
  time acknowledge_at;
  time reset_edge;

  task read_trial;
    input integer kind;
    input integer phase;
    input integer length;
    input integer offset;
    input integer shift;
    input time expected;
    reg [63:0] bytes;
    reg [31:0] word;
    reg [31:0] reload_word;
    integer position;
    integer edges;
    time ring_edge;
    time core_start;
    reg signed [63:0] target;
    begin
      wait_idle;
      trial = trial + 1;

      // a word of this trial, and another that a read performed again after the reset loads
      if (kind == 0) begin
        word = {20'd0, 12'd1 + trial[11:0] % 12'hEFF};
        reload_word = {20'd0, REGISTER_RESET_VALUE};
        dut.registers.context_bank[0].field_bank[2].value = word[11:0];
        bytes = {NODE, 4'd1, REGISTER_ADDRESS, 32'd0, 8'hA5};
      end else begin
        word = {16'hA5C3, trial[15:0]};
        reload_word = ~word;
        dut.tracker.memory.memory.words[MEMORY_ADDRESS[7:0]] = word;
        bytes = {NODE, 4'd1, MEMORY_ADDRESS, 32'd0, 8'hA5};
      end

      // core clock phase
      @(posedge ring_clk);
      ring_edge = $time;
      core_start = ring_edge + 2 * RING_PERIOD + phase_ps[phase];
      realign_at = core_start;
      realign = 1'b1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      start = $time;
      $display("GAP trial %0d %0s %0d %0d %0d %0d %0d", trial, kind == 0 ? "register" : "memory", length, offset,
               shift, phase_ps[phase], start);

      // reset's first edge, the first core edge at or after the target, beside the packet
      fork
        if (length > 0) begin
          target = $signed(start + expected) + offset * RING_PERIOD + shift * core_period;
          if (target < $signed(core_start + 2 * core_period))
            target = core_start + 2 * core_period;
          edges = (target - $signed(core_start) + core_period - 1) / core_period;
          reset_edge = core_start + edges * core_period;
          #(reset_edge - 300 - $time);
          rst_n = 1'b0;
          if (kind == 1)
            dut.tracker.memory.memory.words[MEMORY_ADDRESS[7:0]] = reload_word;
          #((length - 1) * core_period + 600);
          rst_n = 1'b1;
        end
        for (position = 0; position < 8; position = position + 1) begin
          ring_in_ctrl = position == 0;
          ring_in_data = bytes[63 - 8*position -: 8];
          @(negedge ring_clk);
        end
      join
      ring_in_ctrl = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  // time from a trial's start to its acknowledge, without a reset, by kind and phase
  time expected_at [0:KINDS*PHASES-1];

  always @(posedge dut.registers.acknowledge_hold)
    acknowledge_at = $time;

  integer kind;
  integer phase;
  integer length;
  integer offset;
  integer shift;

  initial begin
    if ($value$plusargs("first_length=%d", first_length)) ;
    if ($value$plusargs("last_length=%d", last_length)) ;
    if ($value$plusargs("first_offset=%d", first_offset)) ;
    if ($value$plusargs("last_offset=%d", last_offset)) ;
    if ($value$plusargs("shifts=%d", shifts)) ;
    if ($value$plusargs("shift_step=%d", shift_step)) ;

    // both resets
    repeat (RING_RESET_CYCLES)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES)
      @(negedge ring_clk);
    logging = 1'b1;
    $display("GAP periods %0d %0d", RING_PERIOD, core_period);

    // reference reads, which also give each phase's acknowledge time
    for (kind = 0; kind < KINDS; kind = kind + 1)
      for (phase = 0; phase < PHASES; phase = phase + 1) begin
        acknowledge_at = 0;
        read_trial(kind, phase, 0, 0, 0, 0);
        wait_idle;
        if (acknowledge_at <= start) begin
          $display("GAP unacknowledged %0d", trial);
          $finish;
        end
        expected_at[KINDS*phase + kind] = acknowledge_at - start;
        $display("GAP reference %0d %0d", trial, (acknowledge_at - start));
      end

    // the sweep
    for (length = first_length; length <= last_length; length = length + 1)
      for (offset = first_offset; offset <= last_offset; offset = offset + 1)
        for (shift = 0; shift < shifts; shift = shift + 1)
          for (phase = 0; phase < PHASES; phase = phase + 1)
            for (kind = 0; kind < KINDS; kind = kind + 1)
              read_trial(kind, phase, length, offset, shift * shift_step, expected_at[KINDS*phase + kind]);
    wait_idle;
    $display("GAP done %0d", trial);
    $finish;
  end

endmodule

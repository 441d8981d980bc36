module blenheim_dpc_tracker_clear_tb;

  localparam LANES = 2;
  localparam [3:0] NODE = 4'h5;
  localparam WORDS = 256;
  localparam RING_RESET_CYCLES = 8;
  localparam CORE_READY_CYCLES = 8;
  localparam IDLE_CORE_CYCLES = 200;
  localparam TRIES = 20;
  localparam POLLS = 100;
  localparam REPORTED = 8;

  // clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always begin
    #0.455;
    clk = 1'b1;
    #0.454;
    clk = 1'b0;
  end

  // the ring clock starts at an odd offset so that its edges never meet the core's
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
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

  // returned packets, taken in the middle of each ring cycle
  reg [63:0] returned = 64'd0;
  integer returned_position = 8;
  integer returned_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_ctrl === 1'b1) begin
      returned[63:56] = ring_out_data;
      returned_position = 1;
    end else if (returned_position < 8) begin
      returned[63 - 8*returned_position -: 8] = ring_out_data;
      returned_position = returned_position + 1;
      if (returned_position == 8)
        returned_count = returned_count + 1;
    end
  end

  // one packet onto the ring, then its return; a busy or unready node is asked again
  task access;
    input [7:0] header;
    input [15:0] address;
    input [31:0] data;
    output [31:0] read_data;
    reg [63:0] bytes;
    integer tries;
    integer position;
    integer count;
    integer waited;
    begin
      bytes = {header, address, data, 8'hA5};
      returned[7:0] = 8'h00;
      tries = 0;
      while (returned[7:0] !== 8'h01) begin
        if (tries == TRIES) begin
          $display("TRACKER access to %04h returned status %02h %0d times", address, returned[7:0], TRIES);
          $finish;
        end
        count = returned_count;
        for (position = 0; position < 8; position = position + 1) begin
          @(negedge ring_clk);
          ring_in_ctrl = position == 0;
          ring_in_data = bytes[63 - 8*position -: 8];
        end
        @(negedge ring_clk);
        ring_in_ctrl = 1'b0;
        ring_in_data = 8'd0;
        waited = 0;
        while (returned_count == count && waited < 64) begin
          @(negedge ring_clk);
          waited = waited + 1;
        end
        tries = tries + 1;
      end
      read_data = returned[39:8];
    end
  endtask

  integer address;
  integer uncleared;
  integer polls;
  integer busy_polls;
  reg [31:0] status;

  // every word at all ones before the reset
  initial begin
    for (address = 0; address < WORDS; address = address + 1)
      `TRACKER_WORDS[address] = 32'hFFFF_FFFF;

    // both resets
    repeat (RING_RESET_CYCLES)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_READY_CYCLES)
      @(negedge ring_clk);

    // clear command, then the busy bit until both sweeps end
    access({NODE, 4'd2}, 16'h0040, 32'd1, status);
    polls = 0;
    busy_polls = 0;
    status = 32'd1;
    while (status[0] !== 1'b0) begin
      if (polls == POLLS) begin
        $display("TRACKER clear still busy after %0d reads of the status", POLLS);
        $finish;
      end
      access({NODE, 4'd1}, 16'h0041, 32'd0, status);
      polls = polls + 1;
      if (status[0] === 1'b1)
        busy_polls = busy_polls + 1;
    end

    // idle, so that every gate has closed
    repeat (IDLE_CORE_CYCLES)
      @(negedge clk);

    uncleared = 0;
    for (address = 0; address < WORDS; address = address + 1)
      if (`TRACKER_WORDS[address] !== 32'd0) begin
        if (uncleared < REPORTED)
          $display("TRACKER uncleared %0d %h", address, `TRACKER_WORDS[address]);
        uncleared = uncleared + 1;
      end
    $display("TRACKER words %0d uncleared %0d, status read %0d times, busy %0d", WORDS, uncleared, polls, busy_polls);
    $finish;
  end

endmodule

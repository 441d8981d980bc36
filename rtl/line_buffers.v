module line_buffers #(
  parameter LANES = 2,
  parameter TAG_WIDTH = 16
) (
  input                           clk,
  input                           reset_n,
  input                           scan_en,

  input                           read_valid,
  input      [8:0]                read_column,

  input                           beat_valid,
  input      [TAG_WIDTH-1:0]      beat_tag,
  input      [16*LANES-1:0]       beat_pixels,

  output reg                      window_valid,
  output reg [TAG_WIDTH-1:0]      window_tag,
  output     [12*(LANES+4)-1:0]   window_top,
  output     [12*(LANES+4)-1:0]   window_upper,
  output     [16*(LANES+4)-1:0]   window_middle,
  output     [14*(LANES+4)-1:0]   window_lower,
  output     [14*(LANES+4)-1:0]   window_bottom,
  output     [LANES-1:0]          correct_enable,

  input                           writeback_valid,
  input      [TAG_WIDTH-1:0]      writeback_tag,
  input      [16*LANES-1:0]       writeback_pixels,

  input                           transfer_read,
  input      [7:0]                transfer_read_address,
  output     [127:0]              transfer_read_data,
  input                           transfer_write,
  input      [7:0]                transfer_write_address,
  input      [127:0]              transfer_write_data,

  output                          busy
);

  // tag fields
  wire [8:0] beat_column = beat_tag[8:0];
  wire [1:0] beat_rotation = beat_tag[14:13];
  wire [8:0] window_column = window_tag[8:0];
  wire       window_last = window_tag[10];
  wire [8:0] writeback_column = writeback_tag[8:0];
  wire       writeback_last = writeback_tag[10];
  wire       writeback_output_row = writeback_tag[12];
  wire [1:0] writeback_rotation = writeback_tag[14:13];

  reg        tail_pending;
  reg        transfer_pair;
  reg [3:0]  port_write;
  wire       writeback_word_done = writeback_valid & writeback_output_row & (writeback_column[1:0] == 2'd0) & (writeback_column >= 9'd4);
  wire       writeback_tail = writeback_valid & writeback_output_row & writeback_last;
  wire       input_word_done = beat_valid & (beat_column[1:0] == ((LANES == 4) ? 2'd0 : 2'd2));

  wire unit_active = read_valid | beat_valid | window_valid | writeback_valid | tail_pending | transfer_read | transfer_write | (|port_write) | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  // memories
  wire        read_word_start = read_valid & (read_column[1:0] == 2'd0 || LANES == 4);
  wire [6:0]  read_address = transfer_read ? transfer_read_address[6:0] : read_column[8:2];
  wire [63:0] buffer_data [0:3];
  wire [6:0]  port_address [0:3];
  wire [63:0] port_data [0:3];

  genvar buffer;
  generate
    for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : buffers
      localparam [1:0] INDEX = buffer;
      wire read_enable = read_word_start | (transfer_read & (transfer_read_address[7] == INDEX[1]));

      sram_line_buffer memory (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (buffer_data[buffer]),
        .write_enable (port_write[buffer]),
        .write_address(port_address[buffer]),
        .write_data   (port_data[buffer])
      );
    end
  endgenerate

  always @(posedge unit_clock) begin
    if (!reset_n)
      transfer_pair <= 1'b0;
    else if (transfer_read)
      transfer_pair <= transfer_read_address[7];
  end

  assign transfer_read_data = transfer_pair ? {buffer_data[3], buffer_data[2]} : {buffer_data[1], buffer_data[0]};

  // input row words
  wire [63:0] input_word;

  generate
    if (LANES == 4) begin : full_beat
      assign input_word = beat_pixels;
    end else begin : half_beat
      reg [31:0] input_partial;
      wire       partial_clock;

      clock_gate partial_gate (
        .clk        (unit_clock),
        .enable     ((beat_valid & !input_word_done) | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (partial_clock)
      );

      always @(posedge partial_clock)
        input_partial <= beat_pixels;

      assign input_word = {beat_pixels, input_partial};
    end
  endgenerate

  // corrected row words, the last one of a row a cycle later
  reg  [31:0] writeback_previous;
  reg  [31:0] tail_raw;
  reg  [63:0] tail_word;
  reg  [1:0]  tail_buffer;
  wire [63:0] writeback_word = {writeback_pixels[31:0], writeback_previous};
  wire [1:0]  writeback_buffer = writeback_rotation + 2'd2;

  wire previous_clock;

  clock_gate previous_gate (
    .clk        (unit_clock),
    .enable     (writeback_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (previous_clock)
  );

  always @(posedge previous_clock)
    writeback_previous <= writeback_pixels[16*(LANES-2) +: 32];

  wire tail_clock;

  clock_gate tail_gate (
    .clk        (unit_clock),
    .enable     (writeback_tail | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (tail_clock)
  );

  always @(posedge tail_clock) begin
    tail_word <= {tail_raw, writeback_pixels[16*(LANES-2) +: 32]};
    tail_buffer <= writeback_buffer;
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      tail_pending <= 1'b0;
    else
      tail_pending <= writeback_tail;
  end

  // write ports: transfer, then write-back, then the input row
  generate
    for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : ports
      localparam [1:0] INDEX = buffer;
      wire transfer_hit = transfer_write & (transfer_write_address[7] == INDEX[1]);
      wire tail_hit = tail_pending & (tail_buffer == INDEX);
      wire writeback_hit = writeback_word_done & (writeback_buffer == INDEX);
      wire input_hit = input_word_done & (beat_rotation == INDEX);
      wire port_load = transfer_hit | tail_hit | writeback_hit | input_hit;
      wire port_clock;

      clock_gate port_gate (
        .clk        (unit_clock),
        .enable     (port_load | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (port_clock)
      );

      reg [6:0]  address;
      reg [63:0] data;

      always @(posedge port_clock) begin
        if (transfer_hit) begin
          address <= transfer_write_address[6:0];
          data <= transfer_write_data[64*INDEX[0] +: 64];
        end else if (tail_hit) begin
          address <= 7'd127;
          data <= tail_word;
        end else if (writeback_hit) begin
          address <= writeback_column[8:2] - 7'd1;
          data <= writeback_word;
        end else begin
          address <= beat_column[8:2];
          data <= input_word;
        end
      end

      assign port_address[buffer] = address;
      assign port_data[buffer] = data;

      always @(posedge unit_clock) begin
        if (!reset_n)
          port_write[buffer] <= 1'b0;
        else
          port_write[buffer] <= port_load;
      end
    end
  endgenerate

  // rows of the current beat, oldest buffer first
  wire [2:0] lane_offset = (LANES == 4) ? 3'd0 : {1'b0, beat_column[1], 1'b0};
  reg  [12*LANES-1:0] current_top;
  reg  [12*LANES-1:0] current_upper;
  reg  [16*LANES-1:0] current_middle;
  reg  [14*LANES-1:0] current_lower;
  reg  [14*LANES-1:0] current_bottom;

  wire [63:0] top_word = buffer_data[beat_rotation];
  wire [63:0] upper_word = buffer_data[beat_rotation + 2'd1];
  wire [63:0] middle_word = buffer_data[beat_rotation + 2'd2];
  wire [63:0] lower_word = buffer_data[beat_rotation + 2'd3];

  wire current_clock;

  clock_gate current_gate (
    .clk        (unit_clock),
    .enable     (beat_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (current_clock)
  );

  integer lane;

  always @(posedge current_clock) begin
    window_tag <= beat_tag;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      current_top[12*lane +: 12] <= top_word[16*(lane + {29'd0, lane_offset}) +: 12];
      current_upper[12*lane +: 12] <= upper_word[16*(lane + {29'd0, lane_offset}) +: 12];
      current_middle[16*lane +: 16] <= middle_word[16*(lane + {29'd0, lane_offset}) +: 16];
      current_lower[14*lane +: 14] <= lower_word[16*(lane + {29'd0, lane_offset}) +: 14];
      current_bottom[14*lane +: 14] <= beat_pixels[16*lane +: 14];
    end
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      window_valid <= 1'b0;
    else
      window_valid <= beat_valid;
  end

  // four earlier columns
  reg [47:0] history_top;
  reg [47:0] history_upper;
  reg [63:0] history_middle;
  reg [55:0] history_lower;
  reg [55:0] history_bottom;

  assign window_top = {current_top, history_top};
  assign window_upper = {current_upper, history_upper};
  assign window_middle = {current_middle, history_middle};
  assign window_lower = {current_lower, history_lower};
  assign window_bottom = {current_bottom, history_bottom};

  wire history_clock;

  clock_gate history_gate (
    .clk        (unit_clock),
    .enable     (window_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (history_clock)
  );

  always @(posedge history_clock) begin
    history_top <= window_top[12*LANES +: 48];
    history_upper <= window_upper[12*LANES +: 48];
    history_middle <= window_middle[16*LANES +: 64];
    history_lower <= window_lower[14*LANES +: 56];
    history_bottom <= window_bottom[14*LANES +: 56];
  end

  // raw last two columns of the centre row
  wire tail_raw_clock;

  clock_gate tail_raw_gate (
    .clk        (unit_clock),
    .enable     ((window_valid & window_last) | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (tail_raw_clock)
  );

  always @(posedge tail_raw_clock)
    tail_raw <= current_middle[16*(LANES-2) +: 32];

  // correction runs on columns 2 to 509
  genvar position;
  generate
    for (position = 0; position < LANES; position = position + 1) begin : enables
      wire [9:0] column = {1'b0, window_column} + position;
      assign correct_enable[position] = (column >= 10'd4) & (column <= 10'd511);
    end
  endgenerate

  assign busy = writeback_valid | tail_pending | (|port_write);

endmodule

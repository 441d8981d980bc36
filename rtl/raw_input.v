module raw_input #(
  parameter LANES = 2,
  parameter CREDITS = 24
) (
  input                        clk,
  input                        reset_n,
  input                        scan_en,
  input                        port_reset_n,

  input                        s_raw_tvalid,
  output                       s_raw_tready,
  input      [12*LANES-1:0]    s_raw_tdata,
  input      [5:0]             s_raw_tuser,
  input                        s_raw_tlast,

  input                        stream_enable,
  input      [1:0]             current_context,
  input                        credit_return,
  output                       credits_full,

  input                        state_load,
  input      [12:0]            load_row,
  input      [3:0]             load_stripe,
  input      [1:0]             load_rotation,
  output reg [12:0]            next_row,
  output reg [3:0]             stripe,
  output reg [1:0]             next_rotation,

  output                       band_end_accept,

  output reg                   beat_valid,
  output     [15:0]            beat_tag,
  output reg [12*LANES-1:0]    beat_data,

  output reg [12:0]            row_index,
  output reg                   row_stripe_start,
  output reg                   row_band_start,
  output reg                   row_frame_start,
  output reg                   marker_error_set
);

  localparam [7:0] CAPACITY = CREDITS[7:0];
  localparam [8:0] STEP = LANES;
  localparam [8:0] LAST_COLUMN = 9'd0 - STEP;
  localparam [8:0] FIRST_OUTPUT_COLUMN = 8;

  reg        ready;
  reg [7:0]  credits;
  reg [8:0]  column;
  reg        producing_row;
  reg        beat_first;
  reg        beat_last;
  reg        beat_band_end;
  reg [8:0]  beat_column;
  reg [1:0]  row_rotation;

  assign s_raw_tready = ready & port_reset_n;

  wire accept = s_raw_tvalid & s_raw_tready;
  wire at_first = (column == 9'd0);
  wire at_last = (column == LAST_COLUMN);
  wire first_accept = accept & at_first;
  wire produces = producing_row & (column >= FIRST_OUTPUT_COLUMN);

  assign band_end_accept = accept & at_last & s_raw_tuser[5];
  assign credits_full = (credits == CAPACITY);

  wire unit_active = stream_enable | ready | beat_valid | credit_return | state_load | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  // credits for the output queue, one per beat that gives an output beat
  wire [7:0] credits_returned = credits + {7'd0, credit_return};
  wire [7:0] credits_consumed = credits_returned - 8'd1;
  wire       ready_if_consumed = (credits_returned >= 8'd2);
  wire       ready_if_kept = (credits_returned >= 8'd1);
  wire       consume = accept & produces;

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
      credits <= CAPACITY;
      beat_valid <= 1'b0;
      marker_error_set <= 1'b0;
    end else begin
      ready <= stream_enable & !band_end_accept & (consume ? ready_if_consumed : ready_if_kept);
      credits <= consume ? credits_consumed : credits_returned;
      beat_valid <= accept;
      marker_error_set <= (first_accept & s_raw_tuser[2] & (s_raw_tuser[4:3] != current_context)) | (accept & (s_raw_tlast != at_last));
    end
  end

  // column counter
  always @(posedge unit_clock) begin
    if (!reset_n)
      column <= 9'd0;
    else if (state_load)
      column <= 9'd0;
    else if (accept)
      column <= at_last ? 9'd0 : column + STEP;
  end

  // stripe position, saved and restored at a switch
  wire [12:0] accepted_row = s_raw_tuser[1] ? 13'd0 : next_row;
  wire        state_change = first_accept | state_load | !reset_n;
  wire        state_clock;

  clock_gate state_gate (
    .clk        (unit_clock),
    .enable     (state_change),
    .test_enable(scan_en),
    .gated_clk  (state_clock)
  );

  always @(posedge state_clock) begin
    if (!reset_n) begin
      next_row <= 13'd0;
      stripe <= 4'd0;
      next_rotation <= 2'd0;
      row_index <= 13'd0;
      row_rotation <= 2'd0;
      row_stripe_start <= 1'b0;
      row_band_start <= 1'b0;
      row_frame_start <= 1'b0;
      producing_row <= 1'b0;
    end else if (state_load) begin
      next_row <= load_row;
      stripe <= load_stripe;
      next_rotation <= load_rotation;
    end else begin
      next_row <= accepted_row + 13'd1;
      if (s_raw_tuser[0])
        stripe <= 4'd0;
      else if (s_raw_tuser[1])
        stripe <= stripe + 4'd1;
      next_rotation <= next_rotation + 2'd1;
      row_index <= accepted_row;
      row_rotation <= next_rotation;
      row_stripe_start <= s_raw_tuser[1];
      row_band_start <= s_raw_tuser[2];
      row_frame_start <= s_raw_tuser[0];
      producing_row <= (accepted_row >= 13'd4);
    end
  end

  // input register
  wire beat_clock;

  clock_gate beat_gate (
    .clk        (unit_clock),
    .enable     (accept | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_data <= s_raw_tdata;
    beat_column <= column;
    beat_first <= at_first;
    beat_last <= at_last;
    beat_band_end <= at_last & s_raw_tuser[5];
  end

  assign beat_tag = {row_index[0], row_rotation, producing_row, beat_band_end, beat_last, beat_first, beat_column};

endmodule

module pixel_lane #(
  parameter COLUMN_PARITY = 0,
  parameter HISTORY = 3,
  parameter TAG_WIDTH = 1
) (
  input                        clk,
  input                        reset_n,
  input                        scan_en,

  input                        window_valid,
  input      [TAG_WIDTH-1:0]   window_tag,
  input                        correct_enable,
  input                        centre_row_odd,
  input      [11:0]            threshold,
  input      [11:0]            top_left,
  input      [11:0]            top_centre,
  input      [11:0]            top_right,
  input      [11:0]            upper_centre,
  input      [11:0]            middle_left,
  input      [11:0]            middle_centre,
  input      [11:0]            middle_right,
  input      [3:0]             middle_flags,
  input      [11:0]            lower_left,
  input      [11:0]            lower_centre,
  input      [11:0]            lower_right,
  input      [1:0]             lower_flags,
  input      [11:0]            bottom_left,
  input      [11:0]            bottom_centre,
  input      [11:0]            bottom_right,
  input      [1:0]             bottom_flags,

  output                       corrected_valid,
  output     [TAG_WIDTH-1:0]   corrected_tag,
  output     [15:0]            corrected_pixel,
  output     [60*HISTORY-1:0]  prepared_history,
  input      [239:0]           prepared_left,

  output                       rgb_valid,
  output     [TAG_WIDTH-1:0]   rgb_tag,
  output reg [35:0]            rgb
);

  reg                 pair_valid;
  reg                 select_valid;
  reg                 prepared_valid;
  reg                 sum_valid;
  reg                 operand_valid;
  reg                 output_valid;

  wire lane_active = window_valid | pair_valid | select_valid | prepared_valid | sum_valid | operand_valid | output_valid | !reset_n;
  wire lane_clock;

  clock_gate lane_gate (
    .clk        (clk),
    .enable     (lane_active),
    .test_enable(scan_en),
    .gated_clk  (lane_clock)
  );

  always @(posedge lane_clock) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      select_valid <= 1'b0;
      prepared_valid <= 1'b0;
      sum_valid <= 1'b0;
      operand_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      pair_valid <= window_valid;
      select_valid <= pair_valid;
      prepared_valid <= select_valid;
      sum_valid <= prepared_valid;
      operand_valid <= sum_valid;
      output_valid <= operand_valid;
    end
  end

  // neighbour pairs, one per gradient
  wire [12:0] horizontal_difference = {1'b0, middle_left} - {1'b0, middle_right};
  wire [12:0] horizontal_reverse = {1'b0, middle_right} - {1'b0, middle_left};
  wire [12:0] horizontal_sum = {1'b0, middle_left} + {1'b0, middle_right} + 13'd1;
  wire        horizontal_left_high = !horizontal_difference[12];

  wire [12:0] vertical_difference = {1'b0, top_centre} - {1'b0, bottom_centre};
  wire [12:0] vertical_reverse = {1'b0, bottom_centre} - {1'b0, top_centre};
  wire [12:0] vertical_sum = {1'b0, top_centre} + {1'b0, bottom_centre} + 13'd1;
  wire        vertical_top_high = !vertical_difference[12];

  wire [12:0] diagonal_difference = {1'b0, top_left} - {1'b0, bottom_right};
  wire [12:0] diagonal_reverse = {1'b0, bottom_right} - {1'b0, top_left};
  wire [12:0] diagonal_sum = {1'b0, top_left} + {1'b0, bottom_right} + 13'd1;
  wire        diagonal_top_high = !diagonal_difference[12];

  wire [12:0] antidiagonal_difference = {1'b0, top_right} - {1'b0, bottom_left};
  wire [12:0] antidiagonal_reverse = {1'b0, bottom_left} - {1'b0, top_right};
  wire [12:0] antidiagonal_sum = {1'b0, top_right} + {1'b0, bottom_left} + 13'd1;
  wire        antidiagonal_top_high = !antidiagonal_difference[12];

  wire [12:0] lower_sum = {1'b0, lower_left} + {1'b0, lower_right} + 13'd1;
  wire [12:0] bottom_sum = {1'b0, bottom_left} + {1'b0, bottom_right} + 13'd1;

  // pair stage
  wire pair_clock;

  clock_gate pair_gate (
    .clk        (lane_clock),
    .enable     (window_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (pair_clock)
  );

  reg [TAG_WIDTH-1:0] pair_tag;
  reg                 pair_enable;
  reg                 pair_row_odd;
  reg [11:0]          pair_high [0:3];
  reg [11:0]          pair_low [0:3];
  reg [11:0]          pair_gradient [0:3];
  reg [11:0]          pair_mean [0:3];
  reg [12:0]          centre_minus_threshold;
  reg [12:0]          centre_plus_threshold;
  reg [11:0]          pair_centre;
  reg [3:0]           pair_flags;
  reg [11:0]          pair_top;
  reg [11:0]          pair_upper;
  reg [11:0]          pair_lower;
  reg [11:0]          pair_bottom;

  always @(posedge pair_clock) begin
    pair_tag <= window_tag;
    pair_enable <= correct_enable;
    pair_row_odd <= centre_row_odd;

    pair_high[0] <= horizontal_left_high ? middle_left : middle_right;
    pair_low[0] <= horizontal_left_high ? middle_right : middle_left;
    pair_gradient[0] <= horizontal_left_high ? horizontal_difference[11:0] : horizontal_reverse[11:0];
    pair_mean[0] <= horizontal_sum[12:1];

    pair_high[1] <= vertical_top_high ? top_centre : bottom_centre;
    pair_low[1] <= vertical_top_high ? bottom_centre : top_centre;
    pair_gradient[1] <= vertical_top_high ? vertical_difference[11:0] : vertical_reverse[11:0];
    pair_mean[1] <= vertical_sum[12:1];

    pair_high[2] <= diagonal_top_high ? top_left : bottom_right;
    pair_low[2] <= diagonal_top_high ? bottom_right : top_left;
    pair_gradient[2] <= diagonal_top_high ? diagonal_difference[11:0] : diagonal_reverse[11:0];
    pair_mean[2] <= diagonal_sum[12:1];

    pair_high[3] <= antidiagonal_top_high ? top_right : bottom_left;
    pair_low[3] <= antidiagonal_top_high ? bottom_left : top_right;
    pair_gradient[3] <= antidiagonal_top_high ? antidiagonal_difference[11:0] : antidiagonal_reverse[11:0];
    pair_mean[3] <= antidiagonal_sum[12:1];

    centre_minus_threshold <= {1'b0, middle_centre} - {1'b0, threshold};
    centre_plus_threshold <= {1'b0, middle_centre} + {1'b0, threshold};
    pair_centre <= middle_centre;
    pair_flags <= middle_flags;

    pair_top <= top_centre;
    pair_upper <= upper_centre;
    pair_lower <= (lower_flags[0] | lower_flags[1]) ? lower_sum[12:1] : lower_centre;
    pair_bottom <= (bottom_flags[0] | bottom_flags[1]) ? bottom_sum[12:1] : bottom_centre;
  end

  // extremes and the lowest gradient, ties to the lower order
  wire [11:0] high_first = (pair_high[1] > pair_high[0]) ? pair_high[1] : pair_high[0];
  wire [11:0] high_second = (pair_high[3] > pair_high[2]) ? pair_high[3] : pair_high[2];
  wire [11:0] low_first = (pair_low[1] < pair_low[0]) ? pair_low[1] : pair_low[0];
  wire [11:0] low_second = (pair_low[3] < pair_low[2]) ? pair_low[3] : pair_low[2];

  wire        first_takes_vertical = pair_gradient[1] < pair_gradient[0];
  wire        second_takes_antidiagonal = pair_gradient[3] < pair_gradient[2];
  wire [11:0] gradient_first = first_takes_vertical ? pair_gradient[1] : pair_gradient[0];
  wire [11:0] gradient_second = second_takes_antidiagonal ? pair_gradient[3] : pair_gradient[2];
  wire [11:0] mean_first = first_takes_vertical ? pair_mean[1] : pair_mean[0];
  wire [11:0] mean_second = second_takes_antidiagonal ? pair_mean[3] : pair_mean[2];
  wire        takes_diagonals = gradient_second < gradient_first;

  // selection stage
  wire select_clock;

  clock_gate select_gate (
    .clk        (lane_clock),
    .enable     (pair_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  reg [TAG_WIDTH-1:0] select_tag;
  reg                 select_enable;
  reg                 select_row_odd;
  reg [11:0]          neighbour_max;
  reg [11:0]          neighbour_min;
  reg [11:0]          replacement;
  reg [12:0]          select_minus_threshold;
  reg [12:0]          select_plus_threshold;
  reg [11:0]          select_centre;
  reg [3:0]           select_flags;
  reg [11:0]          select_top;
  reg [11:0]          select_upper;
  reg [11:0]          select_lower;
  reg [11:0]          select_bottom;

  always @(posedge select_clock) begin
    select_tag <= pair_tag;
    select_enable <= pair_enable;
    select_row_odd <= pair_row_odd;
    neighbour_max <= (high_second > high_first) ? high_second : high_first;
    neighbour_min <= (low_second < low_first) ? low_second : low_first;
    replacement <= takes_diagonals ? mean_second : mean_first;
    select_minus_threshold <= centre_minus_threshold;
    select_plus_threshold <= centre_plus_threshold;
    select_centre <= pair_centre;
    select_flags <= pair_flags;
    select_top <= pair_top;
    select_upper <= pair_upper;
    select_lower <= pair_lower;
    select_bottom <= pair_bottom;
  end

  // detection and replacement
  wire dynamic = select_enable & (($signed(select_minus_threshold) > $signed({1'b0, neighbour_max})) | (select_plus_threshold < {1'b0, neighbour_min}));
  wire replaced = select_enable & (select_flags[0] | select_flags[1] | dynamic);
  wire [11:0] corrected_value = replaced ? replacement : select_centre;
  wire [3:0]  corrected_flags = select_enable ? {replaced, dynamic, select_flags[1:0]} : select_flags;

  // prepared column and its history
  wire prepared_clock;

  clock_gate prepared_gate (
    .clk        (lane_clock),
    .enable     (select_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (prepared_clock)
  );

  reg [TAG_WIDTH-1:0] prepared_tag;
  reg                 prepared_row_odd;
  reg [15:0]          prepared_pixel;
  reg [59:0]          history [0:HISTORY-1];

  integer depth;

  always @(posedge prepared_clock) begin
    prepared_tag <= select_tag;
    prepared_row_odd <= select_row_odd;
    prepared_pixel <= {corrected_flags, corrected_value};
    history[0] <= {select_bottom, select_lower, select_upper, select_top, corrected_value};
    for (depth = 1; depth < HISTORY; depth = depth + 1)
      history[depth] <= history[depth-1];
  end

  genvar entry;
  generate
    for (entry = 0; entry < HISTORY; entry = entry + 1) begin : export_history
      assign prepared_history[60*entry +: 60] = history[entry];
    end
  endgenerate

  assign corrected_valid = prepared_valid;
  assign corrected_tag = prepared_tag;
  assign corrected_pixel = prepared_pixel;

  // demosaic window, columns -2 to +2 around the output column
  wire [59:0] column_far_left = prepared_left[180 +: 60];
  wire [59:0] column_left = prepared_left[120 +: 60];
  wire [59:0] column_centre = prepared_left[60 +: 60];
  wire [59:0] column_right = prepared_left[0 +: 60];
  wire [59:0] column_far_right = history[0];

  wire [11:0] window_centre = column_centre[11:0];
  wire [11:0] window_top = column_centre[23:12];
  wire [11:0] window_upper = column_centre[35:24];
  wire [11:0] window_lower = column_centre[47:36];
  wire [11:0] window_bottom = column_centre[59:48];

  // pair sums
  wire sum_clock;

  clock_gate sum_gate (
    .clk        (lane_clock),
    .enable     (prepared_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (sum_clock)
  );

  reg [TAG_WIDTH-1:0] sum_tag;
  reg                 sum_green;
  reg                 sum_row_odd;
  reg [11:0]          sum_centre;
  reg [12:0]          horizontal_near;
  reg [12:0]          vertical_near;
  reg [12:0]          horizontal_far;
  reg [12:0]          vertical_far;
  reg [13:0]          diagonal_total;

  always @(posedge sum_clock) begin
    sum_tag <= prepared_tag;
    sum_green <= prepared_row_odd ^ (COLUMN_PARITY != 0);
    sum_row_odd <= prepared_row_odd;
    sum_centre <= window_centre;
    horizontal_near <= {1'b0, column_left[11:0]} + {1'b0, column_right[11:0]};
    vertical_near <= {1'b0, window_upper} + {1'b0, window_lower};
    horizontal_far <= {1'b0, column_far_left[11:0]} + {1'b0, column_far_right[11:0]};
    vertical_far <= {1'b0, window_top} + {1'b0, window_bottom};
    diagonal_total <= {2'b00, column_left[35:24]} + {2'b00, column_right[35:24]} + {2'b00, column_left[47:36]} + {2'b00, column_right[47:36]};
  end

  // operands of the two interpolated colours
  wire [15:0] centre_times_four = {2'b00, sum_centre, 2'b00};
  wire [15:0] centre_times_six = {2'b00, sum_centre, 2'b00} + {3'b000, sum_centre, 1'b0};
  wire [14:0] near_total = {2'b00, horizontal_near} + {2'b00, vertical_near};
  wire [14:0] far_total = {2'b00, horizontal_far} + {2'b00, vertical_far};
  wire [14:0] horizontal_far_diagonal = {2'b00, horizontal_far} + {1'b0, diagonal_total};
  wire [14:0] vertical_far_diagonal = {2'b00, vertical_far} + {1'b0, diagonal_total};

  wire operand_clock;

  clock_gate operand_gate (
    .clk        (lane_clock),
    .enable     (sum_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (operand_clock)
  );

  reg [TAG_WIDTH-1:0] operand_tag;
  reg                 operand_green;
  reg                 operand_row_odd;
  reg [11:0]          operand_centre;
  reg [15:0]          operand_base;
  reg [15:0]          first_positive;
  reg [14:0]          first_negative;
  reg [15:0]          second_positive;
  reg [14:0]          second_negative;

  always @(posedge operand_clock) begin
    operand_tag <= sum_tag;
    operand_green <= sum_green;
    operand_row_odd <= sum_row_odd;
    operand_centre <= sum_centre;
    operand_base <= sum_green ? centre_times_six : centre_times_four;
    first_positive <= sum_green ? {1'b0, horizontal_near, 2'b00} : {near_total, 1'b0};
    first_negative <= sum_green ? horizontal_far_diagonal : far_total;
    second_positive <= sum_green ? {1'b0, vertical_near, 2'b00} : {1'b0, diagonal_total, 1'b0};
    second_negative <= sum_green ? vertical_far_diagonal : far_total;
  end

  // rounded and clamped colours
  wire [17:0] first_sum = {2'b00, operand_base} + {2'b00, first_positive} - {3'b000, first_negative} + 18'd4;
  wire [17:0] second_sum = {2'b00, operand_base} + {2'b00, second_positive} - {3'b000, second_negative} + 18'd4;
  wire [11:0] first_colour = first_sum[17] ? 12'd0 : ((first_sum[16:15] != 2'b00) ? 12'hFFF : first_sum[14:3]);
  wire [11:0] second_colour = second_sum[17] ? 12'd0 : ((second_sum[16:15] != 2'b00) ? 12'hFFF : second_sum[14:3]);

  wire output_clock;

  clock_gate output_gate (
    .clk        (lane_clock),
    .enable     (operand_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  reg [TAG_WIDTH-1:0] output_tag;

  // red in bits 11:0, green 23:12, blue 35:24
  always @(posedge output_clock) begin
    output_tag <= operand_tag;
    if (operand_green) begin
      if (operand_row_odd)
        rgb <= {first_colour, operand_centre, second_colour};
      else
        rgb <= {second_colour, operand_centre, first_colour};
    end else begin
      if (operand_row_odd)
        rgb <= {operand_centre, first_colour, second_colour};
      else
        rgb <= {second_colour, first_colour, operand_centre};
    end
  end

  assign rgb_valid = output_valid;
  assign rgb_tag = output_tag;

endmodule

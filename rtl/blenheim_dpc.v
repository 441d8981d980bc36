module blenheim_dpc #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst_n,

  input                    s_raw_tvalid,
  output                   s_raw_tready,
  input  [12*LANES-1:0]    s_raw_tdata,
  input  [5:0]             s_raw_tuser,
  input                    s_raw_tlast,

  output                   m_rgb_tvalid,
  input                    m_rgb_tready,
  output [36*LANES-1:0]    m_rgb_tdata,
  output [5:0]             m_rgb_tuser,
  output                   m_rgb_tlast,

  input                    switch_valid,
  output                   switch_ready,
  input  [1:0]             switch_context,

  input                    ring_clk,
  input                    ring_rst_n,
  input  [3:0]             ring_node_id,
  input  [7:0]             ring_in_data,
  input                    ring_in_ctrl,
  output [7:0]             ring_out_data,
  output                   ring_out_ctrl,

  input                    scan_en,
  input  [15:0]            scan_in,
  output [15:0]            scan_out
);

  localparam TAG_WIDTH = 16;
  localparam HISTORY = 1 + (4 + LANES - 1) / LANES;
  localparam QUEUE_DEPTH = 16;
  localparam CREDITS = QUEUE_DEPTH + 1;

  assign scan_out = 16'd0;

  // retimed core reset, with a second copy that only gates the handshake outputs so that the
  // reset tree does not load their path to the ports
  reg reset_n;
  reg port_reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
    port_reset_n <= rst_n;
  end

  // context and band control
  wire        stream_enable;
  wire        streaming;
  wire        band_end_accept;
  wire        credits_full;
  wire        statistics_busy;
  wire        tracker_busy;
  wire        line_buffers_busy;
  wire [1:0]  current_context;
  wire        state_load;
  wire [12:0] load_row;
  wire [3:0]  load_stripe;
  wire [1:0]  load_rotation;
  wire [12:0] next_row;
  wire [3:0]  stripe;
  wire [1:0]  next_rotation;
  wire [11:0] current_threshold;
  wire [11:0] current_frame_width;
  wire [11:0] current_frame_height;
  wire        switch_scan_start;
  wire        switch_scan_learning;
  wire [1:0]  switch_scan_context;
  wire        transfer_read;
  wire [7:0]  transfer_read_address;
  wire [127:0] transfer_read_data;
  wire        transfer_write;
  wire [7:0]  transfer_write_address;
  wire [127:0] transfer_write_data;

  wire [47:0]  defect_threshold;
  wire [11:0]  learn_threshold;
  wire [47:0]  frame_width;
  wire [47:0]  frame_height;
  wire [143:0] zone_column_bound;
  wire [143:0] zone_row_bound;

  context_switch switch_control (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .reset_request_n       (rst_n),
    .switch_valid          (switch_valid),
    .switch_ready          (switch_ready),
    .switch_context        (switch_context),
    .stream_enable         (stream_enable),
    .streaming             (streaming),
    .band_end_accept       (band_end_accept),
    .credits_full          (credits_full),
    .statistics_busy       (statistics_busy),
    .tracker_busy          (tracker_busy),
    .line_buffers_busy     (line_buffers_busy),
    .current_context       (current_context),
    .state_load            (state_load),
    .load_row              (load_row),
    .load_stripe           (load_stripe),
    .load_rotation         (load_rotation),
    .next_row              (next_row),
    .stripe                (stripe),
    .next_rotation         (next_rotation),
    .defect_threshold      (defect_threshold),
    .frame_width           (frame_width),
    .frame_height          (frame_height),
    .current_threshold     (current_threshold),
    .current_frame_width   (current_frame_width),
    .current_frame_height  (current_frame_height),
    .switch_scan_start     (switch_scan_start),
    .switch_scan_learning  (switch_scan_learning),
    .switch_scan_context   (switch_scan_context),
    .transfer_read         (transfer_read),
    .transfer_read_address (transfer_read_address),
    .transfer_read_data    (transfer_read_data),
    .transfer_write        (transfer_write),
    .transfer_write_address(transfer_write_address),
    .transfer_write_data   (transfer_write_data)
  );

  // raw stream
  wire                     credit_return;
  wire                     beat_valid;
  wire [TAG_WIDTH-1:0]     beat_tag;
  wire [12*LANES-1:0]      beat_data;
  wire [12:0]              row_index;
  wire                     row_stripe_start;
  wire                     row_band_start;
  wire                     row_frame_start;
  wire                     marker_error_set;

  raw_input #(
    .LANES  (LANES),
    .CREDITS(CREDITS)
  ) input_stage (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .port_reset_n    (port_reset_n),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (s_raw_tready),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .stream_enable   (stream_enable),
    .current_context (current_context),
    .credit_return   (credit_return),
    .credits_full    (credits_full),
    .state_load      (state_load),
    .load_row        (load_row),
    .load_stripe     (load_stripe),
    .load_rotation   (load_rotation),
    .next_row        (next_row),
    .stripe          (stripe),
    .next_rotation   (next_rotation),
    .band_end_accept (band_end_accept),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_data       (beat_data),
    .row_index       (row_index),
    .row_stripe_start(row_stripe_start),
    .row_band_start  (row_band_start),
    .row_frame_start (row_frame_start),
    .marker_error_set(marker_error_set)
  );

  // defect flags
  wire                 table_write;
  wire [5:0]           table_index;
  wire [10:0]          table_entry;
  wire                 flagged_valid;
  wire [TAG_WIDTH-1:0] flagged_tag;
  wire [16*LANES-1:0]  flagged_pixels;

  defect_lookup #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) lookup (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_data       (beat_data),
    .row_stripe_start(row_stripe_start),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .flagged_valid   (flagged_valid),
    .flagged_tag     (flagged_tag),
    .flagged_pixels  (flagged_pixels)
  );

  // line buffers and window
  wire                       window_valid;
  wire [TAG_WIDTH-1:0]       window_tag;
  wire [12*(LANES+4)-1:0]    window_top;
  wire [12*(LANES+4)-1:0]    window_upper;
  wire [16*(LANES+4)-1:0]    window_middle;
  wire [14*(LANES+4)-1:0]    window_lower;
  wire [14*(LANES+4)-1:0]    window_bottom;
  wire [LANES-1:0]           correct_enable;
  wire [LANES-1:0]           corrected_valid;
  wire [TAG_WIDTH-1:0]       corrected_tag [0:LANES-1];
  wire [16*LANES-1:0]        corrected_pixels;
  wire [LANES-1:0]           rgb_valid;
  wire [TAG_WIDTH-1:0]       rgb_tag [0:LANES-1];
  wire [36*LANES-1:0]        rgb;
  wire [60*HISTORY-1:0]      prepared_history [0:LANES-1];

  line_buffers #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) buffers (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .read_valid            (beat_valid),
    .read_column           (beat_tag[8:0]),
    .beat_valid            (flagged_valid),
    .beat_tag              (flagged_tag),
    .beat_pixels           (flagged_pixels),
    .window_valid          (window_valid),
    .window_tag            (window_tag),
    .window_top            (window_top),
    .window_upper          (window_upper),
    .window_middle         (window_middle),
    .window_lower          (window_lower),
    .window_bottom         (window_bottom),
    .correct_enable        (correct_enable),
    .writeback_valid       (corrected_valid[0]),
    .writeback_tag         (corrected_tag[0]),
    .writeback_pixels      (corrected_pixels),
    .transfer_read         (transfer_read),
    .transfer_read_address (transfer_read_address),
    .transfer_read_data    (transfer_read_data),
    .transfer_write        (transfer_write),
    .transfer_write_address(transfer_write_address),
    .transfer_write_data   (transfer_write_data),
    .busy                  (line_buffers_busy)
  );

  // lane l corrects column n-2+l of the beat that starts at column n, and demosaics column n-4+l
  genvar lane;
  genvar back;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire [239:0] prepared_left;

      for (back = 1; back <= 4; back = back + 1) begin : left_columns
        localparam DEPTH = (back > lane) ? (back - lane + LANES - 1) / LANES : 0;
        localparam SOURCE = lane - back + DEPTH * LANES;
        assign prepared_left[60*(back-1) +: 60] = prepared_history[SOURCE][60*DEPTH +: 60];
      end

      pixel_lane #(
        .COLUMN_PARITY(lane % 2),
        .HISTORY      (HISTORY),
        .TAG_WIDTH    (TAG_WIDTH)
      ) pixel (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .window_valid    (window_valid),
        .window_tag      (window_tag),
        .correct_enable  (correct_enable[lane]),
        .centre_row_odd  (window_tag[15]),
        .threshold       (current_threshold),
        .top_left        (window_top[12*lane +: 12]),
        .top_centre      (window_top[12*(lane+2) +: 12]),
        .top_right       (window_top[12*(lane+4) +: 12]),
        .upper_centre    (window_upper[12*(lane+2) +: 12]),
        .middle_left     (window_middle[16*lane +: 12]),
        .middle_centre   (window_middle[16*(lane+2) +: 12]),
        .middle_right    (window_middle[16*(lane+4) +: 12]),
        .middle_flags    (window_middle[16*(lane+2) + 12 +: 4]),
        .lower_left      (window_lower[14*lane +: 12]),
        .lower_centre    (window_lower[14*(lane+2) +: 12]),
        .lower_right     (window_lower[14*(lane+4) +: 12]),
        .lower_flags     (window_lower[14*(lane+2) + 12 +: 2]),
        .bottom_left     (window_bottom[14*lane +: 12]),
        .bottom_centre   (window_bottom[14*(lane+2) +: 12]),
        .bottom_right    (window_bottom[14*(lane+4) +: 12]),
        .bottom_flags    (window_bottom[14*(lane+2) + 12 +: 2]),
        .corrected_valid (corrected_valid[lane]),
        .corrected_tag   (corrected_tag[lane]),
        .corrected_pixel (corrected_pixels[16*lane +: 16]),
        .prepared_history(prepared_history[lane]),
        .prepared_left   (prepared_left),
        .rgb_valid       (rgb_valid[lane]),
        .rgb_tag         (rgb_tag[lane]),
        .rgb             (rgb[36*lane +: 36])
      );
    end
  endgenerate

  // register ring and configuration
  wire        request;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire [31:0] acknowledge_data;
  wire        tracker_request;
  wire        tracker_write;
  wire [7:0]  tracker_address;
  wire [31:0] tracker_write_data;
  wire        tracker_done;
  wire [31:0] tracker_read_data;
  wire        statistics_request;
  wire [8:0]  statistics_address;
  wire        statistics_done;
  wire [31:0] statistics_read_data;
  wire [3:0]  frame_done_set;
  wire [3:0]  frame_done_half;
  wire        tracker_clear_busy;
  wire        statistics_clear_busy;
  wire        clear_start;

  ring_node ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .ring_node_id    (ring_node_id),
    .ring_in_data    (ring_in_data),
    .ring_in_ctrl    (ring_in_ctrl),
    .ring_out_data   (ring_out_data),
    .ring_out_ctrl   (ring_out_ctrl),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .acknowledge_data(acknowledge_data),
    .core_reset_n    (reset_n)
  );

  config_registers registers (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .tracker_request     (tracker_request),
    .tracker_write       (tracker_write),
    .tracker_address     (tracker_address),
    .tracker_write_data  (tracker_write_data),
    .tracker_done        (tracker_done),
    .tracker_read_data   (tracker_read_data),
    .statistics_request  (statistics_request),
    .statistics_address  (statistics_address),
    .statistics_done     (statistics_done),
    .statistics_read_data(statistics_read_data),
    .defect_threshold    (defect_threshold),
    .learn_threshold     (learn_threshold),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .zone_column_bound   (zone_column_bound),
    .zone_row_bound      (zone_row_bound),
    .frame_done_set      (frame_done_set),
    .frame_done_half     (frame_done_half),
    .clear_busy          (tracker_clear_busy | statistics_clear_busy),
    .streaming           (streaming),
    .current_context     (current_context),
    .marker_error_set    (marker_error_set),
    .clear_start         (clear_start)
  );

  // defect tracker
  defect_tracker #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) tracker (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .row_start           (beat_valid & beat_tag[9]),
    .row_index           (row_index),
    .stripe              (stripe),
    .current_context     (current_context),
    .current_frame_width (current_frame_width),
    .current_frame_height(current_frame_height),
    .learn_threshold     (learn_threshold),
    .switch_scan_start   (switch_scan_start),
    .switch_scan_learning(switch_scan_learning),
    .switch_scan_context (switch_scan_context),
    .switch_scan_row     (next_row),
    .switch_scan_stripe  (stripe),
    .corrected_valid     (corrected_valid[0]),
    .corrected_tag       (corrected_tag[0]),
    .corrected_pixels    (corrected_pixels),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_entry         (table_entry),
    .tracker_request     (tracker_request),
    .tracker_write       (tracker_write),
    .tracker_address     (tracker_address),
    .tracker_write_data  (tracker_write_data),
    .tracker_done        (tracker_done),
    .tracker_read_data   (tracker_read_data),
    .clear_start         (clear_start),
    .clear_busy          (tracker_clear_busy),
    .busy                (tracker_busy)
  );

  // output queue and statistics
  wire                  pixel_valid;
  wire [36*LANES-1:0]   pixel_rgb;
  wire [1:0]            pixel_context;
  wire [11:0]           pixel_frame_row;
  wire signed [12:0]    pixel_frame_column;
  wire                  pixel_row_end;

  rgb_output #(
    .LANES    (LANES),
    .DEPTH    (QUEUE_DEPTH),
    .TAG_WIDTH(TAG_WIDTH)
  ) output_stage (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rgb_valid         (rgb_valid[0]),
    .rgb_tag           (rgb_tag[0]),
    .rgb               (rgb),
    .row_index         (row_index),
    .stripe            (stripe),
    .row_band_start    (row_band_start),
    .current_context   (current_context),
    .port_reset_n      (port_reset_n),
    .m_rgb_tvalid      (m_rgb_tvalid),
    .m_rgb_tready      (m_rgb_tready),
    .m_rgb_tdata       (m_rgb_tdata),
    .m_rgb_tuser       (m_rgb_tuser),
    .m_rgb_tlast       (m_rgb_tlast),
    .credit_return     (credit_return),
    .pixel_valid       (pixel_valid),
    .pixel_rgb         (pixel_rgb),
    .pixel_context     (pixel_context),
    .pixel_frame_row   (pixel_frame_row),
    .pixel_frame_column(pixel_frame_column),
    .pixel_row_end     (pixel_row_end)
  );

  statistics #(
    .LANES(LANES)
  ) zone_statistics (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_valid),
    .pixel_rgb          (pixel_rgb),
    .pixel_context      (pixel_context),
    .pixel_frame_row    (pixel_frame_row),
    .pixel_frame_column (pixel_frame_column),
    .pixel_row_end      (pixel_row_end),
    .frame_start        (beat_valid & beat_tag[9] & row_frame_start),
    .frame_start_context(current_context),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .zone_column_bound  (zone_column_bound),
    .zone_row_bound     (zone_row_bound),
    .busy               (statistics_busy),
    .clear_start        (clear_start),
    .clear_busy         (statistics_clear_busy),
    .ring_request       (statistics_request),
    .ring_address       (statistics_address),
    .ring_done          (statistics_done),
    .ring_read_data     (statistics_read_data),
    .frame_done_set     (frame_done_set),
    .frame_done_half    (frame_done_half)
  );

endmodule

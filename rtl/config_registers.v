module config_registers (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          request,
  input          request_write,
  input  [15:0]  request_address,
  input  [31:0]  request_data,
  output         acknowledge,
  output [31:0]  acknowledge_data,
  output         tracker_request,
  output         tracker_write,
  output [7:0]   tracker_address,
  output [31:0]  tracker_write_data,
  input          tracker_done,
  input  [31:0]  tracker_read_data,
  output         statistics_request,
  output [8:0]   statistics_address,
  input          statistics_done,
  input  [31:0]  statistics_read_data,
  output [47:0]  defect_threshold,
  output [11:0]  learn_threshold,
  output [47:0]  frame_width,
  output [47:0]  frame_height,
  output [143:0] zone_column_bound,
  output [143:0] zone_row_bound,
  input  [3:0]   frame_done_set,
  input  [3:0]   frame_done_half,
  input          clear_busy,
  input          streaming,
  input  [1:0]   current_context,
  input          marker_error_set,
  output         clear_start
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DECODE = 3'd1;
  localparam [2:0] STATE_ACCESS = 3'd2;
  localparam [2:0] STATE_MEMORY = 3'd3;
  localparam [2:0] STATE_ACKNOWLEDGE = 3'd4;

  localparam [3:0] OFFSET_STATUS = 4'hA;

  genvar context_index;
  genvar field;

  // request crossing
  wire request_seen;

  sync_2ff request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .data_in (request),
    .data_out(request_seen)
  );

  reg  [2:0]  state;
  reg         access_write;
  reg  [15:0] access_address;
  reg  [31:0] access_data;
  reg         access_abandoned;

  reg         target_context;
  reg         target_command;
  reg         target_global;
  reg         target_tracker;
  reg         target_statistics;

  reg         tracker_pending;
  reg         statistics_pending;
  reg         acknowledge_hold;
  reg  [31:0] acknowledge_value;
  reg         clear_pulse;

  reg  [3:0]  frame_done;
  reg  [3:0]  completed_half;
  reg         marker_error;

  wire latch_request = state == STATE_IDLE && request_seen;
  wire [1:0] access_context = access_address[5:4];
  wire [3:0] access_offset = access_address[3:0];
  wire register_write = state == STATE_ACCESS && request_seen && access_write;
  wire register_read = state == STATE_ACCESS && request_seen && !access_write;
  wire context_write = register_write && target_context;
  wire status_write = context_write && access_offset == OFFSET_STATUS;
  wire global_write = register_write && target_global;
  wire memory_done = (tracker_pending && tracker_done) || (statistics_pending && statistics_done);
  wire [31:0] memory_data = tracker_pending ? tracker_read_data : statistics_read_data;

  // unit clock gate
  wire unit_enable = !reset_n || request_seen || state != STATE_IDLE || (|frame_done_set) || marker_error_set;
  wire unit_clk;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // register bank gates
  wire access_clk;
  wire acknowledge_clk;
  wire status_clk;

  clock_gate access_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || latch_request),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  clock_gate acknowledge_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || register_read || (state == STATE_MEMORY && memory_done)),
    .test_enable(scan_en),
    .gated_clk  (acknowledge_clk)
  );

  clock_gate status_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || (|frame_done_set) || marker_error_set || status_write || global_write),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  // access sequence
  always @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  always @(posedge unit_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      access_abandoned <= 1'b0;
      tracker_pending <= 1'b0;
      statistics_pending <= 1'b0;
      acknowledge_hold <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= 1'b0;
      case (state)
        STATE_IDLE: begin
          access_abandoned <= 1'b0;
          if (request_seen)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (request_seen)
            state <= STATE_ACCESS;
          else
            state <= STATE_IDLE;
        end
        STATE_ACCESS: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end else if (target_tracker) begin
            tracker_pending <= 1'b1;
            state <= STATE_MEMORY;
          end else if (target_statistics && !access_write) begin
            statistics_pending <= 1'b1;
            state <= STATE_MEMORY;
          end else begin
            acknowledge_hold <= 1'b1;
            clear_pulse <= access_write && target_command && access_data[0];
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_MEMORY: begin
          if (!request_seen)
            access_abandoned <= 1'b1;
          if (memory_done) begin
            tracker_pending <= 1'b0;
            statistics_pending <= 1'b0;
            if (request_seen && !access_abandoned) begin
              acknowledge_hold <= 1'b1;
              state <= STATE_ACKNOWLEDGE;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_hold <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // address decode, registered while the access waits in STATE_DECODE
  always @(posedge unit_clk) begin
    if (!reset_n) begin
      target_context <= 1'b0;
      target_command <= 1'b0;
      target_global <= 1'b0;
      target_tracker <= 1'b0;
      target_statistics <= 1'b0;
    end else if (state == STATE_DECODE) begin
      target_context <= access_address[15:6] == 10'd0 && access_offset <= OFFSET_STATUS;
      target_command <= access_address == 16'h0040;
      target_global <= access_address == 16'h0041;
      target_tracker <= access_address[15:8] == 8'h10;
      target_statistics <= access_address[15:9] == 7'h10;
    end
  end

  // configuration registers, one gate each
  wire [12*64-1:0] register_file;

  generate
    for (context_index = 0; context_index < 4; context_index = context_index + 1) begin : context_bank
      for (field = 0; field < 10; field = field + 1) begin : field_bank
        localparam WIDTH = field == 1 ? 3 : 12;
        localparam [11:0] RESET_VALUE = field == 0 ? 12'd256
                                      : field == 1 ? 12'd4
                                      : field == 2 ? 12'd3840
                                      : field == 3 ? 12'd2160
                                      : field <= 6 ? 12'd960 * (field - 3)
                                      : 12'd540 * (field - 6);
        wire field_clk;
        reg [WIDTH-1:0] value;

        clock_gate field_gate (
          .clk        (unit_clk),
          .enable     (!reset_n || (context_write && access_context == context_index && access_offset == field)),
          .test_enable(scan_en),
          .gated_clk  (field_clk)
        );

        always @(posedge field_clk) begin
          if (!reset_n)
            value <= RESET_VALUE[WIDTH-1:0];
          else
            value <= access_data[WIDTH-1:0];
        end

        assign register_file[12*(16*context_index + field) +: 12] = {{(12-WIDTH){1'b0}}, value};
      end

      assign register_file[12*(16*context_index + 10) +: 12] = {10'd0, completed_half[context_index], frame_done[context_index]};
      assign register_file[12*(16*context_index + 11) +: 60] = 60'd0;

      assign defect_threshold[12*context_index +: 12] = register_file[12*(16*context_index + 0) +: 12];
      assign learn_threshold[3*context_index +: 3] = register_file[12*(16*context_index + 1) +: 3];
      assign frame_width[12*context_index +: 12] = register_file[12*(16*context_index + 2) +: 12];
      assign frame_height[12*context_index +: 12] = register_file[12*(16*context_index + 3) +: 12];
      assign zone_column_bound[36*context_index +: 36] = register_file[12*(16*context_index + 4) +: 36];
      assign zone_row_bound[36*context_index +: 36] = register_file[12*(16*context_index + 7) +: 36];
    end
  endgenerate

  // status bits, set wins over a write-1-to-clear in the same cycle
  always @(posedge status_clk) begin
    if (!reset_n) begin
      frame_done <= 4'd0;
      completed_half <= 4'd0;
      marker_error <= 1'b0;
    end else begin
      frame_done <= frame_done_set | (frame_done & ~({4{status_write && access_data[0]}} & (4'd1 << access_context)));
      completed_half <= (frame_done_set & frame_done_half) | (~frame_done_set & completed_half);
      marker_error <= marker_error_set || (marker_error && !(global_write && access_data[4]));
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (target_global)
      read_value[4:0] = {marker_error, current_context, streaming, clear_busy};
    else if (target_context)
      read_value[11:0] = register_file[12*{access_context, access_offset} +: 12];
  end

  always @(posedge acknowledge_clk) begin
    if (!reset_n)
      acknowledge_value <= 32'd0;
    else if (state == STATE_MEMORY)
      acknowledge_value <= memory_data;
    else
      acknowledge_value <= read_value;
  end

  assign acknowledge = acknowledge_hold;
  assign acknowledge_data = acknowledge_value;
  assign tracker_request = tracker_pending;
  assign tracker_write = access_write;
  assign tracker_address = access_address[7:0];
  assign tracker_write_data = access_data;
  assign statistics_request = statistics_pending;
  assign statistics_address = access_address[8:0];
  assign clear_start = clear_pulse;

endmodule

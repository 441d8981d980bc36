module statistics #(
  parameter LANES = 2
) (
  input                     clk,
  input                     reset_n,
  input                     scan_en,
  input                     pixel_valid,
  input  [36*LANES-1:0]     pixel_rgb,
  input  [1:0]              pixel_context,
  input  [11:0]             pixel_frame_row,
  input  signed [12:0]      pixel_frame_column,
  input                     pixel_row_end,
  input                     frame_start,
  input  [1:0]              frame_start_context,
  input  [47:0]             frame_width,
  input  [47:0]             frame_height,
  input  [143:0]            zone_column_bound,
  input  [143:0]            zone_row_bound,
  output                    busy,
  input                     clear_start,
  output                    clear_busy,
  input                     ring_request,
  input  [8:0]              ring_address,
  output                    ring_done,
  output [31:0]             ring_read_data,
  output [3:0]              frame_done_set,
  output [3:0]              frame_done_half
);

  localparam SUM_WIDTH = 21;
  localparam COUNT_WIDTH = 9;
  localparam ADDEND_WIDTH = 14;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_UPDATE = 2'd1;
  localparam [1:0] STATE_CLEAR = 2'd2;

  // a row update reads word k at step 2k and writes it back at step 2k+3
  localparam [4:0] LAST_READ_STEP = 5'd26;
  localparam [4:0] LAST_UPDATE_STEP = 5'd29;

  integer lane;
  integer colour;
  genvar bank;
  genvar group;

  // input stage
  reg                  input_valid;
  reg [36*LANES-1:0]   input_rgb;
  reg [1:0]            input_context;
  reg [11:0]           input_row;
  reg signed [12:0]    input_column;
  reg                  input_row_end;

  // classification stage
  reg                  class_valid;
  reg                  class_row_end;
  reg [1:0]            class_context;
  reg [1:0]            class_zone_row;
  reg                  class_completes;
  reg [LANES-1:0]      class_inside;
  reg [2*LANES-1:0]    class_zone_column;
  reg [4*LANES-1:0]    class_bin;
  reg [36*LANES-1:0]   class_rgb;

  // addend stage
  reg                  addend_valid;
  reg                  addend_row_end;
  reg [1:0]            addend_context;
  reg [1:0]            addend_zone_row;
  reg                  addend_completes;
  reg [12*ADDEND_WIDTH-1:0] zone_addend;
  reg [3:0]            zone_hit;
  reg [16*3-1:0]       bin_addend;
  reg [15:0]           bin_hit;

  // row banks
  reg                  bank_select;
  reg [1:0]            bank_ready;
  reg [1:0]            bank_clear;
  wire [3:0]           bank_context;
  wire [3:0]           bank_zone_row;
  wire [1:0]           bank_completes;
  wire [24*SUM_WIDTH-1:0] zone_sums;
  wire [32*COUNT_WIDTH-1:0] bin_counts;

  // sequencer
  reg [1:0]            state;
  reg [4:0]            step;
  reg                  job_bank;
  reg [1:0]            job_context;
  reg                  job_half;
  reg [1:0]            job_zone_row;
  reg                  job_completes;
  reg [3:0]            half;
  reg                  frame_clear_pending;
  reg [1:0]            frame_clear_context;
  reg                  sweep_active;
  reg [7:0]            sweep_address;

  reg                  port_enable;
  reg                  port_write;
  reg                  port_sweep;
  reg [7:0]            port_address;
  reg                  read_returning;
  reg [63:0]           memory_data;
  reg [63:0]           operand;
  reg [65:0]           result;

  reg                  ring_busy;
  reg [2:0]            ring_token;
  reg                  ring_half;
  reg                  ring_done_pulse;
  reg [31:0]           ring_value;
  reg [3:0]            done_set;
  reg [3:0]            done_half;

  wire [63:0]          memory_read_data;

  // unit clock gate
  wire sequencer_active = state != STATE_IDLE || (|bank_ready) || frame_clear_pending || sweep_active
                          || (|bank_clear) || port_enable || read_returning || ring_busy || (|done_set);
  wire unit_enable = !reset_n || pixel_valid || input_valid || class_valid || addend_valid || frame_start || clear_start
                     || ring_request || sequencer_active;
  wire unit_clk;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // input stage
  wire input_clk;

  clock_gate input_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || pixel_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always @(posedge unit_clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= pixel_valid;
  end

  always @(posedge input_clk) begin
    input_rgb <= pixel_rgb;
    input_context <= pixel_context;
    input_row <= pixel_frame_row;
    input_column <= pixel_frame_column;
    input_row_end <= pixel_row_end;
  end

  // classification: frame bounds, zone and luminance bin of every lane
  wire [11:0] width = frame_width[12*input_context +: 12];
  wire [11:0] height = frame_height[12*input_context +: 12];
  wire [35:0] column_bounds = zone_column_bound[36*input_context +: 36];
  wire [35:0] row_bounds = zone_row_bound[36*input_context +: 36];
  wire [12:0] last_column = {1'b0, width} - 13'd1;
  wire row_inside = input_row < height;
  wire row_last = {1'b0, input_row} == {1'b0, height} - 13'd1;

  reg [LANES-1:0]   lane_inside;
  reg [2*LANES-1:0] lane_zone_column;
  reg [4*LANES-1:0] lane_bin;
  reg               lane_last_column;
  reg [1:0]         zone_row;
  reg signed [12:0] column;
  reg [3:0]         luminance_bin;
  reg [10:0]        luminance_fraction_unused;

  always @(*) begin
    lane_last_column = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      column = input_column + lane[12:0];
      lane_inside[lane] = !column[12] && column[11:0] < width && row_inside;
      lane_zone_column[2*lane +: 2] = {1'b0, column[11:0] >= column_bounds[11:0]}
                                      + {1'b0, column[11:0] >= column_bounds[23:12]}
                                      + {1'b0, column[11:0] >= column_bounds[35:24]};
      {luminance_bin, luminance_fraction_unused} = {2'd0, input_rgb[36*lane +: 12], 1'b0}
                                                    + {1'b0, input_rgb[36*lane + 12 +: 12], 2'd0}
                                                    + {3'd0, input_rgb[36*lane + 12 +: 12]}
                                                    + {3'd0, input_rgb[36*lane + 24 +: 12]};
      lane_bin[4*lane +: 4] = luminance_bin;
      if (column == last_column)
        lane_last_column = 1'b1;
    end
    zone_row = {1'b0, input_row >= row_bounds[11:0]}
               + {1'b0, input_row >= row_bounds[23:12]}
               + {1'b0, input_row >= row_bounds[35:24]};
  end

  wire class_clk;

  clock_gate class_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || input_valid),
    .test_enable(scan_en),
    .gated_clk  (class_clk)
  );

  always @(posedge unit_clk) begin
    if (!reset_n)
      class_valid <= 1'b0;
    else
      class_valid <= input_valid;
  end

  always @(posedge class_clk) begin
    class_row_end <= input_row_end;
    class_context <= input_context;
    class_zone_row <= zone_row;
    class_completes <= row_last && lane_last_column;
    class_inside <= lane_inside;
    class_zone_column <= lane_zone_column;
    class_bin <= lane_bin;
    class_rgb <= input_rgb;
  end

  // per-zone and per-bin additions of one beat
  reg [12*ADDEND_WIDTH-1:0] zone_addend_next;
  reg [3:0]                 zone_hit_next;
  reg [16*3-1:0]            bin_addend_next;
  reg [15:0]                bin_hit_next;
  reg                       lane_in_zone;
  reg                       lane_in_bin;
  integer                   zone;
  integer                   bin;

  always @(*) begin
    for (zone = 0; zone < 4; zone = zone + 1) begin
      zone_hit_next[zone] = 1'b0;
      for (colour = 0; colour < 3; colour = colour + 1)
        zone_addend_next[ADDEND_WIDTH*(3*zone + colour) +: ADDEND_WIDTH] = {ADDEND_WIDTH{1'b0}};
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_in_zone = class_inside[lane] && class_zone_column[2*lane +: 2] == zone[1:0];
        zone_hit_next[zone] = zone_hit_next[zone] || lane_in_zone;
        for (colour = 0; colour < 3; colour = colour + 1)
          if (lane_in_zone)
            zone_addend_next[ADDEND_WIDTH*(3*zone + colour) +: ADDEND_WIDTH] = zone_addend_next[ADDEND_WIDTH*(3*zone + colour) +: ADDEND_WIDTH]
                                                                              + {2'b00, class_rgb[36*lane + 12*colour +: 12]};
      end
    end
    for (bin = 0; bin < 16; bin = bin + 1) begin
      bin_hit_next[bin] = 1'b0;
      bin_addend_next[3*bin +: 3] = 3'd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_in_bin = class_inside[lane] && class_bin[4*lane +: 4] == bin[3:0];
        bin_hit_next[bin] = bin_hit_next[bin] || lane_in_bin;
        if (lane_in_bin)
          bin_addend_next[3*bin +: 3] = bin_addend_next[3*bin +: 3] + 3'd1;
      end
    end
  end

  // addend stage
  wire addend_clk;

  clock_gate addend_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || class_valid),
    .test_enable(scan_en),
    .gated_clk  (addend_clk)
  );

  always @(posedge unit_clk) begin
    if (!reset_n)
      addend_valid <= 1'b0;
    else
      addend_valid <= class_valid;
  end

  always @(posedge addend_clk) begin
    addend_row_end <= class_row_end;
    addend_context <= class_context;
    addend_zone_row <= class_zone_row;
    addend_completes <= class_completes;
    zone_addend <= zone_addend_next;
    zone_hit <= zone_hit_next;
    bin_addend <= bin_addend_next;
    bin_hit <= bin_hit_next;
  end

  // row banks: bank b holds zone sums 12b..12b+11 and bin counts 16b..16b+15
  wire row_end = addend_valid && addend_row_end;
  wire update_ready = |bank_ready;
  wire update_start = state == STATE_IDLE && !frame_clear_pending && update_ready;
  wire update_bank = !bank_ready[0];
  wire [1:0] update_taken = {2{update_start}} & (update_bank ? 2'b10 : 2'b01);

  always @(posedge unit_clk) begin
    if (!reset_n) begin
      bank_select <= 1'b0;
      bank_ready <= 2'b00;
    end else begin
      if (row_end)
        bank_select <= !bank_select;
      bank_ready <= (bank_ready & ~update_taken) | ({2{row_end}} & (bank_select ? 2'b10 : 2'b01));
    end
  end

  wire [1:0] bank_accumulate = {2{addend_valid}} & (bank_select ? 2'b10 : 2'b01);
  wire [1:0] bank_empty = {2{!reset_n}} | bank_clear;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : row_bank
      reg [1:0] row_context;
      reg [1:0] row_zone_row;
      reg       row_completes;
      wire      label_clk;

      clock_gate label_gate (
        .clk        (unit_clk),
        .enable     (bank_empty[bank] || bank_accumulate[bank]),
        .test_enable(scan_en),
        .gated_clk  (label_clk)
      );

      always @(posedge label_clk) begin
        if (bank_empty[bank]) begin
          row_completes <= 1'b0;
        end else begin
          row_context <= addend_context;
          row_zone_row <= addend_zone_row;
          row_completes <= row_completes || addend_completes;
        end
      end

      assign bank_context[2*bank +: 2] = row_context;
      assign bank_zone_row[2*bank +: 2] = row_zone_row;
      assign bank_completes[bank] = row_completes;

      for (group = 0; group < 4; group = group + 1) begin : zone_column_group
        reg [SUM_WIDTH-1:0] red_sum;
        reg [SUM_WIDTH-1:0] green_sum;
        reg [SUM_WIDTH-1:0] blue_sum;
        wire                zone_clk;

        clock_gate zone_gate (
          .clk        (unit_clk),
          .enable     (bank_empty[bank] || (bank_accumulate[bank] && zone_hit[group])),
          .test_enable(scan_en),
          .gated_clk  (zone_clk)
        );

        always @(posedge zone_clk) begin
          if (bank_empty[bank]) begin
            red_sum <= {SUM_WIDTH{1'b0}};
            green_sum <= {SUM_WIDTH{1'b0}};
            blue_sum <= {SUM_WIDTH{1'b0}};
          end else begin
            red_sum <= red_sum + {{(SUM_WIDTH-ADDEND_WIDTH){1'b0}}, zone_addend[ADDEND_WIDTH*(3*group) +: ADDEND_WIDTH]};
            green_sum <= green_sum + {{(SUM_WIDTH-ADDEND_WIDTH){1'b0}}, zone_addend[ADDEND_WIDTH*(3*group + 1) +: ADDEND_WIDTH]};
            blue_sum <= blue_sum + {{(SUM_WIDTH-ADDEND_WIDTH){1'b0}}, zone_addend[ADDEND_WIDTH*(3*group + 2) +: ADDEND_WIDTH]};
          end
        end

        assign zone_sums[SUM_WIDTH*(12*bank + 3*group) +: 3*SUM_WIDTH] = {blue_sum, green_sum, red_sum};
      end

      for (group = 0; group < 16; group = group + 1) begin : bin_group
        reg [COUNT_WIDTH-1:0] count;
        wire                  bin_clk;

        clock_gate bin_gate (
          .clk        (unit_clk),
          .enable     (bank_empty[bank] || (bank_accumulate[bank] && bin_hit[group])),
          .test_enable(scan_en),
          .gated_clk  (bin_clk)
        );

        always @(posedge bin_clk) begin
          if (bank_empty[bank])
            count <= {COUNT_WIDTH{1'b0}};
          else
            count <= count + {{(COUNT_WIDTH-3){1'b0}}, bin_addend[3*group +: 3]};
        end

        assign bin_counts[COUNT_WIDTH*(16*bank + group) +: COUNT_WIDTH] = count;
      end
    end
  endgenerate

  // sequencer
  wire clear_begin = state == STATE_IDLE && frame_clear_pending;
  wire ring_issue = state == STATE_IDLE && !frame_clear_pending && !update_ready && !sweep_active
                    && ring_request && !ring_busy;
  wire sweep_issue = state == STATE_IDLE && !frame_clear_pending && !update_ready && sweep_active;
  wire update_read = state == STATE_UPDATE && !step[0] && step <= LAST_READ_STEP;
  wire update_write = state == STATE_UPDATE && step[0] && step >= 5'd3;
  wire operand_load = state == STATE_UPDATE && !step[0] && step >= 5'd2;
  wire zero_write = state == STATE_CLEAR || sweep_issue;
  wire update_last = state == STATE_UPDATE && step == LAST_UPDATE_STEP;

  wire [3:0] read_word = step[4:1];
  wire [3:0] written_word = step[4:1] - 4'd1;

  function [4:0] word_offset;
    input [1:0] zone_row_number;
    input [3:0] word;
    begin
      if (word < 4'd6)
        word_offset = 5'd6 * zone_row_number + word;
      else
        word_offset = {1'b0, word} + 5'd18;
    end
  endfunction

  always @(posedge unit_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      bank_clear <= 2'b00;
      half <= 4'd0;
      frame_clear_pending <= 1'b0;
      frame_clear_context <= 2'd0;
      sweep_active <= 1'b0;
      sweep_address <= 8'd0;
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_sweep <= 1'b0;
      done_set <= 4'd0;
      done_half <= 4'd0;
    end else begin
      bank_clear <= 2'b00;
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_sweep <= sweep_issue;
      done_set <= 4'd0;

      if (frame_start) begin
        half[frame_start_context] <= !half[frame_start_context];
        frame_clear_pending <= 1'b1;
        frame_clear_context <= frame_start_context;
      end

      if (clear_start) begin
        sweep_active <= 1'b1;
        sweep_address <= 8'd0;
      end else if (sweep_issue) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255)
          sweep_active <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          step <= 5'd0;
          if (clear_begin) begin
            frame_clear_pending <= frame_start;
            state <= STATE_CLEAR;
          end else if (update_start) begin
            state <= STATE_UPDATE;
          end
        end
        STATE_UPDATE: begin
          step <= step + 5'd1;
          if (update_last) begin
            bank_clear[job_bank] <= 1'b1;
            done_set[job_context] <= job_completes;
            done_half[job_context] <= job_half;
            state <= STATE_IDLE;
          end
        end
        default: begin
          step <= step + 5'd1;
          if (step == 5'd31)
            state <= STATE_IDLE;
        end
      endcase

      if (update_read || update_write || zero_write || ring_issue) begin
        port_enable <= 1'b1;
        port_write <= !update_read && !ring_issue;
      end
    end
  end

  // job of the sequencer
  wire job_clk;
  wire [1:0] update_context = bank_context[2*update_bank +: 2];

  clock_gate job_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || clear_begin || update_start),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always @(posedge job_clk) begin
    if (clear_begin) begin
      job_context <= frame_clear_context;
      job_half <= half[frame_clear_context];
    end else begin
      job_bank <= update_bank;
      job_context <= update_context;
      job_half <= half[update_context];
      job_zone_row <= bank_zone_row[2*update_bank +: 2];
      job_completes <= bank_completes[update_bank];
    end
  end

  // memory port
  always @(posedge unit_clk) begin
    if (update_read)
      port_address <= {job_context, job_half, word_offset(job_zone_row, read_word)};
    else if (update_write)
      port_address <= {job_context, job_half, word_offset(job_zone_row, written_word)};
    else if (state == STATE_CLEAR)
      port_address <= {job_context, job_half, step};
    else if (sweep_issue)
      port_address <= sweep_address;
    else if (ring_issue)
      port_address <= ring_address[8:1];
  end

  // operands of one memory word: two zone sums or two bin counts
  reg [63:0] operand_next;
  wire [2:0] bin_pair = written_word[2:0] - 3'd6;

  always @(*) begin
    if (written_word < 4'd6)
      operand_next = {{(32-SUM_WIDTH){1'b0}}, zone_sums[SUM_WIDTH*(12*job_bank + 2*written_word + 1) +: SUM_WIDTH],
                      {(32-SUM_WIDTH){1'b0}}, zone_sums[SUM_WIDTH*(12*job_bank + 2*written_word) +: SUM_WIDTH]};
    else
      operand_next = {{(32-COUNT_WIDTH){1'b0}}, bin_counts[COUNT_WIDTH*(16*job_bank + 2*bin_pair + 1) +: COUNT_WIDTH],
                      {(32-COUNT_WIDTH){1'b0}}, bin_counts[COUNT_WIDTH*(16*job_bank + 2*bin_pair) +: COUNT_WIDTH]};
  end

  // additions of the returned word, saturated on the way to the memory
  wire [32:0] low_sum = {1'b0, memory_data[31:0]} + {1'b0, operand[31:0]};
  wire [32:0] high_sum = {1'b0, memory_data[63:32]} + {1'b0, operand[63:32]};
  wire [63:0] write_data = {result[65] ? 32'hFFFFFFFF : result[64:33], result[32] ? 32'hFFFFFFFF : result[31:0]};

  wire operand_clk;
  wire memory_data_clk;
  wire result_clk;
  wire ring_value_clk;

  clock_gate operand_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  clock_gate memory_data_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || read_returning),
    .test_enable(scan_en),
    .gated_clk  (memory_data_clk)
  );

  clock_gate result_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || update_write || zero_write),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  clock_gate ring_value_gate (
    .clk        (unit_clk),
    .enable     (!reset_n || ring_token[2]),
    .test_enable(scan_en),
    .gated_clk  (ring_value_clk)
  );

  always @(posedge operand_clk) begin
    operand <= operand_next;
  end

  always @(posedge memory_data_clk) begin
    memory_data <= memory_read_data;
  end

  always @(posedge result_clk) begin
    if (update_write)
      result <= {high_sum, low_sum};
    else
      result <= 66'd0;
  end

  always @(posedge unit_clk) begin
    if (!reset_n)
      read_returning <= 1'b0;
    else
      read_returning <= port_enable && !port_write;
  end

  sram_statistics memory (
    .clk         (clk),
    .enable      (port_enable),
    .write_enable(port_write),
    .address     (port_address),
    .write_data  (write_data),
    .read_data   (memory_read_data)
  );

  // ring reads
  always @(posedge unit_clk) begin
    if (!reset_n) begin
      ring_busy <= 1'b0;
      ring_token <= 3'd0;
      ring_done_pulse <= 1'b0;
    end else begin
      ring_token <= {ring_token[1:0], ring_issue};
      ring_done_pulse <= ring_token[2];
      if (ring_issue)
        ring_busy <= 1'b1;
      else if (ring_done_pulse)
        ring_busy <= 1'b0;
    end
  end

  always @(posedge unit_clk) begin
    if (ring_issue)
      ring_half <= ring_address[0];
  end

  always @(posedge ring_value_clk) begin
    ring_value <= ring_half ? memory_data[63:32] : memory_data[31:0];
  end

  // both stay up until the last write has been performed
  assign busy = input_valid || class_valid || addend_valid || update_ready || frame_clear_pending || state != STATE_IDLE
                || (port_write && !port_sweep);
  assign clear_busy = sweep_active || port_sweep;
  assign ring_done = ring_done_pulse;
  assign ring_read_data = ring_value;
  assign frame_done_set = done_set;
  assign frame_done_half = done_half;

endmodule

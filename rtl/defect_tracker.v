module defect_tracker #(
  parameter LANES = 2,
  parameter TAG_WIDTH = 16
) (
  input                        clk,
  input                        reset_n,
  input                        scan_en,

  input                        row_start,
  input      [12:0]            row_index,
  input      [3:0]             stripe,
  input      [1:0]             current_context,
  input      [11:0]            current_frame_width,
  input      [11:0]            current_frame_height,
  input      [11:0]            learn_threshold,

  input                        switch_scan_start,
  input                        switch_scan_learning,
  input      [1:0]             switch_scan_context,
  input      [12:0]            switch_scan_row,
  input      [3:0]             switch_scan_stripe,

  input                        corrected_valid,
  input      [TAG_WIDTH-1:0]   corrected_tag,
  input      [16*LANES-1:0]    corrected_pixels,

  output reg                   table_write,
  output reg [5:0]             table_index,
  output reg [10:0]            table_entry,

  input                        tracker_request,
  input                        tracker_write,
  input      [7:0]             tracker_address,
  input      [31:0]            tracker_write_data,
  output reg                   tracker_done,
  output reg [31:0]            tracker_read_data,

  input                        clear_start,
  output reg                   clear_busy,

  output                       busy
);

  localparam [3:0] ROW_SCAN_DELAY = 4'd12;
  localparam [6:0] READ_STEPS = 7'd64;
  localparam [6:0] WRITE_FIRST = 7'd67;
  localparam [6:0] LAST_STEP = 7'd75;

  reg        delay_active;
  reg [3:0]  delay_count;
  reg        scan_active;
  reg [6:0]  scan_step;
  reg [2:0]  read_owner_scan;
  reg [2:0]  read_owner_ring;
  reg        ring_served;
  reg        ring_write_pending;
  reg        candidate_stage_valid;
  reg        boundary_pending;
  reg [7:0]  clear_address;

  wire       ring_waiting = tracker_request & !ring_served;

  wire unit_active = row_start | delay_active | scan_active | switch_scan_start | corrected_valid | candidate_stage_valid
                   | boundary_pending | (|read_owner_scan) | (|read_owner_ring) | ring_write_pending | table_write | tracker_done
                   | tracker_request | ring_served | clear_start | clear_busy | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  // tag fields
  wire [8:0] corrected_column = corrected_tag[8:0];
  wire       corrected_first = corrected_tag[9];
  wire       corrected_last = corrected_tag[10];
  wire       corrected_output_row = corrected_tag[12];

  // row of the centre pixels, latched as its first beat passes
  reg  [12:0] centre_stripe_base;
  reg  [11:0] centre_frame_row;
  reg         centre_row_inside;
  reg  [11:0] centre_frame_width;

  wire [12:0] centre_row_offset = row_index - 13'd4;
  wire        centre_row_clock;

  clock_gate centre_row_gate (
    .clk        (unit_clock),
    .enable     ((corrected_valid & corrected_first) | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (centre_row_clock)
  );

  always @(posedge centre_row_clock) begin
    centre_stripe_base <= {stripe, 9'd0} - {6'd0, stripe, 3'd0} - 13'd4;
    centre_frame_row <= centre_row_offset[11:0];
    centre_row_inside <= (row_index >= 13'd4) & (centre_row_offset < {1'b0, current_frame_height});
    centre_frame_width <= current_frame_width;
  end

  // learning candidates of this beat, in column order
  wire [LANES-1:0]    candidate;
  wire [12*LANES-1:0] candidate_column;

  wire candidate_clock;

  clock_gate candidate_gate (
    .clk        (unit_clock),
    .enable     (corrected_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (candidate_clock)
  );

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : lanes
      wire [9:0]  position = {1'b0, corrected_column} + lane_index - 10'd2;
      wire [13:0] frame_column = {centre_stripe_base[12], centre_stripe_base} + {4'd0, position};
      wire        dynamic = corrected_pixels[16*lane_index + 14];
      wire        static_hit = corrected_pixels[16*lane_index + 12];
      wire        in_columns = (position >= 10'd4) & (position <= 10'd507) & (frame_column < {2'b00, centre_frame_width});
      reg         qualified;
      reg  [11:0] qualified_column;

      always @(posedge candidate_clock) begin
        qualified <= corrected_output_row & centre_row_inside & dynamic & !static_hit & in_columns;
        qualified_column <= frame_column[11:0];
      end

      assign candidate[lane_index] = qualified;
      assign candidate_column[12*lane_index +: 12] = qualified_column;
    end
  endgenerate

  reg candidate_last;

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      candidate_stage_valid <= 1'b0;
      candidate_last <= 1'b0;
      boundary_pending <= 1'b0;
    end else begin
      candidate_stage_valid <= corrected_valid;
      candidate_last <= corrected_valid & corrected_last & corrected_output_row;
      boundary_pending <= candidate_stage_valid & candidate_last;
    end
  end

  // queue of the centre row in progress
  reg [3:0]  filling_count;
  reg [11:0] filling_column [0:7];
  reg [11:0] filling_row;

  reg [3:0] lane_slot [0:LANES-1];
  reg [3:0] filling_next;
  integer   lane;

  always @(*) begin
    lane_slot[0] = filling_count;
    for (lane = 1; lane < LANES; lane = lane + 1)
      lane_slot[lane] = lane_slot[lane-1] + {3'd0, candidate[lane-1]};
    filling_next = lane_slot[LANES-1] + {3'd0, candidate[LANES-1]};
    if (filling_next > 4'd8)
      filling_next = 4'd8;
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      filling_count <= 4'd0;
    else if (boundary_pending)
      filling_count <= 4'd0;
    else if (candidate_stage_valid)
      filling_count <= filling_next;
  end

  wire filling_clock;

  clock_gate filling_gate (
    .clk        (unit_clock),
    .enable     ((candidate_stage_valid & (|candidate)) | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (filling_clock)
  );

  always @(posedge filling_clock) begin
    filling_row <= centre_frame_row;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (candidate[lane] & (lane_slot[lane] < 4'd8))
        filling_column[lane_slot[lane][2:0]] <= candidate_column[12*lane +: 12];
    end
  end

  // queue of the last complete centre row, applied by the next scan that asks for it
  reg [3:0]  queue_count;
  reg [11:0] queue_column [0:7];
  reg [11:0] queue_row;

  wire scan_finish = scan_active & (scan_step == LAST_STEP);
  reg  scan_apply;

  wire queue_clock;

  clock_gate queue_gate (
    .clk        (unit_clock),
    .enable     (boundary_pending | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (queue_clock)
  );

  integer item;

  always @(posedge queue_clock) begin
    queue_row <= filling_row;
    for (item = 0; item < 8; item = item + 1)
      queue_column[item] <= filling_column[item];
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      queue_count <= 4'd0;
    else if (boundary_pending)
      queue_count <= filling_count;
    else if (scan_finish & scan_apply)
      queue_count <= 4'd0;
  end

  // scan start, after a fixed delay for a row or at once for a switch
  always @(posedge unit_clock) begin
    if (!reset_n) begin
      delay_active <= 1'b0;
      delay_count <= 4'd0;
    end else if (row_start) begin
      delay_active <= 1'b1;
      delay_count <= ROW_SCAN_DELAY;
    end else if (delay_active) begin
      delay_active <= (delay_count != 4'd1);
      delay_count <= delay_count - 4'd1;
    end
  end

  wire row_scan_start = delay_active & (delay_count == 4'd1);
  wire scan_start = row_scan_start | switch_scan_start;

  reg [1:0]  scan_context;
  reg        scan_build;
  reg [12:0] scan_target_row;
  reg [12:0] scan_stripe_base;
  reg [2:0]  scan_threshold;

  wire [3:0]  start_stripe = switch_scan_start ? switch_scan_stripe : stripe;
  wire [12:0] start_row = switch_scan_start ? switch_scan_row : row_index + 13'd1;
  wire [1:0]  start_context = switch_scan_start ? switch_scan_context : current_context;

  wire setup_clock;

  clock_gate setup_gate (
    .clk        (unit_clock),
    .enable     (scan_start | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (setup_clock)
  );

  always @(posedge setup_clock) begin
    scan_context <= start_context;
    scan_build <= !(switch_scan_start & switch_scan_learning);
    scan_apply <= !(switch_scan_start & !switch_scan_learning);
    scan_target_row <= start_row - 13'd2;
    scan_stripe_base <= {start_stripe, 9'd0} - {6'd0, start_stripe, 3'd0} - 13'd4;
    scan_threshold <= learn_threshold[3*start_context +: 3];
  end

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scan_step <= 7'd0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_step <= 7'd0;
    end else if (scan_active) begin
      scan_active <= !scan_finish;
      scan_step <= scan_step + 7'd1;
    end
  end

  // memory port, registered pins
  reg        memory_enable;
  reg        memory_write;
  reg [7:0]  memory_address;
  reg [31:0] memory_write_data;
  wire [31:0] memory_read_data;

  sram_tracker memory (
    .clk         (clk),
    .enable      (memory_enable),
    .write_enable(memory_write),
    .address     (memory_address),
    .write_data  (memory_write_data),
    .read_data   (memory_read_data)
  );

  wire        scan_reading = scan_active & (scan_step < READ_STEPS);
  wire        learning_slot = scan_active & (scan_step >= WRITE_FIRST) & (scan_step < LAST_STEP);
  wire [2:0]  learning_item = scan_step[2:0] - WRITE_FIRST[2:0];

  // learning write of the current slot
  reg        matched [0:7];
  reg        matched_static [0:7];
  reg [5:0]  matched_index [0:7];
  reg [2:0]  matched_confidence [0:7];
  reg [63:0] free_entries;

  reg  [5:0] lowest_free;
  reg        any_free;
  integer    bit_index;

  always @(*) begin
    lowest_free = 6'd0;
    any_free = 1'b0;
    for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
      if (free_entries[bit_index]) begin
        lowest_free = bit_index[5:0];
        any_free = 1'b1;
      end
    end
  end

  wire       item_queued = scan_apply & ({1'b0, learning_item} < queue_count);
  wire       item_raises = matched[learning_item] & !matched_static[learning_item];
  wire       item_takes = !matched[learning_item] & any_free;
  wire       learning_write = learning_slot & item_queued & (item_raises | item_takes);
  wire [2:0] raised_confidence = (matched_confidence[learning_item] == 3'd7) ? 3'd7 : matched_confidence[learning_item] + 3'd1;
  wire [2:0] learning_confidence = item_raises ? raised_confidence : 3'd1;
  wire [5:0] learning_index = item_raises ? matched_index[learning_item] : lowest_free;
  wire [31:0] learning_entry = {3'b000, learning_confidence, 1'b1, 1'b0, queue_row, queue_column[learning_item]};

  // the ring and the clear sweep wait for the whole scan, so no entry changes between its reads and writes
  wire ring_slot = !scan_active & !clear_busy & ring_waiting;
  wire clear_slot = !scan_active & clear_busy;

  wire memory_pins_clock;

  clock_gate memory_pins_gate (
    .clk        (unit_clock),
    .enable     (scan_reading | learning_write | clear_slot | ring_slot | memory_enable | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (memory_pins_clock)
  );

  always @(posedge memory_pins_clock) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= scan_reading | learning_write | clear_slot | ring_slot;
      memory_write <= learning_write | clear_slot | (ring_slot & tracker_write);
    end
    if (scan_reading)
      memory_address <= {scan_context, scan_step[5:0]};
    else if (learning_write)
      memory_address <= {scan_context, learning_index};
    else if (clear_slot)
      memory_address <= clear_address;
    else
      memory_address <= tracker_address;
    if (learning_write)
      memory_write_data <= learning_entry;
    else if (clear_slot)
      memory_write_data <= 32'd0;
    else
      memory_write_data <= {3'b000, tracker_write_data[28:0]};
  end

  // clear sweep
  always @(posedge unit_clock) begin
    if (!reset_n) begin
      clear_busy <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start & !clear_busy) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_slot) begin
      clear_busy <= (clear_address != 8'd255);
      clear_address <= clear_address + 8'd1;
    end
  end

  // owners of the reads in flight
  always @(posedge unit_clock) begin
    if (!reset_n) begin
      read_owner_scan <= 3'd0;
      read_owner_ring <= 3'd0;
      ring_served <= 1'b0;
      ring_write_pending <= 1'b0;
      tracker_done <= 1'b0;
    end else begin
      read_owner_scan <= {read_owner_scan[1:0], scan_reading};
      read_owner_ring <= {read_owner_ring[1:0], ring_slot & !tracker_write};
      ring_write_pending <= ring_slot & tracker_write;
      if (ring_slot)
        ring_served <= 1'b1;
      else if (!tracker_request)
        ring_served <= 1'b0;
      tracker_done <= read_owner_ring[2] | ring_write_pending;
    end
  end

  reg [31:0] entry;

  wire entry_clock;

  clock_gate entry_gate (
    .clk        (unit_clock),
    .enable     (read_owner_scan[1] | read_owner_ring[1] | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (entry_clock)
  );

  always @(posedge entry_clock)
    entry <= memory_read_data;

  wire ring_data_clock;

  clock_gate ring_data_gate (
    .clk        (unit_clock),
    .enable     (read_owner_ring[2] | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (ring_data_clock)
  );

  always @(posedge ring_data_clock)
    tracker_read_data <= entry;

  // evaluation of each scanned entry
  wire [11:0] entry_column = entry[11:0];
  wire [11:0] entry_row = entry[23:12];
  wire        entry_static = entry[24];
  wire        entry_valid = entry[25];
  wire [2:0]  entry_confidence = entry[28:26];
  wire [5:0]  evaluated_index = scan_step[5:0] - 6'd3;
  wire        evaluating = read_owner_scan[2];

  wire [13:0] stripe_offset = {2'b00, entry_column} - {scan_stripe_base[12], scan_stripe_base};
  wire        on_row = ({1'b0, entry_row} == scan_target_row);
  wire        in_stripe = (stripe_offset[13:9] == 5'd0);
  wire        entry_hits = scan_build & entry_valid & on_row & in_stripe;
  wire        hit_static = entry_hits & entry_static;
  wire        hit_learned = entry_hits & !entry_static & (entry_confidence >= scan_threshold);

  always @(posedge unit_clock) begin
    if (!reset_n)
      table_write <= 1'b0;
    else
      table_write <= evaluating & scan_build;
  end

  wire table_clock;

  clock_gate table_gate (
    .clk        (unit_clock),
    .enable     ((evaluating & scan_build) | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  always @(posedge table_clock) begin
    table_index <= evaluated_index;
    table_entry <= {hit_learned, hit_static, stripe_offset[8:0]};
  end

  // matches of the queued candidates, decided by the lowest matching entry
  wire match_clock;

  clock_gate match_gate (
    .clk        (unit_clock),
    .enable     ((evaluating & scan_apply) | learning_slot | scan_start | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (match_clock)
  );

  always @(posedge match_clock) begin
    if (scan_start) begin
      free_entries <= 64'd0;
      for (item = 0; item < 8; item = item + 1)
        matched[item] <= 1'b0;
    end else if (evaluating) begin
      free_entries[evaluated_index] <= !entry_valid;
      for (item = 0; item < 8; item = item + 1) begin
        if (entry_valid & (entry_column == queue_column[item]) & (entry_row == queue_row) & !matched[item]) begin
          matched[item] <= 1'b1;
          matched_static[item] <= entry_static;
          matched_index[item] <= evaluated_index;
          matched_confidence[item] <= entry_confidence;
        end
      end
    end else if (learning_write & !item_raises) begin
      free_entries[lowest_free] <= 1'b0;
    end
  end

  assign busy = delay_active | scan_active;

endmodule

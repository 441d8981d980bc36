module context_switch (
  input                clk,
  input                reset_n,
  input                scan_en,
  input                reset_request_n,

  input                switch_valid,
  output               switch_ready,
  input      [1:0]     switch_context,

  output reg           stream_enable,
  output               streaming,
  input                band_end_accept,
  input                credits_full,
  input                statistics_busy,
  input                tracker_busy,
  input                line_buffers_busy,

  output reg [1:0]     current_context,
  output reg           state_load,
  output     [12:0]    load_row,
  output     [3:0]     load_stripe,
  output     [1:0]     load_rotation,
  input      [12:0]    next_row,
  input      [3:0]     stripe,
  input      [1:0]     next_rotation,

  input      [47:0]    defect_threshold,
  input      [47:0]    frame_width,
  input      [47:0]    frame_height,
  output reg [11:0]    current_threshold,
  output reg [11:0]    current_frame_width,
  output reg [11:0]    current_frame_height,

  output reg           switch_scan_start,
  output reg           switch_scan_learning,
  output reg [1:0]     switch_scan_context,

  output reg           transfer_read,
  output reg [7:0]     transfer_read_address,
  input      [127:0]   transfer_read_data,
  output reg           transfer_write,
  output reg [7:0]     transfer_write_address,
  output     [127:0]   transfer_write_data
);

  localparam [1:0] STREAM = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] READY = 2'd2;
  localparam [1:0] TRANSFER = 2'd3;

  localparam [8:0] PREFETCH_STEP = 9'd128;
  localparam [8:0] RESUME_STEP = 9'd257;

  reg  [1:0] state;
  reg        ready_port;
  reg        context_known;
  reg  [1:0] settle;
  reg  [8:0] step;
  reg  [1:0] outgoing_context;
  reg        save_pending;

  assign switch_ready = ready_port;
  assign streaming = (state == STREAM);

  wire accept = switch_valid & switch_ready;
  wire moves_data = context_known & (switch_context != current_context);
  wire drained = credits_full & !statistics_busy & !tracker_busy & !line_buffers_busy;

  wire unit_active = (state != READY) | switch_valid | state_load | switch_scan_start | transfer_write | save_pending | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  // band and switch sequence
  reg [1:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      STREAM:
        if (band_end_accept)
          state_next = DRAIN;
      DRAIN:
        if (settle == 2'd3)
          state_next = READY;
      READY:
        if (accept)
          state_next = moves_data ? TRANSFER : STREAM;
      default:
        if (step == RESUME_STEP)
          state_next = STREAM;
    endcase
  end

  // switch_ready comes straight from a register on the free clock, and that register samples the
  // reset input itself, so the output still falls in the first cycle of a reset
  always @(posedge clk)
    ready_port <= reset_request_n & reset_n & (state_next == READY);

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      state <= DRAIN;
      stream_enable <= 1'b0;
      settle <= 2'd0;
      step <= 9'd0;
      context_known <= 1'b0;
      current_context <= 2'd0;
      state_load <= 1'b0;
      switch_scan_start <= 1'b0;
      switch_scan_learning <= 1'b0;
      switch_scan_context <= 2'd0;
    end else begin
      state <= state_next;
      stream_enable <= (state_next == STREAM);
      if ((state == DRAIN) & drained)
        settle <= settle + 2'd1;
      else
        settle <= 2'd0;
      if (state == TRANSFER)
        step <= step + 9'd1;
      else
        step <= 9'd0;
      if (accept) begin
        context_known <= 1'b1;
        current_context <= switch_context;
      end
      state_load <= accept & moves_data;
      switch_scan_start <= (accept & moves_data) | ((state == TRANSFER) & (step == PREFETCH_STEP));
      switch_scan_learning <= accept;
      switch_scan_context <= current_context;
    end
  end

  // context state, saved and restored at every switch that moves data
  wire [12:0] saved_row [0:3];
  wire [3:0]  saved_stripe [0:3];
  wire [1:0]  saved_rotation [0:3];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : contexts
      wire save = accept & moves_data & (current_context == bank);
      wire bank_clock;

      clock_gate bank_gate (
        .clk        (unit_clock),
        .enable     (save | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (bank_clock)
      );

      reg [12:0] row;
      reg [3:0]  row_stripe;
      reg [1:0]  rotation;

      always @(posedge bank_clock) begin
        if (!reset_n) begin
          row <= 13'd0;
          row_stripe <= 4'd0;
          rotation <= 2'd0;
        end else begin
          row <= next_row;
          row_stripe <= stripe;
          rotation <= next_rotation;
        end
      end

      assign saved_row[bank] = row;
      assign saved_stripe[bank] = row_stripe;
      assign saved_rotation[bank] = rotation;
    end
  endgenerate

  assign load_row = saved_row[current_context];
  assign load_stripe = saved_stripe[current_context];
  assign load_rotation = saved_rotation[current_context];

  // configuration of the context in use
  always @(posedge unit_clock) begin
    current_threshold <= defect_threshold[12*current_context +: 12];
    current_frame_width <= frame_width[12*current_context +: 12];
    current_frame_height <= frame_height[12*current_context +: 12];
  end

  // transfer: line buffer words to the outgoing memory, the incoming memory to the line buffers
  wire reading = (state == TRANSFER) & (step < 9'd256);

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      transfer_read <= 1'b0;
      transfer_write <= 1'b0;
      save_pending <= 1'b0;
    end else begin
      transfer_read <= reading;
      transfer_write <= transfer_read;
      save_pending <= transfer_read;
    end
    if (accept)
      outgoing_context <= current_context;
    if (reading)
      transfer_read_address <= step[7:0];
    if (transfer_read)
      transfer_write_address <= transfer_read_address;
  end

  reg  [127:0] save_data;
  wire [127:0] memory_read_data [0:3];

  wire save_clock;

  clock_gate save_gate (
    .clk        (unit_clock),
    .enable     (save_pending | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (save_clock)
  );

  always @(posedge save_clock)
    save_data <= transfer_read_data;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : memories
      reg       memory_enable;
      reg       memory_write;
      reg [7:0] memory_address;
      wire      restore = reading & (current_context == bank);
      wire      store = save_pending & (outgoing_context == bank);
      wire      pins_clock;

      clock_gate pins_gate (
        .clk        (unit_clock),
        .enable     (restore | store | memory_enable | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (pins_clock)
      );

      always @(posedge pins_clock) begin
        if (!reset_n) begin
          memory_enable <= 1'b0;
          memory_write <= 1'b0;
        end else begin
          memory_enable <= restore | store;
          memory_write <= store;
        end
        memory_address <= store ? transfer_write_address : step[7:0];
      end

      sram_context memory (
        .clk         (clk),
        .enable      (memory_enable),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (save_data),
        .read_data   (memory_read_data[bank])
      );
    end
  endgenerate

  assign transfer_write_data = memory_read_data[current_context];

endmodule

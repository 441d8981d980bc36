module rgb_output #(
  parameter LANES = 2,
  parameter DEPTH = 16,
  parameter TAG_WIDTH = 16
) (
  input                          clk,
  input                          reset_n,
  input                          scan_en,
  input                          port_reset_n,

  input                          rgb_valid,
  input      [TAG_WIDTH-1:0]     rgb_tag,
  input      [36*LANES-1:0]      rgb,

  input      [12:0]              row_index,
  input      [3:0]               stripe,
  input                          row_band_start,
  input      [1:0]               current_context,

  output                         m_rgb_tvalid,
  input                          m_rgb_tready,
  output     [36*LANES-1:0]      m_rgb_tdata,
  output     [5:0]               m_rgb_tuser,
  output                         m_rgb_tlast,

  output reg                     credit_return,

  output reg                     pixel_valid,
  output reg [36*LANES-1:0]      pixel_rgb,
  output     [1:0]               pixel_context,
  output reg [11:0]              pixel_frame_row,
  output reg signed [12:0]       pixel_frame_column,
  output reg                     pixel_row_end
);

  localparam WIDTH = 36 * LANES + 7;
  localparam [8:0] FIRST_OUTPUT_COLUMN = 8;
  localparam POINTER = (DEPTH > 16) ? 5 : 4;
  localparam [POINTER-1:0] LAST_SLOT = DEPTH[POINTER-1:0] - 1'b1;

  wire [8:0] rgb_column = rgb_tag[8:0];
  wire       rgb_first = rgb_tag[9];
  wire       rgb_last = rgb_tag[10];
  wire       rgb_band_end = rgb_tag[11];
  wire       rgb_output_row = rgb_tag[12];
  wire       produces = rgb_valid & rgb_output_row & (rgb_column >= FIRST_OUTPUT_COLUMN);

  reg                 head_valid;
  reg [POINTER:0]     stored;
  reg                 band_start_pending;

  wire unit_active = rgb_valid | pixel_valid | head_valid | (stored != 0) | credit_return | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  // row of the beats leaving the lanes
  reg         row_stripe_first;
  reg         row_frame_first;
  reg  [12:0] row_frame_column;

  wire row_clock;

  clock_gate row_gate (
    .clk        (unit_clock),
    .enable     ((rgb_valid & rgb_first) | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  always @(posedge row_clock) begin
    pixel_frame_row <= row_index[11:0] - 12'd4;
    row_stripe_first <= (row_index == 13'd4);
    row_frame_first <= (row_index == 13'd4) & (stripe == 4'd0);
    row_frame_column <= {stripe, 9'd0} - {6'd0, stripe, 3'd0} - 13'd8;
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      band_start_pending <= 1'b0;
    else if (rgb_valid & rgb_first & row_band_start)
      band_start_pending <= 1'b1;
    else if (produces)
      band_start_pending <= 1'b0;
  end

  // output beat as it leaves the lanes
  reg [3:0] pixel_user;
  reg       pixel_first;

  wire pixel_clock;

  clock_gate pixel_gate (
    .clk        (unit_clock),
    .enable     (produces | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (pixel_clock)
  );

  always @(posedge pixel_clock) begin
    pixel_rgb <= rgb;
    pixel_frame_column <= row_frame_column + {4'd0, rgb_column};
    pixel_row_end <= rgb_last;
    pixel_first <= (rgb_column == FIRST_OUTPUT_COLUMN);
    pixel_user <= {rgb_band_end, current_context, band_start_pending};
  end

  always @(posedge unit_clock) begin
    if (!reset_n)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= produces;
  end

  assign pixel_context = current_context;

  wire [WIDTH-1:0] entry = {pixel_row_end, pixel_user, pixel_first & row_stripe_first, pixel_first & row_frame_first, pixel_rgb};

  // output queue, deep enough for every beat that holds a credit
  reg [WIDTH-1:0]   head;
  wire [WIDTH-1:0]  storage [0:DEPTH-1];
  reg [POINTER-1:0] write_pointer;
  reg [POINTER-1:0] read_pointer;

  // the ready input only selects among values prepared from registers
  wire                stored_any = (stored != 0);
  wire [POINTER:0]    stored_if_moved = stored + {{POINTER{1'b0}}, pixel_valid & stored_any} - {{POINTER{1'b0}}, stored_any};
  wire [POINTER:0]    stored_if_held = stored + {{POINTER{1'b0}}, pixel_valid};
  wire [POINTER-1:0]  write_next = (write_pointer == LAST_SLOT) ? {POINTER{1'b0}} : write_pointer + 1'b1;
  wire [POINTER-1:0]  read_next = (read_pointer == LAST_SLOT) ? {POINTER{1'b0}} : read_pointer + 1'b1;

  wire pop = head_valid & m_rgb_tready;
  wire head_free = !head_valid | pop;
  wire from_storage = head_free & stored_any;
  wire from_entry = head_free & !stored_any & pixel_valid;
  wire to_storage = pixel_valid & !from_entry;

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      stored <= 0;
      write_pointer <= 0;
      read_pointer <= 0;
      credit_return <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= stored_any | pixel_valid;
      stored <= head_free ? stored_if_moved : stored_if_held;
      if (to_storage)
        write_pointer <= write_next;
      if (from_storage)
        read_pointer <= read_next;
      credit_return <= pop;
    end
  end

  wire head_clock;

  clock_gate head_gate (
    .clk        (unit_clock),
    .enable     (from_storage | from_entry | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  // the markers and tlast are reset so that no control output is unknown before the first beat
  always @(posedge head_clock) begin
    if (!reset_n)
      head[WIDTH-1:36*LANES] <= 7'd0;
    else
      head[WIDTH-1:36*LANES] <= from_storage ? storage[read_pointer][WIDTH-1:36*LANES] : entry[WIDTH-1:36*LANES];
    head[36*LANES-1:0] <= from_storage ? storage[read_pointer][36*LANES-1:0] : entry[36*LANES-1:0];
  end

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : slots
      wire slot_clock;

      clock_gate slot_gate (
        .clk        (unit_clock),
        .enable     ((to_storage & (write_pointer == slot)) | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (slot_clock)
      );

      reg [WIDTH-1:0] stored_entry;

      always @(posedge slot_clock)
        stored_entry <= entry;

      assign storage[slot] = stored_entry;
    end
  endgenerate

  assign m_rgb_tvalid = head_valid & port_reset_n;
  assign m_rgb_tdata = head[36*LANES-1:0];
  assign m_rgb_tuser = head[36*LANES +: 6];
  assign m_rgb_tlast = head[WIDTH-1];

endmodule

module defect_lookup #(
  parameter LANES = 2,
  parameter TAG_WIDTH = 16
) (
  input                          clk,
  input                          reset_n,
  input                          scan_en,

  input                          beat_valid,
  input      [TAG_WIDTH-1:0]     beat_tag,
  input      [12*LANES-1:0]      beat_data,
  input                          row_stripe_start,

  input                          table_write,
  input      [5:0]               table_index,
  input      [10:0]              table_entry,

  output reg                     flagged_valid,
  output reg [TAG_WIDTH-1:0]     flagged_tag,
  output reg [16*LANES-1:0]      flagged_pixels
);

  localparam ENTRIES = 64;

  wire [8:0] beat_column = beat_tag[8:0];
  wire       beat_first = beat_tag[9];

  // the table in use flips at the first beat of every row
  reg  read_select;
  wire row_select = read_select ^ (beat_valid & beat_first);

  wire unit_active = beat_valid | flagged_valid | table_write | !reset_n;
  wire unit_clock;

  clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_en),
    .gated_clk  (unit_clock)
  );

  always @(posedge unit_clock) begin
    if (!reset_n) begin
      read_select <= 1'b0;
      flagged_valid <= 1'b0;
    end else begin
      read_select <= row_select;
      flagged_valid <= beat_valid;
    end
  end

  // two tables, a gate per entry
  // an entry holds the learned and static kinds above the stripe column, and needs no reset
  // because every scan writes all 64 entries before a row reads them
  wire [10:0] entry_in_use [0:ENTRIES-1];

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entries
      reg  [10:0] even_entry;
      reg  [10:0] odd_entry;
      wire        even_write = table_write & (table_index == entry) & read_select;
      wire        odd_write = table_write & (table_index == entry) & !read_select;
      wire        even_clock;
      wire        odd_clock;

      clock_gate even_gate (
        .clk        (unit_clock),
        .enable     (even_write | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (even_clock)
      );

      clock_gate odd_gate (
        .clk        (unit_clock),
        .enable     (odd_write | !reset_n),
        .test_enable(scan_en),
        .gated_clk  (odd_clock)
      );

      always @(posedge even_clock)
        even_entry <= table_entry;

      always @(posedge odd_clock)
        odd_entry <= table_entry;

      assign entry_in_use[entry] = row_select ? odd_entry : even_entry;
    end
  endgenerate

  // one column comparator per lane and entry
  reg [LANES-1:0] static_hit;
  reg [LANES-1:0] learned_hit;

  integer lane;
  integer index;

  always @(*) begin
    static_hit = {LANES{1'b0}};
    learned_hit = {LANES{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      for (index = 0; index < ENTRIES; index = index + 1) begin
        if (entry_in_use[index][8:0] == (beat_column + lane[8:0])) begin
          static_hit[lane] = static_hit[lane] | entry_in_use[index][9];
          learned_hit[lane] = learned_hit[lane] | entry_in_use[index][10];
        end
      end
    end
  end

  wire flagged_clock;

  clock_gate flagged_gate (
    .clk        (unit_clock),
    .enable     (beat_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk  (flagged_clock)
  );

  always @(posedge flagged_clock) begin
    flagged_tag <= beat_tag;
    for (lane = 0; lane < LANES; lane = lane + 1)
      flagged_pixels[16*lane +: 16] <= {2'b00, learned_hit[lane] & !row_stripe_start, static_hit[lane] & !row_stripe_start, beat_data[12*lane +: 12]};
  end

endmodule

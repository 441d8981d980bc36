module ring_node (
  input         ring_clk,
  input         ring_rst_n,
  input         scan_en,
  input  [3:0]  ring_node_id,
  input  [7:0]  ring_in_data,
  input         ring_in_ctrl,
  output [7:0]  ring_out_data,
  output        ring_out_ctrl,
  output        request,
  output        request_write,
  output [15:0] request_address,
  output [31:0] request_data,
  input         acknowledge,
  input  [31:0] acknowledge_data,
  input         core_reset_n
);

  localparam [7:0] STATUS_REQUEST = 8'hA5;
  localparam [7:0] STATUS_DONE = 8'h01;
  localparam [7:0] STATUS_BUSY = 8'h02;
  localparam [7:0] STATUS_TIMEOUT = 8'h03;
  localparam [7:0] STATUS_NOT_READY = 8'h04;

  // byte 3 of a launched read is in the last line stage while the timer
  // reads this value, so its data has to be back by then
  localparam [3:0] READ_DEADLINE = 4'd15;

  integer stage;

  // reset retiming
  reg ring_reset_n;

  always @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // crossings from the core domain
  wire core_ready;
  wire acknowledge_seen;

  sync_2ff core_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .data_in (core_reset_n),
    .data_out(core_ready)
  );

  sync_2ff acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // state
  reg  [7:0]  line_data [0:14];
  reg  [14:0] line_ctrl;
  reg  [7:0]  out_data;
  reg         out_ctrl;

  reg         packet_open;
  reg  [2:0]  packet_position;
  reg         packet_read;
  reg         packet_write;
  reg         write_collect;
  reg         read_launched;
  reg  [7:0]  read_refusal;
  reg  [7:0]  address_high;

  reg         buffer_valid;
  reg  [15:0] buffer_address;
  reg  [31:0] buffer_data;

  reg         request_active;
  reg         request_is_write;
  reg  [15:0] request_address_hold;
  reg  [31:0] request_data_hold;

  reg         read_active;
  reg  [3:0]  read_timer;
  reg         read_confirmed;
  reg         read_data_back;
  reg         read_reset_seen;
  reg  [31:0] read_data;

  reg  [2:0]  reply_count;
  reg         reply_with_data;
  reg  [7:0]  reply_status;
  reg  [23:0] reply_bytes;

  // packet decode on the arriving byte
  wire byte_in_packet = packet_open && !ring_in_ctrl;
  wire address_high_byte = byte_in_packet && packet_position == 3'd1;
  wire address_low_byte = byte_in_packet && packet_position == 3'd2;
  wire data_byte = byte_in_packet && packet_position >= 3'd3 && packet_position <= 3'd6;
  wire status_byte = byte_in_packet && packet_position == 3'd7;
  wire status_is_request = status_byte && ring_in_data == STATUS_REQUEST;

  wire header_for_node = ring_in_ctrl && ring_in_data[7:4] == ring_node_id;
  wire header_read = header_for_node && ring_in_data[3:0] == 4'd1;
  wire header_write = header_for_node && ring_in_data[3:0] == 4'd2;

  // handshake
  wire handshake_free = !request_active && !acknowledge_seen;
  wire write_launch = buffer_valid && handshake_free;
  wire read_slot_free = !read_active || read_timer == READ_DEADLINE;
  wire read_attempt = address_low_byte && packet_read;
  wire read_launch = read_attempt && core_ready && handshake_free && !buffer_valid && read_slot_free;
  wire handshake_done = request_active && acknowledge_seen;
  wire read_capture = handshake_done && !request_is_write;

  // write posting
  wire write_post = status_is_request && packet_write && write_collect && core_ready;
  wire collect_byte = packet_write && write_collect && (address_low_byte || data_byte);

  reg [7:0] write_status;

  always @(*) begin
    if (!core_ready)
      write_status = STATUS_NOT_READY;
    else if (write_collect)
      write_status = STATUS_DONE;
    else
      write_status = STATUS_BUSY;
  end

  // status filled in as the byte enters the line
  wire fill_status = status_is_request && (packet_write || (packet_read && !read_launched));
  wire [7:0] fill_code = packet_write ? write_status : read_refusal;
  wire [7:0] line_entry = fill_status ? fill_code : ring_in_data;

  // reply of a launched read, filled in as it leaves
  wire reply_start = read_active && read_timer == READ_DEADLINE && read_confirmed;
  wire reply_shift = reply_count != 3'd0 && reply_count != 3'd4;

  reg [7:0] out_next;

  always @(*) begin
    out_next = line_data[14];
    if (reply_start && read_data_back)
      out_next = read_data[31:24];
    if (reply_shift && reply_with_data)
      out_next = reply_bytes[23:16];
    if (reply_count == 3'd4)
      out_next = reply_status;
  end

  // unit clock gate
  reg line_occupied;

  always @(*) begin
    line_occupied = out_ctrl || (|out_data) || (|line_ctrl);
    for (stage = 0; stage < 15; stage = stage + 1)
      line_occupied = line_occupied || (|line_data[stage]);
  end

  wire unit_enable = !ring_reset_n || ring_in_ctrl || (|ring_in_data) || line_occupied || packet_open
                     || buffer_valid || request_active || acknowledge_seen || read_active || reply_count != 3'd0;
  wire unit_clk;

  clock_gate unit_gate (
    .clk        (ring_clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // register bank gates
  wire address_clk;
  wire buffer_clk;
  wire request_clk;
  wire read_data_clk;
  wire reply_clk;

  clock_gate address_gate (
    .clk        (unit_clk),
    .enable     (!ring_reset_n || address_high_byte),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  clock_gate buffer_gate (
    .clk        (unit_clk),
    .enable     (!ring_reset_n || collect_byte),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  clock_gate request_gate (
    .clk        (unit_clk),
    .enable     (!ring_reset_n || read_launch || write_launch),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  clock_gate read_data_gate (
    .clk        (unit_clk),
    .enable     (!ring_reset_n || read_capture),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  clock_gate reply_gate (
    .clk        (unit_clk),
    .enable     (!ring_reset_n || reply_start || reply_shift),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  // delay line
  always @(posedge unit_clk) begin
    if (!ring_reset_n) begin
      for (stage = 0; stage < 15; stage = stage + 1)
        line_data[stage] <= 8'd0;
      line_ctrl <= 15'd0;
      out_data <= 8'd0;
      out_ctrl <= 1'b0;
    end else begin
      line_data[0] <= line_entry;
      for (stage = 1; stage < 15; stage = stage + 1)
        line_data[stage] <= line_data[stage-1];
      line_ctrl <= {line_ctrl[13:0], ring_in_ctrl};
      out_data <= out_next;
      out_ctrl <= line_ctrl[14];
    end
  end

  // packet decode
  always @(posedge unit_clk) begin
    if (!ring_reset_n) begin
      packet_open <= 1'b0;
      packet_position <= 3'd0;
      packet_read <= 1'b0;
      packet_write <= 1'b0;
      write_collect <= 1'b0;
      read_launched <= 1'b0;
      read_refusal <= STATUS_BUSY;
    end else if (ring_in_ctrl) begin
      packet_open <= 1'b1;
      packet_position <= 3'd1;
      packet_read <= header_read;
      packet_write <= header_write;
      write_collect <= !buffer_valid || write_launch;
      read_launched <= 1'b0;
    end else if (packet_open) begin
      packet_position <= packet_position + 3'd1;
      if (packet_position == 3'd7)
        packet_open <= 1'b0;
      if (read_attempt) begin
        read_launched <= read_launch;
        read_refusal <= core_ready ? STATUS_BUSY : STATUS_NOT_READY;
      end
    end
  end

  always @(posedge address_clk) begin
    address_high <= ring_in_data;
  end

  // write buffer
  always @(posedge buffer_clk) begin
    if (address_low_byte)
      buffer_address <= {address_high, ring_in_data};
    else
      buffer_data <= {buffer_data[23:0], ring_in_data};
  end

  always @(posedge unit_clk) begin
    if (!ring_reset_n)
      buffer_valid <= 1'b0;
    else if (write_post)
      buffer_valid <= 1'b1;
    else if (write_launch)
      buffer_valid <= 1'b0;
  end

  // four-phase request
  always @(posedge request_clk) begin
    if (!ring_reset_n) begin
      request_is_write <= 1'b0;
    end else if (write_launch) begin
      request_is_write <= 1'b1;
      request_address_hold <= buffer_address;
      request_data_hold <= buffer_data;
    end else begin
      request_is_write <= 1'b0;
      request_address_hold <= {address_high, ring_in_data};
    end
  end

  always @(posedge unit_clk) begin
    if (!ring_reset_n)
      request_active <= 1'b0;
    else if (read_launch || write_launch)
      request_active <= 1'b1;
    else if (handshake_done)
      request_active <= 1'b0;
  end

  // the acknowledge has been seen through the synchronizer, so the core
  // holds its data stable for at least two more ring cycles
  always @(posedge read_data_clk) begin
    read_data <= acknowledge_data;
  end

  // read slot, from launch to the departure of byte 3
  always @(posedge unit_clk) begin
    if (!ring_reset_n) begin
      read_active <= 1'b0;
      read_timer <= 4'd0;
      read_confirmed <= 1'b0;
      read_data_back <= 1'b0;
      read_reset_seen <= 1'b0;
    end else if (read_launch) begin
      read_active <= 1'b1;
      read_timer <= 4'd0;
      read_confirmed <= 1'b0;
      read_data_back <= 1'b0;
      read_reset_seen <= 1'b0;
    end else if (read_active) begin
      read_timer <= read_timer + 4'd1;
      if (read_timer == READ_DEADLINE)
        read_active <= 1'b0;
      if (status_is_request && packet_read && read_launched)
        read_confirmed <= 1'b1;
      if (read_capture)
        read_data_back <= 1'b1;
      if (!core_ready)
        read_reset_seen <= 1'b1;
    end
  end

  // reply bytes 4 to 7
  always @(posedge unit_clk) begin
    if (!ring_reset_n)
      reply_count <= 3'd0;
    else if (reply_start)
      reply_count <= 3'd1;
    else if (reply_count == 3'd4)
      reply_count <= 3'd0;
    else if (reply_count != 3'd0)
      reply_count <= reply_count + 3'd1;
  end

  always @(posedge reply_clk) begin
    if (reply_start) begin
      reply_with_data <= read_data_back;
      reply_bytes <= read_data[23:0];
      if (read_data_back)
        reply_status <= STATUS_DONE;
      else if (read_reset_seen || !core_ready)
        reply_status <= STATUS_NOT_READY;
      else
        reply_status <= STATUS_TIMEOUT;
    end else begin
      reply_bytes <= {reply_bytes[15:0], 8'd0};
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_ctrl = out_ctrl && ring_reset_n;
  assign request = request_active;
  assign request_write = request_is_write;
  assign request_address = request_address_hold;
  assign request_data = request_data_hold;

endmodule

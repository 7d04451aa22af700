`default_nettype none

module lane_skew_buffer (
  input wire rx_clk,
  input wire rx_reset,
  input wire core_clk,
  input wire core_reset,
  input wire scan_en,
  input wire block_valid,
  input wire [131:0] block_data,
  input wire block_lock,
  input wire commit,
  input wire commit_frame_start,
  input wire commit_comp,
  output reg overflow_toggle,
  input wire [1:0] pop_count,
  input wire flush,
  input wire read_enable,
  input wire [5:0] read_address,
  output wire [63:0] read_data,
  output wire [5:0] fill,
  output wire [4:0] head_index,
  output wire head_frame_start,
  output wire head_comp,
  output wire [3:0] head_header,
  output wire next_frame_start,
  output wire next_comp,
  output wire [3:0] next_header,
  output wire third_comp
);

  // write side pointers
  reg [5:0] write_pointer;
  reg [5:0] write_pointer_gray;
  wire [5:0] read_pointer_gray_rx;
  reg [5:0] read_pointer_rx;
  integer rx_bit;

  always @(*) begin
    read_pointer_rx[5] = read_pointer_gray_rx[5];
    for (rx_bit = 4; rx_bit >= 0; rx_bit = rx_bit - 1)
      read_pointer_rx[rx_bit] = read_pointer_rx[rx_bit + 1] ^ read_pointer_gray_rx[rx_bit];
  end

  wire full = (write_pointer[5] != read_pointer_rx[5]) && (write_pointer[4:0] == read_pointer_rx[4:0]);

  // payload writes, two entries per block
  // the payload is written ahead of the tag, and the pointer moves only on commit
  reg second_write;
  reg stored;
  reg blocked;
  wire first_write = block_valid && block_lock && !full;

  always @(posedge rx_clk) begin
    if (rx_reset) begin
      second_write <= 1'b0;
      stored <= 1'b0;
      blocked <= 1'b0;
    end else begin
      second_write <= first_write;
      if (block_valid) begin
        stored <= first_write;
        blocked <= block_lock && full;
      end
    end
  end

  wire ram_write_enable = first_write || second_write;
  wire [5:0] ram_write_address = {write_pointer[4:0], second_write};
  wire [63:0] ram_write_data = second_write ? block_data[131:68] : block_data[67:4];

  // commit
  wire [5:0] write_pointer_next = write_pointer + 6'd1;
  reg [191:0] sideband;
  integer entry;

  always @(posedge rx_clk) begin
    if (rx_reset) begin
      write_pointer <= 6'd0;
      write_pointer_gray <= 6'd0;
      sideband <= 192'd0;
      overflow_toggle <= 1'b0;
    end else if (commit) begin
      if (stored) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[5:1]};
        for (entry = 0; entry < 32; entry = entry + 1)
          if (write_pointer[4:0] == entry[4:0])
            sideband[6 * entry +: 6] <= {block_data[3:0], commit_frame_start, commit_comp};
      end else if (blocked)
        overflow_toggle <= ~overflow_toggle;
    end
  end

  // pointer crossings
  reg [5:0] read_pointer;
  reg [5:0] read_pointer_shown;
  reg [5:0] read_pointer_gray;
  wire [5:0] write_pointer_gray_core;

  cdc_sync #(
    .WIDTH(6)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .reset(core_reset),
    .data_in(write_pointer_gray),
    .data_out(write_pointer_gray_core)
  );

  cdc_sync #(
    .WIDTH(6)
  ) u_read_pointer_sync (
    .clk(rx_clk),
    .reset(rx_reset),
    .data_in(read_pointer_gray),
    .data_out(read_pointer_gray_rx)
  );

  // read side
  // the decoded write pointer is registered to keep the Gray decode out of the read decision, which sees
  // every block one cycle later
  reg [5:0] write_pointer_decoded;
  reg [5:0] write_pointer_core;
  integer core_bit;

  always @(*) begin
    write_pointer_decoded[5] = write_pointer_gray_core[5];
    for (core_bit = 4; core_bit >= 0; core_bit = core_bit - 1)
      write_pointer_decoded[core_bit] = write_pointer_decoded[core_bit + 1] ^ write_pointer_gray_core[core_bit];
  end

  always @(posedge core_clk) begin
    if (core_reset)
      write_pointer_core <= 6'd0;
    else
      write_pointer_core <= write_pointer_decoded;
  end

  assign fill = write_pointer_core - read_pointer;
  assign head_index = read_pointer[4:0];

  // a drop pops two blocks in one cycle and a flush any number, so the pointer shown to the writer
  // steps one at a time behind it to keep the Gray code single-bit
  wire [5:0] read_pointer_shown_next = read_pointer_shown + {5'd0, (read_pointer_shown != read_pointer)};

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_pointer <= 6'd0;
      read_pointer_shown <= 6'd0;
      read_pointer_gray <= 6'd0;
    end else begin
      if (flush)
        read_pointer <= write_pointer_core;
      else
        read_pointer <= read_pointer + {4'd0, pop_count};
      read_pointer_shown <= read_pointer_shown_next;
      read_pointer_gray <= read_pointer_shown_next ^ {1'b0, read_pointer_shown_next[5:1]};
    end
  end

  // sideband taps at the read head
  wire [4:0] next_index = read_pointer[4:0] + 5'd1;
  wire [4:0] third_index = read_pointer[4:0] + 5'd2;
  wire [5:0] head_entry = sideband[6 * read_pointer[4:0] +: 6];
  wire [5:0] next_entry = sideband[6 * next_index +: 6];
  wire third_entry = sideband[6 * third_index];

  assign head_header = head_entry[5:2];
  assign head_frame_start = head_entry[1];
  assign head_comp = head_entry[0];
  assign next_header = next_entry[5:2];
  assign next_frame_start = next_entry[1];
  assign next_comp = next_entry[0];
  assign third_comp = third_entry;

  lane_ram_64x64 u_skew_ram (
    .write_clk(rx_clk),
    .read_clk(core_clk),
    .scan_en(scan_en),
    .write_enable(ram_write_enable),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule

`default_nettype wire

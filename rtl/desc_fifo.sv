// Four-entry asynchronous queue of descriptors from the ring to the core. The
// ring side writes a descriptor a byte at a time into the entry at its write
// pointer and publishes it with the last byte. A descriptor that finds the
// queue full at its header is dropped and reported. The pointers cross as Gray
// codes, and the core side presents the head in registers until desc_pop.

module desc_fifo (
  // ring side
  input  logic         clk_ring,
  input  logic         ring_flush,
  input  logic         desc_write_start,
  input  logic         desc_write_valid,
  input  logic [3:0]   desc_write_index,
  input  logic [7:0]   desc_write_byte,
  output logic [2:0]   desc_free,
  output logic         desc_overflow,

  // core side
  input  logic         clk_core,
  input  logic         core_flush,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_pop
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [DEPTH-1:0][15:0][7:0] entry;

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] read_binary;
  logic [2:0] read_gray;

  // Ring side
  logic [2:0] read_gray_ring;
  logic [2:0] used;
  logic       queue_full;
  logic       writing;
  logic       write_last;
  logic [2:0] write_binary_next;

  sync_cell #(.WIDTH(3)) u_read_pointer_sync (
    .clk (clk_ring),
    .d   (read_gray),
    .q   (read_gray_ring)
  );

  // The synchronized read pointer lags the core, so the count of used
  // entries can only be too high and the free count only too low.
  assign used       = write_binary - gray_to_binary(read_gray_ring);
  assign queue_full = used == 3'(DEPTH);
  assign desc_free  = ring_flush ? 3'd0 : 3'(DEPTH) - used;

  assign write_last        = desc_write_valid && writing && desc_write_index == 4'd15;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge clk_ring) begin
    if (ring_flush) begin
      write_binary  <= '0;
      write_gray    <= '0;
      writing       <= 1'b0;
      desc_overflow <= 1'b0;
    end else begin
      desc_overflow <= desc_write_start && queue_full;
      if (desc_write_start)
        writing <= !queue_full;
      else if (write_last)
        writing <= 1'b0;
      if (write_last) begin
        write_binary <= write_binary_next;
        write_gray   <= binary_to_gray(write_binary_next);
      end
    end
  end

  // Entry storage
  // Each byte is a flop with its own enable. A part-select write into an
  // unpacked array was read by the synthesis front end as no write at all.
  always_ff @(posedge clk_ring) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int index = 0; index < 16; index++) begin
        if (desc_write_valid && writing && write_binary[1:0] == 2'(slot) && desc_write_index == 4'(index))
          entry[slot][index] <= desc_write_byte;
      end
    end
  end

  // Core side
  logic [2:0] write_gray_core;
  logic [2:0] read_binary_plus;
  logic [2:0] read_gray_plus;
  logic       take;
  logic       present_now;
  logic       present_next;
  logic       head_present;
  logic       head_load;

  sync_cell #(.WIDTH(3)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // The current and the following entry are both looked up from registers,
  // so that desc_pop only selects between them. This keeps the pop off the
  // pointer arithmetic in front of the 128-bit head register.
  assign read_binary_plus = read_binary + 3'd1;
  assign read_gray_plus   = binary_to_gray(read_binary_plus);
  assign take             = desc_pop && desc_valid;
  assign present_now      = read_gray != write_gray_core;
  assign present_next     = read_gray_plus != write_gray_core;
  assign head_present     = take ? present_next : present_now;
  assign head_load        = take ? present_next : present_now && !desc_valid;

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      read_binary <= '0;
      read_gray   <= '0;
      desc_valid  <= 1'b0;
    end else begin
      if (take) begin
        read_binary <= read_binary_plus;
        read_gray   <= read_gray_plus;
      end
      desc_valid <= head_present;
    end
  end

  // Head register, loaded only with an entry that the synchronized write
  // pointer shows as published
  logic [127:0] entry_now;
  logic [127:0] entry_next;

  assign entry_now  = entry[read_binary[1:0]];
  assign entry_next = entry[read_binary_plus[1:0]];

  always_ff @(posedge clk_core) begin
    if (head_load)
      desc_data <= take ? entry_next : entry_now;
  end

endmodule

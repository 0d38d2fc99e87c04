// Ring buffer of 256 packets for one group, two SRAM words per packet, with its read credits.
// Every codeword from the station is written as word 0 at once and word 1 from a hold register in the
// next cycle, which the partition's one-packet-per-two-cycles rate allows. The read side starts a packet
// only while the lane holds a credit, and reads its two words in consecutive cycles. The space flag back
// to the partition drops while fewer than 8 slots are free, which covers the packets still on their way.
module eoc_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [54:0] in_data,
  output logic        in_ready,
  output logic        write_csb,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_csb,
  output logic [8:0]  read_address,
  input  logic        dispatch,
  input  logic        inject_arm,
  input  logic        inject_double,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  output logic        inject_done,
  output logic        empty
);

  localparam int SLOTS       = 256;
  localparam int SPACE_LIMIT = 8;
  localparam int CREDITS     = 3;

  logic [7:0]  write_pointer;
  logic        word1_pending;
  logic [22:0] word1_data;
  logic [7:0]  read_pointer;
  logic        read_active;
  logic        read_word1;
  logic [8:0]  unread;
  logic [8:0]  unread_next;
  logic [1:0]  credits;
  logic        read_start;
  logic        read_active_next;
  logic        inject_pending;
  logic        inject_pending_next;
  logic [54:0] inject_mask;
  logic [54:0] inject_decode;
  logic        inject_now;

  // Injection mask
  always_comb begin
    for (int i = 0; i < 55; i++) begin
      inject_decode[i] = (inject_bit_a == 6'(i)) ^ (inject_double && inject_bit_b == 6'(i));
    end
  end

  // The register file clears arm one cycle after inject_done, so arm is ignored in that cycle to
  // avoid a second injection. The mask is zero whenever nothing is pending.
  assign inject_now          = inject_pending && in_valid;
  assign inject_pending_next = inject_arm && !inject_now && !inject_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_done    <= 1'b0;
    end else begin
      inject_pending <= inject_pending_next;
      inject_done    <= inject_now;
    end
  end

  always_ff @(posedge clk) begin
    inject_mask <= inject_pending_next ? inject_decode : '0;
  end

  // Write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      word1_pending <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      word1_pending <= 1'b0;
    end else begin
      word1_pending <= in_valid;
      if (word1_pending) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word1_data <= in_data[54:32] ^ inject_mask[54:32];
    end
  end

  assign write_csb     = !(in_valid || word1_pending);
  assign write_address = {write_pointer, word1_pending};
  assign write_data    = word1_pending ? {9'b0, word1_data} : in_data[31:0] ^ inject_mask[31:0];

  // Read side
  assign read_start       = (read_active && !read_word1) ? 1'b0 : (credits != 2'd0) && (unread != 9'd0);
  assign read_active_next = read_start || (read_active && !read_word1);
  assign unread_next      = unread + 9'(in_valid) - 9'(read_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_active  <= 1'b0;
      read_word1   <= 1'b0;
      unread       <= '0;
      credits      <= 2'(CREDITS);
    end else if (clear) begin
      read_pointer <= '0;
      read_active  <= 1'b0;
      read_word1   <= 1'b0;
      unread       <= '0;
      credits      <= 2'(CREDITS);
    end else begin
      read_active <= read_active_next;
      read_word1  <= read_active && !read_word1;
      unread      <= unread_next;
      credits     <= credits - 2'(read_start) + 2'(dispatch);
      if (read_active && read_word1) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  assign read_csb     = !read_active;
  assign read_address = {read_pointer, read_word1};

  // Space flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (unread_next + 9'(read_active_next)) <= 9'(SLOTS - SPACE_LIMIT);
    end
  end

  assign empty = (unread == 9'd0) && !read_active && !word1_pending && (credits == 2'(CREDITS));

endmodule

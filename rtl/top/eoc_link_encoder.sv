// One output link: packet registers, symbol sequencing and 8b/10b coding with running disparity.
// A packet goes out as six data symbols, bits 47:40 first, and the link sends K28.5 whenever it has no
// packet. The next-packet register lets a busy link start its following packet with no gap. After 128
// packets in a row the link sends one K28.5, so a receiver can realign under load.
module eoc_link_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] packet,
  output logic        link_free,
  output logic        next_free,
  output logic        empty,
  output logic [9:0]  symbol
);

  localparam logic [9:0] K28_5_NEGATIVE = 10'h0FA;
  localparam logic [9:0] K28_5_POSITIVE = 10'h305;

  logic        current_valid;
  logic [47:0] current_packet;
  logic [2:0]  symbol_index;
  logic        next_valid;
  logic [47:0] next_packet;
  logic [6:0]  packets_in_row;
  logic        disparity_positive;
  logic        last_symbol;
  logic        comma_due;
  logic        current_ends;
  logic        take_next;
  logic        load_current;
  logic [9:0]  data_symbol;
  logic        data_disparity;

  // 5b/6b codes at negative disparity
  function automatic logic [5:0] code_6b(input logic [4:0] value);
    case (value)
      5'd0:    code_6b = 6'b100111;
      5'd1:    code_6b = 6'b011101;
      5'd2:    code_6b = 6'b101101;
      5'd3:    code_6b = 6'b110001;
      5'd4:    code_6b = 6'b110101;
      5'd5:    code_6b = 6'b101001;
      5'd6:    code_6b = 6'b011001;
      5'd7:    code_6b = 6'b111000;
      5'd8:    code_6b = 6'b111001;
      5'd9:    code_6b = 6'b100101;
      5'd10:   code_6b = 6'b010101;
      5'd11:   code_6b = 6'b110100;
      5'd12:   code_6b = 6'b001101;
      5'd13:   code_6b = 6'b101100;
      5'd14:   code_6b = 6'b011100;
      5'd15:   code_6b = 6'b010111;
      5'd16:   code_6b = 6'b011011;
      5'd17:   code_6b = 6'b100011;
      5'd18:   code_6b = 6'b010011;
      5'd19:   code_6b = 6'b110010;
      5'd20:   code_6b = 6'b001011;
      5'd21:   code_6b = 6'b101010;
      5'd22:   code_6b = 6'b011010;
      5'd23:   code_6b = 6'b111010;
      5'd24:   code_6b = 6'b110011;
      5'd25:   code_6b = 6'b100110;
      5'd26:   code_6b = 6'b010110;
      5'd27:   code_6b = 6'b110110;
      5'd28:   code_6b = 6'b001110;
      5'd29:   code_6b = 6'b101110;
      5'd30:   code_6b = 6'b011110;
      default: code_6b = 6'b101011;
    endcase
  endfunction

  // 3b/4b codes at negative disparity
  function automatic logic [3:0] code_4b(input logic [2:0] value);
    case (value)
      3'd0:    code_4b = 4'b1011;
      3'd1:    code_4b = 4'b1001;
      3'd2:    code_4b = 4'b0101;
      3'd3:    code_4b = 4'b1100;
      3'd4:    code_4b = 4'b1101;
      3'd5:    code_4b = 4'b1010;
      3'd6:    code_4b = 4'b0110;
      default: code_4b = 4'b1110;
    endcase
  endfunction

  // Data code group
  always_comb begin
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] block_6b;
    logic [3:0] block_4b;
    logic       unbalanced_6b;
    logic       unbalanced_4b;
    logic       disparity_6b;
    logic       alternate_7;

    low  = current_packet[44:40];
    high = current_packet[47:45];

    unbalanced_6b = low inside {5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31};
    block_6b      = code_6b(low);
    if (disparity_positive && (unbalanced_6b || low == 5'd7)) begin
      block_6b = ~block_6b;
    end
    disparity_6b = disparity_positive ^ unbalanced_6b;

    // D.x.A7 replaces D.x.P7 where P7 would make a run of five equal bits
    if (disparity_6b) begin
      alternate_7 = high == 3'd7 && low inside {5'd11, 5'd13, 5'd14};
    end else begin
      alternate_7 = high == 3'd7 && low inside {5'd17, 5'd18, 5'd20};
    end

    unbalanced_4b = high inside {3'd0, 3'd4, 3'd7};
    block_4b      = alternate_7 ? 4'b0111 : code_4b(high);
    if (disparity_6b && (unbalanced_4b || high == 3'd3)) begin
      block_4b = ~block_4b;
    end

    data_symbol    = {block_6b, block_4b};
    data_disparity = disparity_6b ^ unbalanced_4b;
  end

  // Sequencing
  assign last_symbol  = symbol_index == 3'd5;
  assign comma_due    = packets_in_row == 7'd127;
  assign current_ends = current_valid && last_symbol;
  assign take_next    = next_valid && (!current_valid || (current_ends && !comma_due));
  assign link_free    = (!current_valid || (current_ends && !comma_due)) && !next_valid;
  assign next_free    = !next_valid;
  assign load_current = load && link_free;
  assign empty        = !current_valid && !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      symbol_index   <= '0;
      next_valid     <= 1'b0;
      packets_in_row <= '0;
    end else begin
      if (take_next || load_current) begin
        current_valid <= 1'b1;
        symbol_index  <= '0;
      end else if (current_ends) begin
        current_valid <= 1'b0;
        symbol_index  <= '0;
      end else if (current_valid) begin
        symbol_index <= symbol_index + 3'd1;
      end

      if (load && !link_free) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end

      if (!current_valid) begin
        packets_in_row <= '0;
      end else if (current_ends) begin
        packets_in_row <= packets_in_row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_packet <= next_packet;
    end else if (load_current) begin
      current_packet <= packet;
    end else if (current_valid) begin
      current_packet <= current_packet << 8;
    end
    if (load && !link_free) begin
      next_packet <= packet;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol             <= K28_5_NEGATIVE;
      disparity_positive <= 1'b1;
    end else if (current_valid) begin
      symbol             <= data_symbol;
      disparity_positive <= data_disparity;
    end else begin
      symbol             <= disparity_positive ? K28_5_POSITIVE : K28_5_NEGATIVE;
      disparity_positive <= !disparity_positive;
    end
  end

endmodule

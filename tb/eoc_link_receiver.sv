// Link receiver of the testbench: 8b/10b decode, running disparity, comma spacing and packet alignment.

`timescale 1ns/1ps
module eoc_link_receiver #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  input  logic [9:0]  symbol,
  input  longint      cycle,
  output logic        packet_valid,
  output logic [47:0] packet,
  output longint      packet_edge,
  output logic        packet_start,
  output logic        data_symbol,
  output logic        comma,
  output int          comma_run,
  output int          errors
);

  localparam logic [9:0] K28_5_NEGATIVE = 10'h0FA;
  localparam logic [9:0] K28_5_POSITIVE = 10'h305;
  localparam int PACKET_SYMBOLS = 6;
  localparam int PACKETS_BETWEEN_COMMAS = 128;
  localparam int RELEASE_CYCLES = 8;

  // 5b/6b and 3b/4b code groups at negative disparity
  function automatic logic [5:0] six_bit_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_bit_negative(input logic [2:0] y, input bit alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Disparity at the end of a sub-block
  function automatic bit six_bit_disparity(input logic [5:0] code, input bit positive);
    if ($countones(code) > 3 || code == 6'b000111) return 1'b1;
    if ($countones(code) < 3 || code == 6'b111000) return 1'b0;
    return positive;
  endfunction

  function automatic bit four_bit_disparity(input logic [3:0] code, input bit positive);
    if ($countones(code) > 2 || code == 4'b0011) return 1'b1;
    if ($countones(code) < 2 || code == 4'b1100) return 1'b0;
    return positive;
  endfunction

  // Data code group and the disparity after it
  function automatic logic [10:0] encode_data(input logic [7:0] data, input bit positive);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    bit alternate;
    bit disparity;
    x = data[4:0];
    disparity = positive;
    six = six_bit_negative(x);
    if (disparity && ($countones(six) != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    disparity = six_bit_disparity(six, disparity);
    alternate = (!disparity && (x == 5'd17 || x == 5'd18 || x == 5'd20))
             || (disparity && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    four = four_bit_negative(data[7:5], alternate);
    if (disparity && ($countones(four) != 2 || four == 4'b1100)) begin
      four = ~four;
    end
    disparity = four_bit_disparity(four, disparity);
    return {disparity, six, four};
  endfunction

  // Decode tables, indexed by disparity and code group
  logic       code_valid [2][1024];
  logic       code_comma [2][1024];
  logic [7:0] code_data [2][1024];
  logic       code_next [2][1024];

  initial begin
    logic [10:0] encoded;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int code = 0; code < 1024; code++) begin
        code_valid[disparity][code] = 1'b0;
        code_comma[disparity][code] = 1'b0;
        code_data[disparity][code] = 8'd0;
        code_next[disparity][code] = 1'b0;
      end
      for (int data = 0; data < 256; data++) begin
        encoded = encode_data(data[7:0], disparity[0]);
        code_valid[disparity][encoded[9:0]] = 1'b1;
        code_data[disparity][encoded[9:0]] = data[7:0];
        code_next[disparity][encoded[9:0]] = encoded[10];
      end
    end
    code_valid[0][K28_5_NEGATIVE] = 1'b1;
    code_comma[0][K28_5_NEGATIVE] = 1'b1;
    code_next[0][K28_5_NEGATIVE] = 1'b1;
    code_valid[1][K28_5_POSITIVE] = 1'b1;
    code_comma[1][K28_5_POSITIVE] = 1'b1;
    code_next[1][K28_5_POSITIVE] = 1'b0;
  end

  typedef enum logic [1:0] {
    RX_RESET,
    RX_RELEASE,
    RX_HUNT,
    RX_RUN
  } rx_state_t;

  rx_state_t   state = RX_RESET;
  bit          positive = 1'b1;
  int          symbol_index = 0;
  int          packets_in_row = 0;
  int          release_count = 0;
  logic [47:0] shift = '0;
  longint      start_edge = 0;

  initial begin
    packet_valid = 1'b0;
    packet = '0;
    packet_edge = 0;
    packet_start = 1'b0;
    data_symbol = 1'b0;
    comma = 1'b0;
    comma_run = 0;
    errors = 0;
  end

  task automatic report(input string message);
    if (errors < 10) begin
      $display("BENCH FAIL: link %0d at cycle %0d: %s (symbol 0x%03h)", LINK, cycle, message, symbol);
    end
    errors++;
  endtask

  // A reset with the clock stopped sees no clock edge
  always @(negedge rst_n) begin
    state = RX_RESET;
    symbol_index = 0;
    packets_in_row = 0;
    release_count = 0;
  end

  // A symbol sampled here was registered by the previous edge.
  always @(posedge clk) begin
    packet_valid <= 1'b0;
    packet_start <= 1'b0;
    data_symbol <= 1'b0;
    comma <= 1'b0;

    if (!judge) begin
      state = RX_RESET;
      symbol_index = 0;
    end else if (!rst_n) begin
      if (symbol !== K28_5_NEGATIVE) begin
        report("not K28.5 at negative disparity during reset");
      end
      state = RX_RESET;
      symbol_index = 0;
      packets_in_row = 0;
      release_count = 0;
    end else begin

      // Reset release
      // The stream may repeat 0x0FA while the reset synchronizer still holds the link. We allow 8 cycles, the
      // time col_ready may take to rise after a reset.
      if (state == RX_RESET) begin
        state = RX_RELEASE;
      end
      if (state == RX_RELEASE) begin
        if (symbol === K28_5_NEGATIVE && release_count < RELEASE_CYCLES) begin
          release_count++;
        end else begin
          state = RX_RUN;
          positive = 1'b1;
        end
      end

      // Lost alignment
      if (state == RX_HUNT) begin
        if (symbol === K28_5_NEGATIVE || symbol === K28_5_POSITIVE) begin
          state = RX_RUN;
          positive = (symbol === K28_5_NEGATIVE);
          symbol_index = 0;
          packets_in_row = 0;
        end
      end else if (state == RX_RUN) begin
        if ($isunknown(symbol)) begin
          report("unknown symbol");
          state = RX_HUNT;
        end else if (!code_valid[positive][symbol]) begin
          if (code_valid[!positive][symbol]) begin
            report("running disparity error");
          end else begin
            report("invalid code group");
          end
          state = RX_HUNT;
        end else if (code_comma[positive][symbol]) begin
          if (symbol_index != 0) begin
            report($sformatf("packet cut after %0d symbols", symbol_index));
          end
          comma <= 1'b1;
          comma_run <= packets_in_row;
          symbol_index = 0;
          packets_in_row = 0;
          positive = code_next[positive][symbol];
        end else begin
          data_symbol <= 1'b1;
          if (symbol_index == 0) begin
            if (packets_in_row == PACKETS_BETWEEN_COMMAS) begin
              report("more than 128 packets without K28.5");
            end
            packets_in_row++;
            start_edge = cycle - 1;
            packet_start <= 1'b1;
          end
          shift = {shift[39:0], code_data[positive][symbol]};
          symbol_index++;
          if (symbol_index == PACKET_SYMBOLS) begin
            packet_valid <= 1'b1;
            packet <= shift;
            packet_edge <= start_edge;
            symbol_index = 0;
          end
          positive = code_next[positive][symbol];
        end
      end
    end
  end

endmodule

// Packet-level reference model of driffield-eoc, used by the testbench's scoreboard.

`timescale 1ns/1ps
package eoc_model_pkg;

  localparam int COLUMNS = 128;
  localparam int GROUPS = 4;
  localparam int LINKS = 8;
  localparam int CODEWORD_BITS = 55;

  typedef logic [36:0] column_word_t;
  typedef logic [47:0] packet_t;
  typedef logic [54:0] codeword_t;

  typedef enum logic [1:0] {
    CHECK_CLEAN,
    CHECK_CORRECTED,
    CHECK_UNCORRECTABLE
  } check_outcome_t;

  typedef enum logic [1:0] {
    MATCH_NONE,
    MATCH_REQUIRED,
    MATCH_OPTIONAL
  } match_t;

  // Gray decode
  function automatic logic [13:0] gray_to_binary(input logic [13:0] gray);
    logic [13:0] binary;
    binary[13] = gray[13];
    for (int n = 12; n >= 0; n--) begin
      binary[n] = binary[n + 1] ^ gray[n];
    end
    return binary;
  endfunction

  // Packet formation
  function automatic packet_t form_packet(input int column, input column_word_t word);
    logic [13:0] coarse;
    logic [13:0] fine;
    logic [6:0] address;
    coarse = gray_to_binary(word[27:14]);
    fine = gray_to_binary({10'd0, word[13:10]});
    address = column[6:0];
    return {2'b01, 2'b00, address, word[36:28], coarse, fine[3:0], word[9:0]};
  endfunction

  function automatic int packet_column(input packet_t packet);
    return int'(packet[43:37]);
  endfunction

  // Hsiao (55,48) parity-check columns
  function automatic logic [48*7-1:0] build_hsiao_columns();
    logic [48*7-1:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        if ($countones(value[6:0]) == weight && index < 48) begin
          columns[7*index +: 7] = value[6:0];
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [48*7-1:0] HSIAO_COLUMNS = build_hsiao_columns();

  function automatic logic [6:0] hsiao_column(input int index);
    return HSIAO_COLUMNS[7*index +: 7];
  endfunction

  function automatic logic [6:0] hsiao_check_bits(input packet_t data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 48; i++) begin
      if (data[i]) begin
        check ^= hsiao_column(i);
      end
    end
    return check;
  endfunction

  function automatic codeword_t hsiao_encode(input packet_t data);
    return {hsiao_check_bits(data), data};
  endfunction

  // Check and correct
  function automatic packet_t hsiao_check_and_correct(input codeword_t received, output check_outcome_t outcome);
    packet_t data;
    logic [6:0] syndrome;
    data = received[47:0];
    syndrome = hsiao_check_bits(data) ^ received[54:48];
    outcome = CHECK_CLEAN;
    if (syndrome != 7'd0) begin
      outcome = CHECK_UNCORRECTABLE;
      if ($countones(syndrome) == 1) begin
        outcome = CHECK_CORRECTED;
      end
      for (int i = 0; i < 48; i++) begin
        if (syndrome == hsiao_column(i)) begin
          data[i] = ~data[i];
          outcome = CHECK_CORRECTED;
        end
      end
    end
    data[45] = (outcome == CHECK_CORRECTED);
    data[44] = (outcome == CHECK_UNCORRECTABLE);
    return data;
  endfunction

  // ECC_INJECT effect on one codeword
  function automatic codeword_t inject_errors(input codeword_t codeword, input int bit_a, input int bit_b,
                                              input bit double_error);
    codeword_t flipped;
    flipped = codeword;
    if (bit_a < CODEWORD_BITS) begin
      flipped[bit_a] = ~flipped[bit_a];
    end
    if (double_error && bit_b < CODEWORD_BITS) begin
      flipped[bit_b] = ~flipped[bit_b];
    end
    return flipped;
  endfunction

  // Packet as sent after an injection
  function automatic packet_t injected_packet(input packet_t packet, input int bit_a, input int bit_b,
                                              input bit double_error, output check_outcome_t outcome);
    return hsiao_check_and_correct(inject_errors(hsiao_encode(packet), bit_a, bit_b, double_error), outcome);
  endfunction

  // Multiset of packets
  class packet_multiset;
    int unsigned count[packet_t];
    int unsigned total;

    function new();
      total = 0;
    endfunction

    function void add(packet_t packet);
      if (count.exists(packet)) begin
        count[packet]++;
      end else begin
        count[packet] = 1;
      end
      total++;
    endfunction

    function bit remove(packet_t packet);
      if (!count.exists(packet)) begin
        return 0;
      end
      if (count[packet] == 1) begin
        count.delete(packet);
      end else begin
        count[packet]--;
      end
      total--;
      return 1;
    endfunction

    function void clear();
      count.delete();
      total = 0;
    endfunction

    function int unsigned size();
      return total;
    endfunction

    function packet_t any_packet();
      packet_t packet;
      packet = '0;
      void'(count.first(packet));
      return packet;
    endfunction
  endclass

  // Expected output packets
  // A required packet must leave exactly once. An optional one may leave once or never, which covers
  // packets accepted while a mask write is under way.
  class expected_packets;
    packet_multiset required;
    packet_multiset optional;

    function new();
      required = new();
      optional = new();
    endfunction

    function void expect_packet(packet_t packet, bit may_drop);
      if (may_drop) begin
        optional.add(packet);
      end else begin
        required.add(packet);
      end
    endfunction

    function match_t match(packet_t packet);
      if (required.remove(packet)) begin
        return MATCH_REQUIRED;
      end
      if (optional.remove(packet)) begin
        return MATCH_OPTIONAL;
      end
      return MATCH_NONE;
    endfunction

    function int unsigned outstanding();
      return required.size();
    endfunction

    function void forget();
      required.clear();
      optional.clear();
    endfunction
  endclass

endpackage

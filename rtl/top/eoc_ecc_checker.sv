// SEC-DED check and correction for the four buffer lanes.
// Each lane takes the codeword from its SRAM's capture pair, corrects one flipped bit or flags two, and
// holds the packet in its ECC register until the link arbiter takes it. A skid register behind the ECC
// register, together with the capture pair itself, gives the lane room for the three packets that its
// buffer may have read ahead, so a full lane never loses read data.
module eoc_ecc_checker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       capture_valid,
  input  logic [3:0][31:0] capture_word0,
  input  logic [3:0][31:0] capture_word1,
  output logic [3:0]       lane_valid,
  output logic [3:0][47:0] lane_packet,
  input  logic [3:0]       lane_take,
  output logic [3:0]       lane_empty,
  output logic [3:0]       ecc_corrected,
  output logic [3:0]       ecc_uncorrectable
);

  // Hsiao (55,48) check columns
  function automatic logic [47:0][6:0] hsiao_columns();
    logic [47:0][6:0] columns;
    int               index;
    int               ones;
    columns = '0;
    index   = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && index < 48) begin
          columns[index] = 7'(value);
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [47:0][6:0] COLUMNS = hsiao_columns();

  for (genvar group = 0; group < 4; group++) begin : u_lane
    logic [54:0] codeword;
    logic [6:0]  syndrome;
    logic [47:0] flip;
    logic        data_error;
    logic        check_error;
    logic        corrected;
    logic        uncorrectable;
    logic [47:0] checked;
    logic        pair_held;
    logic        pair_full;
    logic        head_valid;
    logic [47:0] head_packet;
    logic        skid_valid;
    logic [47:0] skid_packet;
    logic        head_free;
    logic        pair_taken;

    assign codeword = {capture_word1[group][22:0], capture_word0[group]};

    // Syndrome
    always_comb begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        syndrome[bit_index] = codeword[48 + bit_index];
        for (int data_index = 0; data_index < 48; data_index++) begin
          if (COLUMNS[data_index][bit_index]) begin
            syndrome[bit_index] = syndrome[bit_index] ^ codeword[data_index];
          end
        end
      end
    end

    // Correction and flags
    always_comb begin
      for (int data_index = 0; data_index < 48; data_index++) begin
        flip[data_index] = syndrome == COLUMNS[data_index];
      end
    end

    assign data_error    = |flip;
    assign check_error   = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
    assign corrected     = data_error || check_error;
    assign uncorrectable = (syndrome != 7'd0) && !corrected;

    always_comb begin
      checked     = codeword[47:0] ^ flip;
      checked[45] = corrected;
      checked[44] = uncorrectable;
    end

    // Lane registers
    assign pair_full  = capture_valid[group] || pair_held;
    assign head_free  = !head_valid || lane_take[group];
    assign pair_taken = pair_full && (head_free || !skid_valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_held  <= 1'b0;
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        pair_held <= pair_full && !pair_taken;
        if (head_free) begin
          head_valid <= skid_valid || pair_full;
          skid_valid <= skid_valid && pair_full;
        end else if (pair_taken) begin
          skid_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_free && (skid_valid || pair_full)) begin
        head_packet <= skid_valid ? skid_packet : checked;
      end
      if (pair_taken && !(head_free && !skid_valid)) begin
        skid_packet <= checked;
      end
    end

    // Error pulses
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ecc_corrected[group]     <= 1'b0;
        ecc_uncorrectable[group] <= 1'b0;
      end else begin
        ecc_corrected[group]     <= pair_taken && corrected;
        ecc_uncorrectable[group] <= pair_taken && uncorrectable;
      end
    end

    assign lane_valid[group]  = head_valid;
    assign lane_packet[group] = head_packet;
    assign lane_empty[group]  = !head_valid && !skid_valid && !pair_full;
  end

endmodule

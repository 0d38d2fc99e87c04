// March C- engine for the four buffer SRAMs, run on all of them at once with solid backgrounds.
// It issues one operation per cycle, writes through port 0 and reads through port 1, walking the six elements
// up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) over the 512 words.
// Each read is checked against its background in the cycle after the wrapper has registered it, and the result is
// registered again before it joins the per-macro fail flags, so the compare never sits on an SRAM timing path.
module eoc_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [3:0]   fail,
  output logic         select,
  output logic         csb0,
  output logic [8:0]   addr0,
  output logic [31:0]  din0,
  output logic         csb1,
  output logic [8:0]   addr1,
  input  logic [127:0] capture,
  output logic         clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_STEP    = 9'd511;

  // march position
  logic       issuing;
  logic [2:0] element;
  logic [8:0] step;
  logic       write_slot;

  // element table
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;

  always_comb begin
    has_read    = 1'b1;
    has_write   = 1'b1;
    read_value  = 1'b0;
    write_value = 1'b0;
    descending  = 1'b0;
    case (element)
      3'd0: begin
        has_read    = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value  = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending  = 1'b1;
      end
      3'd4: begin
        read_value  = 1'b1;
        descending  = 1'b1;
      end
      default: begin
        has_write   = 1'b0;
      end
    endcase
  end

  // next operation
  logic       is_read;
  logic       word_done;
  logic       element_done;
  logic [8:0] address;

  assign is_read      = has_read && !write_slot;
  assign word_done    = !is_read || !has_write;
  assign element_done = word_done && step == LAST_STEP;
  assign address      = descending ? ~step : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      element    <= 3'd0;
      step       <= 9'd0;
      write_slot <= 1'b0;
    end else if (start && !busy) begin
      issuing    <= 1'b1;
      element    <= 3'd0;
      step       <= 9'd0;
      write_slot <= 1'b0;
    end else if (issuing) begin
      write_slot <= !word_done;
      if (word_done) begin
        step <= step + 9'd1;
      end
      if (element_done) begin
        element <= element + 3'd1;
        issuing <= element != LAST_ELEMENT;
      end
    end
  end

  // SRAM pins
  // Every pin comes straight from a register, so the wrapper's mux is the only logic in front of the macro.
  logic [8:0] address_q;
  logic       write_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0      <= 1'b1;
      csb1      <= 1'b1;
      address_q <= 9'd0;
      write_bit <= 1'b0;
    end else if (issuing) begin
      csb0      <= is_read;
      csb1      <= !is_read;
      address_q <= address;
      write_bit <= write_value;
    end else begin
      csb0      <= 1'b1;
      csb1      <= 1'b1;
    end
  end

  assign addr0 = address_q;
  assign addr1 = address_q;
  assign din0  = {32{write_bit}};

  // read pipeline
  // A read leaves on csb1, is sampled by the SRAM one edge later and reaches capture one edge after that.
  logic expect_issued;
  logic read_sampled;
  logic expect_sampled;
  logic read_captured;
  logic expect_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_issued   <= 1'b0;
      read_sampled    <= 1'b0;
      expect_sampled  <= 1'b0;
      read_captured   <= 1'b0;
      expect_captured <= 1'b0;
    end else begin
      if (issuing) begin
        expect_issued <= read_value;
      end
      read_sampled    <= !csb1;
      expect_sampled  <= expect_issued;
      read_captured   <= read_sampled;
      expect_captured <= expect_sampled;
    end
  end

  // compare
  logic [3:0] mismatch;
  logic [3:0] failed;

  for (genvar g = 0; g < 4; g++) begin : g_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch[g] <= 1'b0;
      end else begin
        mismatch[g] <= read_captured && capture[32 * g +: 32] != {32{expect_captured}};
      end
    end
  end

  // end of run
  logic finishing;

  assign finishing = busy && !issuing && csb1 && !read_sampled && !read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      select <= 1'b0;
      done   <= 1'b0;
      failed <= 4'h0;
      fail   <= 4'h0;
      clear  <= 1'b0;
    end else if (start && !busy) begin
      busy   <= 1'b1;
      select <= 1'b1;
      done   <= 1'b0;
      failed <= 4'h0;
      fail   <= 4'h0;
      clear  <= 1'b0;
    end else if (finishing) begin
      busy   <= 1'b0;
      select <= 1'b0;
      done   <= 1'b1;
      failed <= failed | mismatch;
      fail   <= failed | mismatch;
      clear  <= 1'b1;
    end else begin
      failed <= failed | mismatch;
      clear  <= 1'b0;
    end
  end

endmodule

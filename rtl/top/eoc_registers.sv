// Core-side register file of the register port.
// Every access arrives as one acc_valid pulse and completes on the next cycle with acc_done and its read data.
// The file also holds the interlock between enable and BIST, the ECC counters and the mask copies, and passes each
// mask write on to its partition as four byte writes on consecutive cycles.
module eoc_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        cfg_enable,
  output logic [3:0]  cfg_write,
  output logic [1:0]  cfg_byte,
  output logic [7:0]  cfg_data,
  output logic [7:0]  link_enable,
  input  logic        datapath_idle,
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_uncorrectable,
  output logic        inject_arm,
  output logic [1:0]  inject_group,
  output logic        inject_double,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  input  logic        inject_done,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [3:0]  bist_fail
);

  localparam logic [3:0]  ADDR_CONTROL    = 4'h0;
  localparam logic [3:0]  ADDR_STATUS     = 4'h1;
  localparam logic [3:0]  ADDR_BIST       = 4'h2;
  localparam logic [3:0]  ADDR_ECC_INJECT = 4'h3;
  localparam logic [3:0]  ADDR_ID         = 4'hF;
  localparam logic [31:0] ID_VALUE        = 32'h0E0C_0100;

  // address decode
  logic       mapped;
  logic       write;
  logic       write_control;
  logic       write_status;
  logic       write_bist;
  logic       write_inject;
  logic [3:0] write_count;
  logic [3:0] write_mask;

  assign mapped        = acc_addr[7:4] == 4'h0;
  assign write         = acc_valid && acc_we && mapped;
  assign write_control = write && acc_addr[3:0] == ADDR_CONTROL;
  assign write_status  = write && acc_addr[3:0] == ADDR_STATUS;
  assign write_bist    = write && acc_addr[3:0] == ADDR_BIST;
  assign write_inject  = write && acc_addr[3:0] == ADDR_ECC_INJECT;

  for (genvar g = 0; g < 4; g++) begin : g_decode
    assign write_count[g] = write && acc_addr[3:0] == 4'(4 + g);
    assign write_mask[g]  = write && acc_addr[3:0] == 4'(8 + g);
  end

  // BIST as seen from here
  // The start pulse comes one cycle ahead of bist_busy, so both count as running to close that gap.
  logic bist_running;
  logic bist_pass;

  assign bist_running = bist_start || bist_busy;
  assign bist_pass    = bist_done && bist_fail == 4'h0;

  // idle settle counter
  // Held at 0 while enable is 1 and restarted by every CONTROL write, then saturates at 16 (bit 4).
  // It covers packets still on their way between the intake and the idle flags after enable falls.
  logic [4:0] settle_count;
  logic       settled;
  logic       idle;

  assign settled = settle_count[4];
  assign idle    = datapath_idle && !cfg_enable && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'd16;
    end else if (cfg_enable || write_control) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // CONTROL
  logic enable_refusal;

  assign enable_refusal = write_control && acc_wdata[0] && bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= 1'b0;
      link_enable <= 8'hFF;
    end else if (write_control) begin
      cfg_enable  <= acc_wdata[0] && !bist_running;
      link_enable <= acc_wdata[15:8];
    end
  end

  // BIST start
  logic start_request;
  logic start_accepted;

  assign start_request  = write_bist && acc_wdata[0];
  assign start_accepted = start_request && !cfg_enable && idle && !bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_accepted;
    end
  end

  // refusal flags
  logic start_refused;
  logic enable_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_refused <= 1'b0;
    end else if (start_request && !start_accepted) begin
      start_refused <= 1'b1;
    end else if (write_status && acc_wdata[8]) begin
      start_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_refused <= 1'b0;
    end else if (enable_refusal) begin
      enable_refused <= 1'b1;
    end else if (write_status && acc_wdata[9]) begin
      enable_refused <= 1'b0;
    end
  end

  // ECC_INJECT
  // A write in the cycle of inject_done wins, because the datapath has already applied the old injection.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm    <= 1'b0;
      inject_group  <= 2'd0;
      inject_double <= 1'b0;
      inject_bit_a  <= 6'd0;
      inject_bit_b  <= 6'd0;
    end else if (write_inject) begin
      inject_arm    <= acc_wdata[0];
      inject_group  <= acc_wdata[2:1];
      inject_double <= acc_wdata[3];
      inject_bit_a  <= acc_wdata[9:4];
      inject_bit_b  <= acc_wdata[15:10];
    end else if (inject_done) begin
      inject_arm    <= 1'b0;
    end
  end

  // ECC counters
  // A write clears both counters of its group and drops an error counted in the same cycle.
  logic [3:0][15:0] corrected_count;
  logic [3:0][15:0] uncorrectable_count;

  for (genvar g = 0; g < 4; g++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corrected_count[g] <= 16'd0;
      end else if (write_count[g]) begin
        corrected_count[g] <= 16'd0;
      end else if (ecc_corrected[g] && corrected_count[g] != 16'hFFFF) begin
        corrected_count[g] <= corrected_count[g] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        uncorrectable_count[g] <= 16'd0;
      end else if (write_count[g]) begin
        uncorrectable_count[g] <= 16'd0;
      end else if (ecc_uncorrectable[g] && uncorrectable_count[g] != 16'hFFFF) begin
        uncorrectable_count[g] <= uncorrectable_count[g] + 16'd1;
      end
    end
  end

  // mask copies
  logic [3:0][31:0] mask;

  for (genvar g = 0; g < 4; g++) begin : g_mask
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[g] <= 32'd0;
      end else if (write_mask[g]) begin
        mask[g] <= acc_wdata;
      end
    end
  end

  // mask byte writes to the partitions
  // One sequencer serves all four groups, and a new mask write restarts it. Accesses through the port are more
  // than four cycles apart, so a restart does not cut a sequence short.
  logic       send_active;
  logic [1:0] send_group;
  logic [1:0] send_byte;
  logic [7:0] send_data;

  assign send_data = mask[send_group][8 * send_byte +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_group  <= 2'd0;
      send_byte   <= 2'd0;
    end else if (write_mask != 4'h0) begin
      send_active <= 1'b1;
      send_group  <= acc_addr[1:0];
      send_byte   <= 2'd0;
    end else if (send_active) begin
      send_active <= send_byte != 2'd3;
      send_byte   <= send_byte + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 4'h0;
      cfg_byte  <= 2'd0;
      cfg_data  <= 8'd0;
    end else if (send_active) begin
      cfg_write <= 4'b0001 << send_group;
      cfg_byte  <= send_byte;
      cfg_data  <= send_data;
    end else begin
      cfg_write <= 4'h0;
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {22'd0, enable_refused, start_refused, bist_fail, bist_pass, bist_done, bist_running, idle};

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (acc_addr[3:0])
        ADDR_CONTROL:    read_value = {16'd0, link_enable, 7'd0, cfg_enable};
        ADDR_STATUS:     read_value = status;
        ADDR_ECC_INJECT: read_value = {16'd0, inject_bit_b, inject_bit_a, inject_double, inject_group, inject_arm};
        4'h4:            read_value = {uncorrectable_count[0], corrected_count[0]};
        4'h5:            read_value = {uncorrectable_count[1], corrected_count[1]};
        4'h6:            read_value = {uncorrectable_count[2], corrected_count[2]};
        4'h7:            read_value = {uncorrectable_count[3], corrected_count[3]};
        4'h8:            read_value = mask[0];
        4'h9:            read_value = mask[1];
        4'hA:            read_value = mask[2];
        4'hB:            read_value = mask[3];
        ADDR_ID:         read_value = ID_VALUE;
        default:         read_value = 32'd0;
      endcase
    end
  end

  // access completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done  <= 1'b0;
      acc_rdata <= 32'd0;
    end else begin
      acc_done  <= acc_valid;
      acc_rdata <= (acc_valid && !acc_we) ? read_value : 32'd0;
    end
  end

endmodule

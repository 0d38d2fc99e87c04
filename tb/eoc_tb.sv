`timescale 1ns/1ps

module eoc_tb;

  import eoc_model_pkg::*;
  import sram_fault_pkg::*;

  // Register map
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_BIST = 8'h02;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h03;
  localparam logic [7:0] ADDRESS_ECC_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_MASK = 8'h08;
  localparam logic [7:0] ADDRESS_ID = 8'h0F;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_FF00;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] ID_VALUE = 32'h0E0C_0100;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_START_REFUSED = 8;
  localparam int STATUS_ENABLE_REFUSED = 9;

  // Limits
  localparam int LATENCY_SPECIFIED = 14;
  localparam int LATENCY_LIMIT = 16;
  localparam int BIST_LIMIT = 6000;
  localparam real PAYLOAD_LIMIT = 63.0;
  localparam int READY_AFTER_ENABLE = 8;
  localparam int ACCESS_MIN_CYCLES = 3;
  localparam int ACCESS_MAX_CYCLES = 8;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int PORT_RESET_CYCLES = 3;
  localparam int FIFO_PACKETS = 3;
  localparam int COMMA_RUN = 128;
  localparam int SWEEP_FIRST_BURST = 9;
  localparam int SWEEP_BURSTS = 7;

  // Under sustained load every column holds packets, so the round-robin grants of two columns differ by at most
  // one. A column can also hold its receive register and three FIFO entries at either end of the window.
  localparam int SHARE_SPREAD = 1 + 2 * (FIFO_PACKETS + 1);

  localparam real REG_CLK_PERIOD = 100.0;
  localparam real REG_CLK_OFFSET = 3.1;

  typedef enum logic [1:0] {
    LATENCY_NONE,
    LATENCY_EXACT,
    LATENCY_COMMA,
    LATENCY_BOUND
  } latency_class_t;

  // Clocks
  real  clk_period = 12.5;
  logic clk = 1'b0;
  logic clock_stopped = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    // A stopped clock stays low and starts again on its own grid.
    forever begin
      #(clk_period / 2.0);
      if (clk || !clock_stopped) begin
        clk = ~clk;
      end
    end
  end

  // The register clock is offset so that its edges never meet the core clock's.
  initial begin
    #(REG_CLK_OFFSET);
    forever begin
      #(REG_CLK_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Device under test
  logic [127:0]  col_valid = '0;
  logic [4735:0] col_data = '0;
  wire  [127:0]  col_ready;
  wire  [79:0]   link_symbol;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire  [31:0]   reg_rdata;
  wire           reg_ack;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  eoc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_ready  (col_ready),
    .link_symbol(link_symbol),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench state
  longint cycle = 0;
  logic   judge = 1'b0;
  int     failures = 0;
  string  test_name = "workload";
  int     seed = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (failures < 20) begin
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
    failures++;
  endtask

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Link receivers
  logic        rx_packet_valid [LINKS];
  logic [47:0] rx_packet [LINKS];
  longint      rx_packet_edge [LINKS];
  logic        rx_packet_start [LINKS];
  logic        rx_data_symbol [LINKS];
  logic        rx_comma [LINKS];
  int          rx_comma_run [LINKS];
  int          rx_errors [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    eoc_link_receiver #(.LINK(k)) u_receiver (
      .clk         (clk),
      .rst_n       (rst_n),
      .judge       (judge),
      .symbol      (link_symbol[10*k +: 10]),
      .cycle       (cycle),
      .packet_valid(rx_packet_valid[k]),
      .packet      (rx_packet[k]),
      .packet_edge (rx_packet_edge[k]),
      .packet_start(rx_packet_start[k]),
      .data_symbol (rx_data_symbol[k]),
      .comma       (rx_comma[k]),
      .comma_run   (rx_comma_run[k]),
      .errors      (rx_errors[k])
    );
  end

  // Mirror of what the block should apply
  logic [31:0]    mask_now [GROUPS];
  logic [31:0]    mask_changing [GROUPS];
  logic           intake_allowed = 1'b0;
  logic           bist_running = 1'b0;
  logic           require_all_ready = 1'b0;
  logic [7:0]     link_enable_now = 8'hFF;
  logic [LINKS-1:0] link_counting = '0;
  int             link_starts_after_disable [LINKS];
  longint         link_disable_edge = 0;
  logic           inject_pending [GROUPS];
  int             inject_bit_a [GROUPS];
  int             inject_bit_b [GROUPS];
  bit             inject_double [GROUPS];
  int             ecc_corrected [GROUPS];
  int             ecc_uncorrectable [GROUPS];

  // Register access under way
  logic        access_open = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_address = '0;
  logic [31:0] access_data = '0;

  // Scoreboard
  expected_packets expected = new();
  longint          accept_edge [packet_t];
  latency_class_t  accept_class [packet_t];
  latency_class_t  latency_class = LATENCY_NONE;
  int              worst_latency = 0;
  int              latency_samples = 0;
  longint          accepted_total = 0;
  longint          delivered_total = 0;
  longint          group_accepted [GROUPS];

  // Throughput window
  logic   window_open = 1'b0;
  longint window_cycles = 0;
  longint window_symbols = 0;
  longint link_symbols [LINKS];
  logic   window_comma [LINKS];
  longint window_accepts [COLUMNS];

  // Column driver
  bit          saturate [COLUMNS];
  int          offer_budget [COLUMNS];
  logic [127:0] accepted_last = '0;
  logic [18:0] column_sequence [COLUMNS];

  // Ready rise after enable
  logic         ready_watch = 1'b0;
  logic [127:0] ready_seen = '0;
  longint       ready_deadline = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      mask_now[g] = '0;
      mask_changing[g] = '0;
      inject_pending[g] = 1'b0;
      inject_bit_a[g] = 0;
      inject_bit_b[g] = 0;
      inject_double[g] = 1'b0;
      ecc_corrected[g] = 0;
      ecc_uncorrectable[g] = 0;
      group_accepted[g] = 0;
    end
    for (int k = 0; k < LINKS; k++) begin
      link_starts_after_disable[k] = 0;
      link_symbols[k] = 0;
      window_comma[k] = 1'b0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      saturate[c] = 1'b0;
      offer_budget[c] = 0;
      column_sequence[c] = '0;
      window_accepts[c] = 0;
    end
  end

  function automatic column_word_t next_column_word(input int column);
    logic [31:0] random;
    logic [18:0] serial;
    serial = column_sequence[column];
    column_sequence[column] = serial + 19'd1;
    random = next_random();
    return {serial[18:10], random[13:0], random[17:14], serial[9:0]};
  endfunction

  always @(negedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (col_valid[c] && accepted_last[c]) begin
        col_valid[c] = 1'b0;
      end
      if (!col_valid[c] && (saturate[c] || offer_budget[c] > 0)) begin
        if (!saturate[c]) begin
          offer_budget[c]--;
        end
        col_data[37*c +: 37] = next_column_word(c);
        col_valid[c] = 1'b1;
      end
    end
  end

  // Core reset state of the mirror
  task automatic forget_core_state();
    expected.forget();
    accept_edge.delete();
    accept_class.delete();
    intake_allowed = 1'b0;
    bist_running = 1'b0;
    require_all_ready = 1'b0;
    ready_watch = 1'b0;
    link_enable_now = 8'hFF;
    link_counting = '0;
    for (int g = 0; g < GROUPS; g++) begin
      mask_now[g] = '0;
      mask_changing[g] = '0;
      inject_pending[g] = 1'b0;
      ecc_corrected[g] = 0;
      ecc_uncorrectable[g] = 0;
    end

    // A write still requested is performed after the release.
    if (access_open && access_write) begin
      begin_access_effects();
    end
  endtask

  // Delivered packets
  task automatic check_delivered(input int link);
    packet_t packet;
    match_t result;
    int latency;
    packet = rx_packet[link];
    result = expected.match(packet);
    if (result == MATCH_NONE) begin
      fail($sformatf("link %0d delivered packet 0x%012h, which was not expected or was already delivered", link, packet));
      return;
    end
    delivered_total++;
    if (accept_edge.exists(packet)) begin
      latency = int'(rx_packet_edge[link] - accept_edge[packet]);
      if (accept_class[packet] != LATENCY_NONE) begin
        latency_samples++;
        if (latency > worst_latency && accept_class[packet] != LATENCY_COMMA) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("packet 0x%012h of column %0d left after %0d cycles", packet, packet_column(packet), latency));
        end else if (accept_class[packet] == LATENCY_EXACT && latency != LATENCY_SPECIFIED) begin
          fail($sformatf("uncontended packet 0x%012h of column %0d left after %0d cycles, not %0d", packet,
                         packet_column(packet), latency, LATENCY_SPECIFIED));
        end else if (accept_class[packet] == LATENCY_COMMA && latency != LATENCY_SPECIFIED + 1) begin
          fail($sformatf("packet 0x%012h behind a due K28.5 left after %0d cycles, not %0d", packet, latency,
                         LATENCY_SPECIFIED + 1));
        end
      end
      accept_edge.delete(packet);
      accept_class.delete(packet);
    end
  endtask

  // Accepted packets
  task automatic record_accept(input int column, input longint edge_index);
    column_word_t word;
    packet_t packet;
    check_outcome_t outcome;
    int group;
    int local_column;
    word = col_data[37*column +: 37];
    packet = form_packet(column, word);
    group = column / 32;
    local_column = column % 32;
    accepted_total++;
    group_accepted[group]++;
    if (window_open) begin
      window_accepts[column]++;
    end
    if (!intake_allowed) begin
      fail($sformatf("column %0d accepted a packet while enable is 0", column));
    end
    if (bist_running) begin
      fail($sformatf("column %0d accepted a packet during BIST", column));
    end
    if (mask_now[group][local_column] && !mask_changing[group][local_column]) begin
      return;
    end
    if (inject_pending[group] && !mask_changing[group][local_column]) begin
      packet = injected_packet(packet, inject_bit_a[group], inject_bit_b[group], inject_double[group], outcome);
      inject_pending[group] = 1'b0;
      if (outcome == CHECK_CORRECTED && ecc_corrected[group] < 16'hFFFF) begin
        ecc_corrected[group]++;
      end
      if (outcome == CHECK_UNCORRECTABLE && ecc_uncorrectable[group] < 16'hFFFF) begin
        ecc_uncorrectable[group]++;
      end
    end
    expected.expect_packet(packet, mask_changing[group][local_column]);
    accept_edge[packet] = edge_index;
    accept_class[packet] = latency_class;
  endtask

  // Monitor
  // A reset with the clock stopped is taken into the mirror at the first edge after it, once the packet that the
  // receivers finished before it has been checked.
  logic reset_unseen = 1'b0;
  logic core_reset_held = 1'b1;
  logic port_reset_held = 1'b1;

  always @(posedge clk) begin
    logic [127:0] accepted;
    longint edge_index;
    edge_index = cycle;
    accepted = '0;

    if (judge) begin

      // Link output
      for (int k = 0; k < LINKS; k++) begin
        if (rx_packet_valid[k]) begin
          check_delivered(k);
        end
        if (rx_packet_start[k] && link_counting[k] && cycle - 2 >= link_disable_edge) begin
          link_starts_after_disable[k]++;
          if (link_starts_after_disable[k] > 2) begin
            fail($sformatf("disabled link %0d started a third packet", k));
          end
        end
        if (rx_data_symbol[k]) begin
          link_symbols[k]++;
          if (window_open) begin
            window_symbols++;
          end
          if (bist_running) begin
            fail($sformatf("link %0d sent data during BIST", k));
          end
        end

        // Under full load every run between two commas is exactly 128 packets long.
        if (rx_comma[k] && window_open) begin
          if (window_comma[k] && rx_comma_run[k] != 128) begin
            fail($sformatf("link %0d sent K28.5 after %0d packets under full load", k, rx_comma_run[k]));
          end
          window_comma[k] = 1'b1;
        end
      end
      if (window_open) begin
        window_cycles++;
      end

      // Core reset
      if (!rst_n || reset_unseen) begin
        forget_core_state();
        reset_unseen = 1'b0;
        if (core_reset_held) begin
          if (col_ready !== '0) begin
            fail("col_ready is not 0 during rst_n");
          end
          if (reg_ack !== 1'b0) begin
            fail("reg_ack is not 0 during rst_n");
          end
        end
      end
      if (!reg_rst_n) begin
        if (port_reset_held && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
          fail("reg_ack or reg_rdata is not 0 during reg_rst_n");
        end
      end

      // Ready and accept
      if (rst_n) begin
        if ($isunknown(col_ready)) begin
          fail("col_ready is unknown");
        end
        if ($isunknown(reg_ack)) begin
          fail("reg_ack is unknown");
        end
        if (!intake_allowed && col_ready !== '0) begin
          fail("col_ready is high while enable is 0");
        end
        if (require_all_ready && col_ready !== '1) begin
          fail($sformatf("masked columns stalled, col_ready 0x%032h", col_ready));
        end
        if (ready_watch) begin
          ready_seen |= col_ready;
          if (cycle >= ready_deadline) begin
            if (ready_seen !== '1) begin
              fail($sformatf("col_ready not seen high within %0d cycles of enable, missing 0x%032h", READY_AFTER_ENABLE,
                             ~ready_seen));
            end
            ready_watch = 1'b0;
          end
        end
        accepted = col_valid & col_ready;
        for (int c = 0; c < COLUMNS; c++) begin
          if (accepted[c] === 1'b1) begin
            record_accept(c, edge_index);
          end
        end
      end
    end

    accepted_last = accepted;
    core_reset_held = !rst_n;
    port_reset_held = !reg_rst_n;
  end

  function automatic bit is_mask_address(input logic [7:0] address);
    return int'(address) >= int'(ADDRESS_MASK) && int'(address) < int'(ADDRESS_MASK) + GROUPS;
  endfunction

  function automatic bit is_count_address(input logic [7:0] address);
    return int'(address) >= int'(ADDRESS_ECC_COUNT) && int'(address) < int'(ADDRESS_ECC_COUNT) + GROUPS;
  endfunction

  // Effects from reg_req
  task automatic begin_access_effects();
    if (!access_write) begin
      return;
    end
    if (access_address == ADDRESS_CONTROL && access_data[0] && !bist_running) begin
      intake_allowed = 1'b1;
    end

    // Links that come back stop being counted as soon as the write can take effect.
    if (access_address == ADDRESS_CONTROL) begin
      link_counting &= ~access_data[15:8];
    end
    if (is_mask_address(access_address)) begin
      mask_changing[access_address[1:0]] |= mask_now[access_address[1:0]] ^ access_data;
    end
  endtask

  // Effects from reg_ack
  always @(posedge reg_ack) begin
    if (judge && access_open && access_write) begin
      if (access_address == ADDRESS_CONTROL) begin
        if (!access_data[0]) begin
          intake_allowed = 1'b0;
        end
        if (intake_allowed && access_data[0] && ready_watch) begin
          ready_deadline = cycle + longint'(READY_AFTER_ENABLE);
        end
        for (int k = 0; k < LINKS; k++) begin
          if (link_enable_now[k] && !access_data[8 + k]) begin
            link_counting[k] = 1'b1;
            link_starts_after_disable[k] = 0;
          end
        end
        link_disable_edge = cycle;
        link_enable_now = access_data[15:8];
      end
      if (is_mask_address(access_address)) begin
        mask_now[access_address[1:0]] = access_data;
        mask_changing[access_address[1:0]] = '0;
      end
      if (access_address == ADDRESS_ECC_INJECT && access_data[0]) begin
        inject_pending[access_data[2:1]] = 1'b1;
        inject_bit_a[access_data[2:1]] = int'(access_data[9:4]);
        inject_bit_b[access_data[2:1]] = int'(access_data[15:10]);
        inject_double[access_data[2:1]] = access_data[3];
      end
      if (is_count_address(access_address)) begin
        ecc_corrected[access_address[1:0]] = 0;
        ecc_uncorrectable[access_address[1:0]] = 0;
      end
    end
  end

  // Last reg_ack rise and the edge that registered the last data symbol on any link
  realtime ack_rise_time = 0.0;
  realtime last_data_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (link_symbol[10*k +: 10] !== 10'h0FA && link_symbol[10*k +: 10] !== 10'h305) begin
        last_data_time = $realtime - clk_period;
      end
    end
  end

  // Register port master
  // The limit on acknowledge cycles is lifted for accesses that a reset meets.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] result, input int max_cycles = ACCESS_MAX_CYCLES);
    int cycles;
    result = '0;
    @(negedge reg_clk);
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end

    access_write = write;
    access_address = address;
    access_data = data;
    access_open = 1'b1;
    begin_access_effects();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of address 0x%02h", write ? "write" : "read", address));
    end else if ((!test_mode && cycles < ACCESS_MIN_CYCLES) || cycles > max_cycles) begin
      fail($sformatf("reg_ack of address 0x%02h came after %0d reg_clk cycles", address, cycles));
    end
    result = reg_rdata;
    if (write && result !== '0) begin
      fail($sformatf("reg_rdata is 0x%08h for a write", result));
    end
    reg_req = 1'b0;
    access_open = 1'b0;

    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input int max_cycles = ACCESS_MAX_CYCLES);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored, max_cycles);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input int max_cycles = ACCESS_MAX_CYCLES);
    register_access(1'b0, address, '0, data, max_cycles);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value,
                                input logic [31:0] care = '1, input int max_cycles = ACCESS_MAX_CYCLES);
    logic [31:0] data;
    read_register(address, data, max_cycles);
    if ((data & care) !== (value & care)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (bits 0x%08h)", address, data, value, care));
    end
  endtask

  task automatic check_reset_values();
    check_register(ADDRESS_CONTROL, CONTROL_RESET);
    check_register(ADDRESS_STATUS, STATUS_RESET);
    check_register(ADDRESS_BIST, 32'd0);
    check_register(ADDRESS_ECC_INJECT, 32'd0);
    for (int g = 0; g < GROUPS; g++) begin
      check_register(ADDRESS_ECC_COUNT + 8'(g), 32'd0);
      check_register(ADDRESS_MASK + 8'(g), 32'd0);
    end
    check_register(ADDRESS_ID, ID_VALUE);
  endtask

  // Traffic control
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic saturate_columns(input logic [127:0] columns);
    @(posedge clk);
    for (int c = 0; c < COLUMNS; c++) begin
      saturate[c] = columns[c];
    end
  endtask

  task automatic stop_traffic();
    @(posedge clk);
    for (int c = 0; c < COLUMNS; c++) begin
      saturate[c] = 1'b0;
      offer_budget[c] = 0;
    end
  endtask

  task automatic offer_packet(input int column);
    offer_budget[column]++;
  endtask

  task automatic set_intake(input bit enable, input logic [7:0] links = 8'hFF);
    write_register(ADDRESS_CONTROL, {16'd0, links, 7'd0, enable});
  endtask

  task automatic drain(input int timeout = 4000);
    int waited;
    waited = 0;
    wait_cycles(2);
    while ((col_valid !== '0 || expected.outstanding() != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (expected.outstanding() != 0) begin
      fail($sformatf("%0d accepted packets never left, for example 0x%012h of column %0d", expected.outstanding(),
                     expected.required.any_packet(), packet_column(expected.required.any_packet())));
    end
    if (col_valid !== '0) begin
      fail("offered packets were never accepted");
    end
  endtask

  task automatic wait_idle(input int timeout_accesses = 100);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[STATUS_IDLE] && polls < timeout_accesses) begin
      read_register(ADDRESS_STATUS, status);
      polls++;
    end
    if (!status[STATUS_IDLE]) begin
      fail("STATUS.idle never rose");
    end
  endtask

  task automatic open_window();
    @(posedge clk);
    window_cycles = 0;
    window_symbols = 0;
    for (int k = 0; k < LINKS; k++) begin
      window_comma[k] = 1'b0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      window_accepts[c] = 0;
    end
    window_open = 1'b1;
  endtask

  // Equal share of a busy group's rate
  task automatic check_share(input int group);
    longint fewest;
    longint most;
    int starved;
    fewest = window_accepts[32 * group];
    most = fewest;
    starved = 32 * group;
    for (int c = 32 * group; c < 32 * group + 32; c++) begin
      if (window_accepts[c] < fewest) begin
        fewest = window_accepts[c];
        starved = c;
      end
      if (window_accepts[c] > most) begin
        most = window_accepts[c];
      end
    end
    $display("group %0d share: %0d to %0d packets per column", group, fewest, most);
    if (most - fewest > longint'(SHARE_SPREAD)) begin
      fail($sformatf("group %0d columns got %0d to %0d packets under sustained load (column %0d fewest)", group,
                     fewest, most, starved));
    end
  endtask

  function automatic real close_window();
    window_open = 1'b0;
    return 8.0 * real'(window_symbols) / real'(window_cycles);
  endfunction

  // Resets
  // Reset edges are placed at a fraction of the core period after a rising edge, away from both clocks' edges.
  task automatic at_core_phase(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  // The outputs are checked just after rst_n falls, before any clock edge, because the reset is asynchronous.
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    #(clk_period / 20.0);
    if (col_ready !== '0) begin
      fail($sformatf("col_ready 0x%032h as rst_n falls", col_ready));
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack is not 0 as rst_n falls");
    end
    for (int k = 0; k < LINKS; k++) begin
      if (link_symbol[10*k +: 10] !== 10'h0FA) begin
        fail($sformatf("link %0d sends 0x%03h as rst_n falls", k, link_symbol[10*k +: 10]));
      end
    end
    #(clk_period * cycles - clk_period / 20.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(input int cycles);
    reg_rst_n = 1'b0;
    #(REG_CLK_PERIOD * cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic check_links_idle();
    for (int k = 0; k < LINKS; k++) begin
      if (link_symbol[10*k +: 10] !== 10'h0FA && link_symbol[10*k +: 10] !== 10'h305) begin
        fail($sformatf("link %0d is not idle", k));
      end
    end
  endtask

  // Enable after a core reset and watch every column's col_ready rise
  task automatic enable_after_reset();
    @(posedge clk);
    ready_seen = '0;
    ready_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_watch = 1'b1;
    set_intake(1'b1);
    wait_cycles(READY_AFTER_ENABLE + 1);
    if (ready_watch) begin
      fail("no col_ready check after enable");
      ready_watch = 1'b0;
    end
  endtask

  // Workload
  task automatic run_workload();
    real payload;
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(400);
    open_window();
    wait_cycles(4000);
    payload = close_window();
    $display("FIGURE payload_bits_per_cycle %0.2f", payload);
    if (payload < PAYLOAD_LIMIT) begin
      fail($sformatf("payload %0.2f bits per cycle is below %0.1f", payload, PAYLOAD_LIMIT));
    end
    for (int g = 0; g < GROUPS; g++) begin
      check_share(g);
    end
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Three packets on consecutive cycles into local column l of every group, each group empty before
  task automatic burst_every_group(input int local_column);
    @(posedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      offer_budget[32 * g + local_column] = FIFO_PACKETS;
    end
    @(negedge clk);
    for (int n = 0; n < FIFO_PACKETS; n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int g = 0; g < GROUPS; g++) begin
        if (accepted_last[32 * g + local_column] !== 1'b1) begin
          fail($sformatf("empty column %0d took only %0d of %0d packets on consecutive cycles",
                         32 * g + local_column, n, FIFO_PACKETS));
        end
      end
    end
    drain(200);
  endtask

  // Latency
  task automatic run_latency();
    int pairs [8][3] = '{'{0, 40, 0}, '{33, 97, 1}, '{66, 5, 2}, '{127, 64, 3}, '{16, 112, 0}, '{95, 31, 1},
                         '{50, 82, 0}, '{100, 20, 2}};
    set_intake(1'b1);
    wait_cycles(20);

    // Every column alone
    latency_class = LATENCY_EXACT;
    for (int i = 0; i < COLUMNS; i++) begin
      @(posedge clk);
      offer_packet(32 * (i % 4) + (7 * (i / 4) + seed) % 32);
      wait_cycles(7);
    end
    drain();

    // Link owing its K28.5
    // With one packet every six cycles, each packet is dispatched onto the last symbol of the one before it, so
    // the lowest enabled link carries them all. The 129th arrives as that link owes its K28.5. With the link alone
    // enabled the packet waits one cycle, and with the next link enabled too it takes that idle link on time.
    // Link 7 is never the lowest of two, so it only gets the first case.
    for (int run = 0; run < LINKS; run++) begin
      if (run == LINKS - 1) begin
        set_intake(1'b1, 8'(1 << (seed % LINKS)));
      end else begin
        set_intake(1'b1, 8'(3 << run));
      end
      wait_cycles(20);
      latency_class = LATENCY_EXACT;
      for (int n = 0; n <= COMMA_RUN; n++) begin
        @(posedge clk);
        if (n == COMMA_RUN && run == LINKS - 1) begin
          latency_class = LATENCY_COMMA;
        end
        offer_packet(32 * (n % GROUPS) + (n / GROUPS + seed) % 32);
        wait_cycles(5);
      end
      drain();
    end
    set_intake(1'b1);
    wait_cycles(20);

    // Two groups close together
    latency_class = LATENCY_BOUND;
    foreach (pairs[p]) begin
      @(posedge clk);
      offer_packet(pairs[p][0]);
      wait_cycles(pairs[p][2]);
      offer_packet(pairs[p][1]);
      wait_cycles(40);
    end
    drain();
    latency_class = LATENCY_NONE;

    $display("FIGURE latency_cycles %0d", worst_latency);
    if (latency_samples != COLUMNS + LINKS * (COMMA_RUN + 1) + 2 * $size(pairs)) begin
      fail($sformatf("latency measured on %0d packets only", latency_samples));
    end
    set_intake(1'b0);
    wait_idle();
  endtask

  // BIST
  task automatic run_bist_to_end(output longint cycles, input logic [3:0] expected_fail = 4'd0);
    logic [31:0] status;
    realtime start_time;
    int polls;
    start_time = $realtime;
    bist_running = 1'b1;
    write_register(ADDRESS_BIST, 32'd1);
    status = 32'd1 << STATUS_BIST_BUSY;
    polls = 0;
    while (status[STATUS_BIST_BUSY] && polls < 200) begin
      read_register(ADDRESS_STATUS, status);
      polls++;
    end
    bist_running = 1'b0;

    // From the start's reg_req to the acknowledge of the first read that saw the end
    cycles = longint'(($realtime - start_time) / clk_period);
    $display("bist end after %0d cycles: STATUS 0x%08h, done %0b, pass %0b, fail of macros 3 to 0 %04b", cycles,
             status, status[STATUS_BIST_DONE], status[STATUS_BIST_PASS], status[7:4]);
    if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
      fail($sformatf("BIST did not finish, STATUS 0x%08h", status));
    end
    if (expected_fail == 4'd0 && (!status[STATUS_BIST_PASS] || status[7:4] != 4'd0)) begin
      fail($sformatf("BIST failed, STATUS 0x%08h", status));
    end
    if (expected_fail != 4'd0 && (status[STATUS_BIST_PASS] || status[7:4] != expected_fail)) begin
      fail($sformatf("BIST with a stuck bit in macro %0d gives STATUS 0x%08h", $clog2(expected_fail), status));
    end
  endtask

  // BIST with one stuck bit in the read data of macro g
  task automatic run_bist_with_fault(input int group);
    longint cycles;
    fault_instance = $sformatf("u_sram_%0d.u_macro", group);
    fault_word = random_below(512);
    fault_bit = random_below(32);
    fault_value = next_random() & 1;
    $display("stuck bit in macro %0d: word %0d, bit %0d at %0b", group, fault_word, fault_bit, fault_value);
    run_bist_to_end(cycles, 4'(1 << group));
    fault_instance = "";
  endtask

  task automatic run_bist();
    logic [7:0] unmapped [6] = '{8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h80, 8'hFF};
    logic [31:0] status;
    longint cycles;
    logic [31:0] pattern;
    check_reset_values();

    // Unmapped and read-only addresses
    foreach (unmapped[n]) begin
      write_register(unmapped[n], 32'hFFFF_FFFF);
      check_register(unmapped[n], 32'd0);
    end
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    check_register(ADDRESS_ID, ID_VALUE);

    // Start, then use the port while it runs
    bist_running = 1'b1;
    write_register(ADDRESS_BIST, 32'd1);
    check_register(ADDRESS_STATUS, 32'd1 << STATUS_BIST_BUSY, 32'h0000_03FE);
    check_register(ADDRESS_ID, ID_VALUE);
    check_register(ADDRESS_BIST, 32'd0);
    pattern = next_random();
    write_register(ADDRESS_MASK + 8'd1, pattern);
    check_register(ADDRESS_MASK + 8'd1, pattern);

    // Enable is refused, link_enable is applied
    write_register(ADDRESS_CONTROL, 32'hFFFF_A5FF);
    check_register(ADDRESS_CONTROL, 32'h0000_A500);
    check_register(ADDRESS_STATUS, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_ENABLE_REFUSED), 32'h0000_03FE);

    // Start is refused while busy
    write_register(ADDRESS_BIST, 32'd1);
    check_register(ADDRESS_STATUS,
                   (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_ENABLE_REFUSED) | (32'd1 << STATUS_START_REFUSED),
                   32'h0000_03FE);
    write_register(ADDRESS_STATUS, ~(32'd1 << STATUS_START_REFUSED));
    check_register(ADDRESS_STATUS, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_START_REFUSED), 32'h0000_03FE);
    write_register(ADDRESS_STATUS, 32'd1 << STATUS_START_REFUSED);
    check_register(ADDRESS_STATUS, 32'd1 << STATUS_BIST_BUSY, 32'h0000_03FE);

    // Wait for the end
    status = 32'd1 << STATUS_BIST_BUSY;
    for (int polls = 0; polls < 200 && status[STATUS_BIST_BUSY]; polls++) begin
      read_register(ADDRESS_STATUS, status);
    end
    bist_running = 1'b0;
    if (status[9:0] !== 10'b00_0000_1101) begin
      fail($sformatf("STATUS after BIST is 0x%08h", status));
    end
    write_register(ADDRESS_MASK + 8'd1, 32'd0);
    write_register(ADDRESS_CONTROL, CONTROL_RESET);

    // Timed run from idle
    run_bist_to_end(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > longint'(BIST_LIMIT)) begin
      fail($sformatf("BIST took %0d cycles", cycles));
    end

    // Each macro fails alone, then all pass again
    for (int g = 0; g < GROUPS; g++) begin
      run_bist_with_fault(g);
    end
    run_bist_to_end(cycles);

    // Start is refused while enable is 1
    set_intake(1'b1);
    write_register(ADDRESS_BIST, 32'd1);
    check_register(ADDRESS_STATUS, (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_BIST_PASS) |
                   (32'd1 << STATUS_START_REFUSED), 32'h0000_03FF);
    check_register(ADDRESS_CONTROL, 32'h0000_FF01);
    write_register(ADDRESS_STATUS, 32'd1 << STATUS_START_REFUSED);

    // Traffic still flows
    saturate_columns('1);
    wait_cycles(300);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
    check_register(ADDRESS_STATUS, (32'd1 << STATUS_IDLE) | (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_BIST_PASS),
                   32'h0000_03FF);
  endtask

  // BIST start swept over the drain
  // A burst of packets goes to link 0 alone, so the last two wait in its packet registers after every lane is
  // empty. The burst moves by one cycle per step against a fixed register schedule, from late to early, until two
  // starts have been taken. The core performs an access at least two reg_clk periods before reg_ack rises,
  // because the done level comes back through a two-flop synchronizer and the reg_ack register, so a taken start
  // must find the last data symbol registered before that point.
  task automatic bist_start_sweep();
    logic [31:0] status;
    int taken;
    int packets;
    int delay;
    realtime start_bound;
    taken = 0;
    for (int position = 6 * SWEEP_BURSTS - 1; position >= 0 && taken < 2; position--) begin
      packets = SWEEP_FIRST_BURST + position / 6;
      delay = position % 6;
      drain(400);
      set_intake(1'b1, 8'h01);
      @(negedge reg_clk);
      fork
        begin
          wait_cycles(delay + 1);
          for (int n = 0; n < packets; n++) begin
            offer_packet(32 * (n % GROUPS) + (7 * n + position) % 32);
          end
        end
        begin
          set_intake(1'b0, 8'h01);
          write_register(ADDRESS_BIST, 32'd1);
        end
      join
      start_bound = ack_rise_time - 2.0 * REG_CLK_PERIOD;
      read_register(ADDRESS_STATUS, status);
      if (status[STATUS_BIST_BUSY] == status[STATUS_START_REFUSED]) begin
        fail($sformatf("BIST start at step %0d gives STATUS 0x%08h, not busy or refused", position, status));
      end
      if (status[STATUS_START_REFUSED]) begin
        write_register(ADDRESS_STATUS, 32'd1 << STATUS_START_REFUSED);
        continue;
      end

      // Taken: nothing may have been on its way
      taken++;
      if (last_data_time >= start_bound) begin
        fail($sformatf("BIST start taken at step %0d with link data %0.2f ns after the latest start", position,
                       last_data_time - start_bound));
      end
      if (expected.outstanding() != 0) begin
        fail($sformatf("BIST start taken at step %0d with %0d packets still to leave", position,
                       expected.outstanding()));
      end
      bist_running = 1'b1;
      status = 32'd1 << STATUS_BIST_BUSY;
      for (int polls = 0; polls < 200 && status[STATUS_BIST_BUSY]; polls++) begin
        read_register(ADDRESS_STATUS, status);
      end
      bist_running = 1'b0;
      if (status[9:0] !== 10'b00_0000_1101) begin
        fail($sformatf("STATUS after BIST at step %0d is 0x%08h", position, status));
      end
    end
    if (taken == 0) begin
      fail("no BIST start was taken over the whole sweep");
    end
    set_intake(1'b0);
  endtask

  // BIST in mid-traffic
  task automatic run_bist_traffic();
    logic [31:0] status;
    longint cycles;
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(600);

    // Disable, then start at once
    set_intake(1'b0);
    write_register(ADDRESS_BIST, 32'd1);
    check_register(ADDRESS_STATUS, 32'd1 << STATUS_START_REFUSED, 32'h0000_03FF);
    write_register(ADDRESS_STATUS, 32'd1 << STATUS_START_REFUSED);

    // Idle means that every accepted packet has left
    wait_idle(400);
    wait_cycles(4);
    if (expected.outstanding() != 0) begin
      fail($sformatf("STATUS.idle is 1 with %0d packets still to leave", expected.outstanding()));
    end

    run_bist_to_end(cycles);
    $display("bist in mid-traffic: %0d cycles", cycles);

    // Clean traffic afterwards
    set_intake(1'b1);
    wait_cycles(600);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();

    bist_start_sweep();
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(300);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Length of a write from reg_req rising to reg_ack falling, in clk cycles
  task automatic measure_access(output int cycles);
    realtime begin_time;
    fork
      write_register(ADDRESS_MASK + 8'd2, 32'd0);
      begin
        @(posedge reg_req);
        begin_time = $realtime;
        @(negedge reg_ack);
        cycles = int'(($realtime - begin_time) / clk_period) + 1;
      end
    join
  endtask

  // Test mode
  task automatic enter_test_mode();
    at_core_phase(0.3);
    test_mode = 1'b1;
    wait_cycles(4);
  endtask

  task automatic leave_test_mode();
    at_core_phase(0.3);
    test_mode = 1'b0;
    wait_cycles(4);
  endtask

  task automatic clk_edges_to_ack(output int edges);
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACCESS_TIMEOUT) begin
      @(posedge clk);
      #(clk_period * 0.3);
      edges++;
    end
  endtask

  task automatic end_test_access();
    if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h in test mode", reg_rdata));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // With the synchronizers bypassed, a read held across the release of the chosen resets is served exactly like
  // a read raised at that moment. The port's side runs on clk here, so the master is driven by hand between clk
  // edges and the answer is counted in clk edges.
  task automatic check_reset_bypass(input bit core, input bit port);
    int plain;
    int held;
    string resets;
    resets = core ? (port ? "both resets" : "rst_n") : "reg_rst_n";
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    at_core_phase(0.3);
    reg_req = 1'b1;
    clk_edges_to_ack(plain);
    end_test_access();

    at_core_phase(0.3);
    rst_n = !core;
    reg_rst_n = !port;
    wait_cycles(1);
    at_core_phase(0.3);
    reg_req = 1'b1;
    #(REG_CLK_PERIOD * PORT_RESET_CYCLES);
    at_core_phase(0.3);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack rose during a reset in test mode");
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_edges_to_ack(held);
    if (held != plain) begin
      fail($sformatf("in test mode a read held across %s takes %0d clk edges after the release, a plain read %0d",
                     resets, held, plain));
    end
    end_test_access();
  endtask

  // Core reset
  logic request_at_release = 1'b0;

  task automatic core_reset_during_write(input logic [7:0] address, input logic [31:0] value, input int delay);
    logic [31:0] data;
    fork
      write_register(address, value, ACCESS_TIMEOUT);
      begin
        @(posedge reg_req);
        repeat (delay) @(negedge clk);
        #(clk_period / 10.0);
        pulse_core_reset(CORE_RESET_CYCLES);
        request_at_release = reg_req;
      end
    join
    read_register(address, data, ACCESS_TIMEOUT);
    if (request_at_release && data !== value) begin
      fail($sformatf("write held across rst_n (delay %0d) reads back 0x%08h", delay, data));
    end
    if (!request_at_release && data !== 32'd0) begin
      fail($sformatf("write acknowledged before rst_n (delay %0d) survived as 0x%08h", delay, data));
    end
  endtask

  task automatic run_reset_core();
    int span;

    // Alone in mid-traffic
    set_intake(1'b1);
    write_register(ADDRESS_MASK + 8'd3, 32'h0000_00F0);
    write_register(ADDRESS_ECC_INJECT, 32'h0000_0151);
    saturate_columns('1);
    wait_cycles(300 + random_below(8));
    at_core_phase(0.1 + 0.1 * real'(random_below(8)));
    pulse_core_reset(CORE_RESET_CYCLES + random_below(7));

    // Access in the first reg_clk cycle after the release
    check_register(ADDRESS_ID, ID_VALUE, '1, ACCESS_TIMEOUT);
    check_reset_values();
    check_links_idle();
    enable_after_reset();
    wait_cycles(300);

    // Minimum length in mid-traffic, twice at different phases
    for (int n = 0; n < 2; n++) begin
      at_core_phase(0.6 + 0.2 * n);
      pulse_core_reset(CORE_RESET_CYCLES);
      check_register(ADDRESS_CONTROL, CONTROL_RESET, '1, ACCESS_TIMEOUT);
      enable_after_reset();
      wait_cycles(200);
    end
    stop_traffic();
    drain();

    // Enabled and empty, every col_ready high
    wait_cycles(4);
    if (col_ready !== '1) begin
      fail($sformatf("col_ready 0x%032h with enable set and every FIFO empty", col_ready));
    end
    at_core_phase(0.4);
    pulse_core_reset(CORE_RESET_CYCLES);
    check_register(ADDRESS_CONTROL, CONTROL_RESET, '1, ACCESS_TIMEOUT);

    // In each cycle of a register access
    set_intake(1'b0);
    measure_access(span);
    for (int delay = 0; delay < span + 4; delay++) begin
      core_reset_during_write(ADDRESS_MASK + 8'd2, next_random() | 32'd1, delay);
    end

    // Traffic after it all
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(300);

    // Test mode, reset in mid-traffic with the clock stopped
    // The bypassed synchronizers release the core with no clock edge, so every flag must come out of the reset
    // itself and not from edges while it is held.
    enter_test_mode();
    clock_stopped = 1'b1;
    @(negedge clk);
    #(clk_period * 0.3);
    pulse_core_reset(CORE_RESET_CYCLES);
    reset_unseen = 1'b1;
    #(clk_period * 0.3);
    if (col_ready !== '0 || reg_ack !== 1'b0) begin
      fail("col_ready or reg_ack is not 0 after a reset with the clock stopped");
    end
    check_links_idle();
    clock_stopped = 1'b0;
    wait_cycles(100);
    check_reset_values();
    enable_after_reset();
    wait_cycles(200);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
    check_reset_bypass(1'b1, 1'b0);
    leave_test_mode();

    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(200);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Register port reset
  task automatic port_reset_during_write(input logic [7:0] address, input logic [31:0] value, input int delay);
    fork
      write_register(address, value, ACCESS_TIMEOUT);
      begin
        @(posedge reg_req);
        repeat (delay) @(negedge clk);
        #(clk_period / 10.0);
        pulse_port_reset(PORT_RESET_CYCLES);
      end
    join
    check_register(address, value);
  endtask

  task automatic run_reset_reg();
    logic [31:0] pattern;
    int span;

    // Alone in mid-traffic
    pattern = next_random() & 32'h7777_7777;
    set_intake(1'b1);
    write_register(ADDRESS_MASK, pattern);
    saturate_columns('1);
    wait_cycles(200 + random_below(8));
    at_core_phase(0.3);
    pulse_port_reset(PORT_RESET_CYCLES + random_below(3));

    // Access in the first reg_clk cycle after the release
    check_register(ADDRESS_CONTROL, 32'h0000_FF01, '1, ACCESS_TIMEOUT);
    check_register(ADDRESS_MASK, pattern);
    wait_cycles(200);

    // Minimum length in each cycle of an access, traffic going on
    measure_access(span);
    for (int delay = 0; delay < span + 4; delay++) begin
      port_reset_during_write(ADDRESS_MASK + 8'd2, next_random(), delay);
    end
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();

    // Test mode
    enter_test_mode();
    check_reset_bypass(1'b0, 1'b1);
    leave_test_mode();
  endtask

  // Both resets
  task automatic run_reset_both();
    logic [31:0] value;
    int span;

    // Together at minimum length, in mid-traffic and in each cycle of an access
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(250);
    measure_access(span);
    for (int delay = 0; delay < span + 4; delay++) begin
      value = next_random() | 32'd1;
      fork
        write_register(ADDRESS_MASK + 8'd1, value, ACCESS_TIMEOUT);
        begin
          @(posedge reg_req);
          repeat (delay) @(negedge clk);
          #(clk_period * 0.3);
          fork
            pulse_core_reset(CORE_RESET_CYCLES);
            pulse_port_reset(PORT_RESET_CYCLES);
          join
          request_at_release = reg_req;
        end
      join
      if (request_at_release) begin
        check_register(ADDRESS_MASK + 8'd1, value);
      end else begin
        check_register(ADDRESS_MASK + 8'd1, 32'd0);
      end
      check_register(ADDRESS_CONTROL, CONTROL_RESET);
      enable_after_reset();
      wait_cycles(40);
    end

    // Port reset first, core reset ending after it
    at_core_phase(0.3);
    reg_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    at_core_phase(0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    at_core_phase(0.3);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    at_core_phase(0.3);
    rst_n = 1'b1;
    check_register(ADDRESS_ID, ID_VALUE, '1, ACCESS_TIMEOUT);
    check_reset_values();
    enable_after_reset();
    wait_cycles(200);

    // Core reset first, port reset ending after it
    at_core_phase(0.3);
    rst_n = 1'b0;
    #(clk_period * 2.0);
    reg_rst_n = 1'b0;
    #(clk_period * 2.0);
    rst_n = 1'b1;
    #(REG_CLK_PERIOD * PORT_RESET_CYCLES);
    reg_rst_n = 1'b1;
    check_register(ADDRESS_STATUS, STATUS_RESET, 32'h0000_03FE, ACCESS_TIMEOUT);
    enable_after_reset();
    wait_cycles(300);

    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();

    // Test mode
    enter_test_mode();
    check_reset_bypass(1'b1, 1'b1);
    leave_test_mode();
  endtask

  // Mask pattern whose four bytes all differ
  function automatic logic [31:0] distinct_bytes();
    logic [7:0] bytes [4];
    bit repeated;
    for (int b = 0; b < 4; b++) begin
      do begin
        bytes[b] = next_random();
        repeated = 1'b0;
        for (int other = 0; other < b; other++) begin
          repeated |= (bytes[other] == bytes[b]);
        end
      end while (repeated);
    end
    return {bytes[3], bytes[2], bytes[1], bytes[0]};
  endfunction

  // Masks
  task automatic run_masks();
    logic [31:0] pattern;

    // Everything masked
    for (int g = 0; g < GROUPS; g++) begin
      write_register(ADDRESS_MASK + 8'(g), 32'hFFFF_FFFF);
    end
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(20);
    require_all_ready = 1'b1;
    wait_cycles(300);
    require_all_ready = 1'b0;
    if (delivered_total != 0) begin
      fail("masked packets were delivered");
    end

    // Unmask during traffic
    for (int g = 0; g < GROUPS; g++) begin
      write_register(ADDRESS_MASK + 8'(g), 32'd0);
    end
    wait_cycles(300);

    // One mask changed mid-traffic, then another
    pattern = next_random();
    write_register(ADDRESS_MASK + 8'd1, pattern);
    wait_cycles(400);
    check_register(ADDRESS_MASK + 8'd1, pattern);
    pattern = next_random();
    write_register(ADDRESS_MASK + 8'd2, pattern);
    wait_cycles(300);
    check_register(ADDRESS_MASK + 8'd2, pattern);
    write_register(ADDRESS_MASK + 8'd1, 32'd0);
    wait_cycles(200);

    // Four different bytes in every mask, twice
    for (int n = 0; n < 2; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        write_register(ADDRESS_MASK + 8'(g), distinct_bytes());
      end
      wait_cycles(200);
    end
    for (int g = 0; g < GROUPS; g++) begin
      check_register(ADDRESS_MASK + 8'(g), mask_now[g]);
    end
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // ECC injection
  task automatic inject_case(input int group, input int bit_a, input int bit_b, input bit double_error);
    logic [31:0] inject;
    logic [31:0] count;
    inject = {16'd0, 6'(bit_b), 6'(bit_a), double_error, 2'(group), 1'b1};
    write_register(ADDRESS_ECC_INJECT, (next_random() & 32'hFFFF_0000) | inject);
    check_register(ADDRESS_ECC_INJECT, inject);
    @(posedge clk);
    offer_packet(32 * group + random_below(32));
    drain(200);
    check_register(ADDRESS_ECC_INJECT, 32'd0, 32'd1);
    count = {16'(ecc_uncorrectable[group]), 16'(ecc_corrected[group])};
    check_register(ADDRESS_ECC_COUNT + 8'(group), count);
  endtask

  task automatic run_ecc();
    set_intake(1'b1);
    for (int g = 0; g < GROUPS; g++) begin

      // Single errors
      inject_case(g, random_below(44), 0, 1'b0);
      inject_case(g, 44 + g % 2, 0, 1'b0);
      inject_case(g, 46 + random_below(2), 0, 1'b0);
      inject_case(g, 48 + random_below(7), 0, 1'b0);

      // Double errors
      inject_case(g, random_below(24), 24 + random_below(24), 1'b1);
      inject_case(g, random_below(48), 48 + random_below(7), 1'b1);
      inject_case(g, 48 + g, 54 - g, 1'b1);

      // Nothing flipped
      inject_case(g, 55 + random_below(9), 0, 1'b0);
      inject_case(g, 17, 17, 1'b1);

      // A second write replaces the first
      write_register(ADDRESS_ECC_INJECT, {16'd0, 6'd0, 6'd5, 1'b0, 2'(g), 1'b1});
      inject_case(g, 50, 3, 1'b1);

      // Other groups untouched, then clear
      for (int other = 0; other < GROUPS; other++) begin
        check_register(ADDRESS_ECC_COUNT + 8'(other),
                       {16'(ecc_uncorrectable[other]), 16'(ecc_corrected[other])});
      end
      write_register(ADDRESS_ECC_COUNT + 8'(g), next_random());
      check_register(ADDRESS_ECC_COUNT + 8'(g), 32'd0);
    end

    // Single error on every codeword bit of every group
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < CODEWORD_BITS; b++) begin
        write_register(ADDRESS_ECC_INJECT, {16'd0, 6'd0, 6'(b), 1'b0, 2'(g), 1'b1});
        @(posedge clk);
        offer_packet(32 * g + random_below(32));
        drain(200);
      end
      check_register(ADDRESS_ECC_INJECT, 32'd0, 32'd1);
      check_register(ADDRESS_ECC_COUNT + 8'(g), {16'(ecc_uncorrectable[g]), 16'(ecc_corrected[g])});
      if (ecc_corrected[g] != CODEWORD_BITS || ecc_uncorrectable[g] != 0) begin
        fail($sformatf("group %0d counts %0d corrected and %0d uncorrectable of %0d single errors", g,
                       ecc_corrected[g], ecc_uncorrectable[g], CODEWORD_BITS));
      end
      write_register(ADDRESS_ECC_COUNT + 8'(g), 32'd0);
    end

    // Clean traffic after
    saturate_columns('1);
    wait_cycles(300);
    stop_traffic();
    drain();
    for (int g = 0; g < GROUPS; g++) begin
      check_register(ADDRESS_ECC_COUNT + 8'(g), 32'd0);
    end
    set_intake(1'b0);
    wait_idle();
  endtask

  // Links
  task automatic run_links();
    longint previous [LINKS];
    longint accepted_before;
    set_intake(1'b1);
    saturate_columns('1);
    wait_cycles(300);

    // Upper four disabled
    set_intake(1'b1, 8'h0F);
    wait_cycles(100);
    for (int k = 0; k < LINKS; k++) begin
      previous[k] = link_symbols[k];
    end
    wait_cycles(500);
    for (int k = 0; k < LINKS; k++) begin
      if (k < 4 && link_symbols[k] == previous[k]) begin
        fail($sformatf("enabled link %0d carries nothing", k));
      end
      if (k >= 4 && link_symbols[k] != previous[k]) begin
        fail($sformatf("disabled link %0d still carries data", k));
      end
    end

    // All disabled, the columns back up
    set_intake(1'b1, 8'h00);
    wait_cycles(1200);
    accepted_before = accepted_total;
    for (int k = 0; k < LINKS; k++) begin
      previous[k] = link_symbols[k];
    end
    wait_cycles(200);
    for (int k = 0; k < LINKS; k++) begin
      if (link_symbols[k] != previous[k]) begin
        fail($sformatf("disabled link %0d still carries data", k));
      end
    end
    if (accepted_total != accepted_before) begin
      fail("columns still accepted packets with every link disabled");
    end
    if (col_ready !== '0) begin
      fail($sformatf("col_ready 0x%032h with every link disabled", col_ready));
    end

    // Enabled again, everything drains
    set_intake(1'b1, 8'hFF);
    wait_cycles(300);
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Three groups busy
  task automatic run_three_groups();
    int quiet;
    logic [127:0] columns;
    real payload;
    quiet = seed % GROUPS;
    columns = '1;
    columns[32*quiet +: 32] = '0;
    set_intake(1'b1);
    saturate_columns(columns);
    wait_cycles(400);
    open_window();
    wait_cycles(3000);
    payload = close_window();
    $display("FIGURE payload_bits_three_groups %0.2f", payload);
    if (payload < PAYLOAD_LIMIT) begin
      fail($sformatf("three groups give %0.2f bits per cycle", payload));
    end
    if (group_accepted[quiet] != 0) begin
      fail("the quiet group sent packets");
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (g != quiet) begin
        check_share(g);
      end
    end
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Far-apart grants
  task automatic run_far_grants();
    int pairs [8][2] = '{'{1, 9}, '{0, 31}, '{9, 1}, '{31, 0}, '{3, 28}, '{15, 16}, '{7, 24}, '{0, 16}};
    logic [127:0] columns;
    set_intake(1'b1);

    // Bursts into every column
    for (int l = 0; l < 32; l++) begin
      burst_every_group(l);
    end

    // Single pairs in every group at once
    foreach (pairs[p]) begin
      @(posedge clk);
      for (int g = 0; g < GROUPS; g++) begin
        offer_packet(32 * g + pairs[p][0]);
        offer_packet(32 * g + pairs[p][1]);
      end
      wait_cycles(30);
    end
    drain();

    // Sustained pairs
    foreach (pairs[p]) begin
      columns = '0;
      for (int g = 0; g < GROUPS; g++) begin
        columns[32 * g + pairs[(p + g) % 8][0]] = 1'b1;
        columns[32 * g + pairs[(p + g) % 8][1]] = 1'b1;
      end
      saturate_columns(columns);
      wait_cycles(60);
    end
    stop_traffic();
    drain();
    set_intake(1'b0);
    wait_idle();
  endtask

  // Watchdog
  initial begin
    #(1_000_000.0);
    fail("watchdog: the run hung");
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    int link_errors;
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int n = 0; n < 8; n++) begin
      void'(next_random());
    end

    // Power-on reset
    // Both resets fall after time 0 so that their asynchronous branches see an edge. Flops that start with their
    // reset already low see no edge, so outputs are judged only after two edges of each clock.
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    @(posedge clk);
    judge = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "bist":         run_bist();
      "bist_traffic": run_bist_traffic();
      "reset_core":   run_reset_core();
      "reset_reg":    run_reset_reg();
      "reset_both":   run_reset_both();
      "masks":        run_masks();
      "ecc":          run_ecc();
      "links":        run_links();
      "three_groups": run_three_groups();
      "far_grants":   run_far_grants();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(10);
    link_errors = 0;
    for (int k = 0; k < LINKS; k++) begin
      link_errors += rx_errors[k];
    end
    if (link_errors != 0) begin
      fail($sformatf("%0d link receiver errors", link_errors));
    end
    $display("%s: %0d packets accepted, %0d delivered, %0d cycles", test_name, accepted_total, delivered_total, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Brno-IST top-level testbench

module brno_ist_tb;
  import brno_ist_ref::*;

  // Plusargs
  real period_ns = 7.52;
  int row_bits = 768;
  int seed = 1;
  string test_name = "workload";

  // Clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic axi_rst_n = 1;
  longint edge_count = 0;

  // Ports of the design
  logic [255:0] chain_so;
  logic [255:0] chain_si;
  logic chain_se;
  logic capture_req;
  logic capture_ack;
  logic quiesce_req;
  logic quiesce_ack;
  logic core_release;
  logic fault;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic dft_test_mode = 0;
  logic dft_scan_en = 0;
  logic [15:0] dft_scan_in = '0;
  logic [15:0] dft_scan_out;

  brno_ist dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .chain_so(chain_so),
    .chain_si(chain_si),
    .chain_se(chain_se),
    .capture_req(capture_req),
    .capture_ack(capture_ack),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack),
    .core_release(core_release),
    .fault(fault),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .dft_test_mode(dft_test_mode),
    .dft_scan_en(dft_scan_en),
    .dft_scan_in(dft_scan_in),
    .dft_scan_out(dft_scan_out)
  );

  cluster_model cluster (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .chain_se(chain_se),
    .chain_si(chain_si),
    .capture_req(capture_req),
    .quiesce_req(quiesce_req),
    .core_release(core_release),
    .fault(fault),
    .chain_so(chain_so),
    .capture_ack(capture_ack),
    .quiesce_ack(quiesce_ack)
  );

  // Generate clk and axi_clk from one loop so that their rising edges coincide
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("row_bits=%d", row_bits));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial forever #20.0 test_clk = !test_clk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Errors and random numbers
  int errors = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void report(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: edge %0d: %s", edge_count, message);
  endfunction

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_between(input int low, input int high);
    longint unsigned value = random_next();
    if (high <= low)
      return low;
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    longint unsigned value = random_next();
    return value[47:16];
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + cluster.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d at the ports of the cluster)", total, cluster.errors);
    end
    $finish;
  endtask

  // AXI4-Lite master, acting once per axi_clk cycle before its rising edge
  typedef struct packed {
    bit answered;
    logic [1:0] response;
    logic [31:0] data;
    longint present_edge;
    longint address_edge;
    longint data_edge;
    longint answer_edge;
    longint valid_edge;
  } axi_result_t;

  bit axi_in_reset = 1;
  int writes_requested = 0;
  int writes_done = 0;
  int reads_requested = 0;
  int reads_done = 0;
  logic [11:0] posted_write_address = '0;
  logic [31:0] posted_write_data = '0;
  logic [3:0] posted_write_strobe = '0;
  int posted_address_delay = 0;
  int posted_data_delay = 0;
  axi_result_t write_engine_result = '0;
  logic [11:0] posted_read_address = '0;
  int posted_read_delay = 0;
  axi_result_t read_engine_result = '0;
  int valid_delay_max = 2;
  int ready_percent = 70;
  longint unsigned noise_state = 64'hD6E8_FEB8_6659_FD93;

  // The master acts a sixteenth of a clk period after the falling edge, so that a request posted at that edge is seen
  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    #(period_ns / 16.0);
  endtask

  // Payload noise, from its own generator so that the tests draw the same numbers
  function automatic logic [47:0] payload_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[63:16];
  endfunction

  // Scramble every payload whose VALID is low, as AXI allows
  function automatic void scramble_idle_payloads();
    logic [47:0] noise;
    noise = payload_noise();
    if (!s_axi_wvalid) begin
      s_axi_wdata = noise[31:0];
      s_axi_wstrb = noise[35:32];
    end
    if (!s_axi_awvalid)
      s_axi_awaddr = noise[47:36];
    noise = payload_noise();
    if (!s_axi_arvalid)
      s_axi_araddr = noise[11:0];
  endfunction

  initial forever begin
    axi_tick();
    scramble_idle_payloads();
  end

  function automatic axi_result_t empty_result();
    axi_result_t result;
    result = '0;
    result.present_edge = -1;
    result.address_edge = -1;
    result.data_edge = -1;
    result.answer_edge = -1;
    result.valid_edge = -1;
    return result;
  endfunction

  // Callers post a transfer to the engine of its channel, so that the handshake code exists once
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_result_t result, input int address_delay = -1, input int data_delay = -1);
    int ticket;
    while (writes_requested != writes_done)
      @(negedge clk);
    posted_write_address = address;
    posted_write_data = data;
    posted_write_strobe = strobe;
    posted_address_delay = address_delay < 0 ? random_between(0, valid_delay_max) : address_delay;
    posted_data_delay = data_delay < 0 ? random_between(0, valid_delay_max) : data_delay;
    writes_requested++;
    ticket = writes_requested;
    while (writes_done != ticket)
      @(negedge clk);
    result = write_engine_result;
  endtask

  task automatic axi_read(input logic [11:0] address, output axi_result_t result, input int address_delay = -1);
    int ticket;
    while (reads_requested != reads_done)
      @(negedge clk);
    posted_read_address = address;
    posted_read_delay = address_delay < 0 ? random_between(0, valid_delay_max) : address_delay;
    reads_requested++;
    ticket = reads_requested;
    while (reads_done != ticket)
      @(negedge clk);
    result = read_engine_result;
  endtask

  initial forever begin
    axi_result_t local_result;
    int waited;
    int address_waited;
    int data_waited;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    axi_tick();
    if (writes_requested == writes_done)
      continue;
    address = posted_write_address;
    data = posted_write_data;
    strobe = posted_write_strobe;
    address_delay = posted_address_delay;
    data_delay = posted_data_delay;
    local_result = empty_result();

    // Drive address and data
    fork
      begin
        repeat (address_delay)
          if (!axi_in_reset)
            axi_tick();
        if (!axi_in_reset) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1;
          if (local_result.present_edge < 0 || local_result.present_edge > edge_count + 1)
            local_result.present_edge = edge_count + 1;
          address_waited = 0;
          while (!axi_in_reset && !s_axi_awready && address_waited < 4000) begin
            axi_tick();
            address_waited++;
          end
          if (address_waited >= 4000)
            report($sformatf("write address 0x%03h was never accepted", address));
          if (!axi_in_reset && s_axi_awready) begin
            local_result.address_edge = edge_count + 1;
            axi_tick();
          end
          s_axi_awvalid = 0;
          scramble_idle_payloads();
        end
      end
      begin
        repeat (data_delay)
          if (!axi_in_reset)
            axi_tick();
        if (!axi_in_reset) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_wvalid = 1;
          if (local_result.present_edge < 0 || local_result.present_edge > edge_count + 1)
            local_result.present_edge = edge_count + 1;
          data_waited = 0;
          while (!axi_in_reset && !s_axi_wready && data_waited < 4000) begin
            axi_tick();
            data_waited++;
          end
          if (data_waited >= 4000)
            report($sformatf("write data for 0x%03h was never accepted", address));
          if (!axi_in_reset && s_axi_wready) begin
            local_result.data_edge = edge_count + 1;
            axi_tick();
          end
          s_axi_wvalid = 0;
          scramble_idle_payloads();
        end
      end
    join

    // Take the response
    if (!axi_in_reset && local_result.address_edge >= 0 && local_result.data_edge >= 0) begin
      waited = 0;
      forever begin
        s_axi_bready = random_between(1, 100) <= ready_percent;
        if (s_axi_bready && s_axi_bvalid) begin
          local_result.answered = 1;
          local_result.response = s_axi_bresp;
          local_result.answer_edge = edge_count + 1;
          axi_tick();
          break;
        end
        axi_tick();
        waited++;
        if (axi_in_reset)
          break;
        if (waited > 4000) begin
          report($sformatf("write to 0x%03h was never answered", address));
          break;
        end
      end
      s_axi_bready = 0;
    end
    write_engine_result = local_result;
    writes_done++;
  end

  initial forever begin
    axi_result_t local_result;
    int waited;
    logic [11:0] address;
    int address_delay;
    axi_tick();
    if (reads_requested == reads_done)
      continue;
    address = posted_read_address;
    address_delay = posted_read_delay;
    local_result = empty_result();
    repeat (address_delay)
      if (!axi_in_reset)
        axi_tick();
    if (!axi_in_reset) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      local_result.present_edge = edge_count + 1;
      waited = 0;
      while (!axi_in_reset && !s_axi_arready && waited < 4000) begin
        axi_tick();
        waited++;
      end
      if (waited >= 4000)
        report($sformatf("read address 0x%03h was never accepted", address));
      if (!axi_in_reset && s_axi_arready) begin
        local_result.address_edge = edge_count + 1;
        axi_tick();
      end
      s_axi_arvalid = 0;
      scramble_idle_payloads();
    end
    if (!axi_in_reset && local_result.address_edge >= 0) begin
      waited = 0;
      forever begin
        // The last axi_clk rising edge is one clk edge back
        if (s_axi_rvalid && local_result.valid_edge < 0)
          local_result.valid_edge = edge_count - 1;
        s_axi_rready = random_between(1, 100) <= ready_percent;
        if (s_axi_rready && s_axi_rvalid) begin
          local_result.answered = 1;
          local_result.response = s_axi_rresp;
          local_result.data = s_axi_rdata;
          local_result.answer_edge = edge_count + 1;
          axi_tick();
          break;
        end
        axi_tick();
        waited++;
        if (axi_in_reset)
          break;
        if (waited > 4000) begin
          report($sformatf("read of 0x%03h was never answered", address));
          break;
        end
      end
      s_axi_rready = 0;
    end
    read_engine_result = local_result;
    reads_done++;
  end

  // AXI rules at the slave, checked an eighth of a clk period after the master has acted
  bit address_held = 0;
  bit data_held = 0;
  bit read_held = 0;
  bit previous_bvalid_waiting = 0;
  bit previous_rvalid_waiting = 0;
  logic [1:0] previous_bresp = '0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  int axi_quiet_ticks = 0;
  int main_reset_axi_ticks = 0;
  int axi_reset_axi_ticks = 0;

  always @(negedge clk) begin
    if (axi_clk === 1'b0 && monitoring) begin
      #(period_ns / 8.0);
      main_reset_axi_ticks = rst_n ? 0 : main_reset_axi_ticks + 1;
      axi_reset_axi_ticks = axi_rst_n ? 0 : axi_reset_axi_ticks + 1;
      axi_quiet_ticks = (rst_n && axi_rst_n) ? axi_quiet_ticks + 1 : 0;
      if (axi_reset_axi_ticks > 0) begin
        if (axi_reset_axi_ticks > 3 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          report("an AXI ready or valid output is high three axi_clk cycles into axi_rst_n");
        address_held = 0;
        data_held = 0;
        read_held = 0;
        previous_bvalid_waiting = 0;
        previous_rvalid_waiting = 0;
      end else begin
        if (main_reset_axi_ticks > 3 && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
          report("the AXI port accepted a transfer while rst_n is asserted");
        if (previous_bvalid_waiting && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
          report("BVALID or BRESP changed before BREADY");
        if (previous_rvalid_waiting && (!s_axi_rvalid || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
          report("RVALID, RRESP or RDATA changed before RREADY");
        if (s_axi_bvalid && !(address_held && data_held))
          report("BVALID with no write held");
        if (s_axi_rvalid && !read_held)
          report("RVALID with no read held");
        if (axi_quiet_ticks > 17) begin
          if (!address_held && !s_axi_awready)
            report("AWREADY is low with no write held");
          if (!data_held && !s_axi_wready)
            report("WREADY is low with no write held");
          if (!read_held && !s_axi_arready)
            report("ARREADY is low with no read held");
        end
        if ((s_axi_bvalid && s_axi_bresp[0] !== 1'b0) || (s_axi_rvalid && s_axi_rresp[0] !== 1'b0))
          report("a response is neither OKAY nor SLVERR");
        if (s_axi_rvalid && s_axi_rresp == RESP_SLVERR && s_axi_rdata !== 32'h0)
          report($sformatf("RDATA is 0x%08h with SLVERR", s_axi_rdata));
        if (s_axi_awvalid && s_axi_awready && address_held && !(s_axi_bvalid && s_axi_bready))
          report("a write address was accepted while a write is held");
        if (s_axi_wvalid && s_axi_wready && data_held && !(s_axi_bvalid && s_axi_bready))
          report("write data was accepted while a write is held");
        if (s_axi_arvalid && s_axi_arready && read_held && !(s_axi_rvalid && s_axi_rready))
          report("a read address was accepted while a read is held");
        if (s_axi_awvalid && s_axi_awready)
          address_held = 1;
        if (s_axi_wvalid && s_axi_wready)
          data_held = 1;
        if (s_axi_arvalid && s_axi_arready)
          read_held = 1;
        if (s_axi_bvalid && s_axi_bready) begin
          address_held = 0;
          data_held = 0;
        end
        if (s_axi_rvalid && s_axi_rready)
          read_held = 0;
        previous_bvalid_waiting = s_axi_bvalid && !s_axi_bready;
        previous_rvalid_waiting = s_axi_rvalid && !s_axi_rready;
        previous_bresp = s_axi_bresp;
        previous_rresp = s_axi_rresp;
        previous_rdata = s_axi_rdata;
      end
    end
  end

  // Register shadow, indexed by word address
  logic [31:0] shadow [0:31];
  logic [31:0] shadow_alternate [0:31][0:3];
  int shadow_alternates [0:31];
  bit shadow_uncertain [0:31];
  bit shadow_unknown [0:31];

  function automatic void shadow_reset();
    for (int i = 0; i < 32; i++) begin
      shadow[i] = reset_value(12'(i * 4));
      shadow_uncertain[i] = 0;
      shadow_alternates[i] = 0;
      shadow_unknown[i] = 0;
    end
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merged_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe) & writable_mask(address);
    return (shadow[address[6:2]] & ~mask) | (data & mask);
  endfunction

  // Apply a write that took effect to the shadow
  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] clear;
    logic [31:0] mask;
    int index;
    if (!is_listed(address))
      return;
    index = int'(address[6:2]);
    if ({address[11:2], 2'b00} == ADDR_STATUS) begin
      clear = data & strobe_mask(strobe) & 32'h0000_0032;
      shadow[index] = shadow[index] & ~clear;
      for (int k = 0; k < shadow_alternates[index]; k++)
        shadow_alternate[index][k] = shadow_alternate[index][k] & ~clear;
    end else if (writable_mask(address) != 0) begin
      mask = strobe_mask(strobe) & writable_mask(address);
      shadow[index] = (shadow[index] & ~mask) | (data & mask);
      for (int k = 0; k < shadow_alternates[index]; k++)
        shadow_alternate[index][k] = (shadow_alternate[index][k] & ~mask) | (data & mask);
    end
  endfunction

  // Values that a register may also hold, after writes that may have been lost
  function automatic void add_alternate(input int index, input logic [31:0] value);
    for (int k = 0; k < shadow_alternates[index]; k++)
      if (shadow_alternate[index][k] === value)
        return;
    if (shadow_alternates[index] < 4) begin
      shadow_alternate[index][shadow_alternates[index]] = value;
      shadow_alternates[index]++;
    end
    shadow_uncertain[index] = 1;
  endfunction

  function automatic bit shadow_allows(input int index, input logic [31:0] value);
    if (value === shadow[index])
      return 1;
    for (int k = 0; k < shadow_alternates[index]; k++)
      if (shadow_alternate[index][k] === value)
        return 1;
    return 0;
  endfunction

  // Remember that a write may or may not have taken effect
  function automatic void shadow_maybe_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] old_value;
    if (!is_listed(address) || writable_mask(address) == 0)
      return;
    old_value = shadow[address[6:2]];
    shadow_write(address, data, strobe);
    if (shadow[address[6:2]] != old_value) begin
      add_alternate(address[6:2], old_value);
    end
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_result_t result;
    axi_write(address, data, strobe, result);
    if (!result.answered)
      report($sformatf("write to 0x%03h got no response", address));
    else if (result.response != (is_listed(address) ? RESP_OKAY : RESP_SLVERR))
      report($sformatf("write to 0x%03h answered %0b", address, result.response));
    else
      shadow_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (!result.answered)
      report($sformatf("read of 0x%03h got no response", address));
    else if (result.response != (is_listed(address) ? RESP_OKAY : RESP_SLVERR))
      report($sformatf("read of 0x%03h answered %0b", address, result.response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      report($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Read every listed register and compare it with the shadow
  task automatic check_registers(input string what);
    logic [31:0] data;
    logic [11:0] address;
    for (int i = 0; i < 32; i++) begin
      address = 12'(i * 4);
      if (!is_listed(address))
        continue;
      read_register(address, data);
      if (shadow_unknown[i])
        continue;
      if (shadow_allows(i, data)) begin
        shadow[i] = data;
        shadow_uncertain[i] = 0;
        shadow_alternates[i] = 0;
      end else begin
        report($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h%s", what, address, data, shadow[i],
                         shadow_uncertain[i] ? $sformatf(" or one of %0d earlier values", shadow_alternates[i]) : ""));
      end
    end
  endtask

  // Wait helpers
  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Reference cases, as the model writes them
  logic [255:0] case_words [0:769];
  string case_name = "";
  int case_length = 0;
  int case_patterns = 0;
  logic [31:0] case_seed = '0;
  logic [31:0] case_crc = '0;
  logic [255:0] case_signature = '0;

  function automatic bit case_table(input string name, output int length, output int patterns, output logic [31:0] prpg_seed);
    case (name)
      "workload": begin length = 768; patterns = 4; prpg_seed = 32'h1ACE_5EED; end
      "p0_l1": begin length = 1; patterns = 0; prpg_seed = 32'h1; end
      "p0_l2": begin length = 2; patterns = 0; prpg_seed = 32'h1; end
      "p0_l3": begin length = 3; patterns = 0; prpg_seed = 32'h1; end
      "p0_l8": begin length = 8; patterns = 0; prpg_seed = 32'h1; end
      "p0_l767": begin length = 767; patterns = 0; prpg_seed = 32'h1; end
      "sig_l40": begin length = 40; patterns = 3; prpg_seed = 32'h1234_5678; end
      "ecc_l64": begin length = 64; patterns = 1; prpg_seed = 32'hCAFE_F00D; end
      "short_l5": begin length = 5; patterns = 2; prpg_seed = 32'h7; end
      "full_l768_p1": begin length = 768; patterns = 1; prpg_seed = 32'h0BAD_BEEF; end
      "row512_l512": begin length = 512; patterns = 2; prpg_seed = 32'h5EED_0512; end
      "row512_l5": begin length = 5; patterns = 1; prpg_seed = 32'h3; end
      default: begin length = 0; patterns = 0; prpg_seed = '0; return 0; end
    endcase
    return 1;
  endfunction

  task automatic load_case(input string name);
    int length;
    int patterns;
    logic [31:0] prpg_seed;
    logic [31:0] crc;
    if (!case_table(name, length, patterns, prpg_seed))
      report($sformatf("no case named %s", name));
    for (int i = 0; i < 770; i++)
      case_words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0][15:0] != 16'(length) || case_words[0][31:16] != 16'(patterns) || case_words[0][63:32] != prpg_seed
        || case_words[0][255:96] != '0) begin
      report($sformatf("case %s is missing or its header %h disagrees with L %0d, P %0d, seed 0x%08h", name, case_words[0][95:0],
                       length, patterns, prpg_seed));
      finish_bench();
    end
    case_name = name;
    case_length = length;
    case_patterns = patterns;
    case_seed = prpg_seed;
    case_crc = case_words[0][95:64];
    case_signature = case_words[1];
    for (int s = 0; s < 768; s++)
      cluster.image[s] = s < length ? case_words[2 + s] : '0;

    // Compare the case's CRC with the bench's own CRC of its image
    crc = '1;
    for (int s = 0; s < length; s++)
      crc = crc_fold(crc, case_words[2 + s]);
    if (crc != case_crc)
      report($sformatf("case %s: CRC of its image is 0x%08h, its header says 0x%08h", name, crc, case_crc));
  endtask

  // Run set-up and checks
  int quiesce_timeout = 1024;
  int capture_timeout = 1024;
  int runs_started_before = 0;
  int runs_ended_before = 0;

  task automatic program_case(input logic [255:0] signature, input logic [31:0] inject_control = '0,
                              input logic [31:0] inject_bits = '0);
    write_register(ADDR_CHAIN_LENGTH, 32'(case_length));
    write_register(ADDR_PATTERN_COUNT, 32'(case_patterns));
    write_register(ADDR_PRPG_SEED, case_seed);
    write_register(ADDR_QUIESCE_TIMEOUT, 32'(quiesce_timeout));
    write_register(ADDR_CAPTURE_TIMEOUT, 32'(capture_timeout));
    for (int k = 0; k < 8; k++)
      write_register(ADDR_EXPECTED_SIGNATURE + 12'(4 * k), signature[32 * k +: 32]);
    write_register(ADDR_INJECT_CTRL, inject_control);
    write_register(ADDR_INJECT_BITS, inject_bits);
  endtask

  // Tell the cluster which run comes next and lay the image into its chains
  function automatic void expect_case();
    cluster.expected_length = case_length;
    cluster.expected_patterns = case_patterns;
    cluster.expected_seed = case_seed;
    cluster.expected_quiesce_timeout = quiesce_timeout;
    cluster.expected_capture_timeout = capture_timeout;
    cluster.slices_per_row = row_bits == 512 ? 2 : 3;
    cluster.load_image(case_length);
  endfunction

  task automatic start_run();
    runs_started_before = cluster.run_count;
    runs_ended_before = cluster.runs_ended;
    cluster.fault_may_fall = 1;
    cluster.start_pending = 1;
    cluster.quiesce_ack_low_since_start = 0;
    cluster.quiesce_ack_high_since_start = 0;
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic await_run_end(input int limit);
    int waited;
    waited = 0;
    while (cluster.runs_ended == runs_ended_before && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report($sformatf("case %s: the run did not end within %0d cycles", case_name, limit));
      finish_bench();
    end
    if (cluster.run_count != runs_started_before + 1)
      report($sformatf("case %s: %0d runs started, expected one", case_name, cluster.run_count - runs_started_before));
  endtask

  // Cycles that a run of the loaded case may take at most
  function automatic int run_limit();
    return (case_patterns + 2) * (case_length + 40) + quiesce_timeout + (case_patterns + 1) * capture_timeout + 400;
  endfunction

  // Compare the chains with the image of the case
  function automatic void compare_chains(input bit quiesce_fault);
    int wrong;
    wrong = 0;
    for (int k = 0; k < case_length; k++) begin
      if (cluster.position_value(k) !== (quiesce_fault ? cluster.image[case_length - 1 - k] : cluster.expected_restore[case_length - 1 - k])) begin
        wrong++;
        if (wrong <= 2)
          report($sformatf("case %s: chain position %0d holds %h after the run, expected %h", case_name, k, cluster.position_value(k),
                           cluster.expected_restore[case_length - 1 - k]));
      end
    end
  endfunction

  // Check the chains and the registers after a run
  task automatic check_run(input logic [31:0] cause, input logic [31:0] ecc_count, input logic [31:0] extra_status = '0);
    logic [31:0] restore_crc;
    logic [31:0] status;
    logic [255:0] signature;
    bit quiesce_fault;
    bit capture_fault;
    quiesce_fault = cause == CAUSE_QUIESCE_TIMEOUT;
    capture_fault = (cause & CAUSE_CAPTURE_TIMEOUT) != 0;

    // Compare the chains with the image
    compare_chains(quiesce_fault);

    // Compare own CRC and MISR with the case
    restore_crc = '1;
    for (int s = 0; s < case_length; s++)
      restore_crc = crc_fold(restore_crc, cluster.expected_restore[s]);
    if (!quiesce_fault) begin
      if (cluster.save_crc != case_crc)
        report($sformatf("case %s: CRC of the slices on chain_so is 0x%08h, the case says 0x%08h", case_name, cluster.save_crc, case_crc));
      if (cluster.restore_crc != restore_crc)
        report($sformatf("case %s: CRC of the slices on chain_si is 0x%08h, expected 0x%08h", case_name, cluster.restore_crc, restore_crc));
      if (!capture_fault && case_patterns > 0 && cluster.misr != case_signature)
        report($sformatf("case %s: MISR of the responses on chain_so is %h, the case says %h", case_name, cluster.misr, case_signature));
    end

    // Check the registers
    status = (shadow[ADDR_STATUS[6:2]] & 32'h30) | extra_status | (32'h1 << STATUS_DONE) | (cause == 0 ? 32'h1 << STATUS_PASS : 32'h1 << STATUS_FAULT);
    shadow[ADDR_STATUS[6:2]] = status;
    shadow[ADDR_FAULT_CAUSE[6:2]] = cause;
    shadow[ADDR_ECC_COUNT[6:2]] = ecc_count;
    // A quiesce timeout leaves both CRC registers as they were and the MISR at zero, and a capture timeout
    // leaves the MISR with what the restore folded
    if (!quiesce_fault) begin
      shadow[ADDR_SAVED_CRC[6:2]] = case_crc;
      shadow[ADDR_RESTORED_CRC[6:2]] = restore_crc;
    end
    signature = quiesce_fault ? '0 : capture_fault ? cluster.misr : case_signature;
    for (int k = 0; k < 8; k++)
      shadow[ADDR_SIGNATURE[6:2] + k] = signature[32 * k +: 32];
    expect_register(ADDR_STATUS, status, {"case ", case_name, " STATUS"});
    expect_register(ADDR_FAULT_CAUSE, cause, {"case ", case_name, " FAULT_CAUSE"});
    expect_register(ADDR_ECC_COUNT, ecc_count, {"case ", case_name, " ECC_COUNT"});
    expect_register(ADDR_SAVED_CRC, shadow[ADDR_SAVED_CRC[6:2]], {"case ", case_name, " SAVED_CRC"});
    expect_register(ADDR_RESTORED_CRC, shadow[ADDR_RESTORED_CRC[6:2]], {"case ", case_name, " RESTORED_CRC"});
    for (int k = 0; k < 8; k++)
      expect_register(ADDR_SIGNATURE + 12'(4 * k), signature[32 * k +: 32], {"case ", case_name, " SIGNATURE"});
    if (fault !== (cause != 0))
      report($sformatf("case %s: fault output is %b after the run", case_name, fault));
  endtask

  // Handshake partners
  task automatic partners(input int quiesce_low, input int quiesce_high, input int capture_low, input int capture_high);
    cluster.quiesce_withheld = 0;
    cluster.capture_withheld = 0;
    cluster.quiesce_ack_delay = '{quiesce_low, quiesce_high};
    cluster.quiesce_fall_delay = '{quiesce_low, quiesce_high};
    cluster.capture_pulse_delay = '{capture_low, capture_high};
    cluster.capture_ack_delay = '{capture_low, capture_high};
    cluster.capture_fall_delay = '{capture_low, capture_high};
  endtask

  // Resets, asserted and released a quarter period after a falling clk edge
  longint reset_assert_edge = -1;
  longint reset_release_edge = -1;

  task automatic assert_resets(input bit main, input bit axi);
    @(negedge clk);
    #(period_ns / 4.0);
    reset_assert_edge = edge_count;
    if (axi) begin
      axi_in_reset = 1;
      axi_rst_n = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
    end
    if (main) begin
      rst_n = 0;
      #(period_ns / 16.0);
      if (monitoring && ({chain_se, capture_req, quiesce_req, core_release, fault} !== 5'b0 || chain_si !== '0))
        report("a main-domain output did not fall at once with rst_n");
    end
  endtask

  task automatic release_resets();
    @(negedge clk);
    #(period_ns / 4.0);
    reset_release_edge = edge_count;
    rst_n = 1;
    axi_rst_n = 1;
    axi_in_reset = 0;
  endtask

  task automatic pulse_reset(input bit main, input bit axi, input int cycles = 16);
    assert_resets(main, axi);
    repeat (cycles - 1)
      @(negedge clk);
    release_resets();
    if (main)
      shadow_reset();
  endtask

  // Power-on reset, after which the monitors judge the outputs
  bit monitoring = 0;

  task automatic power_on();
    wait_cycles(2);
    pulse_reset(1, 1, 20);
    monitoring = 1;
    cluster.monitoring = 1;
    wait_cycles(40);
  endtask

  // Bits that the restore is expected to bring back flipped, as (slice, chain)
  int flip_count = 0;
  int flip_slice [2] = '{0, 0};
  int flip_chain [2] = '{0, 0};

  function automatic void add_flip(input int row, input int word, input int bit_index);
    flip_slice[flip_count] = row * (row_bits == 512 ? 2 : 3) + word / 4;
    flip_chain[flip_count] = 64 * (word % 4) + bit_index;
    flip_count++;
  endfunction

  function automatic void apply_flips();
    for (int i = 0; i < flip_count; i++)
      cluster.expected_restore[flip_slice[i]][flip_chain[i]] = !cluster.expected_restore[flip_slice[i]][flip_chain[i]];
  endfunction

  // One complete run of the loaded case
  task automatic run_case(input logic [255:0] signature, input logic [31:0] cause = '0, input logic [31:0] ecc_count = '0,
                          input logic [31:0] inject_control = '0, input logic [31:0] inject_bits = '0);
    longint begin_edge;
    string ending;
    begin_edge = edge_count;
    program_case(signature, inject_control, inject_bits);
    expect_case();
    apply_flips();
    flip_count = 0;
    start_run();
    await_run_end(run_limit());
    check_run(cause, ecc_count);
    ending = cluster.end_by_fault ? "fault" : "core_release";
    $display("  case %s L %0d P %0d: %s after %0d cycles, FAULT_CAUSE 0x%02h, ECC_COUNT 0x%08h", case_name, case_length, case_patterns,
             ending, edge_count - begin_edge, cause, ecc_count);
  endtask

  // A run of the programmed case that checks only the chains, FAULT_CAUSE and ECC_COUNT
  task automatic injection_run(input logic [31:0] cause, input logic [31:0] ecc_count);
    expect_case();
    apply_flips();
    flip_count = 0;
    start_run();
    await_run_end(run_limit());
    compare_chains(0);
    shadow[ADDR_FAULT_CAUSE[6:2]] = cause;
    shadow[ADDR_ECC_COUNT[6:2]] = ecc_count;
    expect_register(ADDR_FAULT_CAUSE, cause, {"case ", case_name, " FAULT_CAUSE"});
    expect_register(ADDR_ECC_COUNT, ecc_count, {"case ", case_name, " ECC_COUNT"});
  endtask

  // A start that must be refused for its length
  task automatic refused_start(input int length);
    int runs;
    write_register(ADDR_CHAIN_LENGTH, 32'(length));
    runs = cluster.run_count;
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(60);
    shadow[ADDR_STATUS[6:2]] = shadow[ADDR_STATUS[6:2]] | (32'h1 << STATUS_REFUSED_LENGTH);
    if (cluster.run_count != runs) begin
      report($sformatf("a start with L = %0d was not refused: quiesce_req rose", length));
    end else begin
      check_registers($sformatf("after a start with L = %0d", length));
      $display("  start with L = %0d refused", length);
    end
  endtask


  // Register STATUS against the phases seen at the ports
  int polled_phases = 0;

  task automatic poll_status_until_end();
    axi_result_t result;
    int phase;
    bit seen;
    bit all_busy;
    bit all_idle;
    while (cluster.runs_ended == runs_ended_before) begin
      axi_read(ADDR_STATUS, result);
      wait_cycles(6);
      if (!result.answered || result.response != RESP_OKAY) begin
        report("STATUS read during a run was not answered OKAY");
        continue;
      end
      phase = int'(result.data[10:8]);
      seen = 0;
      all_busy = 1;
      all_idle = 1;
      for (longint e = result.address_edge - 4; e <= result.answer_edge + 4; e++) begin
        if (cluster.phase_at(e) == phase)
          seen = 1;
        if (cluster.phase_at(e) == PHASE_IDLE)
          all_busy = 0;
        else
          all_idle = 0;
      end
      if (!seen)
        report($sformatf("STATUS.PHASE %0d was not seen at the ports between edges %0d and %0d", phase, result.address_edge, result.answer_edge));
      if (all_busy && !result.data[STATUS_BUSY])
        report("STATUS.BUSY is 0 during a run");
      if (all_idle && result.data[STATUS_BUSY])
        report("STATUS.BUSY is 1 with no run");
      if (all_busy && (result.data & 32'hE) != 0)
        report($sformatf("STATUS reads 0x%08h during a run, with DONE, PASS or FAULT set", result.data));
      axi_read(ADDR_FAULT_CAUSE, result);
      if (cluster.runs_ended == runs_ended_before && result.data != 0)
        report($sformatf("FAULT_CAUSE reads 0x%02h during a run", result.data));
      polled_phases = polled_phases | (1 << phase);
    end
  endtask

  // The first access after a reset, presented in the first axi_clk cycle after the release
  task automatic first_access(input string what);
    axi_result_t read_result;
    axi_result_t write_result;
    logic [31:0] value;
    bit writing;
    bit reading;
    writing = writes_requested == writes_done;
    reading = reads_requested == reads_done;
    value = random_word();
    fork
      if (reading)
        axi_read(ADDR_ID, read_result, 0);
      if (writing)
        axi_write(ADDR_EXPECTED_SIGNATURE + 12'd28, value, 4'hF, write_result, 0, 0);
    join
    if (reading) begin
      if (!read_result.answered || read_result.response != RESP_OKAY || read_result.data !== ID_VALUE)
        report($sformatf("%s: the first read after the release answered %0b with 0x%08h", what, read_result.response, read_result.data));
      if (read_result.address_edge > reset_release_edge + 34)
        report($sformatf("%s: the first read was accepted %0d clk cycles after the release", what, read_result.address_edge - reset_release_edge));
    end
    if (writing) begin
      if (!write_result.answered || write_result.response != RESP_OKAY)
        report($sformatf("%s: the first write after the release was not answered OKAY", what));
      else
        shadow_write(ADDR_EXPECTED_SIGNATURE + 12'd28, value, 4'hF);
      if (write_result.address_edge > reset_release_edge + 34 || write_result.data_edge > reset_release_edge + 34)
        report($sformatf("%s: the first write was accepted %0d clk cycles after the release", what, write_result.address_edge - reset_release_edge));
    end
  endtask

  // Random writes to every configuration register
  task automatic random_configuration();
    for (int i = 4; i < 32; i++) begin
      if (writable_mask(12'(i * 4)) != 0 && random_between(0, 1) == 1)
        write_register(12'(i * 4), random_word(), 4'(random_between(1, 15)));
    end
    write_register(ADDR_INJECT_CTRL, random_word() & 32'hFFF8);
  endtask

  // workload

  task automatic test_workload();
    partners(0, 2, 0, 2);
    load_case("workload");
    $display("workload: full save, LBIST and restore");
    run_case(case_signature);
    $display("FIGURE full_save_cycles %0d", cluster.save_cycles);
    $display("FIGURE full_restore_cycles %0d", cluster.restore_cycles);
    $display("FIGURE restore_read_to_pin_cycles %0d", cluster.read_to_pin_cycles);
  endtask

  // p0

  task automatic test_p0();
    string names [5] = '{"p0_l1", "p0_l2", "p0_l3", "p0_l8", "p0_l767"};
    partners(0, 3, 0, 3);
    $display("p0: save and restore without LBIST");
    foreach (names[i]) begin
      load_case(names[i]);
      run_case(random_word() == 0 ? '0 : {8{random_word()}});
    end

    // Run with a zero seed
    load_case("p0_l8");
    case_seed = '0;
    run_case('0);
  endtask

  // signature

  task automatic test_signature();
    logic [255:0] wrong;
    int flipped_bit;
    partners(0, 4, 0, 4);
    $display("signature: match and mismatch");
    load_case("sig_l40");
    run_case(case_signature);
    flipped_bit = random_between(0, 255);
    wrong = case_signature;
    wrong[flipped_bit] = !wrong[flipped_bit];
    run_case(wrong, CAUSE_SIGNATURE_MISMATCH);
    load_case("short_l5");
    run_case(case_signature);
    run_case(~case_signature, CAUSE_SIGNATURE_MISMATCH);
    load_case("p0_l8");
    run_case({8{random_word()}});
  endtask

  // ecc

  function automatic logic [31:0] inject_control_word(input bit enable_a, input bit enable_b, input bit before_encode,
                                                      input int row, input int word);
    return {16'h0, 4'(word), 8'(row), 1'b0, before_encode, enable_b, enable_a};
  endfunction

  task automatic test_ecc();
    int row;
    int word;
    int bit_a;
    int bit_b;
    int data_offset;
    partners(0, 3, 0, 3);
    $display("ecc: single and double errors, CRC fault");
    load_case("ecc_l64");
    run_case(case_signature);

    // Correct single data bits, among them each of the eight whose columns have weight 5
    for (int i = 0; i < 12; i++) begin
      row = random_between(0, 20);
      word = random_between(0, 11);
      bit_a = i < 8 ? 56 + i : random_between(0, 55);
      run_case(case_signature, '0, 32'h1, inject_control_word(1, 0, 0, row, word), 32'(bit_a));
    end

    // Correct a check bit named by BIT_B
    row = random_between(0, 20);
    word = random_between(0, 11);
    bit_b = random_between(64, 71);
    run_case(case_signature, '0, 32'h1, inject_control_word(0, 1, 0, row, word), 32'(bit_b << 8));

    // Detect two data bits, restored as stored
    row = random_between(0, 20);
    word = random_between(0, 11);
    bit_a = random_between(0, 63);
    bit_b = (bit_a + random_between(1, 63)) % 64;
    add_flip(row, word, bit_a);
    add_flip(row, word, bit_b);
    run_case(case_signature, CAUSE_UNCORRECTABLE | CAUSE_CRC_MISMATCH, 32'h1_0000, inject_control_word(1, 1, 0, row, word),
             32'(bit_a | (bit_b << 8)));

    // Detect two check bits
    row = random_between(0, 20);
    word = random_between(0, 11);
    bit_a = random_between(64, 71);
    bit_b = 64 + (bit_a - 64 + random_between(1, 7)) % 8;
    run_case(case_signature, CAUSE_UNCORRECTABLE, 32'h1_0000, inject_control_word(1, 1, 0, row, word), 32'(bit_a | (bit_b << 8)));

    // Flip a data bit before the encoder
    row = random_between(0, 20);
    word = random_between(0, 11);
    bit_a = random_between(0, 63);
    add_flip(row, word, bit_a);
    run_case(case_signature, CAUSE_CRC_MISMATCH, '0, inject_control_word(1, 0, 1, row, word), 32'(bit_a));

    // Name positions that flip nothing
    run_case(case_signature, '0, '0, inject_control_word(1, 0, 0, random_between(0, 20), random_between(0, 11)),
             32'(random_between(72, 127)));
    run_case(case_signature, '0, '0, inject_control_word(1, 0, 1, random_between(0, 20), random_between(0, 11)),
             32'(random_between(64, 71)));

    // Leave the injection disabled
    run_case(case_signature, '0, '0, inject_control_word(0, 0, 0, 3, 3), 32'h0505);

    // Name one position twice
    bit_a = random_between(0, 71);
    run_case(case_signature, '0, 32'h1, inject_control_word(1, 1, 0, random_between(0, 20), random_between(0, 11)),
             32'(bit_a | (bit_a << 8)));

    // Name a word beyond the row and an unwritten row
    run_case(case_signature, '0, '0, inject_control_word(1, 1, 0, random_between(0, 20), random_between(12, 15)), 32'h0203);
    run_case(case_signature, '0, '0, inject_control_word(1, 1, 0, random_between(22, 255), random_between(0, 11)), 32'h0203);

    // Inject into the zero words of the last row, which are decoded and counted but never restored
    word = random_between(4, 11);
    bit_a = random_between(0, 71);
    run_case(case_signature, '0, 32'h1, inject_control_word(1, 0, 0, 21, word), 32'(bit_a));
    bit_a = random_between(0, 63);
    bit_b = (bit_a + random_between(1, 63)) % 64;
    run_case(case_signature, CAUSE_UNCORRECTABLE, 32'h1_0000, inject_control_word(1, 1, 0, 21, word), 32'(bit_a | (bit_b << 8)));
    run_case(case_signature, '0, '0, inject_control_word(1, 0, 1, 21, word), 32'(bit_a));

    // Correct a single flip of every codeword bit of every word, named by BIT_A in even words and BIT_B in odd ones
    load_case("p0_l3");
    program_case('0);
    for (int w = 0; w < 12; w++) begin
      write_register(ADDR_INJECT_CTRL, inject_control_word(w % 2 == 0, w % 2 == 1, 0, 0, w));
      for (int p = 0; p < 72; p++) begin
        write_register(ADDR_INJECT_BITS, w % 2 == 0 ? 32'(p) : 32'(p << 8));
        injection_run('0, 32'h1);
      end
    end
    $display("  case %s: single flips of codeword bits 0 to 71 corrected in each of words 0 to 11", case_name);

    // Detect every check bit of every word together with a data bit
    // A lost flip of either bit leaves a single error, which is corrected and counted. The data
    // bits rotate through all 64.
    data_offset = random_between(0, 63);
    for (int w = 0; w < 12; w++) begin
      write_register(ADDR_INJECT_CTRL, inject_control_word(1, 1, 0, 0, w));
      for (int c = 0; c < 8; c++) begin
        bit_a = (8 * w + c + data_offset) % 64;
        bit_b = 64 + c;
        add_flip(0, w, bit_a);
        write_register(ADDR_INJECT_BITS, c % 2 == 0 ? 32'(bit_a | (bit_b << 8)) : 32'(bit_b | (bit_a << 8)));
        injection_run(CAUSE_UNCORRECTABLE | CAUSE_CRC_MISMATCH, 32'h1_0000);
      end
    end
    $display("  case %s: check bits 0 to 7 of words 0 to 11 detected, each with a data bit", case_name);
  endtask

  // timeouts

  task automatic test_timeouts();
    partners(0, 3, 0, 3);
    $display("timeouts: withheld and slow acknowledges");
    load_case("sig_l40");

    // Withhold the quiesce acknowledge
    quiesce_timeout = 50;
    cluster.quiesce_withheld = 1;
    run_case(case_signature, CAUSE_QUIESCE_TIMEOUT);
    if (cluster.burst_count != 0 || cluster.captures_requested != 0)
      report("a quiesce timeout run shifted or requested a capture");
    quiesce_timeout = 0;
    run_case(case_signature, CAUSE_QUIESCE_TIMEOUT);
    cluster.quiesce_withheld = 0;

    // Answer the quiesce request late
    quiesce_timeout = 50;
    cluster.quiesce_ack_delay = '{40, 45};
    run_case(case_signature);
    cluster.quiesce_ack_delay = '{0, 3};
    quiesce_timeout = 1024;

    // Withhold the first capture acknowledge
    capture_timeout = 30;
    cluster.capture_withheld = 1;
    run_case(case_signature, CAUSE_CAPTURE_TIMEOUT);
    if (cluster.burst_count != 2 || cluster.captures_requested != 1 || cluster.capture_timeouts != 1)
      report($sformatf("capture timeout at the first capture: %0d bursts, %0d captures requested", cluster.burst_count,
                       cluster.captures_requested));
    cluster.capture_withheld = 0;

    // Withhold the second capture acknowledge
    cluster.capture_answers_left = 1;
    run_case(case_signature, CAUSE_CAPTURE_TIMEOUT);
    if (cluster.burst_count != 3 || cluster.captures_requested != 2 || cluster.capture_timeouts != 1)
      report($sformatf("capture timeout at the second capture: %0d bursts, %0d captures requested", cluster.burst_count,
                       cluster.captures_requested));
    cluster.capture_answers_left = -1;

    // Answer the captures late
    capture_timeout = 60;
    cluster.capture_ack_delay = '{20, 25};
    run_case(case_signature);
    cluster.capture_ack_delay = '{0, 3};

    // Answer at the last edge that each timeout allows, then one edge later
    quiesce_timeout = 20;
    cluster.quiesce_ack_delay = '{quiesce_timeout - 2, quiesce_timeout - 2};
    run_case(case_signature);
    cluster.quiesce_ack_delay = '{quiesce_timeout - 1, quiesce_timeout - 1};
    run_case(case_signature, CAUSE_QUIESCE_TIMEOUT);
    cluster.quiesce_ack_delay = '{0, 3};
    quiesce_timeout = 1024;
    capture_timeout = 20;
    cluster.capture_pulse_delay = '{0, 0};
    cluster.capture_ack_delay = '{capture_timeout - 3, capture_timeout - 3};
    run_case(case_signature);
    cluster.capture_ack_delay = '{capture_timeout - 2, capture_timeout - 2};
    run_case(case_signature, CAUSE_CAPTURE_TIMEOUT);
    cluster.capture_pulse_delay = '{0, 3};
    cluster.capture_ack_delay = '{0, 3};
    $display("  acknowledges at S+T+1 and C+T+1 taken, one edge later timed out");

    // Time out a capture at zero
    capture_timeout = 0;
    cluster.capture_withheld = 1;
    run_case(case_signature, CAUSE_CAPTURE_TIMEOUT);
    cluster.capture_withheld = 0;
    capture_timeout = 1024;
    run_case(case_signature);
  endtask

  // handshake

  task automatic test_handshake();
    $display("handshake: stale acknowledges and random delays");

    // Start again while quiesce_ack is still high
    partners(0, 2, 0, 2);
    cluster.quiesce_fall_delay = '{250, 300};
    load_case("short_l5");
    program_case(case_signature);
    expect_case();
    start_run();
    await_run_end(run_limit());
    $display("  quiesce_ack held %0d to %0d cycles after quiesce_req falls", cluster.quiesce_fall_delay[0], cluster.quiesce_fall_delay[1]);
    expect_case();
    start_run();
    if (!quiesce_ack)
      report("set-up: quiesce_ack had fallen before the second start");
    await_run_end(run_limit());
    shadow[ADDR_SAVED_CRC[6:2]] = case_crc;
    shadow[ADDR_RESTORED_CRC[6:2]] = case_crc;
    $display("  stale quiesce_ack at the second start: the run waited for it to fall, then passed");

    // Time out during the stale acknowledge
    quiesce_timeout = 30;
    write_register(ADDR_QUIESCE_TIMEOUT, 32'(quiesce_timeout));
    expect_case();
    start_run();
    if (!quiesce_ack)
      report("set-up: quiesce_ack had fallen before the third start");
    await_run_end(run_limit());
    check_run(CAUSE_QUIESCE_TIMEOUT, '0);
    quiesce_timeout = 1024;
    $display("  quiesce timeout during a stale quiesce_ack: fault, no shift");
    wait_cycles(300);

    // Drop capture_ack late with a short chain
    partners(0, 2, 0, 2);
    cluster.capture_fall_delay = '{20, 30};
    run_case(case_signature);
    $display("  slow capture_ack fall: run passed");

    // Randomize both partners and poll STATUS
    load_case("sig_l40");
    for (int i = 0; i < 4; i++) begin
      partners(0, 12, 0, 12);
      program_case(case_signature);
      expect_case();
      start_run();
      poll_status_until_end();
      await_run_end(run_limit());
      check_run('0, '0);
      $display("  random delays, run %0d passed", i);
    end
    if ((polled_phases & 8'b0101_1100) != 8'b0101_1100)
      report($sformatf("STATUS polls saw phases %08b, expected at least save, capture, shift and restore", 8'(polled_phases)));
    $display("  STATUS.PHASE polled during the runs, phases seen %08b", 8'(polled_phases));
  endtask

  // refuse

  logic [255:0] other_words [0:769];

  // Write other values to every setting that a start latches
  task automatic rewrite_settings(input logic [31:0] patterns, input logic [31:0] inject_control, input logic [31:0] inject_bits);
    int length;
    do
      length = random_between(1, row_bits);
    while (length == case_length);
    write_register(ADDR_CHAIN_LENGTH, 32'(length));
    write_register(ADDR_PATTERN_COUNT, patterns);
    write_register(ADDR_PRPG_SEED, ~case_seed);
    write_register(ADDR_QUIESCE_TIMEOUT, 32'd0);
    write_register(ADDR_CAPTURE_TIMEOUT, 32'd0);
    for (int k = 0; k < 8; k++)
      write_register(ADDR_EXPECTED_SIGNATURE + 12'(4 * k), ~shadow[ADDR_EXPECTED_SIGNATURE[6:2] + k]);
    write_register(ADDR_INJECT_CTRL, inject_control);
    write_register(ADDR_INJECT_BITS, inject_bits);
  endtask

  task automatic test_refuse();
    logic [255:0] next_signature;
    logic [31:0] value;
    longint first_end;
    axi_result_t result;
    bit refused;
    int started;
    longint completed;
    int outcome_counts [3] = '{0, 0, 0};
    int row;
    int word;
    int bit_a;
    partners(0, 3, 0, 3);
    $display("refuse: starts refused for length and while busy");

    // Refuse lengths out of range
    refused_start(0);
    refused_start(row_bits + 1);
    refused_start(2047);
    write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_LENGTH);
    check_registers("after clearing REFUSED_LENGTH");

    // Start and configure while busy
    for (int i = 0; i < 770; i++)
      other_words[i] = '0;
    $readmemh("tests/cases/short_l5.hex", other_words);
    next_signature = other_words[1];
    load_case("full_l768_p1");
    program_case(case_signature);
    expect_case();
    start_run();
    while (cluster.burst_count == 0 && !cluster.in_burst)
      @(negedge clk);
    wait_cycles(random_between(0, 200));
    write_register(ADDR_CHAIN_LENGTH, 32'd0);
    write_register(ADDR_CTRL, 32'h1);
    shadow[ADDR_STATUS[6:2]] = shadow[ADDR_STATUS[6:2]] | (32'h1 << STATUS_REFUSED_BUSY);
    write_register(ADDR_CHAIN_LENGTH, 32'd512);
    expect_register(ADDR_CHAIN_LENGTH, 32'd512, "CHAIN_LENGTH written while busy");
    write_register(ADDR_CHAIN_LENGTH, 32'd5);
    write_register(ADDR_PATTERN_COUNT, 32'd2);
    write_register(ADDR_PRPG_SEED, 32'h7);
    for (int k = 0; k < 8; k++)
      write_register(ADDR_EXPECTED_SIGNATURE + 12'(4 * k), next_signature[32 * k +: 32]);
    write_register(ADDR_INJECT_CTRL, inject_control_word(1, 0, 0, 1, 5));
    write_register(ADDR_INJECT_BITS, 32'd17);
    read_register(ADDR_STATUS, value);
    if ((value & 32'hFF) !== ((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_REFUSED_BUSY)))
      report($sformatf("STATUS reads 0x%08h after a start with L = 0 while busy, expected BUSY and REFUSED_BUSY alone", value));
    await_run_end(run_limit());
    check_run('0, '0, 32'h1 << STATUS_REFUSED_BUSY);
    $display("  start with L = 0 while busy refused as busy, run of L = 768 unchanged by writes of L = 0, 512 and 5");

    // Start with the configuration written while busy
    load_case("short_l5");
    expect_case();
    start_run();
    await_run_end(run_limit());
    check_run('0, 32'h1, 32'h1 << STATUS_REFUSED_BUSY);
    $display("  next run took L = 5, P = 2 and the injection written while busy");
    write_register(ADDR_INJECT_CTRL, '0);
    write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_BUSY);
    check_registers("after the runs with writes while busy");

    // Rewrite every setting of a run with one injected error while it waits for quiesce_ack
    load_case("ecc_l64");
    row = random_between(0, 20);
    word = random_between(0, 11);
    bit_a = random_between(0, 63);
    partners(0, 3, 2, 3);
    cluster.quiesce_ack_delay = '{300, 300};
    program_case(case_signature, inject_control_word(1, 0, 0, row, word), 32'(bit_a));
    expect_case();
    start_run();
    while (cluster.run_count == runs_started_before)
      @(negedge clk);
    rewrite_settings(32'd0, inject_control_word(0, 1, 1, (row + random_between(1, 200)) % 256, random_between(12, 15)),
                     32'(random_between(72, 127) | (random_between(0, 71) << 8)));
    if (cluster.quiesce_edge >= 0)
      report("set-up: the writes while busy were not done before quiesce_ack");
    await_run_end(run_limit());
    check_run('0, 32'h1);
    $display("  run with P = 1 and one injected error unchanged by writes of every setting while busy");

    // Rewrite every setting of a run with P = 0 while it waits for quiesce_ack
    load_case("p0_l8");
    cluster.quiesce_ack_delay = '{300, 300};
    program_case(case_signature);
    expect_case();
    start_run();
    while (cluster.run_count == runs_started_before)
      @(negedge clk);
    rewrite_settings(32'(random_between(1, 65535)), inject_control_word(1, 1, 0, 0, random_between(0, 11)),
                     32'(random_between(0, 63) | (random_between(64, 71) << 8)));
    if (cluster.quiesce_edge >= 0)
      report("set-up: the writes while busy were not done before quiesce_ack");
    await_run_end(run_limit());
    check_run('0, '0);
    partners(0, 3, 0, 3);
    $display("  run with P = 0 unchanged by writes of every setting while busy");

    // Sweep a start over the end of a run
    load_case("p0_l8");
    program_case(case_signature);
    for (int offset = 0; offset < 40; offset++) begin
      expect_case();
      start_run();
      wait_cycles(offset);
      fork
        axi_write(ADDR_CTRL, 32'h1, 4'hF, result, 0, 0);
        await_run_end(run_limit());
      join
      first_end = cluster.end_edge;
      completed = result.address_edge > result.data_edge ? result.address_edge : result.data_edge;
      wait_cycles(40);
      started = cluster.run_count - runs_started_before - 1;
      if (started > 0) begin
        runs_started_before++;
        runs_ended_before++;
        await_run_end(run_limit());
        check_run('0, '0);
      end
      read_register(ADDR_STATUS, value);
      refused = value[STATUS_REFUSED_BUSY];
      if (refused == (started > 0))
        report($sformatf("a start %0d cycles into the restore was %s", offset, refused ? "both refused and run" : "neither refused nor run"));
      if (result.answer_edge <= first_end && started > 0)
        report($sformatf("a start answered at edge %0d before the run ended at edge %0d was accepted", result.answer_edge, first_end));
      if (completed > first_end && refused)
        report($sformatf("a start written at edge %0d after the run ended at edge %0d was refused", completed, first_end));
      if ((value & ~32'h20) !== ((32'h1 << STATUS_DONE) | (32'h1 << STATUS_PASS)))
        report($sformatf("STATUS reads 0x%08h after the start sweep run", value));
      outcome_counts[refused ? 0 : 1]++;
      if (refused)
        write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_BUSY);
    end
    shadow[ADDR_STATUS[6:2]] = (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PASS);
    $display("  start swept over the run's end: %0d refused as busy, %0d accepted", outcome_counts[0], outcome_counts[1]);
    check_registers("after the start sweep");

    // Sweep a W1C of DONE and a START with the same timing over the end of each kind of run
    for (int kind = 0; kind < 4; kind++)
      for (int shift = 0; shift < 2; shift++)
        end_sweep(kind, shift);
    partners(0, 3, 0, 3);
    load_case("p0_l8");
    run_case(case_signature);
    check_registers("after the sweeps over the end of each kind of run");
  endtask

  // One run of the loaded case with one write, a W1C of DONE or a START, whose AW and W handshakes
  // both come lead edges before the run's end as a run of run_edges edges from its start places it.
  // Without with_write it measures the run instead. The outcome is judged at the ports and in STATUS.
  task automatic end_sweep_point(input bit with_write, input bit start_write, input int lead, input int run_edges, input logic [31:0] cause,
                                 output longint start_edge, output int actual_lead, output bit kept_or_refused);
    axi_result_t start_result;
    axi_result_t result;
    logic [31:0] end_status;
    logic [31:0] value;
    longint first_end;
    longint target;
    int started;
    int ended_after_first;
    expect_case();
    runs_started_before = cluster.run_count;
    runs_ended_before = cluster.runs_ended;
    cluster.fault_may_fall = 1;
    cluster.start_pending = 1;
    cluster.quiesce_ack_low_since_start = 0;
    cluster.quiesce_ack_high_since_start = 0;
    axi_write(ADDR_CTRL, 32'h1, 4'hF, start_result, 0, 0);
    start_edge = start_result.address_edge;
    target = start_edge + run_edges - lead;
    actual_lead = -1000;
    kept_or_refused = 0;
    end_status = (32'h1 << STATUS_DONE) | (cause == 0 ? 32'h1 << STATUS_PASS : 32'h1 << STATUS_FAULT);
    fork
      begin
        await_run_end(run_limit());
        first_end = cluster.end_edge;
        ended_after_first = cluster.runs_ended;
      end
      if (with_write) begin
        while (edge_count < target - 2)
          @(negedge clk);
        if (start_write) begin
          cluster.fault_may_fall = 1;
          cluster.start_pending = 1;
          cluster.quiesce_ack_low_since_start = 0;
          cluster.quiesce_ack_high_since_start = 0;
        end
        axi_write(start_write ? ADDR_CTRL : ADDR_STATUS, start_write ? 32'h1 : 32'h1 << STATUS_DONE, 4'hF, result, 0, 0);
        if (!result.answered || result.response != RESP_OKAY || result.address_edge != result.data_edge)
          report("sweep: the swept write was not answered OKAY or its AW and W handshakes were apart");
      end
    join
    if (!with_write) begin
      actual_lead = int'(first_end - start_edge);
      wait_cycles(20);
    end else begin
      actual_lead = int'(first_end - result.address_edge);
      wait_cycles(40);
      started = cluster.run_count - runs_started_before - 1;
      if (started > 0) begin
        runs_started_before = cluster.run_count - 1;
        runs_ended_before = ended_after_first;
        await_run_end(run_limit());
        wait_cycles(20);
      end
      read_register(ADDR_STATUS, value);
      if (start_write) begin
        kept_or_refused = value[STATUS_REFUSED_BUSY];
        if (kept_or_refused == (started > 0))
          report($sformatf("sweep: a START %0d edges before the end was %s", actual_lead,
                           kept_or_refused ? "both refused and run" : "neither refused nor run"));
        if (value != (end_status | (32'(kept_or_refused) << STATUS_REFUSED_BUSY)))
          report($sformatf("sweep: STATUS reads 0x%08h after a START %0d edges before the end, expected 0x%08h", value, actual_lead,
                           end_status | (32'(kept_or_refused) << STATUS_REFUSED_BUSY)));
        if (kept_or_refused)
          write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_BUSY);
      end else begin
        kept_or_refused = value[STATUS_DONE];
        if (value != (kept_or_refused ? end_status : end_status & ~(32'h1 << STATUS_DONE)))
          report($sformatf("sweep: STATUS reads 0x%08h after a W1C of DONE %0d edges before the end", value, actual_lead));
      end
    end
    expect_register(ADDR_FAULT_CAUSE, cause, "sweep: FAULT_CAUSE after the run");
    if (fault !== (cause != 0))
      report($sformatf("sweep: fault output is %b after a run with FAULT_CAUSE 0x%02h", fault, cause));
  endtask

  // For one kind of run end, sweep both writes over the edges around the end, and require that
  // DONE is kept exactly where the START is refused. shift lengthens the run by one edge, so that
  // the two shifts together place the writes, which the AXI side hands over at every second edge,
  // at every edge around the end.
  task automatic end_sweep(input int kind, input int shift);
    logic [31:0] cause;
    string name;
    longint start_edge;
    int run_edges;
    int actual_lead;
    bit outcome;
    bit seen [2][0:15];
    bit result_at [2][0:15];
    int kept;
    int cleared;
    int agreed;
    partners(shift, shift, 0, 0);
    case (kind)
      0: begin
        name = "pass";
        cause = '0;
        load_case("p0_l8");
        program_case(case_signature);
      end
      1: begin
        name = "signature fault";
        cause = CAUSE_SIGNATURE_MISMATCH;
        load_case("short_l5");
        program_case(~case_signature);
      end
      2: begin
        name = "quiesce timeout";
        cause = CAUSE_QUIESCE_TIMEOUT;
        load_case("p0_l8");
        quiesce_timeout = 30 + shift;
        cluster.quiesce_withheld = 1;
        program_case(case_signature);
      end
      default: begin
        name = "capture timeout";
        cause = CAUSE_CAPTURE_TIMEOUT;
        load_case("short_l5");
        capture_timeout = 30;
        cluster.capture_withheld = 1;
        program_case(case_signature);
      end
    endcase

    // Take the run's length from its start's handshake to its end
    end_sweep_point(0, 0, 0, 0, cause, start_edge, run_edges, outcome);
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 16; k++) begin
        seen[w][k] = 0;
        result_at[w][k] = 0;
      end
    for (int lead = -3; lead <= 9; lead++)
      for (int w = 0; w < 2; w++) begin
        end_sweep_point(1, w == 1, lead, run_edges, cause, start_edge, actual_lead, outcome);
        if (actual_lead < -4 || actual_lead > 11) begin
          report($sformatf("sweep %s: a write aimed %0d edges before the end came %0d edges before it", name, lead, actual_lead));
          continue;
        end
        if (seen[w][actual_lead + 4] && result_at[w][actual_lead + 4] != outcome)
          report($sformatf("sweep %s: two writes %0d edges before the end had different outcomes", name, actual_lead));
        seen[w][actual_lead + 4] = 1;
        result_at[w][actual_lead + 4] = outcome;
      end
    cluster.quiesce_withheld = 0;
    cluster.capture_withheld = 0;
    quiesce_timeout = 1024;
    capture_timeout = 1024;

    // Compare the outcomes of the two writes at each lead
    kept = 0;
    cleared = 0;
    agreed = 0;
    for (int k = 0; k < 16; k++) begin
      if (seen[0][k])
        if (result_at[0][k])
          kept++;
        else
          cleared++;
      if (seen[0][k] && seen[1][k]) begin
        agreed++;
        if (result_at[0][k] != result_at[1][k])
          report($sformatf("sweep %s: with the handshakes %0d edges before the end, the W1C %s but the START was %s", name,
                           k - 4, result_at[0][k] ? "kept DONE" : "cleared DONE", result_at[1][k] ? "refused" : "accepted"));
      end
    end
    if (kept == 0 || cleared == 0 || agreed < 4)
      report($sformatf("sweep %s: the sweep did not cross the end: %0d leads kept DONE, %0d cleared it, %0d taken by both writes", name,
                       kept, cleared, agreed));
    $display("  %s run of %0d edges (shift %0d): W1C of DONE and START agree at %0d leads, DONE kept at %0d", name, run_edges, shift,
             agreed, kept);
    for (int k = 0; k < 16; k++) begin
      string w1c_outcome;
      string start_outcome;
      if (!seen[0][k] && !seen[1][k])
        continue;
      w1c_outcome = !seen[0][k] ? "not tried" : result_at[0][k] ? "kept DONE" : "cleared DONE";
      start_outcome = !seen[1][k] ? "not tried" : result_at[1][k] ? "refused" : "accepted";
      $display("    handshakes %0d edges before the end: W1C %s, START %s", k - 4, w1c_outcome, start_outcome);
    end
  endtask

  // registers

  function automatic bit writer_may_touch(input logic [11:0] address);
    return writable_mask(address) != 0 && !(address[11:2] >= ADDR_CHAIN_LENGTH[11:2] && address[11:2] <= ADDR_PRPG_SEED[11:2]);
  endfunction

  // Wait for the write response and the read data, check them and take both together
  task automatic take_responses(input logic [31:0] read_expected, input string what);
    int waited;
    waited = 0;
    while (!(s_axi_bvalid && s_axi_rvalid) && waited < 100) begin
      axi_tick();
      waited++;
    end
    if (waited >= 100) begin
      report($sformatf("%s: no write response or read data after 100 axi_clk cycles", what));
    end else begin
      if (s_axi_bresp != RESP_OKAY)
        report($sformatf("%s: the write answered %0b", what, s_axi_bresp));
      if (s_axi_rresp != RESP_OKAY || s_axi_rdata !== read_expected)
        report($sformatf("%s: the read answered %0b with 0x%08h, expected 0x%08h", what, s_axi_rresp, s_axi_rdata, read_expected));
    end
    s_axi_bready = 1;
    s_axi_rready = 1;
    axi_tick();
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  // Offer a second write and read while the responses of the first wait for BREADY and RREADY
  task automatic offer_during_responses();
    logic [11:0] write_addresses [2];
    logic [11:0] read_addresses [2];
    logic [31:0] read_expected [2];
    logic [31:0] values [2];
    logic [2:0] taken;
    int waited;
    write_addresses = '{ADDR_EXPECTED_SIGNATURE + 12'h8, ADDR_EXPECTED_SIGNATURE + 12'hC};
    read_addresses = '{ADDR_ID, ADDR_PRPG_SEED};
    read_expected = '{ID_VALUE, shadow[ADDR_PRPG_SEED[6:2]]};
    while (writes_requested != writes_done || reads_requested != reads_done)
      @(negedge clk);
    axi_tick();
    for (int n = 0; n < 2; n++) begin
      values[n] = random_word();
      s_axi_awaddr = write_addresses[n];
      s_axi_awvalid = 1;
      s_axi_wdata = values[n];
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1;
      s_axi_araddr = read_addresses[n];
      s_axi_arvalid = 1;

      // Hold the second offer until well after the first responses, then take those
      if (n == 1) begin
        for (int i = 0; i < 24; i++) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready)
            report($sformatf("AWREADY %b, WREADY %b, ARREADY %b while the first write and read wait for their responses", s_axi_awready,
                             s_axi_wready, s_axi_arready));
          axi_tick();
        end
        take_responses(read_expected[0], "first of two offers");
      end

      // Wait for the three handshakes
      waited = 0;
      while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && waited < 40) begin
        taken = {s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready, s_axi_arvalid && s_axi_arready};
        axi_tick();
        if (taken[2])
          s_axi_awvalid = 0;
        if (taken[1])
          s_axi_wvalid = 0;
        if (taken[0])
          s_axi_arvalid = 0;
        waited++;
      end
      if (waited >= 40)
        report($sformatf("offer %0d: the write or the read was not accepted", n));
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      scramble_idle_payloads();
    end
    take_responses(read_expected[1], "second of two offers");
    for (int n = 0; n < 2; n++) begin
      shadow_write(write_addresses[n], values[n], 4'hF);
      expect_register(write_addresses[n], values[n], "write offered while a response waited");
    end
  endtask

  // Outputs that test mode must clock from test_clk alone
  function automatic logic [301:0] port_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, chain_si,
            chain_se, capture_req, quiesce_req, core_release, fault};
  endfunction

  // Report any output change that does not follow a rising edge of test_clk
  // Sample every nanosecond, half a nanosecond off the test_clk edges, so that no sample meets an edge.
  bit test_mode_traffic_done = 0;

  task automatic watch_test_clock();
    logic [301:0] previous_outputs;
    logic previous_clock;
    @(negedge test_clk);
    #0.5;
    previous_outputs = port_outputs();
    previous_clock = test_clk;
    while (!test_mode_traffic_done) begin
      #1;
      if (port_outputs() !== previous_outputs && !(test_clk && !previous_clock))
        report($sformatf("an output changed in test mode with test_clk %b, not after its rising edge", test_clk));
      previous_outputs = port_outputs();
      previous_clock = test_clk;
    end
  endtask

  // Write one register through the AXI port, acting at the falling edges of test_clk
  task automatic test_clock_write(input logic [11:0] address, input logic [31:0] value);
    int waited;
    @(negedge test_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready) && waited < 20) begin
      @(negedge test_clk);
      waited++;
    end
    @(negedge test_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    scramble_idle_payloads();
    while (!s_axi_bvalid && waited < 40) begin
      @(negedge test_clk);
      waited++;
    end
    if (!s_axi_bvalid || s_axi_bresp != RESP_OKAY)
      report($sformatf("test mode: the write to 0x%03h answered BVALID %b, BRESP %0b", address, s_axi_bvalid, s_axi_bresp));
    @(negedge test_clk);
    s_axi_bready = 0;
  endtask

  // Read one register through the AXI port, acting at the falling edges of test_clk
  task automatic test_clock_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(negedge test_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    waited = 0;
    while (!s_axi_arready && waited < 20) begin
      @(negedge test_clk);
      waited++;
    end
    @(negedge test_clk);
    s_axi_arvalid = 0;
    scramble_idle_payloads();
    while (!s_axi_rvalid && waited < 40) begin
      @(negedge test_clk);
      waited++;
    end
    if (!s_axi_rvalid || s_axi_rresp != RESP_OKAY || s_axi_rdata !== expected)
      report($sformatf("test mode: the read of 0x%03h answered RVALID %b, RRESP %0b, RDATA 0x%08h, expected 0x%08h", address, s_axi_rvalid,
                       s_axi_rresp, s_axi_rdata, expected));
    @(negedge test_clk);
    s_axi_rready = 0;
  endtask

  // Clock the block from test_clk for a write, a read and a run that times out, then reset it
  // The clock muxes are switched only while clk, axi_clk and test_clk are all low, so that
  // neither switch makes a rising edge. The cluster's checks count clk edges, so they pause.
  task automatic test_mode_access();
    logic [31:0] value;
    bit quiesce_seen;
    while (writes_requested != writes_done || reads_requested != reads_done)
      @(negedge clk);
    monitoring = 0;
    cluster.monitoring = 0;
    cluster.quiesce_withheld = 1;
    do
      axi_tick();
    while (test_clk !== 1'b0);
    dft_test_mode = 1;
    value = random_word();
    quiesce_seen = 0;
    test_mode_traffic_done = 0;
    fork
      watch_test_clock();
      begin
        test_clock_write(ADDR_EXPECTED_SIGNATURE + 12'h14, value);
        test_clock_read(ADDR_EXPECTED_SIGNATURE + 12'h14, value);

        // Start a run whose quiesce_ack never comes
        test_clock_write(ADDR_CHAIN_LENGTH, 32'd1);
        test_clock_write(ADDR_QUIESCE_TIMEOUT, 32'd20);
        test_clock_write(ADDR_CTRL, 32'h1);
        repeat (40) begin
          @(negedge test_clk);
          quiesce_seen = quiesce_seen | quiesce_req;
        end
        if (!quiesce_seen || quiesce_req !== 1'b0 || fault !== 1'b1)
          report($sformatf("test mode: a run with quiesce_ack withheld left quiesce_req %b and fault %b, quiesce_req %s", quiesce_req, fault,
                           quiesce_seen ? "rose" : "never rose"));
        test_clock_read(ADDR_FAULT_CAUSE, CAUSE_QUIESCE_TIMEOUT);
        test_mode_traffic_done = 1;
      end
    join
    do
      axi_tick();
    while (test_clk !== 1'b0);
    dft_test_mode = 0;
    cluster.quiesce_withheld = 0;
    pulse_reset(1, 1);
    wait_cycles(40);
    monitoring = 1;
    cluster.monitoring = 1;
    check_registers("after test mode and a reset");
  endtask

  task automatic test_registers();
    axi_result_t write_result;
    axi_result_t read_result;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [3:0] strobe;
    longint completed;
    int runs;
    int counts [3] = '{0, 0, 0};
    int closest_seen;
    int latest_missed;
    int relative;
    logic [11:0] reserved [8] = '{12'h038, 12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    partners(0, 3, 0, 3);
    $display("registers: access types, strobes, reserved addresses and requests that meet");

    // Write all ones and all zeros everywhere
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 32; i++) begin
        address = 12'(i * 4);
        if (!is_listed(address))
          continue;
        value = pass == 0 ? 32'hFFFF_FFFF : 32'h0;
        if (address == ADDR_CTRL)
          value = value & ~32'h1;
        runs = cluster.run_count;
        axi_write(address, value, 4'hF, write_result);
        if (!write_result.answered || write_result.response != RESP_OKAY)
          report($sformatf("write to 0x%03h answered %0b", address, write_result.response));
        if (write_result.answered && write_result.response == RESP_OKAY)
          shadow_write(address, value, 4'hF);
      end
      wait_cycles(20);
      if (cluster.run_count != runs)
        report("a write of CTRL without START started a run");
      check_registers(pass == 0 ? "after all ones" : "after all zeros");
    end

    // Vary address bits 1:0 and strobes
    for (int i = 0; i < 40; i++) begin
      do
        address = 12'(random_between(4, 31) * 4);
      while (writable_mask(address) == 0);
      value = random_word();
      strobe = 4'(random_between(0, 15));
      write_register(address | 12'(random_between(0, 3)), value, strobe);
      expect_register(address | 12'(random_between(0, 3)), shadow[address[6:2]], "after a write with strobes");
    end
    $display("  access types, address bits 1:0 and strobes checked");

    // Mask STATUS and CTRL by strobe
    refused_start(0);
    write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_LENGTH, 4'b1110);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_LENGTH, "STATUS after W1C without its strobe");
    write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_LENGTH, 4'b0001);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after W1C");
    load_case("p0_l1");
    program_case(case_signature);
    expect_case();
    runs = cluster.run_count;
    write_register(ADDR_CTRL, 32'h1, 4'b1110);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE, 4'b1111);
    wait_cycles(40);
    if (cluster.run_count != runs)
      report("a write of CTRL with START outside its strobe started a run");

    // Access reserved addresses
    for (int i = 0; i < 16; i++) begin
      if (i < 8) begin
        address = reserved[i];
      end else begin
        do
          address = 12'(random_between(0, 4095));
        while (is_listed(address));
      end
      axi_read(address, read_result);
      if (!read_result.answered || read_result.response != RESP_SLVERR || read_result.data !== 32'h0)
        report($sformatf("read of reserved 0x%03h answered %0b with 0x%08h", address, read_result.response, read_result.data));
      axi_write(address, random_word(), 4'(random_between(0, 15)), write_result);
      if (!write_result.answered || write_result.response != RESP_SLVERR)
        report($sformatf("write to reserved 0x%03h answered %0b", address, write_result.response));
    end
    check_registers("after reserved addresses");
    $display("  reserved addresses answered SLVERR");

    // Read and write one register together
    for (int i = 0; i < 12; i++) begin
      do
        address = 12'(random_between(4, 31) * 4);
      while (writable_mask(address) == 0);
      value = random_word();
      wait_cycles(4);
      fork
        axi_write(address, value, 4'hF, write_result, 0, 0);
        axi_read(address, read_result, 0);
      join
      shadow_write(address, value, 4'hF);
      if (write_result.address_edge != read_result.address_edge || write_result.data_edge != read_result.address_edge)
        report("set-up: the read and the write were not accepted in the same cycle");
      if (read_result.data !== shadow[address[6:2]])
        report($sformatf("read together with a write of 0x%03h returned 0x%08h, expected the new 0x%08h", address, read_result.data,
                         shadow[address[6:2]]));
    end

    // Read and write one register with random delays
    valid_delay_max = 6;
    for (int i = 0; i < 30; i++) begin
      do
        address = 12'(random_between(4, 31) * 4);
      while (writable_mask(address) == 0);
      value = random_word();
      strobe = 4'(random_between(1, 15));
      old_value = shadow[address[6:2]];
      new_value = merged_write(address, value, strobe);
      fork
        axi_write(address, value, strobe, write_result);
        axi_read(address, read_result);
      join
      shadow_write(address, value, strobe);
      completed = write_result.address_edge > write_result.data_edge ? write_result.address_edge : write_result.data_edge;
      if (read_result.address_edge >= completed && read_result.data !== new_value)
        report($sformatf("read of 0x%03h accepted after the write returned 0x%08h, expected 0x%08h", address, read_result.data, new_value));
      else if (read_result.answer_edge <= completed && read_result.data !== old_value)
        report($sformatf("read of 0x%03h answered before the write returned 0x%08h, expected 0x%08h", address, read_result.data, old_value));
      else if (read_result.data !== old_value && read_result.data !== new_value)
        report($sformatf("read of 0x%03h during a write returned 0x%08h", address, read_result.data));
    end
    valid_delay_max = 2;
    $display("  reads and writes of one register checked");

    // Hold the responses while a second write and read are offered
    offer_during_responses();
    $display("  second write and read offered while BVALID and RVALID waited: taken only after the responses");

    // Sweep a W1C of DONE over its setting edge
    load_case("p0_l1");
    program_case(case_signature);
    for (int offset = 0; offset < 32; offset++) begin
      expect_case();
      start_run();
      wait_cycles(offset);
      axi_write(ADDR_STATUS, 32'h1 << STATUS_DONE, 4'hF, write_result, 0, 0);
      await_run_end(run_limit());
      completed = write_result.address_edge > write_result.data_edge ? write_result.address_edge : write_result.data_edge;
      wait_cycles(4);
      read_register(ADDR_STATUS, value);
      if ((value & ~32'h2) !== (32'h1 << STATUS_PASS))
        report($sformatf("STATUS is 0x%08h after a run with a W1C of DONE", value));
      if (write_result.answer_edge <= cluster.end_edge && !value[STATUS_DONE])
        report($sformatf("DONE is clear although its W1C was answered at edge %0d before the run ended at edge %0d",
                         write_result.answer_edge, cluster.end_edge));
      if (completed > cluster.end_edge && value[STATUS_DONE])
        report($sformatf("DONE is set although its W1C was written at edge %0d after the run ended at edge %0d", completed, cluster.end_edge));
      counts[value[STATUS_DONE] ? 0 : 1]++;
    end
    $display("  W1C of DONE swept over its setting edge: %0d left it set, %0d cleared it", counts[0], counts[1]);

    shadow[ADDR_STATUS[6:2]] = value;
    shadow[ADDR_SAVED_CRC[6:2]] = case_crc;
    shadow[ADDR_RESTORED_CRC[6:2]] = case_crc;
    check_registers("after the W1C sweep");

    // Sweep a read of STATUS over the edge that sets DONE
    // A read samples the register in the cycle after it is performed and is answered three
    // cycles after that, and RVALID is registered on the AXI side. A read that saw DONE must
    // therefore raise RVALID at least three edges after the run's end, and a read accepted
    // after the end must see DONE.
    closest_seen = 1000;
    latest_missed = -1000;
    for (int offset = 0; offset < 48; offset++) begin
      // Shift the run's end by one clk cycle against axi_clk in every other pass
      partners(offset % 2, offset % 2, 0, 0);
      expect_case();
      start_run();
      wait_cycles(offset / 2);
      axi_read(ADDR_STATUS, read_result, 0);
      await_run_end(run_limit());
      wait_cycles(4);
      relative = int'(read_result.valid_edge - cluster.end_edge);
      if (!read_result.answered || read_result.response != RESP_OKAY || read_result.valid_edge < 0) begin
        report($sformatf("STATUS read %0d cycles after a start was not answered OKAY", offset));
      end else if (read_result.data[STATUS_DONE]) begin
        closest_seen = relative < closest_seen ? relative : closest_seen;
        if (relative < 3)
          report($sformatf("STATUS read with RVALID at edge %0d saw DONE, set at edge %0d", read_result.valid_edge, cluster.end_edge));
      end else begin
        latest_missed = relative > latest_missed ? relative : latest_missed;
        if (read_result.address_edge > cluster.end_edge)
          report($sformatf("STATUS read accepted at edge %0d missed DONE, set at edge %0d", read_result.address_edge, cluster.end_edge));
      end
    end
    $display("  STATUS read swept over the setting edge E of DONE: seen from RVALID at E+%0d, missed up to RVALID at E+%0d", closest_seen,
             latest_missed);
    shadow[ADDR_STATUS[6:2]] = (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PASS);
    check_registers("after the read sweep");

    // Send random traffic on both channels
    for (int i = 0; i < 60; i++) begin
      fork
        begin
          do
            address = 12'(random_between(0, 1023) * 4);
          while (is_listed(address) && ((address >= ADDR_CHAIN_LENGTH && address <= ADDR_PRPG_SEED) || address == ADDR_CTRL
                 || address == ADDR_STATUS));
          value = random_word();
          strobe = 4'(random_between(0, 15));
          axi_write(address, value, strobe, write_result);
          if (!write_result.answered || write_result.response != (is_listed(address) ? RESP_OKAY : RESP_SLVERR))
            report($sformatf("random write to 0x%03h answered %0b", address, write_result.response));
          else
            shadow_write(address, value, strobe);
        end
        begin
          logic [11:0] read_address;
          read_address = random_between(0, 3) == 0 ? 12'(random_between(0, 4095)) : 12'(random_between(0, 6) * 4);
          axi_read(read_address, read_result);
          if (!read_result.answered || read_result.response != (is_listed(read_address) ? RESP_OKAY : RESP_SLVERR))
            report($sformatf("random read of 0x%03h answered %0b", read_address, read_result.response));
          else if (is_listed(read_address) && read_address[11:2] != ADDR_STATUS[11:2] && !writer_may_touch(read_address)
                   && read_result.data !== shadow[read_address[6:2]])
            report($sformatf("random read of 0x%03h returned 0x%08h, expected 0x%08h", read_address, read_result.data, shadow[read_address[6:2]]));
          else if (!is_listed(read_address) && read_result.data !== 32'h0)
            report($sformatf("random read of reserved 0x%03h returned 0x%08h", read_address, read_result.data));
        end
      join
    end
    write_register(ADDR_INJECT_CTRL, '0);
    check_registers("after random traffic");
    $display("  random traffic checked");

    // Poll STATUS during runs
    load_case("sig_l40");
    partners(2, 10, 2, 10);
    for (int i = 0; i < 2; i++) begin
      program_case(case_signature);
      expect_case();
      start_run();
      poll_status_until_end();
      await_run_end(run_limit());
      check_run('0, '0);
    end
    $display("  STATUS.PHASE and BUSY polled during runs, phases seen %08b", 8'(polled_phases));

    // Access the port in test mode
    test_mode_access();
    $display("  test mode: a write, a read and a quiesce timeout clocked by test_clk, outputs changed only after its rising edges");
  endtask

  // reset_main, reset_axi, reset_both

  // Write traffic that a reset may cut, with the shadow kept as the rules allow
  bit traffic_stop = 0;
  logic [11:0] traffic_addresses [8] = '{12'h010, 12'h014, 12'h018, 12'h034, 12'h040, 12'h044, 12'h048, 12'h04C};

  task automatic traffic_writer(input bit main, input bit axi);
    axi_result_t result;
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0] strobe;
    while (!traffic_stop) begin
      address = traffic_addresses[random_between(0, 7)];
      value = random_word();
      strobe = 4'(random_between(1, 15));
      axi_write(address, value, strobe, result);
      if (result.answered && result.response == RESP_OKAY) begin
        if (!(main && result.answer_edge >= reset_assert_edge
              && (reset_release_edge < reset_assert_edge || result.answer_edge <= reset_release_edge)))
          shadow_write(address, value, strobe);
      end else if (result.answered) begin
        if (!main)
          report($sformatf("write to 0x%03h answered SLVERR with no rst_n", address));
      end else if (result.present_edge >= 0) begin
        if (!axi)
          report($sformatf("write to 0x%03h lost with no axi_rst_n", address));
        shadow_maybe_write(address, value, strobe);
      end
      if (axi_in_reset)
        axi_tick();
    end
  endtask

  task automatic traffic_reader();
    axi_result_t result;
    logic [11:0] address;
    longint generation;
    while (!traffic_stop) begin
      address = random_between(0, 3) == 0 ? 12'h038 : 12'(random_between(0, 31) * 4);
      if (address == ADDR_STATUS || (is_listed(address) && writable_mask(address) != 0 && address < ADDR_EXPECTED_SIGNATURE + 12'h10
          && address != ADDR_QUIESCE_TIMEOUT && address != ADDR_CAPTURE_TIMEOUT && address != ADDR_INJECT_CTRL))
        address = ADDR_ID;
      generation = reset_assert_edge;
      axi_read(address, result);
      if (result.answered && result.response == RESP_OKAY && is_listed(address) && generation == reset_assert_edge
          && rst_n === 1'b1 && !shadow_uncertain[address[6:2]] && !shadow_unknown[address[6:2]] && result.data !== shadow[address[6:2]])
        report($sformatf("read of 0x%03h during traffic returned 0x%08h, expected 0x%08h", address, result.data, shadow[address[6:2]]));
      if (axi_in_reset)
        axi_tick();
    end
  endtask

  // Leave the block in a random state: configuration, sticky STATUS bits, and the result of a run
  task automatic random_start_state();
    int choice;
    choice = random_between(0, 2);
    partners(0, 3, 0, 3);
    if (choice == 1) begin
      load_case("p0_l1");
      run_case(case_signature);
    end else if (choice == 2) begin
      load_case("short_l5");
      run_case(~case_signature, CAUSE_SIGNATURE_MISMATCH);
    end
    random_configuration();
    if (random_between(0, 1) == 1)
      refused_start(0);
  endtask

  task automatic test_resets(input bit main, input bit axi);
    string kind;
    axi_result_t result;
    axi_result_t swept_read;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] value;
    int runs;
    int runs_at_release;
    int abandoned;
    int latency;
    int sweep;
    bit okay;
    bit okay_after;
    int relative;
    int data_delay;
    longint completed;
    logic [11:0] address;
    if (main && axi)
      kind = "rst_n and axi_rst_n";
    else if (main)
      kind = "rst_n";
    else
      kind = "axi_rst_n";
    $display("resets: %s at 16 clk cycles", kind);

    // Reset from random states
    for (int i = 0; i < 4; i++) begin
      random_start_state();
      runs = cluster.run_count;
      pulse_reset(main, axi);
      first_access({kind, " from a random state"});
      wait_cycles(60);
      if (cluster.run_count != runs)
        report($sformatf("a run started after %s from a random state", kind));
      check_registers($sformatf("after %s from random state %0d", kind, i));
      if (main && fault)
        report("fault is high after rst_n");
    end
    $display("  from random states: registers checked");

    // Reset in mid-run
    load_case("sig_l40");
    for (int point = 0; point < 6; point++) begin
      partners(6, 10, 3, 6);
      program_case(case_signature);
      expect_case();
      start_run();
      abandoned = cluster.runs_abandoned;
      case (point)
        0: while (cluster.run_count == runs_started_before) @(negedge clk);
        1: while (!cluster.in_burst) @(negedge clk);
        2: while (!cluster.capture_open) @(negedge clk);
        3: while (cluster.burst_count < 2) @(negedge clk);
        default: while (cluster.restore_bursts == 0) @(negedge clk);
      endcase
      wait_cycles(random_between(0, 8));
      pulse_reset(main, axi);
      first_access({kind, " in mid-run"});
      if (main) begin
        runs_at_release = cluster.run_count;
        wait_cycles(100);
        if (cluster.runs_abandoned != abandoned + 1)
          report($sformatf("%s in mid-run: the run was not abandoned", kind));
        if (cluster.run_count != runs_at_release)
          report($sformatf("a run started after %s in mid-run", kind));
        check_registers($sformatf("after %s in mid-run", kind));
      end else begin
        await_run_end(run_limit());
        check_run('0, '0);
        check_registers("after axi_rst_n in mid-run");
      end
    end
    if (main)
      run_case(case_signature);
    if (main)
      $display("  in mid-run: runs abandoned, a fresh run passed");
    else
      $display("  in mid-run: runs went on and passed");

    // Reset in mid-traffic
    for (int i = 0; i < 6; i++) begin
      runs = cluster.run_count;
      traffic_stop = 0;
      valid_delay_max = 3;
      fork
        traffic_writer(main, axi);
        traffic_reader();
        begin
          wait_cycles(random_between(10, 60));
          pulse_reset(main, axi);
          traffic_stop = 1;
        end
      join
      valid_delay_max = 2;
      wait_cycles(40);
      if (cluster.run_count != runs)
        report($sformatf("a run started after %s in mid-traffic", kind));
      check_registers($sformatf("after %s in mid-traffic", kind));
    end
    $display("  in mid-traffic: registers checked");

    // Sweep the reset over a write and a read
    ready_percent = 100;
    axi_write(ADDR_EXPECTED_SIGNATURE, 32'h1234_5678, 4'hF, result, 0, 0);
    shadow_write(ADDR_EXPECTED_SIGNATURE, 32'h1234_5678, 4'hF);
    latency = int'(result.answer_edge - result.present_edge);
    sweep = latency + 10;
    $display("  a write takes %0d clk cycles from AWVALID to its response; sweeping the reset over %0d cycles", latency, sweep);
    load_case("p0_l1");
    for (int target = 0; target < 4; target++) begin
      for (int offset = 0; offset < sweep + (target == 3 ? 12 : 0); offset++) begin
        partners(0, 2, 0, 2);
        first_value = random_word();
        second_value = random_word();
        data_delay = target == 3 ? 6 : 0;
        if (target == 0 || target == 3) begin
          write_register(ADDR_PRPG_SEED, first_value);
          address = ADDR_PRPG_SEED;
          value = second_value;
        end else if (target == 1) begin
          write_register(ADDR_CHAIN_LENGTH, 32'h0);
          write_register(ADDR_STATUS, 32'h32);
          address = ADDR_CTRL;
          value = 32'h1;
        end else begin
          program_case(case_signature);
          write_register(ADDR_STATUS, 32'h32);
          expect_case();
          address = ADDR_CTRL;
          value = 32'h1;
          cluster.fault_may_fall = 1;
        end
        runs = cluster.run_count;
        runs_ended_before = cluster.runs_ended;
        wait_cycles(4);
        fork
          begin
            wait_cycles(6);
            fork
              axi_write(address, value, 4'hF, result, 0, data_delay);
              axi_read(ADDR_ID, swept_read, 0);
            join
          end
          begin
            wait_cycles(offset);
            pulse_reset(main, axi);
            runs_at_release = cluster.run_count;
            first_access($sformatf("%s in a write sweep", kind));
          end
        join
        wait_cycles(80);
        relative = result.present_edge >= 0 ? int'(reset_assert_edge - result.present_edge) : offset - 7;
        okay = result.answered && result.response == RESP_OKAY;
        okay_after = okay && result.answer_edge > reset_release_edge;

        // Check the responses
        if (swept_read.answered && swept_read.response == RESP_OKAY && swept_read.data !== ID_VALUE)
          report($sformatf("%s %0d cycles after ARVALID: ID read answered 0x%08h", kind, relative, swept_read.data));
        if (main && !axi && swept_read.present_edge >= 0 && !swept_read.answered)
          report($sformatf("rst_n alone %0d cycles after ARVALID: the read got no response", relative));
        if (!main && swept_read.answered && swept_read.response != RESP_OKAY)
          report($sformatf("axi_rst_n alone %0d cycles after ARVALID: the read answered %0b", relative, swept_read.response));
        if (main && !axi && !result.answered)
          report($sformatf("rst_n alone %0d cycles after AWVALID: the write got no response", relative));
        completed = result.address_edge > result.data_edge ? result.address_edge : result.data_edge;
        if (main && !axi && result.answered && completed > reset_release_edge && result.response != RESP_OKAY)
          report($sformatf("rst_n alone %0d cycles after AWVALID: a write completed after the release answered %0b", relative,
                           result.response));
        if (!main && result.answered && result.response != RESP_OKAY)
          report($sformatf("axi_rst_n alone %0d cycles after AWVALID: the write answered %0b", relative, result.response));
        if (main && cluster.run_count != runs_at_release)
          report($sformatf("%s %0d cycles after AWVALID: a run started after the release", kind, relative));
        if (cluster.run_count > runs + 1)
          report($sformatf("%s %0d cycles after AWVALID: %0d runs started for one start", kind, relative, cluster.run_count - runs));
        if (!main && target == 2 && okay && cluster.run_count != runs + 1)
          report($sformatf("axi_rst_n %0d cycles after AWVALID: a start answered OKAY did not run", relative));

        // Keep the write's possible effect in the shadow
        if (main) begin
          if (okay_after && (target == 0 || target == 3))
            shadow_write(ADDR_PRPG_SEED, second_value, 4'hF);
          else if (okay_after)
            shadow[ADDR_STATUS[6:2]] = 32'h1 << STATUS_REFUSED_LENGTH;
        end else if (target == 0 || target == 3) begin
          if (okay)
            shadow_write(ADDR_PRPG_SEED, second_value, 4'hF);
          else
            shadow_maybe_write(ADDR_PRPG_SEED, second_value, 4'hF);
        end else if (target == 1) begin
          if (!okay)
            add_alternate(ADDR_STATUS[6:2], shadow[ADDR_STATUS[6:2]]);
          shadow[ADDR_STATUS[6:2]] = shadow[ADDR_STATUS[6:2]] | (32'h1 << STATUS_REFUSED_LENGTH);
        end else if (cluster.run_count == runs + 1) begin
          shadow[ADDR_STATUS[6:2]] = (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PASS);
          shadow[ADDR_SAVED_CRC[6:2]] = case_crc;
          shadow[ADDR_RESTORED_CRC[6:2]] = case_crc;
          shadow[ADDR_FAULT_CAUSE[6:2]] = '0;
          shadow[ADDR_ECC_COUNT[6:2]] = '0;
          for (int k = 0; k < 8; k++)
            shadow[ADDR_SIGNATURE[6:2] + k] = case_signature[32 * k +: 32];
        end
        check_registers($sformatf("after %s %0d cycles after AWVALID", kind, relative));
      end
      if (target == 3)
        $display("  write %0d, its data six axi_clk cycles after its address, swept over every cycle of its transfer", target);
      else
        $display("  write %0d swept over every cycle of its transfer", target);
    end
    ready_percent = 70;

    // Run once more
    load_case("sig_l40");
    partners(0, 3, 0, 3);
    run_case(case_signature);
  endtask

  // row512

  task automatic test_row512();
    partners(0, 3, 0, 3);
    $display("row512: ROW_BITS = 512");
    load_case("row512_l512");
    run_case(case_signature);
    load_case("row512_l5");
    run_case(case_signature);
    refused_start(513);
    refused_start(0);
    write_register(ADDR_STATUS, 32'h1 << STATUS_REFUSED_LENGTH);

    // Sweep a W1C of DONE and a START with the same timing over the end of each kind of run
    for (int kind = 0; kind < 4; kind++)
      for (int shift = 0; shift < 2; shift++)
        end_sweep(kind, shift);
  endtask

  // Watchdog
  int watchdog_cycles = 200000;

  initial begin
    #2;
    repeat (watchdog_cycles)
      @(posedge clk);
    $display("ERROR: watchdog: test %s did not finish within %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Test selection
  // Plusargs are read by the clock process at time 0
  initial begin
    #1;
    if (test_name == "workload" || test_name == "p0" || test_name == "row512")
      watchdog_cycles = 40000;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    cluster.random_state = cluster.random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    shadow_reset();
    $display("test %s, seed %0d, clk period %0.3f ns, ROW_BITS %0d", test_name, seed, period_ns, row_bits);
    power_on();
    check_registers("after power-on reset");
    tests_ready = 1;
  end

  // One process for each test keeps each process's code small enough to compile quickly
  bit tests_ready = 0;

  task automatic end_test();
    wait_cycles(20);
    finish_bench();
  endtask

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "p0") begin
      test_p0();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "signature") begin
      test_signature();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "ecc") begin
      test_ecc();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "timeouts") begin
      test_timeouts();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "handshake") begin
      test_handshake();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "refuse") begin
      test_refuse();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "reset_main" || test_name == "reset_axi" || test_name == "reset_both") begin
      test_resets(test_name != "reset_axi", test_name != "reset_main");
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (test_name == "row512") begin
      test_row512();
      end_test();
    end
  end

  initial begin
    while (!tests_ready)
      @(negedge clk);
    if (!(test_name == "workload" || test_name == "p0" || test_name == "signature" || test_name == "ecc" || test_name == "timeouts"
          || test_name == "handshake" || test_name == "refuse" || test_name == "registers" || test_name == "reset_main"
          || test_name == "reset_axi" || test_name == "reset_both" || test_name == "row512")) begin
      report($sformatf("no test named %s", test_name));
      finish_bench();
    end
  end

endmodule

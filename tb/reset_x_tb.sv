// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD = 7.52;
    localparam real TEST_PERIOD = 40.0;
    localparam int RESET_CYCLES = 16;
    localparam int AXI_RESET_EDGES = 3;
    localparam int LATE_RELEASE_CYCLES = 5;
    localparam int CHAIN_LENGTH = 7;
    localparam int AXI_WAIT_LIMIT = 200;
    localparam int RUN_LIMIT = 2000;

    localparam logic [31:0] ID_VALUE = 32'h4953_5401;

    localparam int PORTS = 14;
    localparam int NEVER = -1;

    // Clocks, resets and the cycle count
    logic clk;
    logic axi_clk;
    logic test_clk;
    logic rst_n;
    logic axi_rst_n;
    int   cycle;

    // Ports of the block
    logic [255:0] chain_so;
    logic [255:0] chain_si;
    logic         chain_se;
    logic         capture_req;
    logic         capture_ack;
    logic         quiesce_req;
    logic         quiesce_ack;
    logic         core_release;
    logic         fault;
    logic [11:0]  s_axi_awaddr;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic         dft_test_mode;
    logic         dft_scan_en;
    logic [15:0]  dft_scan_in;
    logic [15:0]  dft_scan_out;

    // Port table of the check
    string names [0:PORTS-1];
    string domains [0:PORTS-1];
    int    widths [0:PORTS-1];
    int    check_from [0:PORTS-1];
    string not_judged [0:PORTS-1];
    int    first_known [0:PORTS-1];
    int    first_unknown [0:PORTS-1];
    int    samples [0:PORTS-1];
    int    changes [0:PORTS-1];
    bit    known_now [0:PORTS-1];
    logic [255:0] last_value [0:PORTS-1];

    string order;
    int    idle_cycles;
    int    tail_cycles;
    int    errors;
    int    main_release_cycle;
    int    axi_release_cycle;

    brno_ist dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .test_clk      (test_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .chain_so      (chain_so),
        .chain_si      (chain_si),
        .chain_se      (chain_se),
        .capture_req   (capture_req),
        .capture_ack   (capture_ack),
        .quiesce_req   (quiesce_req),
        .quiesce_ack   (quiesce_ack),
        .core_release  (core_release),
        .fault         (fault),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .dft_test_mode (dft_test_mode),
        .dft_scan_en   (dft_scan_en),
        .dft_scan_in   (dft_scan_in),
        .dft_scan_out  (dft_scan_out)
    );

    // Run clk and axi_clk with their rising edges aligned
    initial begin
        clk = 1'b0;
        #(CLK_PERIOD / 2);
        forever begin
            clk = 1'b1;
            #(CLK_PERIOD / 2);
            clk = 1'b0;
            #(CLK_PERIOD / 2);
        end
    end

    initial begin
        axi_clk = 1'b0;
        #(CLK_PERIOD / 2);
        forever begin
            axi_clk = 1'b1;
            #(CLK_PERIOD);
            axi_clk = 1'b0;
            #(CLK_PERIOD);
        end
    end

    initial begin
        test_clk = 1'b0;
        forever begin
            #(TEST_PERIOD / 2);
            test_clk = ~test_clk;
        end
    end

    // Count clk edges
    initial begin
        cycle = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Model the pair's chains from a known state
    // Every chain shifts at a clk edge with chain_se high, and chain_so changes 1 ns
    // after the edge, as every other input does.
    logic [255:0] chain_cells [0:CHAIN_LENGTH-1];

    initial begin
        for (int k = 0; k < CHAIN_LENGTH; k++) begin
            chain_cells[k] = {8{32'(32'h9E37_79B9 * (k + 1))}};
        end
    end

    always @(posedge clk) begin
        if (chain_se === 1'b1) begin
            for (int k = CHAIN_LENGTH - 1; k > 0; k--) begin
                chain_cells[k] <= chain_cells[k - 1];
            end
            chain_cells[0] <= chain_si;
        end
    end

    assign #1 chain_so = chain_cells[CHAIN_LENGTH - 1];

    // Answer both requests three cycles late, four-phase
    logic [2:0] quiesce_delay;
    logic [2:0] capture_delay;

    initial begin
        quiesce_delay = 3'b000;
        capture_delay = 3'b000;
        quiesce_ack = 1'b0;
        capture_ack = 1'b0;
    end

    always @(posedge clk) begin
        quiesce_delay <= {quiesce_delay[1:0], quiesce_req === 1'b1};
        capture_delay <= {capture_delay[1:0], capture_req === 1'b1};
        quiesce_ack <= #1 quiesce_delay[2];
        capture_ack <= #1 capture_delay[2];
    end

    // Enter a port into the table
    task automatic add_port(input int index, input string name, input string domain, input int width, input int from);
        names[index] = name;
        domains[index] = domain;
        widths[index] = width;
        check_from[index] = from;
        not_judged[index] = "";
        first_known[index] = NEVER;
        first_unknown[index] = NEVER;
        samples[index] = 0;
        changes[index] = 0;
        known_now[index] = 1'b0;
        last_value[index] = 'x;
    endtask

    // Look at one port in one sample
    // A data port is looked at only while its valid is high. first_known keeps the
    // sample from which the port stayed known, and changes counts the known values
    // that differ from the sample before.
    task automatic look(input int index, input logic [255:0] value, input logic qualifier);
        int unknown_bits;

        if (qualifier !== 1'b1) begin
            return;
        end
        samples[index]++;
        if (known_now[index] && !$isunknown(value) && (value != last_value[index])) begin
            changes[index]++;
        end
        last_value[index] = value;
        if ($isunknown(value)) begin
            known_now[index] = 1'b0;
            if ((cycle >= check_from[index]) && (first_unknown[index] == NEVER)) begin
                first_unknown[index] = cycle;
                errors++;
                unknown_bits = 0;
                for (int b = 0; b < widths[index]; b++) begin
                    unknown_bits += $isunknown(value[b]);
                end
                $display("xsim: FAIL %s has %0d of %0d bits unknown at cycle %0d, checked from cycle %0d", names[index],
                         unknown_bits, widths[index], cycle, check_from[index]);
            end
        end else if (!known_now[index]) begin
            known_now[index] = 1'b1;
            first_known[index] = cycle;
        end
    endtask

    // Look at every port
    task automatic look_all();
        look(0, quiesce_req, 1'b1);
        look(1, core_release, 1'b1);
        look(2, fault, 1'b1);
        look(3, capture_req, 1'b1);
        look(4, chain_se, 1'b1);
        look(5, chain_si, 1'b1);
        look(6, s_axi_awready, 1'b1);
        look(7, s_axi_wready, 1'b1);
        look(8, s_axi_bvalid, 1'b1);
        look(9, s_axi_arready, 1'b1);
        look(10, s_axi_rvalid, 1'b1);
        look(11, dft_scan_out, dft_scan_en);
        look(12, s_axi_bresp, s_axi_bvalid);
        look(13, {s_axi_rresp, s_axi_rdata}, s_axi_rvalid);
    endtask

    // Sample cycle N halfway between clk edges N and N+1
    bit sampling;

    initial begin
        sampling = 1'b0;
    end

    always @(negedge clk) begin
        if (sampling) begin
            look_all();
        end
    end

    // Read one register
    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;

        @(posedge axi_clk);
        #1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;

        waited = 0;
        @(posedge axi_clk);
        while ((s_axi_arready !== 1'b1) && (waited < AXI_WAIT_LIMIT)) begin
            waited++;
            @(posedge axi_clk);
        end
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'h000;

        @(posedge axi_clk);
        while ((s_axi_rvalid !== 1'b1) && (waited < AXI_WAIT_LIMIT)) begin
            waited++;
            @(posedge axi_clk);
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        #1;
        s_axi_rready = 1'b0;

        if (waited >= AXI_WAIT_LIMIT) begin
            errors++;
            $display("xsim: FAIL read of 0x%03h not answered within %0d axi_clk cycles", address, AXI_WAIT_LIMIT);
        end
    endtask

    // Write one register, address and data together
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
        int  waited;
        bit  address_taken;
        bit  data_taken;

        @(posedge axi_clk);
        #1;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;

        waited = 0;
        address_taken = 1'b0;
        data_taken = 1'b0;
        while (!(address_taken && data_taken) && (waited < AXI_WAIT_LIMIT)) begin
            @(posedge axi_clk);
            waited++;
            if (s_axi_awvalid && (s_axi_awready === 1'b1)) begin
                address_taken = 1'b1;
            end
            if (s_axi_wvalid && (s_axi_wready === 1'b1)) begin
                data_taken = 1'b1;
            end
            #1;
            if (address_taken) begin
                s_axi_awvalid = 1'b0;
            end
            if (data_taken) begin
                s_axi_wvalid = 1'b0;
            end
        end

        @(posedge axi_clk);
        while ((s_axi_bvalid !== 1'b1) && (waited < AXI_WAIT_LIMIT)) begin
            waited++;
            @(posedge axi_clk);
        end
        response = s_axi_bresp;
        #1;
        s_axi_bready = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;

        if (waited >= AXI_WAIT_LIMIT) begin
            errors++;
            $display("xsim: FAIL write of 0x%03h not answered within %0d axi_clk cycles", address, AXI_WAIT_LIMIT);
        end
    endtask

    // Write one register and expect OKAY
    task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;

        axi_write(address, data, response);
        $display("xsim: cycle %0d wrote 0x%08h to 0x%03h, BRESP %b", cycle, data, address, response);
        if (response !== 2'b00) begin
            errors++;
            $display("xsim: FAIL write of 0x%03h answered %b", address, response);
        end
    endtask

    // Start a run and follow it until quiesce_req falls
    task automatic run(input int patterns);
        int started;
        int ended;
        bit requested;

        write_okay(12'h014, patterns);
        write_okay(12'h004, 32'd1);
        started = cycle;

        ended = NEVER;
        requested = 1'b0;
        while ((ended == NEVER) && (cycle < started + RUN_LIMIT)) begin
            @(negedge clk);
            if (quiesce_req === 1'b1) begin
                requested = 1'b1;
            end else if (requested) begin
                ended = cycle;
            end
        end

        if (ended == NEVER) begin
            errors++;
            $display("xsim: FAIL the run of %0d patterns did not end within %0d cycles", patterns, RUN_LIMIT);
        end else begin
            $display("xsim: cycle %0d run of %0d patterns ended with core_release %b, fault %b", ended, patterns,
                     core_release, fault);
        end
    endtask

    // Print the port table
    task automatic report();
        string known_text;
        string result;
        string unjudged_names;
        int    judged;

        $display("xsim: %-17s %-8s %10s %11s %8s %8s  %s", "port", "domain", "check from", "first known", "samples",
                 "changes", "result");
        for (int i = 0; i < PORTS; i++) begin
            if (first_known[i] == NEVER) begin
                known_text = "never";
            end else begin
                known_text = $sformatf("%0d", first_known[i]);
            end
            if (first_unknown[i] != NEVER) begin
                result = $sformatf("FAIL, unknown at cycle %0d", first_unknown[i]);
            end else if (not_judged[i] != "") begin
                result = {"not judged, ", not_judged[i]};
            end else if (samples[i] == 0) begin
                result = "FAIL, never sampled";
                errors++;
            end else begin
                result = "ok";
            end
            $display("xsim: %-17s %-8s %10d %11s %8d %8d  %s", names[i], domains[i], check_from[i], known_text,
                     samples[i], changes[i], result);
        end
        judged = 0;
        unjudged_names = "";
        for (int i = 0; i < PORTS; i++) begin
            if (not_judged[i] == "") begin
                judged++;
            end else begin
                unjudged_names = {unjudged_names, " ", names[i]};
            end
        end
        $display("xsim: %0d of %0d port groups judged, not judged:%s", judged, PORTS, unjudged_names);
    endtask

    // Reset, idle, read ID, start a run, idle again
    initial begin
        logic [31:0] data;
        logic [1:0]  response;

        if (!$value$plusargs("order=%s", order)) begin
            order = "main_first";
        end
        if (!$value$plusargs("idle=%d", idle_cycles)) begin
            idle_cycles = 300;
        end
        if (!$value$plusargs("tail=%d", tail_cycles)) begin
            tail_cycles = 100;
        end
        errors = 0;

        // Drive the idle inputs, resets still inactive
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        dft_test_mode = 1'b0;
        dft_scan_en = 1'b0;
        dft_scan_in = 16'h0000;
        s_axi_awaddr = 12'h000;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 12'h000;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;

        // Check the main domain from the assertion on, the AXI side from its third
        // axi_clk edge (clk edge 5), and the scan outputs from the end of the reset
        add_port(0, "quiesce_req", "clk", 1, 0);
        add_port(1, "core_release", "clk", 1, 0);
        add_port(2, "fault", "clk", 1, 0);
        add_port(3, "capture_req", "clk", 1, 0);
        add_port(4, "chain_se", "clk", 1, 0);
        add_port(5, "chain_si", "clk", 256, 0);
        add_port(6, "s_axi_awready", "axi_clk", 1, 2 * AXI_RESET_EDGES - 1);
        add_port(7, "s_axi_wready", "axi_clk", 1, 2 * AXI_RESET_EDGES - 1);
        add_port(8, "s_axi_bvalid", "axi_clk", 1, 2 * AXI_RESET_EDGES - 1);
        add_port(9, "s_axi_arready", "axi_clk", 1, 2 * AXI_RESET_EDGES - 1);
        add_port(10, "s_axi_rvalid", "axi_clk", 1, 2 * AXI_RESET_EDGES - 1);
        // Leave the scan outputs unjudged, because they carry chain data only while
        // dft_scan_en is high, which this bench never drives, and the chains end on
        // flops without reset. The scan shift simulation checks them.
        add_port(11, "dft_scan_out", "scan_en", 16, RESET_CYCLES + 1);
        not_judged[11] = "dft_scan_en held low, see the scan shift simulation";
        add_port(12, "s_axi_bresp", "bvalid", 2, 2 * AXI_RESET_EDGES - 1);
        add_port(13, "s_axi_rresp/rdata", "rvalid", 34, 2 * AXI_RESET_EDGES - 1);

        // Assert both resets before the first edge
        #1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        #0.5;
        $display("xsim: order %s, both resets asserted at %0.2f ns, before clk edge 1", order, $realtime - 0.5);
        sampling = 1'b1;
        look_all();

        // Hold them for the minimum length, then release in the order asked for
        #(RESET_CYCLES * CLK_PERIOD - 0.5);
        if (order == "main_first") begin
            rst_n = 1'b1;
            main_release_cycle = cycle;
            #(LATE_RELEASE_CYCLES * CLK_PERIOD + 2.0);
            axi_rst_n = 1'b1;
            axi_release_cycle = cycle;
        end else if (order == "axi_first") begin
            axi_rst_n = 1'b1;
            axi_release_cycle = cycle;
            #(LATE_RELEASE_CYCLES * CLK_PERIOD + 2.0);
            rst_n = 1'b1;
            main_release_cycle = cycle;
        end else if (order == "together") begin
            rst_n = 1'b1;
            axi_rst_n = 1'b1;
            main_release_cycle = cycle;
            axi_release_cycle = cycle;
        end else begin
            $display("xsim: FAIL unknown order %s", order);
            $fatal(1);
        end
        $display("xsim: rst_n released after clk edge %0d, axi_rst_n after clk edge %0d", main_release_cycle,
                 axi_release_cycle);

        // Stay idle
        $display("xsim: idle for %0d cycles", idle_cycles);
        repeat (idle_cycles) @(posedge clk);

        // Read the ID register
        axi_read(12'h000, data, response);
        $display("xsim: cycle %0d read ID 0x%08h, RRESP %b", cycle, data, response);
        if ((data !== ID_VALUE) || (response !== 2'b00)) begin
            errors++;
            $display("xsim: FAIL ID read 0x%08h with RRESP %b, expected 0x%08h with OKAY", data, response, ID_VALUE);
        end

        // Run one pattern, then a plain save and restore
        // The expected signature is left at zero, so the first run ends with fault
        // and the second with core_release.
        write_okay(12'h010, CHAIN_LENGTH);
        run(1);
        axi_read(12'h00C, data, response);
        $display("xsim: cycle %0d read FAULT_CAUSE 0x%08h, RRESP %b", cycle, data, response);
        run(0);

        // Stay idle again
        $display("xsim: idle for %0d cycles", tail_cycles);
        repeat (tail_cycles) @(posedge clk);
        @(negedge clk);
        sampling = 1'b0;

        report();
        if (errors != 0) begin
            $display("xsim: FAIL order %s, %0d errors", order, errors);
            $fatal(1);
        end
        $display("xsim: PASS order %s, %0d cycles", order, cycle);
        $finish;
    end

endmodule

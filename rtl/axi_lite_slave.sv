// AXI4-Lite slave

module axi_lite_slave (
    input  logic        clk_axi,
    input  logic        clk_main,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        dft_test_mode,

    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] s_axi_awaddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        req_toggle,
    output logic        req_write,
    output logic [11:2] req_address,
    output logic [31:0] req_write_data,
    output logic [3:0]  req_write_strobe,
    input  logic        ack_toggle,
    input  logic        ack_error,
    input  logic [31:0] ack_read_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic        main_reset_released;
    logic        axi_reset_released;
    logic        main_running;
    logic        axi_running;
    logic        handshake_running;
    logic        handshake_clear;
    logic        handshake_block;
    logic        main_refusing;

    logic        write_address_held;
    logic        write_data_held;
    logic        read_address_held;
    logic        write_in_flight;
    logic        read_in_flight;
    logic [11:2] write_address;
    logic [11:2] read_address;

    logic        write_address_accept;
    logic        write_data_accept;
    logic        read_address_accept;
    logic        write_response_taken;
    logic        read_response_taken;
    logic        write_held;
    logic        request_idle;
    logic        acknowledged;
    logic        issue_write;
    logic        issue_read;
    logic        answer_write;
    logic        answer_read;
    logic        refuse_write;
    logic        refuse_read;
    logic        write_response_waiting;
    logic        read_response_waiting;
    logic        write_address_busy;
    logic        write_data_busy;
    logic        read_busy;

    // Hold the synchronizers inactive in test mode
    assign main_reset_released = rst_n | dft_test_mode;
    assign axi_reset_released = axi_rst_n | dft_test_mode;

    // The synchronizers have no reset, so that no reset edge reaches the handshake registers
    // asynchronously. rst_n is sampled on clk_main, whose edges come twice per axi_clk cycle, so
    // the readies fall within three axi_clk cycles of rst_n although they are registered.
    bit_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_main_reset_sync (
        .clk      (clk_main),
        .reset_n  (1'b1),
        .data_in  (main_reset_released),
        .data_out (main_running)
    );

    bit_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_axi_reset_sync (
        .clk      (clk_axi),
        .reset_n  (1'b1),
        .data_in  (axi_reset_released),
        .data_out (axi_running)
    );

    // Add the third stage, which ends the clear
    always_ff @(posedge clk_axi) begin
        handshake_running <= main_running & axi_running;
    end

    assign handshake_clear = !handshake_running;
    assign handshake_block = !(main_running & axi_running & handshake_running);
    assign main_refusing = !main_running & axi_running;

    // Decode the channel events
    assign write_address_accept = s_axi_awvalid & s_axi_awready;
    assign write_data_accept = s_axi_wvalid & s_axi_wready;
    assign read_address_accept = s_axi_arvalid & s_axi_arready;
    assign write_response_taken = s_axi_bvalid & s_axi_bready;
    assign read_response_taken = s_axi_rvalid & s_axi_rready;

    // Pass one request at a time, the write first. Only registers without asynchronous reset start
    // a request. A transfer that axi_rst_n meets at its handshake edge is issued one axi_clk cycle
    // later at the earliest, when the main side already ignores the request.
    assign write_held = write_address_held & write_data_held;
    assign request_idle = !write_in_flight & !read_in_flight;
    assign acknowledged = ack_toggle == req_toggle;
    assign issue_write = !handshake_block & request_idle & write_held;
    assign issue_read = !handshake_block & request_idle & !write_held & read_address_held;
    assign answer_write = !handshake_block & write_in_flight & acknowledged;
    assign answer_read = !handshake_block & read_in_flight & acknowledged;

    // Refuse every held transfer while the main domain is seen in reset
    assign refuse_write = main_refusing & (write_held | write_in_flight);
    assign refuse_read = main_refusing & (read_address_held | read_in_flight);

    // Track the held write
    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            write_address_held <= 1'b0;
        end else if (write_address_accept) begin
            write_address_held <= 1'b1;
        end else if (issue_write | refuse_write) begin
            write_address_held <= 1'b0;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            write_data_held <= 1'b0;
        end else if (write_data_accept) begin
            write_data_held <= 1'b1;
        end else if (issue_write | refuse_write) begin
            write_data_held <= 1'b0;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            write_in_flight <= 1'b0;
        end else if (issue_write) begin
            write_in_flight <= 1'b1;
        end else if (answer_write | refuse_write) begin
            write_in_flight <= 1'b0;
        end
    end

    // Track the held read
    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            read_address_held <= 1'b0;
        end else if (read_address_accept) begin
            read_address_held <= 1'b1;
        end else if (issue_read | refuse_read) begin
            read_address_held <= 1'b0;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            read_in_flight <= 1'b0;
        end else if (issue_read) begin
            read_in_flight <= 1'b1;
        end else if (answer_read | refuse_read) begin
            read_in_flight <= 1'b0;
        end
    end

    // Capture the payload
    always_ff @(posedge clk_axi) begin
        if (write_address_accept) begin
            write_address <= s_axi_awaddr[11:2];
        end
    end

    always_ff @(posedge clk_axi) begin
        if (write_data_accept) begin
            req_write_data <= s_axi_wdata;
            req_write_strobe <= s_axi_wstrb;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (read_address_accept) begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    // Toggle the request
    always_ff @(posedge clk_axi) begin
        if (handshake_clear) begin
            req_toggle <= 1'b0;
            req_write <= 1'b0;
        end else if (issue_write | issue_read) begin
            req_toggle <= !req_toggle;
            req_write <= issue_write;
        end
    end

    // Register the request's address, so that the main domain decodes it from a flop
    always_ff @(posedge clk_axi) begin
        if (issue_write) begin
            req_address <= write_address;
        end else if (issue_read) begin
            req_address <= read_address;
        end
    end

    // Keep each channel closed from its handshake until its response is taken
    assign write_response_waiting = s_axi_bvalid & !s_axi_bready;
    assign read_response_waiting = s_axi_rvalid & !s_axi_rready;
    assign write_address_busy = write_address_held | write_address_accept | write_in_flight | write_response_waiting;
    assign write_data_busy = write_data_held | write_data_accept | write_in_flight | write_response_waiting;
    assign read_busy = read_address_held | read_address_accept | read_in_flight | read_response_waiting;

    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= !handshake_block & !write_address_busy;
            s_axi_wready <= !handshake_block & !write_data_busy;
            s_axi_arready <= !handshake_block & !read_busy;
        end
    end

    // Answer the write
    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else if (answer_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
        end else if (refuse_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
        end else if (write_response_taken) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // Answer the read
    always_ff @(posedge clk_axi) begin
        if (!axi_running) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'h0;
        end else if (answer_read) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= ack_read_data;
        end else if (refuse_read) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= 32'h0;
        end else if (read_response_taken) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule

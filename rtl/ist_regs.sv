// Brno-IST register file

module ist_regs (
    input  logic         clk_main,
    input  logic         rst_main_n,
    input  logic         rst_n,
    input  logic         axi_rst_n,
    input  logic         dft_test_mode,

    input  logic         req_toggle,
    input  logic         req_write,
    input  logic [11:2]  req_address,
    input  logic [31:0]  req_write_data,
    input  logic [3:0]   req_write_strobe,
    output logic         ack_toggle,
    output logic         ack_error,
    output logic [31:0]  ack_read_data,

    output logic [10:0]  cfg_length,
    output logic [15:0]  cfg_patterns,
    output logic [31:0]  cfg_seed,
    output logic [15:0]  cfg_quiesce_timeout,
    output logic [15:0]  cfg_capture_timeout,
    output logic [255:0] cfg_expected,
    output logic [15:0]  cfg_inject_ctrl,
    output logic [14:0]  cfg_inject_bits,
    output logic         start_request,
    output logic         start_busy,

    input  logic         start_accepted,
    input  logic         refused_length,
    input  logic         refused_busy,
    input  logic         run_done,
    input  logic         busy,
    input  logic [2:0]   phase,
    input  logic         run_pass,
    input  logic         fault_level,
    input  logic [4:0]   fault_cause,
    input  logic [15:0]  ecc_corrected_count,
    input  logic [15:0]  ecc_uncorrectable_count,
    input  logic [31:0]  saved_crc,
    input  logic [31:0]  restored_crc,
    input  logic [255:0] signature
);

    localparam int CLEAR_STAGE = 12;

    localparam logic [31:0] ID_VALUE = 32'h4953_5401;

    localparam logic [11:2] WORD_ID = 10'h000;
    localparam logic [11:2] WORD_CTRL = 10'h001;
    localparam logic [11:2] WORD_STATUS = 10'h002;
    localparam logic [11:2] WORD_FAULT_CAUSE = 10'h003;
    localparam logic [11:2] WORD_CHAIN_LENGTH = 10'h004;
    localparam logic [11:2] WORD_PATTERN_COUNT = 10'h005;
    localparam logic [11:2] WORD_PRPG_SEED = 10'h006;
    localparam logic [11:2] WORD_QUIESCE_TIMEOUT = 10'h007;
    localparam logic [11:2] WORD_CAPTURE_TIMEOUT = 10'h008;
    localparam logic [11:2] WORD_ECC_COUNT = 10'h009;
    localparam logic [11:2] WORD_SAVED_CRC = 10'h00A;
    localparam logic [11:2] WORD_RESTORED_CRC = 10'h00B;
    localparam logic [11:2] WORD_INJECT_CTRL = 10'h00C;
    localparam logic [11:2] WORD_INJECT_BITS = 10'h00D;
    localparam logic [11:5] BLOCK_EXPECTED = 7'h02;
    localparam logic [11:5] BLOCK_SIGNATURE = 7'h03;

    logic                   main_reset_released;
    logic                   axi_reset_released;
    logic                   main_running;
    logic                   axi_running;
    logic                   both_running;
    logic [CLEAR_STAGE-3:0] release_delay;
    logic                   handshake_clear;
    logic                   handshake_block;

    logic                   request_pending;
    logic                   perform;
    logic [2:0]             answer_delay;

    logic [11:2]            read_address;
    logic                   read_signature_word;
    logic                   read_expected_word;
    logic                   read_mapped;
    logic                   expected_word;
    logic [31:0]            status_value;
    logic [31:0]            register_value;
    logic [31:0]            register_word;
    logic [31:0]            expected_word_value;
    logic [31:0]            signature_word_value;
    logic                   register_selected;
    logic                   expected_selected;
    logic                   signature_selected;
    logic                   read_error;
    logic [31:0]            byte_mask;
    logic                   write_enable;
    logic                   status_write;

    logic                   status_done;
    logic                   status_refused_length;
    logic                   status_refused_busy;

    // Hold the synchronizers inactive in test mode
    assign main_reset_released = rst_n | dft_test_mode;
    assign axi_reset_released = axi_rst_n | dft_test_mode;

    // The synchronizers have no reset, so that no reset edge reaches the handshake registers
    // asynchronously.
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
        .clk      (clk_main),
        .reset_n  (1'b1),
        .data_in  (axi_reset_released),
        .data_out (axi_running)
    );

    assign both_running = main_running & axi_running;

    // Delay the release through stages 3 to 12
    always_ff @(posedge clk_main) begin
        release_delay <= {release_delay[CLEAR_STAGE-4:0], both_running};
    end

    // Clear the acknowledge at stage 12, long after the AXI side ignores it, and block until
    // the whole chain has released
    assign handshake_clear = !release_delay[CLEAR_STAGE-3];
    assign handshake_block = !(both_running & (&release_delay));

    // Perform one access per request
    assign request_pending = req_toggle != ack_toggle;
    assign perform = !handshake_block & request_pending & (answer_delay == 3'b000);

    // Answer three cycles after the access. An access that met rst_n on its edge may be lost,
    // and by the third edge the synchronizer has raised the block, so the answer is dropped and
    // the AXI side returns SLVERR for it.
    always_ff @(posedge clk_main) begin
        if (handshake_block) begin
            answer_delay <= 3'b000;
        end else begin
            answer_delay <= {answer_delay[1:0], perform};
        end
    end

    always_ff @(posedge clk_main) begin
        if (handshake_clear) begin
            ack_toggle <= 1'b0;
        end else if (answer_delay[2] & !handshake_block) begin
            ack_toggle <= !ack_toggle;
        end
    end

    // Decode the write address
    assign expected_word = req_address[11:5] == BLOCK_EXPECTED;

    // Keep the address of the access for the read one cycle later
    // The read decode then starts from a flop of this domain, not from the AXI side.
    always_ff @(posedge clk_main) begin
        if (perform) begin
            read_address <= req_address;
        end
    end

    // Decode the read address
    assign read_expected_word = read_address[11:5] == BLOCK_EXPECTED;
    assign read_signature_word = read_address[11:5] == BLOCK_SIGNATURE;
    assign read_mapped = (read_address <= WORD_INJECT_BITS) | read_expected_word | read_signature_word;

    // Select the read value
    assign status_value = {21'h0, phase, 2'b00, status_refused_busy, status_refused_length, fault_level, run_pass, status_done, busy};

    always_comb begin
        register_value = 32'h0;
        case (read_address)
            WORD_ID: register_value = ID_VALUE;
            WORD_STATUS: register_value = status_value;
            WORD_FAULT_CAUSE: register_value = {27'h0, fault_cause};
            WORD_CHAIN_LENGTH: register_value = {21'h0, cfg_length};
            WORD_PATTERN_COUNT: register_value = {16'h0, cfg_patterns};
            WORD_PRPG_SEED: register_value = cfg_seed;
            WORD_QUIESCE_TIMEOUT: register_value = {16'h0, cfg_quiesce_timeout};
            WORD_CAPTURE_TIMEOUT: register_value = {16'h0, cfg_capture_timeout};
            WORD_ECC_COUNT: register_value = {ecc_uncorrectable_count, ecc_corrected_count};
            WORD_SAVED_CRC: register_value = saved_crc;
            WORD_RESTORED_CRC: register_value = restored_crc;
            WORD_INJECT_CTRL: register_value = {16'h0, cfg_inject_ctrl};
            WORD_INJECT_BITS: register_value = {17'h0, cfg_inject_bits};
            default: register_value = 32'h0;
        endcase
    end

    // Sample the three word sources in the cycle after the access
    // The read takes two steps, so that the selects of the 256-bit blocks and
    // of the scattered registers each get a cycle of their own. The answer
    // leaves a cycle later, still inside the three-cycle answer window.
    always_ff @(posedge clk_main) begin
        if (answer_delay[0]) begin
            register_word <= register_value;
            expected_word_value <= cfg_expected[{read_address[4:2], 5'b00000} +: 32];
            signature_word_value <= signature[{read_address[4:2], 5'b00000} +: 32];
            register_selected <= !read_expected_word & !read_signature_word;
            expected_selected <= read_expected_word;
            signature_selected <= read_signature_word;
            read_error <= !read_mapped;
        end
    end

    // Keep the payload for the answer
    always_ff @(posedge clk_main) begin
        if (answer_delay[1]) begin
            ack_error <= read_error;
            ack_read_data <= ({32{register_selected}} & register_word)
                | ({32{expected_selected}} & expected_word_value)
                | ({32{signature_selected}} & signature_word_value);
        end
    end

    // Merge the strobed bytes into the addressed register
    assign byte_mask = {{8{req_write_strobe[3]}}, {8{req_write_strobe[2]}}, {8{req_write_strobe[1]}}, {8{req_write_strobe[0]}}};

    // Merge the strobed bytes into one register's own value
    // Each register merges with itself rather than with the read multiplexer,
    // which would put the whole read path in front of every write.
    function automatic logic [31:0] merged(input logic [31:0] current);
        merged = (current & ~byte_mask) | (req_write_data & byte_mask);
    endfunction
    assign write_enable = perform & req_write;

    // Write the configuration
    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            cfg_length <= 11'h0;
            cfg_patterns <= 16'h0;
            cfg_seed <= 32'h0000_0001;
            cfg_quiesce_timeout <= 16'h0400;
            cfg_capture_timeout <= 16'h0400;
            cfg_inject_ctrl <= 16'h0;
            cfg_inject_bits <= 15'h0;
        end else if (write_enable) begin
            case (req_address)
                WORD_CHAIN_LENGTH: cfg_length <= 11'(merged({21'h0, cfg_length}));
                WORD_PATTERN_COUNT: cfg_patterns <= 16'(merged({16'h0, cfg_patterns}));
                WORD_PRPG_SEED: cfg_seed <= merged(cfg_seed);
                WORD_QUIESCE_TIMEOUT: cfg_quiesce_timeout <= 16'(merged({16'h0, cfg_quiesce_timeout}));
                WORD_CAPTURE_TIMEOUT: cfg_capture_timeout <= 16'(merged({16'h0, cfg_capture_timeout}));
                WORD_INJECT_CTRL: cfg_inject_ctrl <= 16'(merged({16'h0, cfg_inject_ctrl})) & 16'hFFF7;
                WORD_INJECT_BITS: cfg_inject_bits <= 15'(merged({17'h0, cfg_inject_bits})) & 15'h7F7F;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            cfg_expected <= 256'h0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (write_enable & expected_word & (req_address[4:2] == 3'(k))) begin
                    cfg_expected[32 * k +: 32] <= merged(cfg_expected[32 * k +: 32]);
                end
            end
        end
    end

    // Pulse the start request, with the busy state of the cycle in which the write is performed
    // The sequencer accepts or refuses the start at the next edge on that state, so that a
    // start performed in the cycle in which a run ends is refused as busy.
    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            start_request <= 1'b0;
            start_busy <= 1'b0;
        end else begin
            start_request <= write_enable & (req_address == WORD_CTRL) & req_write_strobe[0] & req_write_data[0];
            start_busy <= busy;
        end
    end

    // Set and clear the STATUS flags, a set winning over a clear
    assign status_write = write_enable & (req_address == WORD_STATUS) & req_write_strobe[0];

    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            status_done <= 1'b0;
        end else if (run_done) begin
            status_done <= 1'b1;
        end else if (start_accepted | (status_write & req_write_data[1])) begin
            status_done <= 1'b0;
        end
    end

    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            status_refused_length <= 1'b0;
        end else if (refused_length) begin
            status_refused_length <= 1'b1;
        end else if (status_write & req_write_data[4]) begin
            status_refused_length <= 1'b0;
        end
    end

    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            status_refused_busy <= 1'b0;
        end else if (refused_busy) begin
            status_refused_busy <= 1'b1;
        end else if (status_write & req_write_data[5]) begin
            status_refused_busy <= 1'b0;
        end
    end

endmodule

// Brno-IST top level

module brno_ist #(
    parameter int ROW_BITS = 768
) (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         test_clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,

    input  logic [255:0] chain_so,
    output logic [255:0] chain_si,
    output logic         chain_se,
    output logic         capture_req,
    input  logic         capture_ack,

    output logic         quiesce_req,
    input  logic         quiesce_ack,
    output logic         core_release,
    output logic         fault,

    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    input  logic         dft_test_mode,
    input  logic         dft_scan_en,
    // The scan chains are stitched after synthesis, which connects these inputs.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  dft_scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  dft_scan_out
);

    localparam int SLICES = ROW_BITS / 256;
    localparam int WORDS = ROW_BITS / 64;

    localparam logic [2:0] PHASE_SAVE = 3'd2;

    // Clocks and resets
    logic                 clk_main;
    logic                 clk_axi;
    logic                 rst_main_n;

    // Register handshake
    logic                 req_toggle;
    logic                 req_write;
    logic [11:2]          req_address;
    logic [31:0]          req_write_data;
    logic [3:0]           req_write_strobe;
    logic                 ack_toggle;
    logic                 ack_error;
    logic [31:0]          ack_read_data;

    // Run settings and status
    logic [10:0]          cfg_length;
    logic [15:0]          cfg_patterns;
    logic [31:0]          cfg_seed;
    logic [15:0]          cfg_quiesce_timeout;
    logic [15:0]          cfg_capture_timeout;
    logic [255:0]         cfg_expected;
    logic [15:0]          cfg_inject_ctrl;
    logic [14:0]          cfg_inject_bits;
    logic                 start_request;
    logic                 start_busy;
    logic                 start_accepted;
    logic                 refused_length;
    logic                 refused_busy;
    logic                 run_done;
    logic                 busy;
    logic [2:0]           phase;
    logic                 run_pass;
    logic [4:0]           fault_cause;
    logic [15:0]          ecc_corrected_count;
    logic [15:0]          ecc_uncorrectable_count;
    logic [31:0]          saved_crc;
    logic [31:0]          restored_crc;
    logic [255:0]         signature;

    // Sequencer to data path
    logic                 launch;
    logic                 restore_select;
    logic [SLICES-1:0]    unpack_slot;
    logic                 save_valid;
    logic                 misr_valid;
    logic                 slice_last;
    logic [SLICES-1:0]    slice_bank;
    logic [7:0]           slice_row;
    logic                 inject_hit;
    logic                 restore_valid;
    logic                 restore_last;
    logic [WORDS-1:0]     row_from_port;
    logic [WORDS-5:0]     row_from_pack;
    logic [3:0]           fold_save;
    logic [3:0]           fold_restore;
    logic                 read_issue;
    logic [7:0]           read_row;
    logic                 inject_enable_a;
    logic                 inject_enable_b;
    logic                 inject_before_encode;
    logic [3:0]           inject_word;
    logic [6:0]           inject_bit_a;
    logic [6:0]           inject_bit_b;

    // Data path
    logic [31:0]          prpg_state;
    logic [255:0]         pattern_slice;
    logic [255:0]         sampled_slice;
    logic [255:0]         launched_slice;
    logic [255:0]         restore_slice;
    logic [ROW_BITS-1:0]  save_row;
    logic                 read_valid;
    logic [ROW_BITS-1:0]  read_data;
    logic [ROW_BITS/8-1:0] read_check;
    logic [WORDS-1:0]     word_corrected;
    logic [WORDS-1:0]     word_uncorrectable;
    logic                 macro_write;
    logic                 macro_read;

    // Select test_clk in test mode
    clock_mux u_clk_mux (
        .clk_func    (clk),
        .clk_test    (test_clk),
        .select_test (dft_test_mode),
        .clk_out     (clk_main)
    );

    clock_mux u_axi_clk_mux (
        .clk_func    (axi_clk),
        .clk_test    (test_clk),
        .select_test (dft_test_mode),
        .clk_out     (clk_axi)
    );

    // Synchronize the main reset's release
    // The AXI slave synchronizes axi_rst_n itself, assertion included, because its
    // readies feed the handshake registers, which have no asynchronous reset.
    reset_sync u_main_reset (
        .clk         (clk_main),
        .reset_in_n  (rst_n),
        .test_mode   (dft_test_mode),
        .reset_out_n (rst_main_n)
    );

    // Bus and register file
    axi_lite_slave u_axi (
        .clk_axi          (clk_axi),
        .clk_main         (clk_main),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .dft_test_mode    (dft_test_mode),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_address      (req_address),
        .req_write_data   (req_write_data),
        .req_write_strobe (req_write_strobe),
        .ack_toggle       (ack_toggle),
        .ack_error        (ack_error),
        .ack_read_data    (ack_read_data)
    );

    ist_regs u_regs (
        .clk_main                (clk_main),
        .rst_main_n              (rst_main_n),
        .rst_n                   (rst_n),
        .axi_rst_n               (axi_rst_n),
        .dft_test_mode           (dft_test_mode),
        .req_toggle              (req_toggle),
        .req_write               (req_write),
        .req_address             (req_address),
        .req_write_data          (req_write_data),
        .req_write_strobe        (req_write_strobe),
        .ack_toggle              (ack_toggle),
        .ack_error               (ack_error),
        .ack_read_data           (ack_read_data),
        .cfg_length              (cfg_length),
        .cfg_patterns            (cfg_patterns),
        .cfg_seed                (cfg_seed),
        .cfg_quiesce_timeout     (cfg_quiesce_timeout),
        .cfg_capture_timeout     (cfg_capture_timeout),
        .cfg_expected            (cfg_expected),
        .cfg_inject_ctrl         (cfg_inject_ctrl),
        .cfg_inject_bits         (cfg_inject_bits),
        .start_request           (start_request),
        .start_busy              (start_busy),
        .start_accepted          (start_accepted),
        .refused_length          (refused_length),
        .refused_busy            (refused_busy),
        .run_done                (run_done),
        .busy                    (busy),
        .phase                   (phase),
        .run_pass                (run_pass),
        .fault_level             (fault),
        .fault_cause             (fault_cause),
        .ecc_corrected_count     (ecc_corrected_count),
        .ecc_uncorrectable_count (ecc_uncorrectable_count),
        .saved_crc               (saved_crc),
        .restored_crc            (restored_crc),
        .signature               (signature)
    );

    // Run sequencer
    ist_sequencer #(
        .ROW_BITS (ROW_BITS)
    ) u_sequencer (
        .clk                     (clk_main),
        .rst_n                   (rst_main_n),
        .start_request           (start_request),
        .start_busy              (start_busy),
        .cfg_length              (cfg_length),
        .cfg_patterns            (cfg_patterns),
        .cfg_quiesce_timeout     (cfg_quiesce_timeout),
        .cfg_capture_timeout     (cfg_capture_timeout),
        .cfg_expected            (cfg_expected),
        .cfg_inject_ctrl         (cfg_inject_ctrl),
        .cfg_inject_bits         (cfg_inject_bits),
        .start_accepted          (start_accepted),
        .refused_length          (refused_length),
        .refused_busy            (refused_busy),
        .run_done                (run_done),
        .busy                    (busy),
        .phase                   (phase),
        .run_pass                (run_pass),
        .fault_cause             (fault_cause),
        .ecc_corrected_count     (ecc_corrected_count),
        .ecc_uncorrectable_count (ecc_uncorrectable_count),
        .quiesce_ack             (quiesce_ack),
        .capture_ack             (capture_ack),
        .quiesce_req             (quiesce_req),
        .capture_req             (capture_req),
        .core_release            (core_release),
        .fault                   (fault),
        .chain_se                (chain_se),
        .signature               (signature),
        .saved_crc               (saved_crc),
        .restored_crc            (restored_crc),
        .word_corrected          (word_corrected),
        .word_uncorrectable      (word_uncorrectable),
        .launch                  (launch),
        .restore_select          (restore_select),
        .unpack_slot             (unpack_slot),
        .save_valid              (save_valid),
        .misr_valid              (misr_valid),
        .slice_last              (slice_last),
        .slice_bank              (slice_bank),
        .slice_row               (slice_row),
        .inject_hit              (inject_hit),
        .restore_valid           (restore_valid),
        .restore_last            (restore_last),
        .row_from_port           (row_from_port),
        .row_from_pack           (row_from_pack),
        .fold_save               (fold_save),
        .fold_restore            (fold_restore),
        .read_issue              (read_issue),
        .read_row                (read_row),
        .inject_enable_a         (inject_enable_a),
        .inject_enable_b         (inject_enable_b),
        .inject_before_encode    (inject_before_encode),
        .inject_word             (inject_word),
        .inject_bit_a            (inject_bit_a),
        .inject_bit_b            (inject_bit_b)
    );

    // Pattern source
    prpg u_prpg (
        .clk   (clk_main),
        .load  (start_accepted),
        .seed  (cfg_seed),
        .step  (launch & ~restore_select),
        .state (prpg_state)
    );

    phase_shifter u_phase_shifter (
        .state  (prpg_state),
        .chains (pattern_slice)
    );

    // Port registers of the chains
    chain_port u_chain_port (
        .clk            (clk_main),
        .rst_n          (rst_main_n),
        .chain_so       (chain_so),
        .chain_si       (chain_si),
        .sampled_slice  (sampled_slice),
        .launch         (launch),
        .restore_select (restore_select),
        .pattern_slice  (pattern_slice),
        .restore_slice  (restore_slice),
        .launched_slice (launched_slice)
    );

    // Compactors
    misr u_misr (
        .clk         (clk_main),
        .rst_n       (rst_main_n),
        .scan_enable (dft_scan_en),
        .clear       (start_accepted),
        .compact     (misr_valid),
        .response    (sampled_slice),
        .signature   (signature)
    );

    crc_fold u_crc (
        .clk           (clk_main),
        .rst_n         (rst_main_n),
        .scan_enable   (dft_scan_en),
        .init          (start_accepted),
        .save_valid    (save_valid),
        .save_last     (slice_last),
        .save_slice    (sampled_slice),
        .restore_valid (restore_valid),
        .restore_last  (restore_last),
        .restore_slice (launched_slice),
        .fold_save     (fold_save),
        .fold_restore  (fold_restore),
        .saved_crc     (saved_crc),
        .restored_crc  (restored_crc)
    );

    // Save path
    gearbox_pack #(
        .ROW_BITS (ROW_BITS)
    ) u_pack (
        .clk           (clk_main),
        .scan_enable   (dft_scan_en),
        .slice         (sampled_slice),
        .slice_valid   (save_valid),
        .slice_bank    (slice_bank[SLICES-2:0]),
        .row_from_port (row_from_port),
        .row_from_pack (row_from_pack),
        .row           (save_row)
    );

    save_memory #(
        .ROW_BITS (ROW_BITS)
    ) u_memory (
        .clk                  (clk_main),
        .rst_n                (rst_main_n),
        .scan_enable          (dft_scan_en),
        .slice_valid          (save_valid),
        .slice_bank           (slice_bank),
        .slice_last           (slice_last),
        .slice_row            (slice_row),
        .inject_hit           (inject_hit),
        .row                  (save_row),
        .inject_enable_a      (inject_enable_a),
        .inject_enable_b      (inject_enable_b),
        .inject_before_encode (inject_before_encode),
        .inject_word          (inject_word),
        .inject_bit_a         (inject_bit_a),
        .inject_bit_b         (inject_bit_b),
        .read_issue           (read_issue),
        .read_row             (read_row),
        .read_valid           (read_valid),
        .read_data            (read_data),
        .read_check           (read_check),
        .macro_write          (macro_write),
        .macro_read           (macro_read)
    );

    // Restore path
    gearbox_unpack #(
        .ROW_BITS (ROW_BITS)
    ) u_unpack (
        .clk                (clk_main),
        .rst_n              (rst_main_n),
        .scan_enable        (dft_scan_en),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (unpack_slot),
        .slice              (restore_slice),
        .word_corrected     (word_corrected),
        .word_uncorrectable (word_uncorrectable)
    );

    assign dft_scan_out = 16'h0000;

    // Check the cycle ties of the save and the restore
    // The last save write is sampled two edges after the last save shift edge, and
    // chain_se rises three edges after the first restore read. The restore never
    // reads before the last save write.
    logic       chain_se_before;
    logic [2:0] phase_before;
    logic       save_write_due;
    logic       save_written;
    logic       restore_read_seen;
    logic [3:0] first_read_age;

    always_ff @(posedge clk_main or negedge rst_main_n) begin
        if (!rst_main_n) begin
            chain_se_before <= 1'b0;
            phase_before <= 3'd0;
            save_write_due <= 1'b0;
            save_written <= 1'b0;
            restore_read_seen <= 1'b0;
            first_read_age <= 4'b0000;
        end else begin
            chain_se_before <= chain_se;
            phase_before <= phase;
            save_write_due <= chain_se_before && !chain_se && (phase_before == PHASE_SAVE);
            if (start_accepted) begin
                save_written <= 1'b0;
            end else if (save_write_due) begin
                save_written <= 1'b1;
            end
            if (start_accepted) begin
                restore_read_seen <= 1'b0;
            end else if (macro_read) begin
                restore_read_seen <= 1'b1;
            end
            first_read_age <= {first_read_age[2:0], macro_read && !restore_read_seen};

            if (save_write_due) begin
                assert (macro_write);
            end
            if (macro_read && !restore_read_seen) begin
                assert (save_written);
            end
            if (first_read_age[3]) begin
                assert (chain_se && !chain_se_before);
            end
        end
    end

endmodule

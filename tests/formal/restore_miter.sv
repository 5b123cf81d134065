// Restore path against a mutated copy

module restore_miter #(
    parameter bit MUTANT_MEMORY = 1'b0,
    parameter bit POWER_ON_RESET = 1'b0,
    parameter int RESET_EDGES = 0
) (
    input logic         clk,
    input logic         rst_n,
    input logic         start_request,
    input logic [10:0]  cfg_length,
    input logic [15:0]  cfg_patterns,
    input logic [15:0]  cfg_quiesce_timeout,
    input logic [15:0]  cfg_capture_timeout,
    input logic [255:0] cfg_expected,
    input logic [15:0]  cfg_inject_ctrl,
    input logic [14:0]  cfg_inject_bits,
    input logic         quiesce_ack,
    input logic         capture_ack,
    input logic [255:0] signature,
    input logic [31:0]  saved_crc,
    input logic [31:0]  restored_crc,
    input logic [767:0] save_row,
    input logic [255:0] pattern_slice,
    input logic [255:0] chain_so
);

    // Sequencer outputs that steer the data path
    logic                 launch;
    logic                 restore_select;
    logic [2:0]           unpack_slot;
    logic                 save_valid;
    logic                 slice_last;
    logic [2:0]           slice_bank;
    logic [7:0]           slice_row;
    logic                 inject_hit;
    logic                 read_issue;
    logic [7:0]           read_row;
    logic                 inject_enable_a;
    logic                 inject_enable_b;
    logic                 inject_before_encode;
    logic [3:0]           inject_word;
    logic [6:0]           inject_bit_a;
    logic [6:0]           inject_bit_b;

    // Both copies of the restore path
    logic                 gold_read_valid;
    logic                 mutant_read_valid;
    logic                 mutant_unpack_valid;
    logic [767:0]         read_data;
    logic [95:0]          read_check;
    logic [255:0]         gold_slice;
    logic [255:0]         mutant_slice;
    logic [11:0]          gold_corrected;
    logic [11:0]          gold_uncorrectable;
    logic [11:0]          mutant_corrected;
    logic [11:0]          mutant_uncorrectable;
    logic [255:0]         gold_chain_si;
    logic [255:0]         mutant_chain_si;

    // Unused outputs of the shared blocks
    // verilator lint_off UNUSEDSIGNAL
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
    logic                 quiesce_req;
    logic                 capture_req;
    logic                 core_release;
    logic                 fault;
    logic                 chain_se;
    logic                 misr_valid;
    logic                 restore_valid;
    logic                 restore_last;
    logic [11:0]          row_from_port;
    logic [7:0]           row_from_pack;
    logic [3:0]           fold_save;
    logic [3:0]           fold_restore;
    logic [767:0]         mutant_read_data;
    logic [95:0]          mutant_read_check;
    logic                 macro_write;
    logic                 macro_read;
    logic                 mutant_macro_write;
    logic                 mutant_macro_read;
    logic [255:0]         gold_sampled;
    logic [255:0]         mutant_sampled;
    logic [255:0]         gold_launched;
    logic [255:0]         mutant_launched;
    // verilator lint_on UNUSEDSIGNAL

    // Drive the restore from the sequencer, fed by the gold ECC flags
    // Both copies must give equal flags in every cycle, so one sequencer serves both.
    ist_sequencer #(
        .ROW_BITS (768)
    ) u_sequencer (
        .clk                     (clk),
        .rst_n                   (rst_n),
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
        .word_corrected          (gold_corrected),
        .word_uncorrectable      (gold_uncorrectable),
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

    // Read the rows through the gold save memory
    // The macros are stubs with a free output, so every read returns any row.
    save_memory #(
        .ROW_BITS (768)
    ) u_memory_gold (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_enable          (1'b0),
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
        .read_valid           (gold_read_valid),
        .read_data            (read_data),
        .read_check           (read_check),
        .macro_write          (macro_write),
        .macro_read           (macro_read)
    );

    // Take only read_valid from the mutant save memory, and only for its own mutants
    // Its rows come from stubs of their own and are not compared. Both unpack copies
    // read the gold rows, which is sound for a mutation that leaves the read
    // registers alone. A mutant of the unpack gearbox takes the gold read_valid,
    // so that synthesis merges the words that the mutation leaves alone.
    save_memory_mutant #(
        .ROW_BITS (768)
    ) u_memory_mutant (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_enable          (1'b0),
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
        .read_valid           (mutant_read_valid),
        .read_data            (mutant_read_data),
        .read_check           (mutant_read_check),
        .macro_write          (mutant_macro_write),
        .macro_read           (mutant_macro_read)
    );

    assign mutant_unpack_valid = MUTANT_MEMORY ? mutant_read_valid : gold_read_valid;

    // Unpack both copies
    gearbox_unpack #(
        .ROW_BITS (768)
    ) u_unpack_gold (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (1'b0),
        .read_valid         (gold_read_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (unpack_slot),
        .slice              (gold_slice),
        .word_corrected     (gold_corrected),
        .word_uncorrectable (gold_uncorrectable)
    );

    gearbox_unpack_mutant #(
        .ROW_BITS (768)
    ) u_unpack_mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (1'b0),
        .read_valid         (mutant_unpack_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (unpack_slot),
        .slice              (mutant_slice),
        .word_corrected     (mutant_corrected),
        .word_uncorrectable (mutant_uncorrectable)
    );

    // Launch both copies on chain_si
    chain_port u_port_gold (
        .clk            (clk),
        .rst_n          (rst_n),
        .chain_so       (chain_so),
        .chain_si       (gold_chain_si),
        .sampled_slice  (gold_sampled),
        .launch         (launch),
        .restore_select (restore_select),
        .pattern_slice  (pattern_slice),
        .restore_slice  (gold_slice),
        .launched_slice (gold_launched)
    );

    chain_port u_port_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .chain_so       (chain_so),
        .chain_si       (mutant_chain_si),
        .sampled_slice  (mutant_sampled),
        .launch         (launch),
        .restore_select (restore_select),
        .pattern_slice  (pattern_slice),
        .restore_slice  (mutant_slice),
        .launched_slice (mutant_launched)
    );

    // Start from a reset when asked to
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Count the clk edges that sample rst_n low
    // reset_seen rises as rst_n falls and clears at the first edge after the
    // release, so it marks the steps in which a release may come too early.
    logic       reset_seen;
    logic [4:0] reset_edges = 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            reset_edges <= 5'd0;
        end else if (reset_edges != 5'd31) begin
            reset_edges <= reset_edges + 5'd1;
        end
    end

    // Hold the resets to their length, then compare in every step
    // chain_si also feeds the restore CRC, and the ECC flags feed the counts.
    always_comb begin
        if (POWER_ON_RESET && !started) begin
            assume (!rst_n);
        end
        if (reset_seen && rst_n) begin
            assume (32'(reset_edges) >= RESET_EDGES);
        end
        assert (gold_chain_si == mutant_chain_si);
        assert (gold_corrected == mutant_corrected);
        assert (gold_uncorrectable == mutant_uncorrectable);
    end

    // Register busy with the start request, as the register file does
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_busy <= 1'b0;
        end else begin
            start_busy <= busy;
        end
    end

endmodule

// Sequencer against a mutated copy

module sequencer_miter #(
    parameter bit QUALIFIED = 1'b0,
    parameter bit POWER_ON_RESET = 1'b0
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
    input logic         read_valid,
    input logic [767:0] read_data,
    input logic [95:0]  read_check
);

    typedef struct packed {
        logic        start_accepted;
        logic        refused_length;
        logic        refused_busy;
        logic        run_done;
        logic        busy;
        logic [2:0]  phase;
        logic        run_pass;
        logic [4:0]  fault_cause;
        logic [15:0] ecc_corrected_count;
        logic [15:0] ecc_uncorrectable_count;
        logic        quiesce_req;
        logic        capture_req;
        logic        core_release;
        logic        fault;
        logic        chain_se;
        logic        launch;
        logic        restore_select;
        logic [2:0]  unpack_slot;
        logic        save_valid;
        logic        misr_valid;
        logic        slice_last;
        logic [2:0]  slice_bank;
        logic [7:0]  slice_row;
        logic        inject_hit;
        logic        restore_valid;
        logic        restore_last;
        logic [11:0] row_from_port;
        logic [7:0]  row_from_pack;
        logic [3:0]  fold_save;
        logic [3:0]  fold_restore;
        logic        read_issue;
        logic [7:0]  read_row;
        logic        inject_enable_a;
        logic        inject_enable_b;
        logic        inject_before_encode;
        logic [3:0]  inject_word;
        logic [6:0]  inject_bit_a;
        logic [6:0]  inject_bit_b;
    } outputs_t;

    outputs_t     gold;
    outputs_t     mutant;
    logic         gold_start_busy;
    logic         mutant_start_busy;
    outputs_t     used_mask;
    logic [11:0]  word_corrected;
    logic [11:0]  word_uncorrectable;
    logic [255:0] restore_slice;

    ist_sequencer #(
        .ROW_BITS (768)
    ) u_gold (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .start_request           (start_request),
        .start_busy              (gold_start_busy),
        .cfg_length              (cfg_length),
        .cfg_patterns            (cfg_patterns),
        .cfg_quiesce_timeout     (cfg_quiesce_timeout),
        .cfg_capture_timeout     (cfg_capture_timeout),
        .cfg_expected            (cfg_expected),
        .cfg_inject_ctrl         (cfg_inject_ctrl),
        .cfg_inject_bits         (cfg_inject_bits),
        .start_accepted          (gold.start_accepted),
        .refused_length          (gold.refused_length),
        .refused_busy            (gold.refused_busy),
        .run_done                (gold.run_done),
        .busy                    (gold.busy),
        .phase                   (gold.phase),
        .run_pass                (gold.run_pass),
        .fault_cause             (gold.fault_cause),
        .ecc_corrected_count     (gold.ecc_corrected_count),
        .ecc_uncorrectable_count (gold.ecc_uncorrectable_count),
        .quiesce_ack             (quiesce_ack),
        .capture_ack             (capture_ack),
        .quiesce_req             (gold.quiesce_req),
        .capture_req             (gold.capture_req),
        .core_release            (gold.core_release),
        .fault                   (gold.fault),
        .chain_se                (gold.chain_se),
        .signature               (signature),
        .saved_crc               (saved_crc),
        .restored_crc            (restored_crc),
        .word_corrected          (word_corrected),
        .word_uncorrectable      (word_uncorrectable),
        .launch                  (gold.launch),
        .restore_select          (gold.restore_select),
        .unpack_slot             (gold.unpack_slot),
        .save_valid              (gold.save_valid),
        .misr_valid              (gold.misr_valid),
        .slice_last              (gold.slice_last),
        .slice_bank              (gold.slice_bank),
        .slice_row               (gold.slice_row),
        .inject_hit              (gold.inject_hit),
        .restore_valid           (gold.restore_valid),
        .restore_last            (gold.restore_last),
        .row_from_port           (gold.row_from_port),
        .row_from_pack           (gold.row_from_pack),
        .fold_save               (gold.fold_save),
        .fold_restore            (gold.fold_restore),
        .read_issue              (gold.read_issue),
        .read_row                (gold.read_row),
        .inject_enable_a         (gold.inject_enable_a),
        .inject_enable_b         (gold.inject_enable_b),
        .inject_before_encode    (gold.inject_before_encode),
        .inject_word             (gold.inject_word),
        .inject_bit_a            (gold.inject_bit_a),
        .inject_bit_b            (gold.inject_bit_b)
    );

    ist_sequencer_mutant #(
        .ROW_BITS (768)
    ) u_mutant (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .start_request           (start_request),
        .start_busy              (mutant_start_busy),
        .cfg_length              (cfg_length),
        .cfg_patterns            (cfg_patterns),
        .cfg_quiesce_timeout     (cfg_quiesce_timeout),
        .cfg_capture_timeout     (cfg_capture_timeout),
        .cfg_expected            (cfg_expected),
        .cfg_inject_ctrl         (cfg_inject_ctrl),
        .cfg_inject_bits         (cfg_inject_bits),
        .start_accepted          (mutant.start_accepted),
        .refused_length          (mutant.refused_length),
        .refused_busy            (mutant.refused_busy),
        .run_done                (mutant.run_done),
        .busy                    (mutant.busy),
        .phase                   (mutant.phase),
        .run_pass                (mutant.run_pass),
        .fault_cause             (mutant.fault_cause),
        .ecc_corrected_count     (mutant.ecc_corrected_count),
        .ecc_uncorrectable_count (mutant.ecc_uncorrectable_count),
        .quiesce_ack             (quiesce_ack),
        .capture_ack             (capture_ack),
        .quiesce_req             (mutant.quiesce_req),
        .capture_req             (mutant.capture_req),
        .core_release            (mutant.core_release),
        .fault                   (mutant.fault),
        .chain_se                (mutant.chain_se),
        .signature               (signature),
        .saved_crc               (saved_crc),
        .restored_crc            (restored_crc),
        .word_corrected          (word_corrected),
        .word_uncorrectable      (word_uncorrectable),
        .launch                  (mutant.launch),
        .restore_select          (mutant.restore_select),
        .unpack_slot             (mutant.unpack_slot),
        .save_valid              (mutant.save_valid),
        .misr_valid              (mutant.misr_valid),
        .slice_last              (mutant.slice_last),
        .slice_bank              (mutant.slice_bank),
        .slice_row               (mutant.slice_row),
        .inject_hit              (mutant.inject_hit),
        .restore_valid           (mutant.restore_valid),
        .restore_last            (mutant.restore_last),
        .row_from_port           (mutant.row_from_port),
        .row_from_pack           (mutant.row_from_pack),
        .fold_save               (mutant.fold_save),
        .fold_restore            (mutant.fold_restore),
        .read_issue              (mutant.read_issue),
        .read_row                (mutant.read_row),
        .inject_enable_a         (mutant.inject_enable_a),
        .inject_enable_b         (mutant.inject_enable_b),
        .inject_before_encode    (mutant.inject_before_encode),
        .inject_word             (mutant.inject_word),
        .inject_bit_a            (mutant.inject_bit_a),
        .inject_bit_b            (mutant.inject_bit_b)
    );

    // Take the ECC flags from the restore gearbox, with free rows
    // Its flags leave through a register of the same reset, so they are low in
    // reset, which a sequencer mutant may rely on.
    gearbox_unpack #(
        .ROW_BITS (768)
    ) u_unpack (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (1'b0),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (gold.unpack_slot),
        .slice              (restore_slice),
        .word_corrected     (word_corrected),
        .word_uncorrectable (word_uncorrectable)
    );

    // Compare the row, bank and last flags only where their users read them
    // The save memory, the pack gearbox and the CRC take them (and the row select
    // copies) only with save_valid,
    // the macro address only with read_issue, and the chain port the unpack slot
    // only at a launch with restore_select. Every other output counts in every cycle.
    always_comb begin
        used_mask = '1;
        if (QUALIFIED) begin
            if (!gold.save_valid) begin
                used_mask.slice_last = 1'b0;
                used_mask.slice_bank = '0;
                used_mask.row_from_port = '0;
                used_mask.row_from_pack = '0;
                used_mask.slice_row = '0;
                used_mask.inject_hit = 1'b0;
            end
            if (!gold.read_issue) begin
                used_mask.read_row = '0;
            end
            if (!(gold.launch && gold.restore_select)) begin
                used_mask.unpack_slot = '0;
            end
        end
        assert ((gold & used_mask) == (mutant & used_mask));
    end

    // Register busy with the start request, as the register file does for each copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gold_start_busy <= 1'b0;
            mutant_start_busy <= 1'b0;
        end else begin
            gold_start_busy <= gold.busy;
            mutant_start_busy <= mutant.busy;
        end
    end

    // Start from a reset when asked to
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (POWER_ON_RESET && !started) begin
            assume (!rst_n);
        end
    end

endmodule

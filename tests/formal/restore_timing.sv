// Restore read and launch timing

// The unpack miter takes these rules as assumptions on its free inputs, and
// this proof shows them on the sequencer and the save memory. A row loads into
// the unpack registers at the edge that ends a cycle with read_valid high.
module restore_timing (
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
    input logic [11:0]  word_corrected,
    input logic [11:0]  word_uncorrectable,
    input logic [767:0] save_row
);

    logic         launch;
    logic         restore_select;
    logic [2:0]   unpack_slot;
    logic         save_valid;
    logic         slice_last;
    logic [2:0]   slice_bank;
    logic [7:0]   slice_row;
    logic         inject_hit;
    logic         read_issue;
    logic [7:0]   read_row;
    logic         inject_enable_a;
    logic         inject_enable_b;
    logic         inject_before_encode;
    logic [3:0]   inject_word;
    logic [6:0]   inject_bit_a;
    logic [6:0]   inject_bit_b;
    logic         read_valid;

    // Unused outputs
    // verilator lint_off UNUSEDSIGNAL
    logic                 start_busy;
    logic         start_accepted;
    logic         refused_length;
    logic         refused_busy;
    logic         run_done;
    logic         busy;
    logic [2:0]   phase;
    logic         run_pass;
    logic [4:0]   fault_cause;
    logic [15:0]  ecc_corrected_count;
    logic [15:0]  ecc_uncorrectable_count;
    logic         quiesce_req;
    logic         capture_req;
    logic         core_release;
    logic         fault;
    logic         chain_se;
    logic         misr_valid;
    logic         restore_valid;
    logic         restore_last;
    logic [11:0]  row_from_port;
    logic [7:0]   row_from_pack;
    logic [3:0]   fold_save;
    logic [3:0]   fold_restore;
    logic [767:0] read_data;
    logic [95:0]  read_check;
    logic         macro_write;
    logic         macro_read;
    // verilator lint_on UNUSEDSIGNAL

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

    save_memory #(
        .ROW_BITS (768)
    ) u_memory (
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
        .read_valid           (read_valid),
        .read_data            (read_data),
        .read_check           (read_check),
        .macro_write          (macro_write),
        .macro_read           (macro_read)
    );

    // Follow the unpack loads since the last reset
    logic read_valid_before;
    logic row_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_before <= 1'b0;
            row_loaded <= 1'b0;
        end else begin
            read_valid_before <= read_valid;
            if (read_valid) begin
                row_loaded <= 1'b1;
            end
        end
    end

    // Check that slice 1 leaves only from a complete row, and rows never follow back to back
    logic slice_one_launch;

    assign slice_one_launch = launch && restore_select && unpack_slot[1];

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        assert (!(read_valid && read_valid_before));
        assert (!(slice_one_launch && read_valid));
        assert (!(slice_one_launch && !row_loaded));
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

// Restore gearbox against a mutated copy, between free read registers and the launch

// The read registers and the sequencer outputs are free registers on clk. The
// rules that tie them together are assumed here, and the restore timing proof
// shows them on the sequencer and the save memory with the same trackers.
module unpack_miter #(
    parameter bit POWER_ON_RESET = 1'b0,
    parameter int WORD = 7
) (
    input logic         clk,
    input logic         rst_n,
    input logic         next_read_valid,
    input logic [767:0] next_read_data,
    input logic [95:0]  next_read_check,
    input logic         next_launch,
    input logic         next_restore_select,
    input logic [2:0]   next_slot
);

    logic         read_valid;
    logic [767:0] read_data;
    logic [95:0]  read_check;
    logic         launch;
    logic         restore_select;
    logic [2:0]   slot;
    logic [255:0] gold_slice;
    logic [255:0] mutant_slice;
    logic [11:0]  gold_corrected;
    logic [11:0]  gold_uncorrectable;
    logic [11:0]  mutant_corrected;
    logic [11:0]  mutant_uncorrectable;

    // Drive the gearbox inputs from registers, as the save memory and the sequencer do
    // read_valid, launch and restore_select come from registers with the main reset,
    // and the rows and the slot from registers without one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            launch <= 1'b0;
            restore_select <= 1'b0;
        end else begin
            read_valid <= next_read_valid;
            launch <= next_launch;
            restore_select <= next_restore_select;
        end
    end

    always_ff @(posedge clk) begin
        read_data <= next_read_data;
        read_check <= next_read_check;
        slot <= next_slot;
    end

    // Unpack both copies
    gearbox_unpack #(
        .ROW_BITS (768)
    ) u_unpack_gold (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (1'b0),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (slot),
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
        .read_valid         (read_valid),
        .read_data          (read_data),
        .read_check         (read_check),
        .slot               (slot),
        .slice              (mutant_slice),
        .word_corrected     (mutant_corrected),
        .word_uncorrectable (mutant_uncorrectable)
    );

    // Compare the slices at every edge that loads the chain port
    // chain_si of the two copies can differ only after such an edge, and the chain
    // port loads restore_slice there only with restore_select. Comparing here keeps
    // the words that the mutation leaves alone out of the proof.
    logic slice_differs;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_differs <= 1'b0;
        end else if (launch) begin
            slice_differs <= restore_select && (gold_slice != mutant_slice);
        end
    end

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

    logic slice_one_launch;

    assign slice_one_launch = launch && restore_select && slot[1];

    // Start from a reset when asked to
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Gather the unpack register of the mutated word in both copies
    logic [65:0] gold_word;
    logic [65:0] mutant_word;
    logic [65:0] mutant_decoded;
    logic        words_agree;
    logic        mutant_loaded;

    assign gold_word = {u_unpack_gold.g_word[WORD].held, u_unpack_gold.g_word[WORD].corrected_flag,
                        u_unpack_gold.g_word[WORD].uncorrectable_flag};
    assign mutant_word = {u_unpack_mutant.g_word[WORD].held, u_unpack_mutant.g_word[WORD].corrected_flag,
                          u_unpack_mutant.g_word[WORD].uncorrectable_flag};
    assign mutant_decoded = {u_unpack_mutant.g_word[WORD].decoded, u_unpack_mutant.g_word[WORD].corrected,
                             u_unpack_mutant.g_word[WORD].uncorrectable};

    // State where the copies of the word may differ
    // The mutant loads the word at the falling edge inside a cycle with read_valid
    // high, and the RTL at the rising edge that ends it, from the same read
    // registers. A reset between the two leaves the mutant's word alone until the
    // next complete load, and clears row_loaded.
    assign mutant_loaded = read_valid && !clk;
    assign words_agree = (gold_word == mutant_word) || !row_loaded || mutant_loaded;

    // Take the timing rules, then compare the launches and the ECC flags in every step
    // The last three assertions are the invariant that makes the comparison inductive.
    always_comb begin
        if (POWER_ON_RESET && !started) begin
            assume (!rst_n);
        end
        assume (!(read_valid && read_valid_before));
        assume (!(slice_one_launch && read_valid));
        assume (!(slice_one_launch && !row_loaded));
        assert (!slice_differs);
        assert (gold_corrected == mutant_corrected);
        assert (gold_uncorrectable == mutant_uncorrectable);
        assert (words_agree);
        assert (!mutant_loaded || (mutant_word == mutant_decoded));
        assert (!u_unpack_gold.row_valid || row_loaded);
    end

endmodule

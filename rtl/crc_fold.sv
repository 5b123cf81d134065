// CRC-32 fold of one slice per cycle

module crc_fold (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         init,
    input  logic         save_valid,
    input  logic         save_last,
    input  logic [255:0] save_slice,
    input  logic         restore_valid,
    input  logic         restore_last,
    input  logic [255:0] restore_slice,
    input  logic [3:0]   fold_save,
    input  logic [3:0]   fold_restore,
    output logic [31:0]  saved_crc,
    output logic [31:0]  restored_crc
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Multiply by x modulo the generator
    function automatic logic [31:0] times_x(input logic [31:0] value);
        return {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'h0);
    endfunction

    // Return x to a power modulo the generator
    function automatic logic [31:0] x_power(input int power);
        logic [31:0] value;
        value = 32'h00000001;
        for (int step = 0; step < power; step++) begin
            value = times_x(value);
        end
        return value;
    endfunction

    // Find the state bits behind each next-state bit, mask b in bits 32b+31 to 32b
    // State bit i is worth x^(256+i) after a whole slice.
    function automatic logic [1023:0] state_masks();
        logic [1023:0] masks;
        logic [31:0]   column;
        column = x_power(256);
        for (int i = 0; i < 32; i++) begin
            for (int b = 0; b < 32; b++) begin
                masks[32*b + i] = column[b];
            end
            column = times_x(column);
        end
        return masks;
    endfunction

    // Find the chain bits behind each next-state bit, mask b in bits 256b+255 to 256b
    // Chain 0 enters first, so chain i is worth x^(287-i).
    function automatic logic [8191:0] data_masks();
        logic [8191:0] masks;
        logic [31:0]   column;
        column = x_power(32);
        for (int i = 255; i >= 0; i--) begin
            for (int b = 0; b < 32; b++) begin
                masks[256*b + i] = column[b];
            end
            column = times_x(column);
        end
        return masks;
    endfunction

    localparam logic [1023:0] STATE_MASKS = state_masks();
    localparam logic [8191:0] DATA_MASKS = data_masks();

    logic [255:0]      slice;
    logic [3:0][31:0]  partial_next;
    logic [3:0][31:0]  partial;
    logic [31:0]       fold;
    logic [31:0]       state;
    logic              fold_valid;
    logic              fold_save_last;
    logic              fold_restore_last;
    logic              partial_clock;
    logic              state_clock;

    // Pick the slice being folded
    // fold_save[g] and fold_restore[g] are copies of save_valid and restore_valid,
    // one pair for each chain group.
    for (genvar g = 0; g < 4; g++) begin : g_select
        assign slice[64*g +: 64] = (save_slice[64*g +: 64] & {64{fold_save[g]}})
                                 | (restore_slice[64*g +: 64] & {64{fold_restore[g]}});
    end

    // Sum each chain group into its own register
    for (genvar g = 0; g < 4; g++) begin : g_group
        for (genvar b = 0; b < 32; b++) begin : g_bit
            assign partial_next[g][b] = ^(slice[64*g +: 64] & DATA_MASKS[256*b + 64*g +: 64]);
        end
    end

    clock_gate u_partial_gate (
        .clk_in      (clk),
        .enable      (save_valid | restore_valid),
        .test_enable (scan_enable),
        .clk_out     (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        partial <= partial_next;
    end

    // Track the partial sums one cycle behind the slice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
            fold_save_last <= 1'b0;
            fold_restore_last <= 1'b0;
        end else begin
            fold_valid <= save_valid | restore_valid;
            fold_save_last <= save_valid & save_last;
            fold_restore_last <= restore_valid & restore_last;
        end
    end

    // Fold the state with the four partial sums
    for (genvar b = 0; b < 32; b++) begin : g_fold
        assign fold[b] = (^(state & STATE_MASKS[32*b +: 32])) ^ partial[0][b] ^ partial[1][b] ^ partial[2][b] ^ partial[3][b];
    end

    clock_gate u_state_gate (
        .clk_in      (clk),
        .enable      (init | fold_valid),
        .test_enable (scan_enable),
        .clk_out     (state_clock)
    );

    // Restart the state after each complete CRC, so that the restore begins from the initial value
    always_ff @(posedge state_clock) begin
        if (init | fold_save_last | fold_restore_last) begin
            state <= 32'hFFFFFFFF;
        end else begin
            state <= fold;
        end
    end

    // Latch each complete CRC
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saved_crc <= 32'h00000000;
            restored_crc <= 32'h00000000;
        end else begin
            if (fold_save_last) begin
                saved_crc <= fold;
            end
            if (fold_restore_last) begin
                restored_crc <= fold;
            end
        end
    end

endmodule

// Save gearbox, slices to rows

module gearbox_pack #(
    parameter int ROW_BITS = 768
) (
    input  logic                        clk,
    input  logic                        scan_enable,
    input  logic [255:0]                slice,
    input  logic                        slice_valid,
    input  logic [ROW_BITS/256-2:0]     slice_bank,
    input  logic [ROW_BITS/64-1:0]      row_from_port,
    input  logic [ROW_BITS/64-5:0]      row_from_pack,
    output logic [ROW_BITS-1:0]         row
);

    localparam int SLICES = ROW_BITS / 256;

    logic [SLICES-2:0][255:0] pack;

    // Hold the earlier slices of the row, one gate per pack register and chain group
    for (genvar k = 0; k < SLICES - 1; k++) begin : g_pack
        for (genvar g = 0; g < 4; g++) begin : g_group
            logic        pack_clock;
            logic [63:0] held;

            clock_gate u_gate (
                .clk_in      (clk),
                .enable      (slice_valid & slice_bank[k]),
                .test_enable (scan_enable),
                .clk_out     (pack_clock)
            );

            always_ff @(posedge pack_clock) begin
                held <= slice[64*g +: 64];
            end

            assign pack[k][64*g +: 64] = held;
        end
    end

    // Assemble the row around the slice in the port register
    // The bank of that slice is its place in the row. Earlier places come from the pack
    // registers and later ones are zero, which fills a partial last row. Each 64-bit
    // word has its own copy of the selects: row_from_port[w] is slice_bank of the
    // word's place, and row_from_pack[w] is set while a later place is in the port
    // register. The last place has no pack register and no pack select.
    for (genvar k = 0; k < SLICES; k++) begin : g_place
        for (genvar g = 0; g < 4; g++) begin : g_word
            localparam int W = 4 * k + g;

            if (k < SLICES - 1) begin : g_held
                assign row[64*W +: 64] = (slice[64*g +: 64] & {64{row_from_port[W]}})
                                       | (pack[k][64*g +: 64] & {64{row_from_pack[W]}});
            end else begin : g_last
                assign row[64*W +: 64] = slice[64*g +: 64] & {64{row_from_port[W]}};
            end
        end
    end

endmodule

// Save-memory macros with a free read port

// A_DOUT is left undriven, and the proofs make it a free input that may change
// in every step. They then hold for every content of the macros and for any
// read timing inside the cycle.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    // verilator lint_off UNUSEDSIGNAL
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM,
    // verilator lint_on UNUSEDSIGNAL
    output logic [63:0] A_DOUT
);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    // verilator lint_off UNUSEDSIGNAL
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [47:0] A_DIN,
    input  logic        A_DLY,
    input  logic [47:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [47:0] A_BIST_DIN,
    input  logic [47:0] A_BIST_BM,
    // verilator lint_on UNUSEDSIGNAL
    output logic [47:0] A_DOUT
);
endmodule

// Clock gate, always open

// The proof replaces the kit's gate with a wire, because single-clock SBY takes no
// derived clock. The registers behind it then load in every cycle. Every value that
// they can hold in the design, they can also hold here, because the rows they load
// are free inputs of the proof.
module clock_gate (
    input  logic clk_in,
    // verilator lint_off UNUSEDSIGNAL
    input  logic enable,
    input  logic test_enable,
    // verilator lint_on UNUSEDSIGNAL
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule

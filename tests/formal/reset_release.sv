// Extra edge of an early main reset release

module reset_release #(
    parameter bit POWER_ON_RESET = 1'b0,
    parameter int RESET_EDGES = 0
) (
    input logic         clk,
    input logic         axi_clk,
    input logic         rst_n,
    input logic         axi_rst_n,
    input logic [255:0] chain_so,
    input logic         capture_ack,
    input logic         quiesce_ack,
    input logic [11:0]  s_axi_awaddr,
    input logic         s_axi_awvalid,
    input logic [31:0]  s_axi_wdata,
    input logic [3:0]   s_axi_wstrb,
    input logic         s_axi_wvalid,
    input logic         s_axi_bready,
    input logic [11:0]  s_axi_araddr,
    input logic         s_axi_arvalid,
    input logic         s_axi_rready
);

    // Unused outputs
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0] chain_si;
    logic         chain_se;
    logic         capture_req;
    logic         quiesce_req;
    logic         core_release;
    logic         fault;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic [15:0]  dft_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    // Run the mutant block alone in functional mode
    brno_ist_mutant #(
        .ROW_BITS (768)
    ) u_mutant (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .test_clk      (1'b0),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .chain_so      (chain_so),
        .chain_si      (chain_si),
        .chain_se      (chain_se),
        .capture_req   (capture_req),
        .capture_ack   (capture_ack),
        .quiesce_req   (quiesce_req),
        .quiesce_ack   (quiesce_ack),
        .core_release  (core_release),
        .fault         (fault),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .dft_test_mode (1'b0),
        .dft_scan_en   (1'b0),
        .dft_scan_in   (16'h0000),
        .dft_scan_out  (dft_scan_out)
    );

    // Start from a reset when asked to
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Count the clk edges that sample rst_n low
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

    // Count the clk edges since the release of rst_n, up to three
    logic [1:0] release_edges;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_edges <= 2'd0;
        end else if (release_edges != 2'd3) begin
            release_edges <= release_edges + 2'd1;
        end
    end

    // Compare the registers of the main domain with their reset values
    // The proof script writes the include from the registers that rst_main_n
    // resets: in_reset_state compares all of them, and late_in_reset_state all
    // but the registers that the spec names as early.
    logic in_reset_state;
    logic late_in_reset_state;

`include "reset_state.svh"

    // Hold the resets to their length
    always_comb begin
        if (POWER_ON_RESET && !started) begin
            assume (!rst_n);
        end
        if (reset_seen && rst_n) begin
            assume (32'(reset_edges) >= RESET_EDGES);
        end
    end

    // Check the state that the extra edge leaves
    // The mutant leaves reset at the first edge after the release, one edge ahead
    // of the RTL, which then still holds every register of the main domain at its
    // reset value. After that extra edge only the early registers may differ
    // from it. The other assertions make this inductive.
    always_comb begin
        if (release_edges == 2'd2) begin
            assert (late_in_reset_state);
            assert (u_mutant.u_sequencer.phase == 3'd0);
            assert (!u_mutant.u_memory.write_now);
        end else if (release_edges != 2'd3) begin
            assert (in_reset_state);
        end
        if (release_edges == 2'd0) begin
            assert (u_mutant.u_main_reset.stage == 2'b00);
        end else begin
            assert (u_mutant.u_main_reset.stage == 2'b11);
        end
        if (release_edges == 2'd1) begin
            assert (!u_mutant.u_regs.u_main_reset_sync.stage[1]);
        end
        if (reset_edges != 5'd0) begin
            assert (!u_mutant.u_regs.u_main_reset_sync.stage[0]);
        end
        if (rst_n && (release_edges == 2'd0)) begin
            assert (reset_seen);
        end
    end

endmodule

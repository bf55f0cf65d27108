// Reset synchronizer for a reset requested from another clock domain
//
// The request passes two flops, so the reset both asserts and releases just after
// an edge of clk, and every register of the domain sees it at the same edge. rst_n
// still asserts at once, as chip reset must act without a clock.
module reset_request_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic request_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= request_n;
            stage2 <= stage1;
        end
    end

    // Bypassed in test mode like reset_sync, with a kit cell for the same reason
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule

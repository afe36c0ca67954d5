// Reset synchronizer wrapper

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    // Sample the raw reset in two stages
    always @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    // Bypass the synchronizer in test mode so that the port controls reset during capture
    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule

// Reset synchronizer

module tcn_reset_sync (
    input wire clk,
    input wire rst_n,
    input wire scan_mode,
    output wire reset
);

    reg sync_first;
    reg sync_second;

    // Sample the reset port
    always @(posedge clk) begin
        sync_first <= rst_n;
        sync_second <= sync_first;
    end

    // Bypass the flops in scan shift so that the port drives the reset directly
    assign reset = scan_mode ? ~rst_n : ~sync_second;

endmodule

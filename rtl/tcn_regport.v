// Register port

module tcn_regport (
    input wire reg_clk,
    input wire reg_reset,
    input wire reg_req,
    input wire reg_write,
    input wire [15:0] reg_addr,
    input wire [31:0] reg_wdata,
    output wire reg_ack,
    output wire [31:0] reg_rdata,
    input wire clk,
    input wire reset,
    input wire scan_en,
    input wire serve,
    output wire access_valid,
    output wire access_write,
    output wire [15:0] access_address,
    output wire [31:0] access_write_data,
    input wire access_done,
    input wire [31:0] access_read_data
);

    reg request_in;
    reg write_in;
    reg [15:0] address_in;
    reg [31:0] write_data_in;
    reg request_level;
    reg ack;
    reg [31:0] read_data_out;
    wire ack_sync;

    reg busy;
    reg core_ack;
    reg valid_pulse;
    reg captured_write;
    reg [15:0] captured_address;
    reg [31:0] captured_write_data;
    reg [31:0] read_data_hold;
    wire request_sync;

    wire start;
    wire finish;
    wire begin_access;
    wire end_access;

    // Register the request port
    always @(posedge reg_clk) begin
        request_in <= reg_req;
    end

    // Hold the access fields from the start of a request until its acknowledge
    wire port_clock;

    tcn_clock_gate u_port_gate (
        .clk(reg_clk),
        .enable(~request_level),
        .test_enable(scan_en),
        .gated_clk(port_clock)
    );

    always @(posedge port_clock) begin
        write_in <= reg_write;
        address_in <= reg_addr;
        write_data_in <= reg_wdata;
    end

    // Start a request only after the previous acknowledge has returned low
    assign start = request_in & ~request_level & ~ack & ~ack_sync;
    assign finish = request_level & ack_sync;

    always @(posedge reg_clk) begin
        if (reg_reset) begin
            request_level <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (start) begin
                request_level <= 1'b1;
            end else if (finish) begin
                request_level <= 1'b0;
            end
            if (finish) begin
                ack <= 1'b1;
            end else if (!request_in) begin
                ack <= 1'b0;
            end
        end
    end

    // Load the read data when the acknowledge arrives
    wire read_clock;

    tcn_clock_gate u_read_gate (
        .clk(reg_clk),
        .enable(finish),
        .test_enable(scan_en),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock) begin
        read_data_out <= read_data_hold;
    end

    // Pass the levels between the domains. The core reset leaves the request
    // level and the acknowledge level alone, so that neither is cut short.
    tcn_sync u_request_sync (
        .clk(clk),
        .reset(1'b0),
        .d(request_level),
        .q(request_sync)
    );

    tcn_sync u_ack_sync (
        .clk(reg_clk),
        .reset(reg_reset),
        .d(core_ack),
        .q(ack_sync)
    );

    // Serve one access per request level
    assign begin_access = request_sync & serve & ~busy & ~core_ack;
    assign end_access = busy & access_done;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            valid_pulse <= 1'b0;
        end else begin
            valid_pulse <= begin_access;
            if (begin_access) begin
                busy <= 1'b1;
            end else if (end_access) begin
                busy <= 1'b0;
            end
        end
    end

    // Acknowledge only a request that is still raised, so that a request
    // withdrawn by a register reset leaves no stray acknowledge. The core
    // reset does not touch the acknowledge: an access served before the reset
    // acts is acknowledged, also at the reset edge, and the level stays high
    // until the request falls.
    always @(posedge clk) begin
        if (end_access) begin
            core_ack <= request_sync;
        end else if (!request_sync) begin
            core_ack <= 1'b0;
        end
    end

    // Capture the held fields in the core domain
    wire capture_clock;

    tcn_clock_gate u_capture_gate (
        .clk(clk),
        .enable(begin_access),
        .test_enable(scan_en),
        .gated_clk(capture_clock)
    );

    always @(posedge capture_clock) begin
        captured_write <= write_in;
        captured_address <= address_in;
        captured_write_data <= write_data_in;
    end

    // Hold the read data for the register domain
    wire hold_clock;

    tcn_clock_gate u_hold_gate (
        .clk(clk),
        .enable(end_access),
        .test_enable(scan_en),
        .gated_clk(hold_clock)
    );

    always @(posedge hold_clock) begin
        read_data_hold <= access_read_data;
    end

    assign reg_ack = ack & ~reg_reset;
    assign reg_rdata = read_data_out;
    assign access_valid = valid_pulse & ~reset;
    assign access_write = captured_write;
    assign access_address = captured_address;
    assign access_write_data = captured_write_data;

endmodule

// Weight store

module tcn_weight_store #(
    parameter LANES = 32
) (
    input wire clk,
    input wire reset,
    input wire scan_mode,
    input wire scan_en,
    input wire read_valid,
    input wire [10:0] read_row,
    output wire [255:0] weight,
    input wire access_valid,
    input wire access_write,
    input wire [13:0] access_word,
    input wire [31:0] access_write_data,
    output wire access_done,
    output wire [31:0] access_read_data
);

    localparam BANKS = 6;

    reg read_pending;
    reg [BANKS-1:0] read_select;
    reg access_fetch;
    reg access_commit;
    reg access_finished;

    reg [255:0] weight_word;
    reg [255:0] staging;

    wire weight_clk;
    wire staging_clk;

    wire [256*BANKS-1:0] bank_data;
    wire [BANKS-1:0] bank_enable;

    // Choose the requester of the macro cycle
    wire access_busy = access_valid | access_commit;
    wire access_store = access_commit & access_write;
    wire bank_request = read_valid | access_valid | access_store;
    wire [2:0] bank_index = access_busy ? access_word[13:11] : read_row[10:8];
    wire [7:0] bank_address = access_busy ? access_word[10:3] : read_row[7:0];

    // Stage 2: macro reads and writes
    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            assign bank_enable[bank] = bank_request & (bank_index == bank);
        end
    endgenerate

    tcn_sram_256x256 u_bank0 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[0]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[255:0])
    );

    tcn_sram_256x256 u_bank1 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[1]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[511:256])
    );

    tcn_sram_256x256 u_bank2 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[2]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[767:512])
    );

    tcn_sram_256x256 u_bank3 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[3]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[1023:768])
    );

    tcn_sram_256x256 u_bank4 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[4]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[1279:1024])
    );

    tcn_sram_256x256 u_bank5 (
        .clk(clk),
        .scan_mode(scan_mode),
        .enable(bank_enable[5]),
        .write(access_store),
        .address(bank_address),
        .write_data(staging),
        .read_data(bank_data[1535:1280])
    );

    // Track reads and register accesses
    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_select <= {BANKS{1'b0}};
            access_fetch <= 1'b0;
            access_commit <= 1'b0;
            access_finished <= 1'b0;
        end else begin
            read_pending <= read_valid;
            read_select <= bank_enable & {BANKS{~access_store}};
            access_fetch <= access_valid;
            access_commit <= access_fetch;
            access_finished <= access_commit;
        end
    end

    assign access_done = access_finished;

    // Mux the read word by the registered bank select
    reg [255:0] read_word;
    integer index;

    always @(*) begin
        read_word = 256'd0;
        for (index = 0; index < BANKS; index = index + 1) begin
            read_word = read_word | (bank_data[256*index+:256] & {256{read_select[index]}});
        end
    end

    // Stage 3: weight register
    tcn_clock_gate u_weight_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gated_clk(weight_clk)
    );

    always @(posedge weight_clk) begin
        weight_word <= read_word;
    end

    assign weight = weight_word;

    // Merge the written word into the row
    reg [255:0] merged_word;
    integer word;

    always @(*) begin
        merged_word = read_word;
        for (word = 0; word < 8; word = word + 1) begin
            if (access_write && access_word[2:0] == word[2:0]) begin
                merged_word[32*word+:32] = access_write_data;
            end
        end
    end

    // Staging register for read-modify-write
    tcn_clock_gate u_staging_gate (
        .clk(clk),
        .enable(access_fetch),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= merged_word;
    end

    assign access_read_data = staging[32*access_word[2:0]+:32];

endmodule

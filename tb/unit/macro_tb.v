// SRAM model test

`timescale 1ns / 1ps

module macro_tb;

    reg clk = 1'b0;
    reg wide_enable = 1'b0;
    reg wide_write = 1'b0;
    reg [7:0] wide_address = 8'd0;
    reg [255:0] wide_write_data = 256'd0;
    wire [255:0] wide_read_data;
    reg narrow_enable = 1'b0;
    reg narrow_write = 1'b0;
    reg [7:0] narrow_address = 8'd0;
    reg [63:0] narrow_write_data = 64'd0;
    wire [63:0] narrow_read_data;
    integer errors = 0;
    integer i;
    reg [255:0] first_wide;
    reg [255:0] second_wide;
    reg [63:0] first_narrow;
    reg [63:0] second_narrow;

    always #0.5 clk = ~clk;

    fakeram7_256x256 u_wide (
        .clk(clk),
        .ce_in(wide_enable),
        .we_in(wide_write),
        .addr_in(wide_address),
        .wd_in(wide_write_data),
        .rd_out(wide_read_data)
    );

    fakeram_256x64 u_narrow (
        .clk(clk),
        .ce_in(narrow_enable),
        .we_in(narrow_write),
        .addr_in(narrow_address),
        .wd_in(narrow_write_data),
        .rd_out(narrow_read_data)
    );

    // Drive one access on both macros
    task access(input enable, input write, input [7:0] address, input [255:0] wide_data, input [63:0] narrow_data);
        begin
            @(negedge clk);
            wide_enable = enable;
            wide_write = write;
            wide_address = address;
            wide_write_data = wide_data;
            narrow_enable = enable;
            narrow_write = write;
            narrow_address = address;
            narrow_write_data = narrow_data;
            @(posedge clk);
            #0.1;
        end
    endtask

    task check(input [255:0] wide_expected, input [63:0] narrow_expected, input [8*24-1:0] what);
        begin
            if (wide_read_data !== wide_expected || narrow_read_data !== narrow_expected) begin
                $display("FAIL %0s: wide %h narrow %h, expected %h %h", what, wide_read_data, narrow_read_data, wide_expected, narrow_expected);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        $display("macro_tb: write twice, read the second value");
        for (i = 0; i < 64; i = i + 1) begin
            first_wide = {$random, $random, $random, $random, $random, $random, $random, $random};
            second_wide = ~first_wide ^ {8{$random}};
            first_narrow = {$random, $random};
            second_narrow = ~first_narrow ^ {2{$random}};
            access(1'b1, 1'b1, i * 4 + 1, first_wide, first_narrow);
            access(1'b1, 1'b1, i * 4 + 1, second_wide, second_narrow);
            check(first_wide, first_narrow, "read during write");
            access(1'b1, 1'b0, i * 4 + 1, 256'd0, 64'd0);
            check(second_wide, second_narrow, "second write");
            access(1'b0, 1'b0, i * 4 + 2, 256'd0, 64'd0);
            check(second_wide, second_narrow, "output held");
        end
        $display("macro_tb: 64 addresses checked, %0d errors", errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

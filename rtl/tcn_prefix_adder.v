// Parallel-prefix adder

module tcn_prefix_adder #(
    parameter WIDTH = 32
) (
    input wire [WIDTH-1:0] a,
    input wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);

    genvar level;
    genvar position;

    // Build the carry out of every position but the top one
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            for (position = 0; position < WIDTH - 1; position = position + 1) begin : g_position
                wire group_generate;
                wire group_propagate;

                if (level == 0) begin : g_bit
                    // Form the bit generate and propagate
                    assign group_generate = a[position] & b[position];
                    assign group_propagate = a[position] ^ b[position];
                end else if (((position >> (level - 1)) & 1) == 1) begin : g_join
                    // Merge the group with the one below it, Sklansky style
                    wire upper_generate = g_level[level-1].g_position[position].group_generate;
                    wire upper_propagate = g_level[level-1].g_position[position].group_propagate;
                    wire lower_generate = g_level[level-1].g_position[((position >> (level - 1)) << (level - 1)) - 1].group_generate;
                    wire lower_propagate = g_level[level-1].g_position[((position >> (level - 1)) << (level - 1)) - 1].group_propagate;

                    assign group_generate = upper_generate | (upper_propagate & lower_generate);
                    assign group_propagate = upper_propagate & lower_propagate;
                end else begin : g_pass
                    assign group_generate = g_level[level-1].g_position[position].group_generate;
                    assign group_propagate = g_level[level-1].g_position[position].group_propagate;
                end
            end
        end

        // Add the carry into each bit
        assign sum[0] = a[0] ^ b[0];

        for (position = 1; position < WIDTH; position = position + 1) begin : g_sum
            assign sum[position] = a[position] ^ b[position] ^ g_level[LEVELS].g_position[position-1].group_generate;
        end
    endgenerate

endmodule

// colour gain product, rounded: (colour * gain + 128) >> 8, the twelve bits that edge 10 holds. the ten
// partial products are reduced three rows to two in five levels, the rounding constant with them, and
// one row_adder adds the two rows that remain. synthesis had mapped the product as rows of adders
// with a carry chain of 16 gates at the end (Speed grade section of the specification).
module gain_product (
    input  logic [9:0]  colour,
    input  logic [9:0]  gain,
    output logic [11:0] corrected
);

    typedef logic [19:0] row_t;

    // three rows to two, bit by bit
    function automatic logic [1:0][19:0] compress(input row_t x, input row_t y, input row_t z);
        compress[0] = x ^ y ^ z;
        compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    row_t             rows [11];
    logic [1:0][19:0] level1 [3];
    logic [1:0][19:0] level2 [2];
    logic [1:0][19:0] level3;
    logic [1:0][19:0] level4;
    logic [1:0][19:0] level5;
    logic [1:0][19:0] level6;
    // the low byte of the sum only carries into bit 8
    /* verilator lint_off UNUSEDSIGNAL */
    row_t             total;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int index = 0; index < 10; index++) begin
            rows[index] = (row_t'(colour) & {20{gain[index]}}) << index;
        end
        rows[10] = row_t'(128);
    end

    // eleven rows: 11 -> 8 -> 6 -> 4 -> 3 -> 2
    for (genvar group = 0; group < 3; group++) begin : g_level1
        assign level1[group] = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    // level 1 leaves 6 rows and rows 9 and 10: 8 rows
    assign level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
    assign level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);
    // 4 rows and rows 9 and 10: 6 rows
    assign level3 = compress(level2[0][0], level2[0][1], rows[9]);
    assign level4 = compress(level2[1][0], level2[1][1], rows[10]);
    // 4 rows, then 3, then 2
    assign level5 = compress(level3[0], level3[1], level4[0]);
    assign level6 = compress(level5[0], level5[1], level4[1]);

    row_adder #(
        .WIDTH (20)
    ) u_adder (
        .a   (level6[0]),
        .b   (level6[1]),
        .sum (total)
    );

    assign corrected = total[19:8];

endmodule

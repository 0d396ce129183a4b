module color_correct (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sel_valid,
    input  logic [1:0]   sel_camera,
    input  logic         valid_in,
    input  logic [29:0]  rgb_in,
    input  logic [39:0]  gains,
    input  logic [395:0] matrices,
    output logic         valid_out,
    output logic [29:0]  rgb_out
);

    logic valid_gain;
    logic valid_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_gain <= 1'b0;
            valid_product <= 1'b0;
            valid_out <= 1'b0;
        end else begin
            valid_gain <= valid_in;
            valid_product <= valid_gain;
            valid_out <= valid_product;
        end
    end

    // camera select, edge 9
    logic       select_clk;
    logic [9:0] gain;
    logic [1:0] camera;

    clock_gate u_gate_select (
        .clk         (clk),
        .enable      (sel_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= '0;
            camera <= '0;
        end else begin
            gain <= gains[10*sel_camera +: 10];
            camera <= sel_camera;
        end
    end

    // matrix, edge 10
    // the matrix is selected one edge after the gain, from the camera held at edge 9,
    // to save a second 99-bit register. configuration beats wait for an empty pipeline,
    // so the coefficients cannot change in between
    logic        matrix_clk;
    logic [98:0] matrix;

    clock_gate u_gate_matrix (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk or negedge rst_n) begin
        if (!rst_n) begin
            matrix <= '0;
        end else begin
            matrix <= matrices[99*camera +: 99];
        end
    end

    logic product_clk;
    logic out_clk;

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (valid_gain),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (valid_product),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // one output channel per matrix row, R first
    for (genvar row = 0; row < 3; row++) begin : g_row
        logic             gain_clk;
        logic [2:0][11:0] corrected;
        logic [2:0][16:0] product_low;
        logic [2:0][16:0] product_high;
        logic [24:0]      total;
        logic [9:0]       result;

        // gain, edge 10
        // every row keeps its own copy of the corrected values behind its own gate, so
        // synthesis cannot merge them and the multiplier input fanout stays at eleven
        clock_gate u_gate_gain (
            .clk         (clk),
            .enable      (valid_in),
            .test_enable (scan_en),
            .gated_clk   (gain_clk)
        );

        always_ff @(posedge gain_clk or negedge rst_n) begin
            if (!rst_n) begin
                corrected <= '0;
            end else begin
                for (int channel = 0; channel < 3; channel++) begin
                    corrected[channel] <= 12'((20'(rgb_in[10*channel +: 10]) * 20'(gain) + 20'd128) >> 8);
                end
            end
        end

        // matrix products, edge 11
        // each product is kept as two partial products on the halves of the corrected
        // value to shorten this stage, and the edge 12 sum adds them
        always_ff @(posedge product_clk or negedge rst_n) begin
            if (!rst_n) begin
                product_low <= '0;
                product_high <= '0;
            end else begin
                for (int column = 0; column < 3; column++) begin
                    product_low[column] <= 17'(signed'(matrix[11*(3*row+column) +: 11]) * signed'({1'b0, corrected[2-column][5:0]}));
                    product_high[column] <= 17'(signed'(matrix[11*(3*row+column) +: 11]) * signed'({1'b0, corrected[2-column][11:6]}));
                end
            end
        end

        // sum, round and saturate, edge 12
        always_comb begin
            total = 25'sd128;
            for (int column = 0; column < 3; column++) begin
                total = total + 25'(signed'(product_low[column])) + 25'(signed'({product_high[column], 6'd0}));
            end
        end

        always_ff @(posedge out_clk or negedge rst_n) begin
            if (!rst_n) begin
                result <= '0;
            end else if (total[24]) begin
                result <= 10'd0;
            end else if (|total[23:18]) begin
                result <= 10'd1023;
            end else begin
                result <= total[17:8];
            end
        end

        assign rgb_out[10*(2-row) +: 10] = result;
    end

endmodule

module color_correct (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sel_valid,
    input  logic [3:0]   sel_camera,
    input  logic         valid_in,
    input  logic [29:0]  rgb_in,
    input  logic [39:0]  gains,
    input  logic [395:0] matrices,
    output logic         valid_out,
    output logic [29:0]  rgb_out
);

    localparam logic [24:0] SUM_OFFSET = 25'(128 - 3 * (1 << 16) - 3 * (1 << 22));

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
    // the camera is held five times and the gain once per channel, each copy behind its own
    // gate so that synthesis cannot merge them. one register would drive the whole matrix select
    logic [9:0]       gain_select;
    logic [4:0][3:0]  camera;
    logic [2:0][9:0]  gain;

    always_comb begin
        gain_select = '0;
        for (int index = 0; index < 4; index++) begin
            gain_select = gain_select | (gains[10*index +: 10] & {10{sel_camera[index]}});
        end
    end

    for (genvar copy = 0; copy < 5; copy++) begin : g_select
        logic       select_clk;
        logic [3:0] camera_copy;

        clock_gate u_gate_select (
            .clk         (clk),
            .enable      (sel_valid),
            .test_enable (scan_en),
            .gated_clk   (select_clk)
        );

        always_ff @(posedge select_clk or negedge rst_n) begin
            if (!rst_n) begin
                camera_copy <= '0;
            end else begin
                camera_copy <= sel_camera;
            end
        end

        assign camera[copy] = camera_copy;

        if (copy < 3) begin : g_gain
            logic [9:0] gain_copy;

            always_ff @(posedge select_clk or negedge rst_n) begin
                if (!rst_n) begin
                    gain_copy <= '0;
                end else begin
                    gain_copy <= gain_select;
                end
            end

            assign gain[copy] = gain_copy;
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

    // camera copy k selects matrix bits 20k to 20k+19
    always_ff @(posedge matrix_clk or negedge rst_n) begin
        if (!rst_n) begin
            matrix <= '0;
        end else begin
            for (int index = 0; index < 99; index++) begin
                matrix[index] <= |(camera[index/20] & {matrices[297+index], matrices[198+index], matrices[99+index], matrices[index]});
            end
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

    // gain products, one per channel, shared by the three rows
    logic [2:0][11:0] gain_corrected;

    for (genvar channel = 0; channel < 3; channel++) begin : g_gain_product
        gain_product u_gain_product (
            .colour    (rgb_in[10*channel +: 10]),
            .gain      (gain[channel]),
            .corrected (gain_corrected[channel])
        );
    end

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
                    corrected[channel] <= gain_corrected[channel];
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
        // each sign bit enters inverted and the offset subtracts its weight once, which equals
        // sign extension but keeps the sign bit from driving every upper bit of the adders
        always_comb begin
            total = SUM_OFFSET;
            for (int column = 0; column < 3; column++) begin
                total = total + 25'({~product_low[column][16], product_low[column][15:0]}) + 25'({~product_high[column][16], product_high[column][15:0], 6'd0});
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

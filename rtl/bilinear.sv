module bilinear (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         valid_in,
    input  logic [127:0] texels,
    input  logic [71:0]  hweights,
    input  logic [11:0]  vweights,
    output logic         valid_out,
    output logic [29:0]  rgb_out
);

    logic valid_product;
    logic valid_row;
    logic valid_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_product <= 1'b0;
            valid_row <= 1'b0;
            valid_column <= 1'b0;
            valid_out <= 1'b0;
        end else begin
            valid_product <= valid_in;
            valid_row <= valid_product;
            valid_column <= valid_row;
            valid_out <= valid_column;
        end
    end

    // horizontal products, edge 6
    logic             product_clk;
    logic [11:0][14:0] texel_product;
    logic [11:0]       vweight_product;

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            texel_product <= '0;
            vweight_product <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int channel = 0; channel < 3; channel++) begin
                    texel_product[3*bank+channel] <= 15'(texels[32*bank+10*channel +: 10]) * 15'(hweights[24*channel+6*bank +: 6]);
                end
            end
            vweight_product <= vweights;
        end
    end

    // horizontal sums, edge 7
    logic             row_clk;
    logic [5:0][9:0]  row_value;

    clock_gate u_gate_row (
        .clk         (clk),
        .enable      (valid_product),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_value <= '0;
        end else begin
            for (int row = 0; row < 2; row++) begin
                for (int channel = 0; channel < 3; channel++) begin
                    row_value[3*row+channel] <= 10'((16'(texel_product[6*row+channel]) + 16'(texel_product[6*row+3+channel]) + 16'd16) >> 5);
                end
            end
        end
    end

    // one vertical weight copy per channel, each behind its own gate to keep it apart
    logic [2:0][11:0] vweight_row;

    for (genvar channel = 0; channel < 3; channel++) begin : g_vweight
        logic        vweight_clk;
        logic [11:0] vweight_copy;

        clock_gate u_gate_vweight (
            .clk         (clk),
            .enable      (valid_product),
            .test_enable (scan_en),
            .gated_clk   (vweight_clk)
        );

        always_ff @(posedge vweight_clk or negedge rst_n) begin
            if (!rst_n) begin
                vweight_copy <= '0;
            end else begin
                vweight_copy <= vweight_product;
            end
        end

        assign vweight_row[channel] = vweight_copy;
    end

    // vertical products, edge 8
    logic             column_clk;
    logic [5:0][14:0] row_product;

    clock_gate u_gate_column (
        .clk         (clk),
        .enable      (valid_row),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_product <= '0;
        end else begin
            for (int row = 0; row < 2; row++) begin
                for (int channel = 0; channel < 3; channel++) begin
                    row_product[3*row+channel] <= 15'(row_value[3*row+channel]) * 15'(vweight_row[channel][6*row +: 6]);
                end
            end
        end
    end

    // vertical sum, edge 9
    logic out_clk;

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (valid_column),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            rgb_out <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                rgb_out[10*channel +: 10] <= 10'((16'(row_product[channel]) + 16'(row_product[3+channel]) + 16'd16) >> 5);
            end
        end
    end

endmodule

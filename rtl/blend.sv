module blend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid_in,
    input  logic [29:0] a_in,
    input  logic [29:0] b_in,
    input  logic [7:0]  w_in,
    output logic        valid_out,
    output logic [29:0] rgb_out
);

    logic valid_hold;
    logic valid_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_hold <= 1'b0;
            valid_product <= 1'b0;
            valid_out <= 1'b0;
        end else begin
            valid_hold <= valid_in;
            valid_product <= valid_hold;
            valid_out <= valid_product;
        end
    end

    // east column registers, edge 13
    logic        hold_clk;
    logic [29:0] a_hold;
    logic [29:0] b_hold;

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_hold <= '0;
            b_hold <= '0;
        end else begin
            a_hold <= a_in;
            b_hold <= b_in;
        end
    end

    // one weight copy per channel, each behind its own gate to keep it apart
    logic [2:0][7:0] weight_hold;

    for (genvar channel = 0; channel < 3; channel++) begin : g_weight
        logic       weight_clk;
        logic [7:0] weight_copy;

        clock_gate u_gate_weight (
            .clk         (clk),
            .enable      (valid_in),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk or negedge rst_n) begin
            if (!rst_n) begin
                weight_copy <= '0;
            end else begin
                weight_copy <= w_in;
            end
        end

        assign weight_hold[channel] = weight_copy;
    end

    // products, edge 14
    // A*w + B*(256-w) is taken as (A-B)*w + 256*B, one multiplier per channel. (A-B)*w
    // is kept as two partial products on the halves of w to shorten this stage, and the
    // edge 15 sum adds them
    logic             product_clk;
    logic [2:0][14:0] product_low;
    logic [2:0][14:0] product_high;
    logic [29:0]      b_product;

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (valid_hold),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= '0;
            product_high <= '0;
            b_product <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                product_low[channel] <= 15'(signed'(11'(a_hold[10*channel +: 10]) - 11'(b_hold[10*channel +: 10])) * signed'({1'b0, weight_hold[channel][3:0]}));
                product_high[channel] <= 15'(signed'(11'(a_hold[10*channel +: 10]) - 11'(b_hold[10*channel +: 10])) * signed'({1'b0, weight_hold[channel][7:4]}));
            end
            b_product <= b_hold;
        end
    end

    // sum and round, edge 15
    logic out_clk;

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (valid_product),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            rgb_out <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                rgb_out[10*channel +: 10] <= 10'((19'({b_product[10*channel +: 10], 8'd0}) + 19'(signed'({product_high[channel], 4'd0})) + 19'(signed'(product_low[channel])) + 19'd128) >> 8);
            end
        end
    end

endmodule

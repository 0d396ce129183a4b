module address_unit #(
    parameter int TILE_SLOTS = 16,
    localparam int SLOT_WIDTH = $clog2(TILE_SLOTS),
    localparam int WORD_WIDTH = 8 - SLOT_WIDTH,
    localparam int TILE_X_WIDTH = (TILE_SLOTS == 8) ? 7 : 8,
    localparam int TILE_Y_WIDTH = (TILE_SLOTS == 32) ? 9 : 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      entry_move,
    input  logic                      address_enable,
    input  logic                      stall,
    input  logic [75:0]               entry_fields,
    input  logic                      entry_first,
    input  logic                      entry_last,
    output logic                      lookup_valid,
    output logic [1:0]                camera_a,
    output logic [2*TILE_X_WIDTH-1:0] tile_x_a,
    output logic [2*TILE_Y_WIDTH-1:0] tile_y_a,
    output logic [4*WORD_WIDTH-1:0]   words_a,
    output logic [3:0]                needed_a,
    output logic [23:0]               hweights_a,
    output logic [11:0]               vweights_a,
    output logic [1:0]                camera_b,
    output logic [2*TILE_X_WIDTH-1:0] tile_x_b,
    output logic [2*TILE_Y_WIDTH-1:0] tile_y_b,
    output logic [4*WORD_WIDTH-1:0]   words_b,
    output logic [3:0]                needed_b,
    output logic [23:0]               hweights_b,
    output logic [11:0]               vweights_b,
    output logic [7:0]                blend_weight,
    output logic                      first,
    output logic                      last
);

    logic [7:0] weight;

    assign weight = entry_fields[71:64];

    logic [1:0][1:0]                camera_next;
    logic [1:0][2*TILE_X_WIDTH-1:0] tile_x_next;
    logic [1:0][2*TILE_Y_WIDTH-1:0] tile_y_next;
    logic [1:0][4*WORD_WIDTH-1:0]   words_next;
    logic [1:0][3:0]                needed_next;
    logic [1:0][23:0]               hweights_next;
    logic [1:0][11:0]               vweights_next;

    for (genvar source = 0; source < 2; source++) begin : g_source
        logic [15:0] x;
        logic [15:0] y;
        logic [10:0] x_texel;
        logic [10:0] y_texel;
        logic [4:0]  x_fraction;
        logic [4:0]  y_fraction;

        assign x = entry_fields[32*source +: 16];
        assign y = entry_fields[32*source+16 +: 16];
        assign x_texel = x[15:5];
        assign y_texel = y[15:5];
        assign camera_next[source] = entry_fields[72+2*source +: 2];

        // the last texel column and row take no weight from outside the frame
        assign x_fraction = (x_texel == 11'h7ff) ? 5'd0 : x[4:0];
        assign y_fraction = (y_texel == 11'h7ff) ? 5'd0 : y[4:0];

        // texel pairs of the bank columns and rows, texel bits 10:1
        logic [1:0][9:0] column;
        logic [1:0][9:0] row;

        assign column[0] = x_texel[10:1] + 10'(x_texel[0]);
        assign column[1] = x_texel[10:1];
        assign row[0] = y_texel[10:1] + 10'(y_texel[0]);
        assign row[1] = y_texel[10:1];

        // weights
        logic [1:0][5:0] hweight;
        logic [1:0][5:0] vweight;

        assign hweight[0] = x_texel[0] ? 6'(x_fraction) : 6'd32 - 6'(x_fraction);
        assign hweight[1] = x_texel[0] ? 6'd32 - 6'(x_fraction) : 6'(x_fraction);
        assign vweight[0] = y_texel[0] ? 6'(y_fraction) : 6'd32 - 6'(y_fraction);
        assign vweight[1] = y_texel[0] ? 6'd32 - 6'(y_fraction) : 6'(y_fraction);

        // tiles
        for (genvar side = 0; side < 2; side++) begin : g_side
            assign tile_x_next[source][side*TILE_X_WIDTH +: TILE_X_WIDTH] = column[side][9 -: TILE_X_WIDTH];
            assign tile_y_next[source][side*TILE_Y_WIDTH +: TILE_Y_WIDTH] = row[side][9 -: TILE_Y_WIDTH];
        end

        // banks
        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            logic weighted;

            assign hweights_next[source][6*bank +: 6] = hweight[bank%2];
            assign weighted = (hweight[bank%2] != 6'd0) && (vweight[bank/2] != 6'd0);

            if (source == 0) begin : g_source_a
                assign needed_next[source][bank] = weighted && (weight != 8'd0);
            end else begin : g_source_b
                assign needed_next[source][bank] = weighted;
            end

            if (TILE_SLOTS == 8) begin : g_wide
                assign words_next[source][bank*WORD_WIDTH +: WORD_WIDTH] = {column[bank%2][2], row[bank/2][1:0], column[bank%2][1:0]};
            end else if (TILE_SLOTS == 32) begin : g_half
                assign words_next[source][bank*WORD_WIDTH +: WORD_WIDTH] = {row[bank/2][0], column[bank%2][1:0]};
            end else begin : g_block
                assign words_next[source][bank*WORD_WIDTH +: WORD_WIDTH] = {row[bank/2][1:0], column[bank%2][1:0]};
            end
        end

        assign vweights_next[source] = {vweight[1], vweight[0]};
    end

    // address registers, edge 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= stall || entry_move;
        end
    end

    logic address_clk;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_enable),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            camera_a <= '0;
            tile_x_a <= '0;
            tile_y_a <= '0;
            words_a <= '0;
            needed_a <= '0;
            hweights_a <= '0;
            vweights_a <= '0;
            camera_b <= '0;
            tile_x_b <= '0;
            tile_y_b <= '0;
            words_b <= '0;
            needed_b <= '0;
            hweights_b <= '0;
            vweights_b <= '0;
            blend_weight <= '0;
            first <= 1'b0;
            last <= 1'b0;
        end else begin
            camera_a <= camera_next[0];
            tile_x_a <= tile_x_next[0];
            tile_y_a <= tile_y_next[0];
            words_a <= words_next[0];
            needed_a <= needed_next[0];
            hweights_a <= hweights_next[0];
            vweights_a <= vweights_next[0];
            camera_b <= camera_next[1];
            tile_x_b <= tile_x_next[1];
            tile_y_b <= tile_y_next[1];
            words_b <= words_next[1];
            needed_b <= needed_next[1];
            hweights_b <= hweights_next[1];
            vweights_b <= vweights_next[1];
            blend_weight <= weight;
            first <= entry_first;
            last <= entry_last;
        end
    end

endmodule

module tag_unit #(
    parameter int TILE_SLOTS = 16,
    localparam int SLOT_WIDTH = $clog2(TILE_SLOTS),
    localparam int WORD_WIDTH = 8 - SLOT_WIDTH,
    localparam int TILE_X_WIDTH = (TILE_SLOTS == 8) ? 7 : 8,
    localparam int TILE_Y_WIDTH = (TILE_SLOTS == 32) ? 9 : 8,
    localparam int KEY_WIDTH = 2 + TILE_Y_WIDTH + TILE_X_WIDTH
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      lookup_valid,
    input  logic [1:0]                lookup_camera,
    input  logic [2*TILE_X_WIDTH-1:0] lookup_tile_x,
    input  logic [2*TILE_Y_WIDTH-1:0] lookup_tile_y,
    input  logic [4*WORD_WIDTH-1:0]   lookup_words,
    input  logic [3:0]                lookup_needed,
    input  logic                      stall,
    output logic                      miss,
    output logic [3:0]                bank_miss,
    output logic [3:0]                rd_en,
    output logic [31:0]               rd_addr,
    input  logic                      allocate,
    input  logic [KEY_WIDTH-1:0]      allocate_key,
    input  logic                      fill_done,
    output logic [SLOT_WIDTH-1:0]     fill_slot,
    input  logic                      invalidate_all,
    input  logic [3:0]                invalidate_camera
);

    logic [TILE_SLOTS-1:0]                   tag_valid;
    logic [TILE_SLOTS-1:0][1:0]              tag_camera;
    logic [TILE_SLOTS-1:0][TILE_Y_WIDTH-1:0] tag_y;
    logic [TILE_SLOTS-1:0][TILE_X_WIDTH-1:0] tag_x;

    // compare per slot
    logic [TILE_SLOTS-1:0]      camera_match;
    logic [1:0][TILE_SLOTS-1:0] column_match;
    logic [1:0][TILE_SLOTS-1:0] row_match;
    logic [3:0][TILE_SLOTS-1:0] hit;

    for (genvar slot = 0; slot < TILE_SLOTS; slot++) begin : g_compare
        assign camera_match[slot] = tag_valid[slot] && (tag_camera[slot] == lookup_camera);

        for (genvar side = 0; side < 2; side++) begin : g_side
            assign column_match[side][slot] = tag_x[slot] == lookup_tile_x[side*TILE_X_WIDTH +: TILE_X_WIDTH];
            assign row_match[side][slot] = tag_y[slot] == lookup_tile_y[side*TILE_Y_WIDTH +: TILE_Y_WIDTH];
        end

        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            assign hit[bank][slot] = camera_match[slot] && column_match[bank%2][slot] && row_match[bank/2][slot];
        end
    end

    // miss reduction
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_miss[bank] = lookup_valid && lookup_needed[bank] && !(|hit[bank]);
        end
    end

    assign miss = |bank_miss;

    // slot index per bank
    logic [3:0][SLOT_WIDTH-1:0] hit_slot;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            hit_slot[bank] = '0;
            for (int slot = 0; slot < TILE_SLOTS; slot++) begin
                hit_slot[bank] = hit_slot[bank] | (hit[bank][slot] ? SLOT_WIDTH'(slot) : '0);
            end
        end
    end

    // tag stage, edge 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                rd_en[bank] <= lookup_valid && !stall && lookup_needed[bank];
            end
        end
    end

    logic stage_clk;

    clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                rd_addr[8*bank +: 8] <= {hit_slot[bank], lookup_words[bank*WORD_WIDTH +: WORD_WIDTH]};
            end
        end
    end

    // slots in use by the lookup
    logic [TILE_SLOTS-1:0] used;
    logic [TILE_SLOTS-1:0] used_slots;
    logic                  used_clk;

    always_comb begin
        used = '0;
        for (int bank = 0; bank < 4; bank++) begin
            used = used | (lookup_needed[bank] ? hit[bank] : '0);
        end
    end

    clock_gate u_gate_used (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (used_clk)
    );

    always_ff @(posedge used_clk or negedge rst_n) begin
        if (!rst_n) begin
            used_slots <= '0;
        end else begin
            used_slots <= used;
        end
    end

    // victim choice
    // the victim is registered one cycle after the compare that it excludes. the tags hold still
    // while the lookup stalls, and the refill unit allocates two cycles after it sees the miss.
    logic [SLOT_WIDTH-1:0]   pointer;
    logic [TILE_SLOTS-1:0]   at_or_after;
    logic [TILE_SLOTS-1:0]   candidate;
    logic [TILE_SLOTS-1:0]   free_candidate;
    logic [4*TILE_SLOTS-1:0] preference;
    logic [4*TILE_SLOTS-1:0] first;
    logic [TILE_SLOTS-1:0]   choice;
    logic [TILE_SLOTS-1:0]   victim_select;
    logic [SLOT_WIDTH-1:0]   victim;

    always_comb begin
        for (int slot = 0; slot < TILE_SLOTS; slot++) begin
            at_or_after[slot] = SLOT_WIDTH'(slot) >= pointer;
        end
    end

    assign candidate = ~used_slots;
    assign free_candidate = candidate & ~tag_valid;
    assign preference = {candidate & ~at_or_after, candidate & at_or_after, free_candidate & ~at_or_after, free_candidate & at_or_after};

    // first preferred slot, found by a prefix or of log depth
    logic [4*TILE_SLOTS-1:0] seen;

    always_comb begin
        seen = preference;
        for (int shift = 1; shift < 4*TILE_SLOTS; shift = 2*shift) begin
            seen = seen | (seen << shift);
        end
    end

    assign first = preference & ~(seen << 1);
    assign choice = first[0 +: TILE_SLOTS] | first[TILE_SLOTS +: TILE_SLOTS] | first[2*TILE_SLOTS +: TILE_SLOTS] | first[3*TILE_SLOTS +: TILE_SLOTS];

    logic victim_clk;

    clock_gate u_gate_victim (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (victim_clk)
    );

    always_ff @(posedge victim_clk or negedge rst_n) begin
        if (!rst_n) begin
            victim_select <= '0;
        end else begin
            victim_select <= choice;
        end
    end

    always_comb begin
        victim = '0;
        for (int slot = 0; slot < TILE_SLOTS; slot++) begin
            victim = victim | (victim_select[slot] ? SLOT_WIDTH'(slot) : '0);
        end
    end

    logic allocate_clk;

    clock_gate u_gate_allocate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= '0;
            fill_slot <= '0;
        end else begin
            pointer <= victim + SLOT_WIDTH'(1);
            fill_slot <= victim;
        end
    end

    // tag storage
    for (genvar slot = 0; slot < TILE_SLOTS; slot++) begin : g_slot
        logic key_clk;

        clock_gate u_gate_key (
            .clk         (clk),
            .enable      (allocate && victim_select[slot]),
            .test_enable (scan_en),
            .gated_clk   (key_clk)
        );

        always_ff @(posedge key_clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_camera[slot] <= '0;
                tag_y[slot] <= '0;
                tag_x[slot] <= '0;
            end else begin
                {tag_camera[slot], tag_y[slot], tag_x[slot]} <= allocate_key;
            end
        end

        // invalidation wins over a fill. the two never meet, since invalidations wait for the refill
        logic invalidate;
        logic filled;
        logic evicted;

        assign invalidate = invalidate_all || invalidate_camera[tag_camera[slot]];
        assign filled = fill_done && (fill_slot == SLOT_WIDTH'(slot));
        assign evicted = allocate && victim_select[slot];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_valid[slot] <= 1'b0;
            end else begin
                tag_valid[slot] <= !invalidate && (filled || (tag_valid[slot] && !evicted));
            end
        end
    end

    // hazards
    for (genvar bank = 0; bank < 4; bank++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && lookup_needed[bank]) || ((hit[bank] & (hit[bank] - 1'b1)) == '0));
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(fill_done && tag_valid[fill_slot]));
    assert property (@(posedge clk) disable iff (!rst_n) !(allocate && fill_done));
    assert property (@(posedge clk) disable iff (!rst_n) !allocate || ((victim_select != '0) && ((victim_select & used_slots) == '0)));

endmodule

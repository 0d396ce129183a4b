module mbist_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         mbist_en,
    input  logic [2:0]   mbist_sel,
    input  logic         mbist_a_men,
    input  logic         mbist_a_wen,
    input  logic         mbist_a_ren,
    input  logic [7:0]   mbist_a_addr,
    input  logic [31:0]  mbist_a_din,
    input  logic [31:0]  mbist_a_bm,
    input  logic         mbist_b_men,
    input  logic         mbist_b_wen,
    input  logic         mbist_b_ren,
    input  logic [7:0]   mbist_b_addr,
    input  logic [31:0]  mbist_b_din,
    input  logic [31:0]  mbist_b_bm,
    output logic         mbist_ready,
    output logic [31:0]  mbist_a_dout,
    output logic [31:0]  mbist_b_dout,
    input  logic         drained,
    output logic         bist_request,
    output logic         func_block,
    output logic         bist_en,
    output logic         invalidate_all,
    output logic [7:0]   macro_a_men,
    output logic [7:0]   macro_a_wen,
    output logic [7:0]   macro_a_ren,
    output logic [7:0]   macro_b_men,
    output logic [7:0]   macro_b_wen,
    output logic [7:0]   macro_b_ren,
    output logic [7:0]   bist_a_addr,
    output logic [31:0]  bist_a_din,
    output logic [31:0]  bist_a_bm,
    output logic [7:0]   bist_b_addr,
    output logic [31:0]  bist_b_din,
    output logic [31:0]  bist_b_bm,
    input  logic [255:0] macro_a_dout,
    input  logic [255:0] macro_b_dout
);

    typedef enum logic [3:0] {
        IDLE,
        DRAIN,
        BLOCK,
        SWITCH_ON,
        GUARD_ON,
        READY,
        LEAVE,
        SWITCH_OFF,
        GUARD_OFF,
        INVALIDATE
    } mode_t;

    logic  enable_request;
    mode_t mode;
    mode_t mode_next;

    // mode sequence
    always_comb begin
        mode_next = mode;
        case (mode)
            IDLE: begin
                if (enable_request) begin
                    mode_next = DRAIN;
                end
            end
            DRAIN: begin
                if (!enable_request) begin
                    mode_next = IDLE;
                end else if (drained) begin
                    mode_next = BLOCK;
                end
            end
            BLOCK: mode_next = SWITCH_ON;
            SWITCH_ON: mode_next = GUARD_ON;
            GUARD_ON: mode_next = READY;
            READY: begin
                if (!enable_request) begin
                    mode_next = LEAVE;
                end
            end
            LEAVE: mode_next = SWITCH_OFF;
            SWITCH_OFF: mode_next = GUARD_OFF;
            GUARD_OFF: mode_next = INVALIDATE;
            default: mode_next = IDLE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_request <= 1'b0;
            mode <= IDLE;
            bist_request <= 1'b0;
            func_block <= 1'b0;
            bist_en <= 1'b0;
            mbist_ready <= 1'b0;
            invalidate_all <= 1'b0;
        end else begin
            enable_request <= mbist_en;
            mode <= mode_next;
            bist_request <= mode_next != IDLE;
            func_block <= mode_next inside {BLOCK, SWITCH_ON, GUARD_ON, READY, LEAVE, SWITCH_OFF, GUARD_OFF, INVALIDATE};
            bist_en <= mode_next inside {SWITCH_ON, GUARD_ON, READY, LEAVE};
            mbist_ready <= mode_next == READY;
            invalidate_all <= mode_next == INVALIDATE;
        end
    end

    // port registers
    logic        input_clk;
    logic [2:0]  select;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;

    clock_gate u_gate_input (
        .clk         (clk),
        .enable      (enable_request | bist_request),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= '0;
            a_men <= 1'b0;
            a_wen <= 1'b0;
            a_ren <= 1'b0;
            bist_a_addr <= '0;
            bist_a_din <= '0;
            bist_a_bm <= '0;
            b_men <= 1'b0;
            b_wen <= 1'b0;
            b_ren <= 1'b0;
            bist_b_addr <= '0;
            bist_b_din <= '0;
            bist_b_bm <= '0;
        end else begin
            select <= mbist_sel;
            a_men <= mbist_a_men;
            a_wen <= mbist_a_wen;
            a_ren <= mbist_a_ren;
            bist_a_addr <= mbist_a_addr;
            bist_a_din <= mbist_a_din;
            bist_a_bm <= mbist_a_bm;
            b_men <= mbist_b_men;
            b_wen <= mbist_b_wen;
            b_ren <= mbist_b_ren;
            bist_b_addr <= mbist_b_addr;
            bist_b_din <= mbist_b_din;
            bist_b_bm <= mbist_b_bm;
        end
    end

    // macro enables, selected macro only
    logic [7:0] selected;

    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            selected[macro] = mbist_ready && select == 3'(macro);
        end
    end

    assign macro_a_men = selected & {8{a_men}};
    assign macro_a_wen = selected & {8{a_wen}};
    assign macro_a_ren = selected & {8{a_ren}};
    assign macro_b_men = selected & {8{b_men}};
    assign macro_b_wen = selected & {8{b_wen}};
    assign macro_b_ren = selected & {8{b_ren}};

    // read-back
    logic a_read_issued;
    logic b_read_issued;
    logic a_read_captured;
    logic b_read_captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_issued <= 1'b0;
            b_read_issued <= 1'b0;
            a_read_captured <= 1'b0;
            b_read_captured <= 1'b0;
        end else begin
            a_read_issued <= mbist_ready & a_men & a_ren;
            b_read_issued <= mbist_ready & b_men & b_ren;
            a_read_captured <= a_read_issued;
            b_read_captured <= b_read_issued;
        end
    end

    logic       select_issued_clk;
    logic [2:0] select_issued;

    clock_gate u_gate_select_issued (
        .clk         (clk),
        .enable      (mbist_ready & ((a_men & a_ren) | (b_men & b_ren))),
        .test_enable (scan_en),
        .gated_clk   (select_issued_clk)
    );

    always_ff @(posedge select_issued_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_issued <= '0;
        end else begin
            select_issued <= select;
        end
    end

    // read-back select, one-hot by macro
    // the select of the captured read is decoded when it is captured, so that the read-back mux is an
    // AND of each macro's word with its own select bit and an OR over the eight macros. a three-bit
    // select drove the 64 muxes of each port across the whole macro row and set the worst path at the
    // 165 MHz grade (Speed grade section of the specification). each port and each half word holds its
    // own copy behind its own gate, loaded on a read of that port, so that synthesis cannot merge the
    // copies and each select bit drives 16 gates. after reset the copies select macro 0, as the
    // three-bit select did.
    logic [1:0][1:0][7:0] selected_captured;

    for (genvar port = 0; port < 2; port++) begin : g_read_port
        for (genvar half = 0; half < 2; half++) begin : g_half
            logic select_captured_clk;

            clock_gate u_gate_select_captured (
                .clk         (clk),
                .enable      (port == 0 ? a_read_issued : b_read_issued),
                .test_enable (scan_en),
                .gated_clk   (select_captured_clk)
            );

            always_ff @(posedge select_captured_clk or negedge rst_n) begin
                if (!rst_n) begin
                    selected_captured[port][half] <= 8'd1;
                end else begin
                    for (int macro = 0; macro < 8; macro++) begin
                        selected_captured[port][half][macro] <= select_issued == 3'(macro);
                    end
                end
            end
        end
    end

    // read-back chains
    // the macros stand in four rows, a0 and a2 in the northern one down to b1 and b3 in the southern
    // one, with a0, a1, b0 and b1 in the west half and a2, a3, b2 and b3 in the east half (Bomura-SVC
    // Specification, Macro rows). the words of each half join in a chain that starts at its southern
    // macro and runs north, so that no word travels further than from its macro to the BIST registers
    // at the north edge, and the two chains meet at the output register. synthesis had joined the
    // eight words in an order of its own, from macro to macro across both halves
    // (u_mbist/mbist_b_dout[15], -0.97 ns at 6.06 ns after the detailed route of run main-1.5b).
    localparam int WEST [4] = '{5, 4, 1, 0};
    localparam int EAST [4] = '{7, 6, 3, 2};

    logic [1:0][4:0][31:0] west_chain;
    logic [1:0][4:0][31:0] east_chain;

    for (genvar port = 0; port < 2; port++) begin : g_chain_port
        assign west_chain[port][0] = '0;
        assign east_chain[port][0] = '0;

        for (genvar stage = 0; stage < 4; stage++) begin : g_stage
            mbist_readback #(
                .FIRST (stage == 0)
            ) u_west (
                .chain_in  (west_chain[port][stage]),
                .word      (port == 0 ? macro_a_dout[32*WEST[stage] +: 32] : macro_b_dout[32*WEST[stage] +: 32]),
                .selected  ({selected_captured[port][1][WEST[stage]], selected_captured[port][0][WEST[stage]]}),
                .chain_out (west_chain[port][stage+1])
            );

            mbist_readback #(
                .FIRST (stage == 0)
            ) u_east (
                .chain_in  (east_chain[port][stage]),
                .word      (port == 0 ? macro_a_dout[32*EAST[stage] +: 32] : macro_b_dout[32*EAST[stage] +: 32]),
                .selected  ({selected_captured[port][1][EAST[stage]], selected_captured[port][0][EAST[stage]]}),
                .chain_out (east_chain[port][stage+1])
            );
        end
    end

    logic [31:0] a_read_word;
    logic [31:0] b_read_word;

    assign a_read_word = west_chain[0][4] | east_chain[0][4];
    assign b_read_word = west_chain[1][4] | east_chain[1][4];

    logic a_out_clk;
    logic b_out_clk;

    clock_gate u_gate_a_out (
        .clk         (clk),
        .enable      (a_read_captured),
        .test_enable (scan_en),
        .gated_clk   (a_out_clk)
    );

    clock_gate u_gate_b_out (
        .clk         (clk),
        .enable      (b_read_captured),
        .test_enable (scan_en),
        .gated_clk   (b_out_clk)
    );

    always_ff @(posedge a_out_clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_a_dout <= '0;
        end else begin
            mbist_a_dout <= a_read_word;
        end
    end

    always_ff @(posedge b_out_clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_b_dout <= '0;
        end else begin
            mbist_b_dout <= b_read_word;
        end
    end

endmodule

module refill_unit #(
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
    input  logic                      stall,
    input  logic                      frame_start,
    input  logic [3:0]                bank_miss_a,
    input  logic [3:0]                bank_miss_b,
    input  logic [1:0]                camera_a,
    input  logic [2*TILE_X_WIDTH-1:0] tile_x_a,
    input  logic [2*TILE_Y_WIDTH-1:0] tile_y_a,
    input  logic [1:0]                camera_b,
    input  logic [2*TILE_X_WIDTH-1:0] tile_x_b,
    input  logic [2*TILE_Y_WIDTH-1:0] tile_y_b,
    input  logic [95:0]               bases,
    output logic                      allocate_a,
    output logic                      allocate_b,
    output logic [KEY_WIDTH-1:0]      allocate_key,
    input  logic [SLOT_WIDTH-1:0]     fill_slot_a,
    input  logic [SLOT_WIDTH-1:0]     fill_slot_b,
    output logic                      fill_done_a,
    output logic                      fill_done_b,
    output logic                      wr_en_a,
    output logic                      wr_en_b,
    output logic [7:0]                wr_addr,
    output logic [127:0]              wr_data,
    output logic                      busy,
    output logic                      m_axi_arvalid,
    input  logic                      m_axi_arready,
    output logic [31:0]               m_axi_araddr,
    output logic [7:0]                m_axi_arlen,
    output logic [2:0]                m_axi_arsize,
    output logic [1:0]                m_axi_arburst,
    input  logic                      m_axi_rvalid,
    output logic                      m_axi_rready,
    input  logic [127:0]              m_axi_rdata,
    input  logic [1:0]                m_axi_rresp,
    output logic                      status_rd_err
);

    localparam int BURST_BEATS = (TILE_SLOTS == 32) ? 8 : 16;
    localparam logic [WORD_WIDTH-1:0] LAST_BEAT = '1;

    assign m_axi_arlen = 8'(BURST_BEATS - 1);
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'd1;

    // request capture
    logic       request;
    logic       allocating;
    logic       active;
    logic       last_write;
    logic [7:0] pending_miss;
    logic       capture;

    assign busy = request || allocating || active;
    assign capture = stall && !busy;

    logic capture_clk;

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_miss <= '0;
        end else begin
            pending_miss <= {bank_miss_b, bank_miss_a};
        end
    end

    // first missing bank, source A banks 0 to 3 then source B
    logic [7:0]                choice;
    logic [7:0][KEY_WIDTH-1:0] bank_key;
    logic [KEY_WIDTH-1:0]      chosen_key;

    assign choice = pending_miss & (~pending_miss + 8'd1);

    for (genvar bank = 0; bank < 4; bank++) begin : g_key
        assign bank_key[bank] = {camera_a, tile_y_a[(bank/2)*TILE_Y_WIDTH +: TILE_Y_WIDTH], tile_x_a[(bank%2)*TILE_X_WIDTH +: TILE_X_WIDTH]};
        assign bank_key[4+bank] = {camera_b, tile_y_b[(bank/2)*TILE_Y_WIDTH +: TILE_Y_WIDTH], tile_x_b[(bank%2)*TILE_X_WIDTH +: TILE_X_WIDTH]};
    end

    always_comb begin
        chosen_key = '0;
        for (int index = 0; index < 8; index++) begin
            chosen_key = chosen_key | (choice[index] ? bank_key[index] : '0);
        end
    end

    // tile being fetched, with its camera base selected a cycle ahead of the address sum
    logic        fill_source;
    logic [1:0]  chosen_camera;
    logic [23:0] fill_base;
    logic        tile_clk;

    assign chosen_camera = chosen_key[KEY_WIDTH-1 -: 2];

    clock_gate u_gate_tile (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_source <= 1'b0;
            allocate_key <= '0;
            fill_base <= '0;
        end else begin
            fill_source <= |choice[7:4];
            allocate_key <= chosen_key;
            fill_base <= bases[24*chosen_camera +: 24];
        end
    end

    assign allocate_a = allocating && !fill_source;
    assign allocate_b = allocating && fill_source;

    // burst address
    logic [TILE_Y_WIDTH-1:0] key_y;
    logic [TILE_X_WIDTH-1:0] key_x;
    logic [15:0]             block;
    logic [31:0]             address;

    assign key_y = allocate_key[TILE_X_WIDTH +: TILE_Y_WIDTH];
    assign key_x = allocate_key[TILE_X_WIDTH-1:0];

    if (TILE_SLOTS == 8) begin : g_wide
        assign block = {key_y, key_x, 1'b0};
        assign address = {fill_base + 24'(block), 8'h00};
    end else if (TILE_SLOTS == 32) begin : g_half
        assign block = {key_y[8:1], key_x};
        assign address = {fill_base + 24'(block), key_y[0], 7'h00};
    end else begin : g_block
        assign block = {key_y, key_x};
        assign address = {fill_base + 24'(block), 8'h00};
    end

    // refill state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            allocating <= 1'b0;
            active <= 1'b0;
        end else begin
            request <= capture;
            allocating <= request;
            active <= allocating || (active && !last_write);
        end
    end

    // read address channel
    logic ar_handshake;
    logic second_burst;

    assign ar_handshake = m_axi_arvalid && m_axi_arready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else begin
            m_axi_arvalid <= allocating || (m_axi_arvalid && !(ar_handshake && !second_burst));
        end
    end

    logic address_clk;

    if (TILE_SLOTS == 8) begin : g_two_bursts
        // the second burst is requested right behind the first, before its data returns
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_burst <= 1'b0;
            end else begin
                second_burst <= allocating || (second_burst && !ar_handshake);
            end
        end

        clock_gate u_gate_address (
            .clk         (clk),
            .enable      (allocating || (ar_handshake && second_burst)),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                m_axi_araddr <= '0;
            end else begin
                m_axi_araddr <= allocating ? address : {m_axi_araddr[31:8] + 24'd1, 8'h00};
            end
        end
    end else begin : g_one_burst
        assign second_burst = 1'b0;

        clock_gate u_gate_address (
            .clk         (clk),
            .enable      (allocating),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                m_axi_araddr <= '0;
            end else begin
                m_axi_araddr <= address;
            end
        end
    end

    // read data port registers
    logic         r_handshake;
    logic         beat_valid;
    logic         beat_error;
    logic [127:0] beat_data;

    assign r_handshake = m_axi_rvalid && m_axi_rready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= r_handshake;
        end
    end

    logic beat_clk;

    clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (r_handshake),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= '0;
            beat_error <= 1'b0;
        end else begin
            beat_data <= m_axi_rdata;
            beat_error <= m_axi_rresp != 2'b00;
        end
    end

    // beat count wraps to zero at the end of every refill
    logic [WORD_WIDTH-1:0] beat_count;
    logic                  count_clk;
    logic                  final_beat;

    clock_gate u_gate_count (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= '0;
        end else begin
            beat_count <= beat_count + WORD_WIDTH'(1);
        end
    end

    assign final_beat = beat_valid && (beat_count == LAST_BEAT);

    // rready can stay high one cycle after the last beat because no other burst is outstanding then
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            last_write <= 1'b0;
        end else begin
            m_axi_rready <= allocating || (m_axi_rready && !final_beat);
            last_write <= final_beat;
        end
    end

    // read errors of the frame in progress, shown for the whole of the next frame. no refill is
    // outstanding at a frame start, but a beat at that edge would belong to the ending frame, so it
    // is counted there.
    logic frame_rd_err;
    logic rd_err_seen;

    assign rd_err_seen = frame_rd_err || (beat_valid && beat_error);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_rd_err <= 1'b0;
            status_rd_err <= 1'b0;
        end else begin
            frame_rd_err <= rd_err_seen && !frame_start;
            status_rd_err <= frame_start ? rd_err_seen : status_rd_err;
        end
    end

    // sram write requests
    assign wr_en_a = beat_valid && !fill_source;
    assign wr_en_b = beat_valid && fill_source;
    assign wr_addr = {fill_source ? fill_slot_b : fill_slot_a, beat_count};
    assign wr_data = beat_data;

    // the slot turns valid at the edge that writes its last word into the macros
    assign fill_done_a = last_write && !fill_source;
    assign fill_done_b = last_write && fill_source;

    assert property (@(posedge clk) disable iff (!rst_n) !request || (pending_miss != 8'd0));
    assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || active);

endmodule

module svc #(
    parameter int TILE_SLOTS = 8,
    localparam int SLOT_WIDTH = $clog2(TILE_SLOTS),
    localparam int WORD_WIDTH = 8 - SLOT_WIDTH,
    localparam int TILE_X_WIDTH = (TILE_SLOTS == 8) ? 7 : 8,
    localparam int TILE_Y_WIDTH = (TILE_SLOTS == 32) ? 9 : 8,
    localparam int KEY_WIDTH = 2 + TILE_Y_WIDTH + TILE_X_WIDTH
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         s_axis_lut_tvalid,
    output logic         s_axis_lut_tready,
    input  logic [127:0] s_axis_lut_tdata,
    input  logic [1:0]   s_axis_lut_tuser,
    input  logic         s_axis_lut_tlast,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [31:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    // beats are counted, so rlast is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         m_axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         m_axis_pix_tvalid,
    input  logic         m_axis_pix_tready,
    output logic [31:0]  m_axis_pix_tdata,
    output logic         m_axis_pix_tuser,
    output logic         m_axis_pix_tlast,
    input  logic         mbist_en,
    output logic         mbist_ready,
    input  logic [2:0]   mbist_sel,
    input  logic         mbist_a_men,
    input  logic         mbist_a_wen,
    input  logic         mbist_a_ren,
    input  logic [7:0]   mbist_a_addr,
    input  logic [31:0]  mbist_a_din,
    input  logic [31:0]  mbist_a_bm,
    output logic [31:0]  mbist_a_dout,
    input  logic         mbist_b_men,
    input  logic         mbist_b_wen,
    input  logic         mbist_b_ren,
    input  logic [7:0]   mbist_b_addr,
    input  logic [31:0]  mbist_b_din,
    input  logic [31:0]  mbist_b_bm,
    output logic [31:0]  mbist_b_dout,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    output logic         status_rd_err
);

    // scan chains are stitched after placement
    assign scan_out = '0;

    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    // entry register
    logic         stall;
    logic         lookup_valid;
    logic         refill_busy;
    logic         credit_available;
    logic         bist_request;
    logic         entry_move;
    logic         address_enable;
    logic         entry_loaded;
    logic [108:0] entry_fields;
    logic         entry_first;
    logic         entry_last;
    logic         frame_start;
    logic         config_write;
    logic         config_kind;
    logic [1:0]   config_camera;
    logic         drained;

    lut_input u_lut_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .s_axis_lut_tvalid (s_axis_lut_tvalid),
        .s_axis_lut_tready (s_axis_lut_tready),
        .s_axis_lut_tdata  (s_axis_lut_tdata),
        .s_axis_lut_tuser  (s_axis_lut_tuser),
        .s_axis_lut_tlast  (s_axis_lut_tlast),
        .stall             (stall),
        .lookup_valid      (lookup_valid),
        .refill_busy       (refill_busy),
        .credit_available  (credit_available),
        .bist_request      (bist_request),
        .entry_move        (entry_move),
        .address_enable    (address_enable),
        .entry_loaded      (entry_loaded),
        .entry_fields      (entry_fields),
        .entry_first       (entry_first),
        .entry_last        (entry_last),
        .frame_start       (frame_start),
        .config_write      (config_write),
        .config_kind       (config_kind),
        .config_camera     (config_camera),
        .drained           (drained)
    );

    // camera registers
    logic [39:0]  gains;
    logic [395:0] matrices;
    logic [95:0]  bases;
    logic [3:0]   base_write;

    config_regs u_config (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .config_write  (config_write),
        .config_kind   (config_kind),
        .config_camera (config_camera),
        .config_fields (entry_fields),
        .gains         (gains),
        .matrices      (matrices),
        .bases         (bases),
        .base_write    (base_write)
    );

    // address registers, edge 1
    logic [1:0]                camera_a;
    logic [2*TILE_X_WIDTH-1:0] tile_x_a;
    logic [2*TILE_Y_WIDTH-1:0] tile_y_a;
    logic [4*WORD_WIDTH-1:0]   words_a;
    logic [3:0]                needed_a;
    logic [23:0]               hweights_a;
    logic [11:0]               vweights_a;
    logic [1:0]                camera_b;
    logic [2*TILE_X_WIDTH-1:0] tile_x_b;
    logic [2*TILE_Y_WIDTH-1:0] tile_y_b;
    logic [4*WORD_WIDTH-1:0]   words_b;
    logic [3:0]                needed_b;
    logic [23:0]               hweights_b;
    logic [11:0]               vweights_b;
    logic [7:0]                blend_weight;
    logic                      lookup_first;
    logic                      lookup_last;

    address_unit #(
        .TILE_SLOTS (TILE_SLOTS)
    ) u_address (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .entry_move   (entry_move),
        .address_enable (address_enable),
        .stall        (stall),
        .entry_fields (entry_fields[75:0]),
        .entry_first  (entry_first),
        .entry_last   (entry_last),
        .lookup_valid (lookup_valid),
        .camera_a     (camera_a),
        .tile_x_a     (tile_x_a),
        .tile_y_a     (tile_y_a),
        .words_a      (words_a),
        .needed_a     (needed_a),
        .hweights_a   (hweights_a),
        .vweights_a   (vweights_a),
        .camera_b     (camera_b),
        .tile_x_b     (tile_x_b),
        .tile_y_b     (tile_y_b),
        .words_b      (words_b),
        .needed_b     (needed_b),
        .hweights_b   (hweights_b),
        .vweights_b   (vweights_b),
        .blend_weight (blend_weight),
        .first        (lookup_first),
        .last         (lookup_last)
    );

    // tag compare and tag stage, edge 2
    logic                  miss_a;
    logic                  miss_b;
    logic [3:0]            bank_miss_a;
    logic [3:0]            bank_miss_b;
    logic [3:0]            rd_en_a;
    logic [3:0]            rd_en_b;
    logic [31:0]           rd_addr_a;
    logic [31:0]           rd_addr_b;
    logic                  allocate_a;
    logic                  allocate_b;
    logic [KEY_WIDTH-1:0]  allocate_key;
    logic                  fill_done_a;
    logic                  fill_done_b;
    logic [SLOT_WIDTH-1:0] fill_slot_a;
    logic [SLOT_WIDTH-1:0] fill_slot_b;
    logic                  invalidate_all;
    logic                  bist_invalidate;

    assign stall = miss_a || miss_b;
    assign invalidate_all = frame_start || bist_invalidate;

    tag_unit #(
        .TILE_SLOTS (TILE_SLOTS)
    ) u_tag_a (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .lookup_camera     (camera_a),
        .lookup_tile_x     (tile_x_a),
        .lookup_tile_y     (tile_y_a),
        .lookup_words      (words_a),
        .lookup_needed     (needed_a),
        .stall             (stall),
        .miss              (miss_a),
        .bank_miss         (bank_miss_a),
        .rd_en             (rd_en_a),
        .rd_addr           (rd_addr_a),
        .allocate          (allocate_a),
        .allocate_key      (allocate_key),
        .fill_done         (fill_done_a),
        .fill_slot         (fill_slot_a),
        .invalidate_all    (invalidate_all),
        .invalidate_camera (base_write)
    );

    tag_unit #(
        .TILE_SLOTS (TILE_SLOTS)
    ) u_tag_b (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lookup_valid      (lookup_valid),
        .lookup_camera     (camera_b),
        .lookup_tile_x     (tile_x_b),
        .lookup_tile_y     (tile_y_b),
        .lookup_words      (words_b),
        .lookup_needed     (needed_b),
        .stall             (stall),
        .miss              (miss_b),
        .bank_miss         (bank_miss_b),
        .rd_en             (rd_en_b),
        .rd_addr           (rd_addr_b),
        .allocate          (allocate_b),
        .allocate_key      (allocate_key),
        .fill_done         (fill_done_b),
        .fill_slot         (fill_slot_b),
        .invalidate_all    (invalidate_all),
        .invalidate_camera (base_write)
    );

    // refill
    logic         wr_en_a;
    logic         wr_en_b;
    logic [7:0]   wr_addr;
    logic [127:0] wr_data;

    refill_unit #(
        .TILE_SLOTS (TILE_SLOTS)
    ) u_refill (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .stall         (stall),
        .frame_start   (frame_start),
        .bank_miss_a   (bank_miss_a),
        .bank_miss_b   (bank_miss_b),
        .camera_a      (camera_a),
        .tile_x_a      (tile_x_a),
        .tile_y_a      (tile_y_a),
        .camera_b      (camera_b),
        .tile_x_b      (tile_x_b),
        .tile_y_b      (tile_y_b),
        .bases         (bases),
        .allocate_a    (allocate_a),
        .allocate_b    (allocate_b),
        .allocate_key  (allocate_key),
        .fill_slot_a   (fill_slot_a),
        .fill_slot_b   (fill_slot_b),
        .fill_done_a   (fill_done_a),
        .fill_done_b   (fill_done_b),
        .wr_en_a       (wr_en_a),
        .wr_en_b       (wr_en_b),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .busy          (refill_busy),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .status_rd_err (status_rd_err)
    );

    // bist
    logic         func_block;
    logic         bist_en;
    logic [7:0]   macro_a_men;
    logic [7:0]   macro_a_wen;
    logic [7:0]   macro_a_ren;
    logic [7:0]   macro_b_men;
    logic [7:0]   macro_b_wen;
    logic [7:0]   macro_b_ren;
    logic [7:0]   bist_a_addr;
    logic [31:0]  bist_a_din;
    logic [31:0]  bist_a_bm;
    logic [7:0]   bist_b_addr;
    logic [31:0]  bist_b_din;
    logic [31:0]  bist_b_bm;
    logic [255:0] macro_a_dout;
    logic [255:0] macro_b_dout;

    mbist_port u_mbist (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .mbist_en       (mbist_en),
        .mbist_ready    (mbist_ready),
        .mbist_sel      (mbist_sel),
        .mbist_a_men    (mbist_a_men),
        .mbist_a_wen    (mbist_a_wen),
        .mbist_a_ren    (mbist_a_ren),
        .mbist_a_addr   (mbist_a_addr),
        .mbist_a_din    (mbist_a_din),
        .mbist_a_bm     (mbist_a_bm),
        .mbist_a_dout   (mbist_a_dout),
        .mbist_b_men    (mbist_b_men),
        .mbist_b_wen    (mbist_b_wen),
        .mbist_b_ren    (mbist_b_ren),
        .mbist_b_addr   (mbist_b_addr),
        .mbist_b_din    (mbist_b_din),
        .mbist_b_bm     (mbist_b_bm),
        .mbist_b_dout   (mbist_b_dout),
        .drained        (drained),
        .bist_request   (bist_request),
        .func_block     (func_block),
        .bist_en        (bist_en),
        .invalidate_all (bist_invalidate),
        .macro_a_men    (macro_a_men),
        .macro_a_wen    (macro_a_wen),
        .macro_a_ren    (macro_a_ren),
        .macro_b_men    (macro_b_men),
        .macro_b_wen    (macro_b_wen),
        .macro_b_ren    (macro_b_ren),
        .bist_a_addr    (bist_a_addr),
        .bist_a_din     (bist_a_din),
        .bist_a_bm      (bist_a_bm),
        .bist_b_addr    (bist_b_addr),
        .bist_b_din     (bist_b_din),
        .bist_b_bm      (bist_b_bm),
        .macro_a_dout   (macro_a_dout),
        .macro_b_dout   (macro_b_dout)
    );

    // sram banks, macro m = 4*source + bank
    logic [127:0] texels_a;
    logic [127:0] texels_b;

    sram_bank u_bank_a0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_a[0]),
        .rd_addr     (rd_addr_a[7:0]),
        .rd_data     (texels_a[31:0]),
        .wr_en       (wr_en_a),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[31:0]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[0]),
        .bist_a_wen  (macro_a_wen[0]),
        .bist_a_ren  (macro_a_ren[0]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[31:0]),
        .bist_b_men  (macro_b_men[0]),
        .bist_b_wen  (macro_b_wen[0]),
        .bist_b_ren  (macro_b_ren[0]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[31:0])
    );

    sram_bank u_bank_a1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_a[1]),
        .rd_addr     (rd_addr_a[15:8]),
        .rd_data     (texels_a[63:32]),
        .wr_en       (wr_en_a),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[63:32]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[1]),
        .bist_a_wen  (macro_a_wen[1]),
        .bist_a_ren  (macro_a_ren[1]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[63:32]),
        .bist_b_men  (macro_b_men[1]),
        .bist_b_wen  (macro_b_wen[1]),
        .bist_b_ren  (macro_b_ren[1]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[63:32])
    );

    sram_bank u_bank_a2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_a[2]),
        .rd_addr     (rd_addr_a[23:16]),
        .rd_data     (texels_a[95:64]),
        .wr_en       (wr_en_a),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[95:64]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[2]),
        .bist_a_wen  (macro_a_wen[2]),
        .bist_a_ren  (macro_a_ren[2]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[95:64]),
        .bist_b_men  (macro_b_men[2]),
        .bist_b_wen  (macro_b_wen[2]),
        .bist_b_ren  (macro_b_ren[2]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[95:64])
    );

    sram_bank u_bank_a3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_a[3]),
        .rd_addr     (rd_addr_a[31:24]),
        .rd_data     (texels_a[127:96]),
        .wr_en       (wr_en_a),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[127:96]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[3]),
        .bist_a_wen  (macro_a_wen[3]),
        .bist_a_ren  (macro_a_ren[3]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[127:96]),
        .bist_b_men  (macro_b_men[3]),
        .bist_b_wen  (macro_b_wen[3]),
        .bist_b_ren  (macro_b_ren[3]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[127:96])
    );

    sram_bank u_bank_b0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_b[0]),
        .rd_addr     (rd_addr_b[7:0]),
        .rd_data     (texels_b[31:0]),
        .wr_en       (wr_en_b),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[31:0]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[4]),
        .bist_a_wen  (macro_a_wen[4]),
        .bist_a_ren  (macro_a_ren[4]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[159:128]),
        .bist_b_men  (macro_b_men[4]),
        .bist_b_wen  (macro_b_wen[4]),
        .bist_b_ren  (macro_b_ren[4]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[159:128])
    );

    sram_bank u_bank_b1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_b[1]),
        .rd_addr     (rd_addr_b[15:8]),
        .rd_data     (texels_b[63:32]),
        .wr_en       (wr_en_b),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[63:32]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[5]),
        .bist_a_wen  (macro_a_wen[5]),
        .bist_a_ren  (macro_a_ren[5]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[191:160]),
        .bist_b_men  (macro_b_men[5]),
        .bist_b_wen  (macro_b_wen[5]),
        .bist_b_ren  (macro_b_ren[5]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[191:160])
    );

    sram_bank u_bank_b2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_b[2]),
        .rd_addr     (rd_addr_b[23:16]),
        .rd_data     (texels_b[95:64]),
        .wr_en       (wr_en_b),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[95:64]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[6]),
        .bist_a_wen  (macro_a_wen[6]),
        .bist_a_ren  (macro_a_ren[6]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[223:192]),
        .bist_b_men  (macro_b_men[6]),
        .bist_b_wen  (macro_b_wen[6]),
        .bist_b_ren  (macro_b_ren[6]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[223:192])
    );

    sram_bank u_bank_b3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rd_en       (rd_en_b[3]),
        .rd_addr     (rd_addr_b[31:24]),
        .rd_data     (texels_b[127:96]),
        .wr_en       (wr_en_b),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data[127:96]),
        .func_block  (func_block),
        .bist_en     (bist_en),
        .bist_a_men  (macro_a_men[7]),
        .bist_a_wen  (macro_a_wen[7]),
        .bist_a_ren  (macro_a_ren[7]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_a_dout (macro_a_dout[255:224]),
        .bist_b_men  (macro_b_men[7]),
        .bist_b_wen  (macro_b_wen[7]),
        .bist_b_ren  (macro_b_ren[7]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm),
        .bist_b_dout (macro_b_dout[255:224])
    );

    // sidebands beside the datapath
    logic        lookup_pass;
    logic        read_valid;
    logic [71:0] read_hweights_a;
    logic [11:0] read_vweights_a;
    logic [71:0] read_hweights_b;
    logic [11:0] read_vweights_b;
    logic [1:0]  read_camera_a;
    logic [1:0]  read_camera_b;
    logic [7:0]  read_weight;
    logic        read_first;
    logic        read_last;

    assign lookup_pass = lookup_valid && !stall;

    // the first stages of both sidebands load on every lookup, stalled or not, which keeps the stall
    // off their clock gates. a stalled entry's copy stands there as a bubble and loads again when the
    // entry passes

    pipe_delay #(
        .WIDTH (38),
        .DEPTH (4)
    ) u_sideband_read (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (lookup_pass),
        .load_in   (lookup_valid),
        .data_in   ({vweights_a, vweights_b, camera_a, camera_b, blend_weight, lookup_first, lookup_last}),
        .valid_out (read_valid),
        .data_out  ({read_vweights_a, read_vweights_b, read_camera_a, read_camera_b, read_weight, read_first, read_last})
    );

    // horizontal weights, one edge 5 copy per channel
    // each copy has its own pipe_delay and so its own gate, which keeps synthesis from
    // merging them. a single register would drive all three channel multipliers of its bank
    logic        fetch_valid;
    logic [23:0] fetch_hweights_a;
    logic [23:0] fetch_hweights_b;

    pipe_delay #(
        .WIDTH (48),
        .DEPTH (3)
    ) u_sideband_hweights (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (lookup_pass),
        .load_in   (lookup_valid),
        .data_in   ({hweights_a, hweights_b}),
        .valid_out (fetch_valid),
        .data_out  ({fetch_hweights_a, fetch_hweights_b})
    );

    for (genvar channel = 0; channel < 3; channel++) begin : g_hweights
        pipe_delay #(
            .WIDTH (48),
            .DEPTH (1)
        ) u_sideband_channel (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .scan_en   (scan_en),
            .valid_in  (fetch_valid),
            .load_in   (fetch_valid),
            .data_in   ({fetch_hweights_a, fetch_hweights_b}),
            .valid_out (),
            .data_out  ({read_hweights_a[24*channel +: 24], read_hweights_b[24*channel +: 24]})
        );
    end

    // cameras travel one-hot from here, so the coefficient selects need no decoder
    logic [3:0] read_onehot_a;
    logic [3:0] read_onehot_b;

    assign read_onehot_a = 4'b0001 << read_camera_a;
    assign read_onehot_b = 4'b0001 << read_camera_b;

    logic       select_valid;
    logic [3:0] select_camera_a;
    logic [3:0] select_camera_b;
    logic [7:0] select_weight;
    logic       select_first;
    logic       select_last;

    pipe_delay #(
        .WIDTH (18),
        .DEPTH (3)
    ) u_sideband_select (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (read_valid),
        .load_in   (read_valid),
        .data_in   ({read_onehot_a, read_onehot_b, read_weight, read_first, read_last}),
        .valid_out (select_valid),
        .data_out  ({select_camera_a, select_camera_b, select_weight, select_first, select_last})
    );

    logic       mix_valid;
    logic [7:0] mix_weight;
    logic       mix_first;
    logic       mix_last;

    pipe_delay #(
        .WIDTH (10),
        .DEPTH (4)
    ) u_sideband_mix (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (select_valid),
        .load_in   (select_valid),
        .data_in   ({select_weight, select_first, select_last}),
        .valid_out (mix_valid),
        .data_out  ({mix_weight, mix_first, mix_last})
    );

    logic pixel_valid;
    logic pixel_first;
    logic pixel_last;

    pipe_delay #(
        .WIDTH (2),
        .DEPTH (3)
    ) u_sideband_pixel (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (mix_valid),
        .load_in   (mix_valid),
        .data_in   ({mix_first, mix_last}),
        .valid_out (pixel_valid),
        .data_out  ({pixel_first, pixel_last})
    );

    // filters, edges 6 to 9
    logic        filtered_valid_a;
    logic        filtered_valid_b;
    logic [29:0] filtered_a;
    logic [29:0] filtered_b;

    bilinear u_bilinear_a (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (read_valid),
        .texels    (texels_a),
        .hweights  (read_hweights_a),
        .vweights  (read_vweights_a),
        .valid_out (filtered_valid_a),
        .rgb_out   (filtered_a)
    );

    bilinear u_bilinear_b (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (read_valid),
        .texels    (texels_b),
        .hweights  (read_hweights_b),
        .vweights  (read_vweights_b),
        .valid_out (filtered_valid_b),
        .rgb_out   (filtered_b)
    );

    // color correction, edges 9 to 12
    logic        corrected_valid_a;
    logic        corrected_valid_b;
    logic [29:0] corrected_a;
    logic [29:0] corrected_b;

    color_correct u_color_a (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (select_valid),
        .sel_camera (select_camera_a),
        .valid_in   (filtered_valid_a),
        .rgb_in     (filtered_a),
        .gains      (gains),
        .matrices   (matrices),
        .valid_out  (corrected_valid_a),
        .rgb_out    (corrected_a)
    );

    color_correct u_color_b (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (select_valid),
        .sel_camera (select_camera_b),
        .valid_in   (filtered_valid_b),
        .rgb_in     (filtered_b),
        .gains      (gains),
        .matrices   (matrices),
        .valid_out  (corrected_valid_b),
        .rgb_out    (corrected_b)
    );

    // blend, edges 13 to 15
    logic        blended_valid;
    logic [29:0] blended;

    blend u_blend (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid_in  (corrected_valid_a),
        .a_in      (corrected_a),
        .b_in      (corrected_b),
        .w_in      (mix_weight),
        .valid_out (blended_valid),
        .rgb_out   (blended)
    );

    // output fifo and pixel register, edges 16 and 17
    output_fifo u_output (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .entry_loaded      (entry_loaded),
        .credit_available  (credit_available),
        .write_valid       (blended_valid),
        .write_rgb         (blended),
        .write_first       (pixel_first),
        .write_last        (pixel_last),
        .m_axis_pix_tvalid (m_axis_pix_tvalid),
        .m_axis_pix_tready (m_axis_pix_tready),
        .m_axis_pix_tdata  (m_axis_pix_tdata),
        .m_axis_pix_tuser  (m_axis_pix_tuser),
        .m_axis_pix_tlast  (m_axis_pix_tlast)
    );

    // pipeline alignment
    assert property (@(posedge clk) disable iff (!rst_n) filtered_valid_a == filtered_valid_b);
    assert property (@(posedge clk) disable iff (!rst_n) corrected_valid_a == corrected_valid_b);
    assert property (@(posedge clk) disable iff (!rst_n) corrected_valid_a == mix_valid);
    assert property (@(posedge clk) disable iff (!rst_n) blended_valid == pixel_valid);

    // invalidations never meet a refill, so a filled slot never turns valid with stale data
    assert property (@(posedge clk) disable iff (!rst_n) !(refill_busy && (invalidate_all || (base_write != 4'd0))));

    // a read and a refill write never meet on one slot at the same macro edge
    for (genvar bank = 0; bank < 4; bank++) begin : g_collision
        assert property (@(posedge clk) disable iff (!rst_n) !(wr_en_a && rd_en_a[bank] && (rd_addr_a[8*bank+7 -: SLOT_WIDTH] == wr_addr[7 -: SLOT_WIDTH])));
        assert property (@(posedge clk) disable iff (!rst_n) !(wr_en_b && rd_en_b[bank] && (rd_addr_b[8*bank+7 -: SLOT_WIDTH] == wr_addr[7 -: SLOT_WIDTH])));
    end

endmodule

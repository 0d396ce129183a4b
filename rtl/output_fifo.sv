module output_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        entry_loaded,
    output logic        credit_available,
    input  logic        write_valid,
    input  logic [29:0] write_rgb,
    input  logic        write_first,
    input  logic        write_last,
    output logic        m_axis_pix_tvalid,
    input  logic        m_axis_pix_tready,
    output logic [31:0] m_axis_pix_tdata,
    output logic        m_axis_pix_tuser,
    output logic        m_axis_pix_tlast
);

    localparam int HIT_LATENCY = 17;

    // an entry holds its credit from the load edge to the handoff edge one cycle after tvalid rises,
    // and the check sees the count before that edge's handoff. one more credit would let a backlog
    // from an output stall persist and make every later hit late.
    localparam int CREDITS = HIT_LATENCY + 2;
    localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

    logic handoff;
    logic pixel_load;
    logic empty;

    assign handoff = m_axis_pix_tvalid && m_axis_pix_tready;

    // credit counter
    // entry_loaded arrives one cycle after its load edge to keep the stall logic off the long wire
    // from the west column. the count plus that flag is the number outstanding.
    logic [COUNT_WIDTH-1:0] counted;
    logic [COUNT_WIDTH-1:0] outstanding;
    logic                   credit_clk;

    clock_gate u_gate_credit (
        .clk         (clk),
        .enable      (entry_loaded || handoff),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= '0;
        end else begin
            counted <= counted + COUNT_WIDTH'(entry_loaded) - COUNT_WIDTH'(handoff);
        end
    end

    assign outstanding = counted + COUNT_WIDTH'(entry_loaded);
    assign credit_available = outstanding < COUNT_WIDTH'(CREDITS);

    // pointers
    localparam int POINTER_WIDTH = $clog2(CREDITS);
    localparam logic [POINTER_WIDTH-1:0] LAST_WORD = POINTER_WIDTH'(CREDITS - 1);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic                     write_clk;
    logic                     read_clk;

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= (write_pointer == LAST_WORD) ? '0 : write_pointer + POINTER_WIDTH'(1);
        end
    end

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (pixel_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= (read_pointer == LAST_WORD) ? '0 : read_pointer + POINTER_WIDTH'(1);
        end
    end

    // the credits keep at most CREDITS - 1 words stored, so equal pointers always mean empty
    assign empty = write_pointer == read_pointer;
    assign pixel_load = !empty && (!m_axis_pix_tvalid || m_axis_pix_tready);

    // storage, written at edge 16
    logic [CREDITS-1:0][31:0] storage;

    for (genvar index = 0; index < CREDITS; index++) begin : g_word
        logic        word_clk;
        logic [31:0] word;

        clock_gate u_gate_word (
            .clk         (clk),
            .enable      (write_valid && (write_pointer == POINTER_WIDTH'(index))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= {write_first, write_last, write_rgb};
            end
        end

        assign storage[index] = word;
    end

    // head select, decoded ahead of the and-or to keep the pointer fanout low
    logic [CREDITS-1:0] read_select;
    logic [31:0]        head;

    always_comb begin
        head = '0;
        for (int index = 0; index < CREDITS; index++) begin
            read_select[index] = read_pointer == POINTER_WIDTH'(index);
            head = head | (read_select[index] ? storage[index] : '0);
        end
    end

    // pixel register, edge 17
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_pix_tvalid <= 1'b0;
        end else begin
            m_axis_pix_tvalid <= !empty || (m_axis_pix_tvalid && !m_axis_pix_tready);
        end
    end

    logic        pixel_clk;
    logic [29:0] pixel_rgb;

    clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      (pixel_load),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_pix_tuser <= 1'b0;
            m_axis_pix_tlast <= 1'b0;
            pixel_rgb <= '0;
        end else begin
            m_axis_pix_tuser <= head[31];
            m_axis_pix_tlast <= head[30];
            pixel_rgb <= head[29:0];
        end
    end

    assign m_axis_pix_tdata = {2'b00, pixel_rgb};

    assert property (@(posedge clk) disable iff (!rst_n) outstanding <= COUNT_WIDTH'(CREDITS));

endmodule

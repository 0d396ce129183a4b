module sram_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        func_block,
    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic [31:0] bist_a_bm,
    output logic [31:0] bist_a_dout,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    input  logic [31:0] bist_b_bm,
    output logic [31:0] bist_b_dout
);

    logic        read_issue;
    logic        read_pending;
    logic        write_issue;
    logic        bist_a_pending;
    logic        bist_b_pending;
    logic        port_a_enable;
    logic        port_b_enable;

    assign port_a_enable = read_issue & ~func_block;
    assign port_b_enable = write_issue & ~func_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_pending <= 1'b0;
            write_issue <= 1'b0;
            bist_a_pending <= 1'b0;
            bist_b_pending <= 1'b0;
        end else begin
            read_issue <= rd_en;
            read_pending <= port_a_enable;
            write_issue <= wr_en;
            bist_a_pending <= bist_a_men & bist_a_ren;
            bist_b_pending <= bist_b_men & bist_b_ren;
        end
    end

    // read address, edge 3
    logic       read_address_clk;
    logic [7:0] read_address;

    clock_gate u_gate_read_address (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always_ff @(posedge read_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= '0;
        end else begin
            read_address <= rd_addr;
        end
    end

    // write registers
    logic        write_clk;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
            write_data <= '0;
        end else begin
            write_address <= wr_addr;
            write_data <= wr_data;
        end
    end

    // macro
    logic [31:0] port_a_dout;
    logic [31:0] port_b_dout;

    sram_2p_256x32 u_sram (
        .a_clk       (clk),
        .a_men       (port_a_enable),
        .a_wen       (1'b0),
        .a_ren       (port_a_enable),
        .a_addr      (read_address),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (port_a_dout),
        .a_bist_clk  (clk),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .a_bist_bm   (bist_a_bm),
        .b_clk       (clk),
        .b_men       (port_b_enable),
        .b_wen       (port_b_enable),
        .b_ren       (1'b0),
        .b_addr      (write_address),
        .b_din       (write_data),
        .b_bm        (32'hFFFF_FFFF),
        .b_dout      (port_b_dout),
        .b_bist_clk  (clk),
        .b_bist_en   (bist_en),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din),
        .b_bist_bm   (bist_b_bm)
    );

    // read data, edge 5
    // a_dout goes straight into this register because the macro clock to output leaves
    // little room in the cycle. it loads only for a read and is reset to 0 to keep
    // unwritten words out of the filter
    logic read_data_clk;

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else begin
            rd_data <= port_a_dout;
        end
    end

    // bist capture
    // each capture loads only after a bist read on its own port, to keep a dout that the
    // macro has not driven yet out of the read-back path
    logic bist_a_clk;
    logic bist_b_clk;

    clock_gate u_gate_bist_a (
        .clk         (clk),
        .enable      (bist_a_pending),
        .test_enable (scan_en),
        .gated_clk   (bist_a_clk)
    );

    clock_gate u_gate_bist_b (
        .clk         (clk),
        .enable      (bist_b_pending),
        .test_enable (scan_en),
        .gated_clk   (bist_b_clk)
    );

    always_ff @(posedge bist_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_dout <= '0;
        end else begin
            bist_a_dout <= port_a_dout;
        end
    end

    always_ff @(posedge bist_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_b_dout <= '0;
        end else begin
            bist_b_dout <= port_b_dout;
        end
    end

    logic memory_enabled;

    assign memory_enabled = port_a_enable | port_b_enable | bist_a_men | bist_b_men;

    // no memory enable in the cycle before, of or after a bist_en change
    men_low_around_bist_switch: assert property (@(posedge clk) disable iff (!rst_n) !memory_enabled || (bist_en == $past(bist_en) && $past(bist_en) == $past(bist_en, 2)));
    men_low_before_bist_switch: assert property (@(posedge clk) disable iff (!rst_n) !$past(memory_enabled) || bist_en == $past(bist_en));

endmodule

`timescale 1ns/1ps

module reset_x_tb;

    reg clk = 1'b0;
    reg rst_n = 1'bx;
    reg skip_reset;
    integer unknown = 0;
    integer cycle;

    always #3.367 clk = ~clk;

    wire s_axis_lut_tready;
    wire m_axi_arvalid;
    wire m_axi_rready;
    wire m_axis_pix_tvalid;
    wire mbist_ready;
    wire status_rd_err;
    wire [31:0] m_axi_araddr;
    wire [7:0] m_axi_arlen;
    wire [2:0] m_axi_arsize;
    wire [1:0] m_axi_arburst;
    wire [31:0] m_axis_pix_tdata;
    wire m_axis_pix_tuser;
    wire m_axis_pix_tlast;
    wire [31:0] mbist_a_dout;
    wire [31:0] mbist_b_dout;
    wire [7:0] scan_out;

    // every input held at a known idle value
    svc dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_lut_tvalid (1'b0),
        .s_axis_lut_tready (s_axis_lut_tready),
        .s_axis_lut_tdata  (128'd0),
        .s_axis_lut_tuser  (2'd0),
        .s_axis_lut_tlast  (1'b0),
        .m_axi_arvalid     (m_axi_arvalid),
        .m_axi_arready     (1'b0),
        .m_axi_araddr      (m_axi_araddr),
        .m_axi_arlen       (m_axi_arlen),
        .m_axi_arsize      (m_axi_arsize),
        .m_axi_arburst     (m_axi_arburst),
        .m_axi_rvalid      (1'b0),
        .m_axi_rready      (m_axi_rready),
        .m_axi_rdata       (128'd0),
        .m_axi_rresp       (2'd0),
        .m_axi_rlast       (1'b0),
        .m_axis_pix_tvalid (m_axis_pix_tvalid),
        .m_axis_pix_tready (1'b1),
        .m_axis_pix_tdata  (m_axis_pix_tdata),
        .m_axis_pix_tuser  (m_axis_pix_tuser),
        .m_axis_pix_tlast  (m_axis_pix_tlast),
        .mbist_en          (1'b0),
        .mbist_ready       (mbist_ready),
        .mbist_sel         (3'd0),
        .mbist_a_men       (1'b0),
        .mbist_a_wen       (1'b0),
        .mbist_a_ren       (1'b0),
        .mbist_a_addr      (8'd0),
        .mbist_a_din       (32'd0),
        .mbist_a_bm        (32'd0),
        .mbist_a_dout      (mbist_a_dout),
        .mbist_b_men       (1'b0),
        .mbist_b_wen       (1'b0),
        .mbist_b_ren       (1'b0),
        .mbist_b_addr      (8'd0),
        .mbist_b_din       (32'd0),
        .mbist_b_bm        (32'd0),
        .mbist_b_dout      (mbist_b_dout),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (8'd0),
        .scan_out          (scan_out),
        .status_rd_err     (status_rd_err)
    );

    wire [5:0] control = {s_axis_lut_tready, m_axi_arvalid, m_axi_rready, m_axis_pix_tvalid, mbist_ready, status_rd_err};

    // reset of the specification's minimum length, from an unknown start
    initial begin
        skip_reset = $test$plusargs("skip_reset");
        repeat (2) @(posedge clk);
        rst_n = skip_reset ? 1'bx : 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = skip_reset ? 1'bx : 1'b1;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("cycle %0d after reset: control outputs tready arvalid rready pix_tvalid mbist_ready rd_err = %b", cycle, control);
            end
        end
        if (^{m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axis_pix_tdata, m_axis_pix_tuser, m_axis_pix_tlast} === 1'bx)
            $display("note: a data output is unknown while its valid is low");
        if (unknown == 0)
            $display("1 passed, 0 failed: no control output unknown in 40 cycles after reset");
        else
            $display("0 passed, 1 failed: control outputs unknown in %0d of 40 cycles after reset", unknown);
        $finish;
    end

endmodule

`timescale 1ns/10ps

// scan flop wrappers
// the cell models have zero delay, so Icarus orders the clock buffers, the clock gates and the flops by
// delta cycles only, and a flop on a later clock branch samples the new Q of its neighbour in the chain.
// the Makefile renames every scan flop of the netlist to one of these wrappers, which delay Q by 0.1 ns,
// more than any zero-delay skew and far less than the shift period.
module scan_sim_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire q;
    sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule

module scan_sim_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire q;
    sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule

module scan_sim_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    wire q, q_n;
    sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module scan_sim_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    wire q, q_n;
    sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module scan_sim_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE, SET_B;
    wire q, q_n;
    sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE),
        .SET_B(SET_B));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module scan_shift_tb;

    localparam integer chains = 8;
    localparam integer max_cycles = 8192;
    localparam integer margin = 64;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    always #20 clk = ~clk;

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
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .status_rd_err     (status_rd_err)
    );

    integer lengths [0:chains-1];
    reg [max_cycles-1:0] sent [0:chains-1];
    reg [31:0] prbs [0:chains-1];
    integer checked [0:chains-1];
    integer mismatches [0:chains-1];
    integer unknown [0:chains-1];
    integer longest;
    integer cycles;
    integer passed;
    integer chain;
    integer cycle;
    reg expected;

    // chain file
    // the shift delay of every chain is its flop count, so the positions of a chain must run 0, 1, 2
    // without a gap and every line must parse
    reg [8*1024-1:0] chain_file;
    reg [8*1024-1:0] line;
    reg [8*1024-1:0] instance_name;
    integer file;
    integer fields;
    integer line_number;
    integer line_chain;
    integer line_position;

    task read_chains;
        begin
            if (!$value$plusargs("chain_file=%s", chain_file))
                $fatal(1, "no +chain_file given");
            file = $fopen(chain_file, "r");
            if (file == 0)
                $fatal(1, "cannot open chain file %0s", chain_file);
            for (chain = 0; chain < chains; chain = chain + 1)
                lengths[chain] = 0;

            line_number = 1;
            if ($fgets(line, file) == 0 || $sscanf(line, "chain position %s", instance_name) != 1
                    || instance_name != "instance")
                $fatal(1, "%0s:1: header line is not \"chain position instance\"", chain_file);

            while ($fgets(line, file) != 0) begin
                line_number = line_number + 1;
                fields = $sscanf(line, "%d %d %s", line_chain, line_position, instance_name);
                if (fields != 3)
                    $fatal(1, "%0s:%0d: cannot parse line", chain_file, line_number);
                if (line_chain < 0 || line_chain >= chains)
                    $fatal(1, "%0s:%0d: chain %0d out of range", chain_file, line_number, line_chain);
                if (line_position != lengths[line_chain])
                    $fatal(1, "%0s:%0d: chain %0d position %0d, expected %0d", chain_file, line_number,
                        line_chain, line_position, lengths[line_chain]);
                lengths[line_chain] = lengths[line_chain] + 1;
            end
            $fclose(file);

            longest = 0;
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (lengths[chain] == 0)
                    $fatal(1, "chain %0d has no flops in %0s", chain, chain_file);
                if (lengths[chain] > longest)
                    longest = lengths[chain];
            end
            cycles = 2 * longest + margin;
            if (cycles > max_cycles)
                $fatal(1, "chains of %0d flops need more than %0d cycles", longest, max_cycles);
        end
    endtask

    // pattern
    // one PRBS31 generator per chain, each from its own seed, so that two swapped or shorted chains differ
    function [31:0] prbs_step(input [31:0] state);
        prbs_step = {state[30:0], state[30] ^ state[27]};
    endfunction

    initial begin
        read_chains;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            prbs[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
        end

        // reset
        // test_mode takes rst_n straight to the flops, so the reset acts without clock edges
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // shift
        // scan_in is driven and scan_out strobed at the falling edge, half a period from the rising edge.
        // the strobe before rising edge n sees the bit that went in before rising edge n - length.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    expected = sent[chain][cycle - lengths[chain]];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                            unknown[chain] = unknown[chain] + 1;
                        if (mismatches[chain] <= 3)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                scan_out[chain], expected);
                    end
                end
                prbs[chain] = prbs_step(prbs[chain]);
                sent[chain][cycle] = prbs[chain][0];
                scan_in[chain] = prbs[chain][0];
            end
            @(negedge clk);
        end

        // results
        passed = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            $display("chain %0d: length %0d, bits checked %0d, mismatches %0d, unknown %0d", chain,
                lengths[chain], checked[chain], mismatches[chain], unknown[chain]);
            if (mismatches[chain] == 0 && checked[chain] > lengths[chain])
                passed = passed + 1;
        end
        $display("%0d passed, %0d failed", passed, chains - passed);
        $finish;
    end

endmodule

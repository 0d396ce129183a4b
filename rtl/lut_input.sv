module lut_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         s_axis_lut_tvalid,
    output logic         s_axis_lut_tready,
    // reserved bits are dropped here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] s_axis_lut_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]   s_axis_lut_tuser,
    input  logic         s_axis_lut_tlast,
    input  logic         stall,
    input  logic         lookup_valid,
    input  logic         refill_busy,
    input  logic         credit_available,
    input  logic         bist_request,
    output logic         entry_move,
    output logic         address_enable,
    output logic         entry_loaded,
    output logic [108:0] entry_fields,
    output logic         entry_first,
    output logic         entry_last,
    output logic         frame_start,
    output logic         config_write,
    output logic         config_kind,
    output logic [1:0]   config_camera,
    output logic         drained
);

    // beat layout: kind, camera, fields, tlast, tuser
    localparam int BEAT_WIDTH = 115;

    logic [BEAT_WIDTH-1:0] port_beat;

    assign port_beat = {s_axis_lut_tdata[127], s_axis_lut_tdata[121:120], s_axis_lut_tdata[108:0], s_axis_lut_tlast, s_axis_lut_tuser};

    logic                  entry_valid;
    logic [BEAT_WIDTH-1:0] entry_beat;
    logic                  skid_valid;
    logic [BEAT_WIDTH-1:0] skid_beat;
    logic [3:0]            quiet_cycles;

    logic entry_config;
    logic skid_config;
    logic port_config;

    assign entry_config = entry_beat[1];
    assign skid_config = skid_beat[1];
    assign port_config = port_beat[1];

    // entry register decisions
    logic config_ready;
    logic entry_free;
    logic load_open;
    logic load_from_skid;
    logic port_handshake;
    logic load_from_port;
    logic skid_push;
    logic skid_valid_next;

    assign entry_move = entry_valid && !entry_config && !stall;
    assign config_ready = entry_valid && entry_config && !lookup_valid && (quiet_cycles == 4'd15) && !refill_busy;
    assign entry_free = !entry_valid || entry_move || config_ready;
    assign load_open = entry_free && !bist_request;
    assign load_from_skid = load_open && skid_valid && (skid_config || credit_available);
    assign port_handshake = s_axis_lut_tvalid && s_axis_lut_tready;
    // a configuration beat takes no credit, whether it comes from the port or from the skid buffer
    assign load_from_port = load_open && !skid_valid && port_handshake && (port_config || credit_available);
    assign skid_push = port_handshake && !load_from_port;
    assign skid_valid_next = skid_push || (skid_valid && !load_from_skid);

    // clock gate enables with the stall last
    // the stall comes from the tag compare late in the cycle, and the gates of the skid buffer, the
    // entry register and the address registers time it at their clock pins, which the tree reaches
    // before the registers below them (Speed grade section of the specification). each enable is
    // therefore formed for both values of the stall from the early signals, and a late_select takes
    // the stall last. the stall enters only through entry_move, so the selected value equals the
    // enable above.
    logic entry_free_stalled;
    logic entry_free_moving;
    logic [1:0] load_open_by_stall;
    logic [1:0] load_from_skid_by_stall;
    logic [1:0] load_from_port_by_stall;
    logic [1:0] skid_push_by_stall;
    logic [1:0] entry_load_by_stall;
    logic       skid_enable;
    logic       entry_enable;

    assign entry_free_stalled = !entry_valid || config_ready;
    assign entry_free_moving = entry_free_stalled || (entry_valid && !entry_config);
    assign load_open_by_stall = {entry_free_stalled, entry_free_moving} & {2{!bist_request}};

    for (genvar stalled = 0; stalled < 2; stalled++) begin : g_by_stall
        assign load_from_skid_by_stall[stalled] = load_open_by_stall[stalled] && skid_valid && (skid_config || credit_available);
        assign load_from_port_by_stall[stalled] = load_open_by_stall[stalled] && !skid_valid && port_handshake && (port_config || credit_available);
        assign skid_push_by_stall[stalled] = port_handshake && !load_from_port_by_stall[stalled];
        assign entry_load_by_stall[stalled] = load_from_skid_by_stall[stalled] || load_from_port_by_stall[stalled];
    end

    late_select u_skid_enable (
        .select    (stall),
        .when_high (skid_push_by_stall[1]),
        .when_low  (skid_push_by_stall[0]),
        .out       (skid_enable)
    );

    late_select u_entry_enable (
        .select    (stall),
        .when_high (entry_load_by_stall[1]),
        .when_low  (entry_load_by_stall[0]),
        .out       (entry_enable)
    );

    late_select u_address_enable (
        .select    (stall),
        .when_high (1'b0),
        .when_low  (entry_valid && !entry_config),
        .out       (address_enable)
    );

    // valid flags, ready and the credit taken at this edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_axis_lut_tready <= 1'b0;
            entry_loaded <= 1'b0;
        end else begin
            entry_valid <= load_from_skid || load_from_port || (entry_valid && !entry_free);
            entry_loaded <= (load_from_skid && !skid_config) || (load_from_port && !s_axis_lut_tuser[1]);
            skid_valid <= skid_valid_next;
            s_axis_lut_tready <= load_open && credit_available && !skid_valid_next;
        end
    end

    // skid buffer
    logic skid_clk;

    clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (skid_enable),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_beat <= '0;
        end else begin
            skid_beat <= port_beat;
        end
    end

    // entry register, edge 0
    logic entry_clk;

    clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_beat <= '0;
        end else begin
            entry_beat <= skid_valid ? skid_beat : port_beat;
        end
    end

    assign config_kind = entry_beat[114];
    assign config_camera = entry_beat[113:112];
    assign entry_fields = entry_beat[111:3];
    assign entry_last = entry_beat[2];
    assign entry_first = entry_beat[0];
    assign frame_start = entry_move && entry_first;
    assign config_write = config_ready;

    // cycles since the last entry left the address registers, saturating at 15
    logic quiet_clk;

    clock_gate u_gate_quiet (
        .clk         (clk),
        .enable      (lookup_valid || (quiet_cycles != 4'd15)),
        .test_enable (scan_en),
        .gated_clk   (quiet_clk)
    );

    always_ff @(posedge quiet_clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_cycles <= 4'd15;
        end else begin
            quiet_cycles <= lookup_valid ? 4'd0 : quiet_cycles + 4'd1;
        end
    end

    // an entry that has left the address registers sits at edge 2 + quiet_cycles
    assign drained = !entry_valid && !lookup_valid && (quiet_cycles >= 4'd4) && !refill_busy;

    assert property (@(posedge clk) disable iff (!rst_n) !(s_axis_lut_tready && skid_valid));
    assert property (@(posedge clk) disable iff (!rst_n) skid_enable == skid_push);
    assert property (@(posedge clk) disable iff (!rst_n) entry_enable == (load_from_skid || load_from_port));
    assert property (@(posedge clk) disable iff (!rst_n) address_enable == entry_move);

endmodule

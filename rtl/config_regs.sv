module config_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         config_write,
    input  logic         config_kind,
    input  logic [1:0]   config_camera,
    input  logic [108:0] config_fields,
    output logic [39:0]  gains,
    output logic [395:0] matrices,
    output logic [95:0]  bases,
    output logic [3:0]   base_write
);

    localparam logic [9:0]  UNIT_GAIN = 10'd256;
    localparam logic [98:0] IDENTITY = {11'd256, 11'd0, 11'd0, 11'd0, 11'd256, 11'd0, 11'd0, 11'd0, 11'd256};

    logic [3:0] color_write;

    for (genvar camera = 0; camera < 4; camera++) begin : g_camera
        assign color_write[camera] = config_write && !config_kind && (config_camera == 2'(camera));
        assign base_write[camera] = config_write && config_kind && (config_camera == 2'(camera));

        // gain and matrix
        logic color_clk;

        clock_gate u_gate_color (
            .clk         (clk),
            .enable      (color_write[camera]),
            .test_enable (scan_en),
            .gated_clk   (color_clk)
        );

        logic [9:0]  gain;
        logic [98:0] matrix;

        always_ff @(posedge color_clk or negedge rst_n) begin
            if (!rst_n) begin
                gain <= UNIT_GAIN;
                matrix <= IDENTITY;
            end else begin
                gain <= config_fields[9:0];
                matrix <= config_fields[108:10];
            end
        end

        assign gains[10*camera +: 10] = gain;
        assign matrices[99*camera +: 99] = matrix;

        // frame base, address bits 31:8
        logic base_clk;

        clock_gate u_gate_base (
            .clk         (clk),
            .enable      (base_write[camera]),
            .test_enable (scan_en),
            .gated_clk   (base_clk)
        );

        logic [23:0] base;

        always_ff @(posedge base_clk or negedge rst_n) begin
            if (!rst_n) begin
                base <= '0;
            end else begin
                base <= config_fields[31:8];
            end
        end

        assign bases[24*camera +: 24] = base;
    end

endmodule

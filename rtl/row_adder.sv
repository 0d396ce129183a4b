// the adder of the two rows that a carry-save reduction leaves. synthesis keeps it as a module of its
// own, so that the reduction before it keeps its three-to-two levels and is not mapped together with
// the carries.
module row_adder #(
    parameter int WIDTH = 20
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    assign sum = a + b;

endmodule

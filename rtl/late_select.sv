// a two-way select whose select input arrives late in the cycle. synthesis keeps it as a module of its
// own, so that the select stays the last gate before the output and is not folded into the logic of
// the two inputs, which arrive early.
module late_select (
    input  logic select,
    input  logic when_high,
    input  logic when_low,
    output logic out
);

    assign out = select ? when_high : when_low;

endmodule

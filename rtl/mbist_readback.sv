// one stage of the BIST read-back chain of one half of the macro rows: the word of the chain from the
// south, with this macro's word added when it is selected. each stage is a module of its own, which
// synthesis keeps, so that the chain runs north in the order of the macros and a stage's gates stand
// at its macro. the first stage of a chain has no chain input.
module mbist_readback #(
    parameter bit FIRST = 1'b0
) (
    input  logic [31:0] chain_in,
    input  logic [31:0] word,
    input  logic [1:0]  selected,
    output logic [31:0] chain_out
);

    logic [31:0] selected_word;

    assign selected_word = word & {{16{selected[1]}}, {16{selected[0]}}};

    if (FIRST) begin : g_first
        assign chain_out = selected_word;
    end else begin : g_next
        assign chain_out = chain_in | selected_word;
    end

endmodule

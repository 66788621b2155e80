// Assertion, assumption, first-step and free-word cells for the mutant proofs, read apart from the RTL.

// The RTL is read with its own assertions ignored, since the SystemVerilog reader does not
// take some of them, so the miters state their properties through these cells.
module proof_assert (
    input wire condition
);

    always @*
        assert (condition);

endmodule

module proof_assume (
    input wire condition
);

    always @*
        assume (condition);

endmodule

module proof_first_step (
    output wire first
);

    assign first = $initstate;

endmodule

module proof_free_word (
    output wire [31:0] value
);

    assign value = $anyseq;

endmodule

// Two-rail checker cell: the output pair is a code word only if both input pairs are.
module two_rail_cell (
    input  logic a0,
    input  logic a1,
    input  logic b0,
    input  logic b1,
    output logic z0,
    output logic z1
);

    assign z0 = (a0 & b0) | (a1 & b1);
    assign z1 = (a0 & b1) | (a1 & b0);

endmodule

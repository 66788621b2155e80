// Two-input AND from the library, kept so the test signals keep their gates.
module scan_gate (
    input  logic a,
    input  logic b,
    output logic y
);

    (* keep *)
    sg13g2_and2_1 and_cell (
        .X(y),
        .A(a),
        .B(b)
    );

endmodule

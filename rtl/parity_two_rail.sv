// Odd byte parity in two-rail form: (f, g) differ exactly when the byte has odd parity.
module parity_two_rail (
    input  logic [7:0] data,
    output logic       f,
    output logic       g
);

    assign f = ^data[3:0];
    assign g = ^data[7:4];

endmodule

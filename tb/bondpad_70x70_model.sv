// Model of the platform's bond pad: a landing for the bond wire with no logic. Its
// pin joins the pad cell's outer pin, which carries the port's signal.
module bondpad_70x70 (
    input wire pad
);

endmodule

// Sweep that writes the reset state to every entry of both state RAMs after reset and after MBIST.
module state_init (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst,
    input  logic        restart,    // end of an MBIST run
    input  logic        grant,
    output logic        request,
    output logic [7:0]  index,
    output logic [63:0] word,
    output logic        busy
);

    logic pending;
    logic active;
    logic last_write;     // last entry at the RAM port in this cycle

    // all data zero, each byte with its odd parity bit set
    assign word = {8{8'h80}};
    assign request = active;
    assign busy = pending | active | last_write;

    // SWEEP
    // pending is kept through srst, so that a sweep cut by an MBIST run is redone after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b1;
            active <= 1'b0;
            last_write <= 1'b0;
            index <= '0;
        end else begin
            last_write <= active && grant && index == 8'd255 && !srst;

            if (restart || (active && srst))
                pending <= 1'b1;
            else if (pending && !srst)
                pending <= 1'b0;

            if (srst) begin
                active <= 1'b0;
                index <= '0;
            end else if (pending && !restart) begin
                active <= 1'b1;
                index <= '0;
            end else if (active && grant) begin
                index <= index + 8'd1;
                if (index == 8'd255)
                    active <= 1'b0;
            end
        end
    end

endmodule

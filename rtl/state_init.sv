// Sweep that writes the reset state to every entry of both state RAMs after reset and after MBIST.
module state_init (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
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
    logic index_enable;
    logic index_clk;
    logic srst_held;
    logic clear_start;
    logic [3:0] scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[3];

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else if (scan_enable) begin
            srst_held <= scan_link[0];
        end else begin
            srst_held <= srst;
        end
    end

    assign scan_link[1] = srst_held;

    assign clear_start = srst && !srst_held;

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
        end else if (scan_enable) begin
            {pending, active, last_write} <= {active, last_write, scan_link[1]};
        end else begin
            last_write <= active && grant && index == 8'd255 && !srst;

            if (restart || (active && srst))
                pending <= 1'b1;
            else if (pending && !srst)
                pending <= 1'b0;

            if (srst) begin
                active <= 1'b0;
            end else if (pending && !restart) begin
                active <= 1'b1;
            end else if (active && grant && index == 8'd255) begin
                active <= 1'b0;
            end
        end
    end

    assign scan_link[2] = pending;

    // ENTRY INDEX
    assign index_enable = clear_start | pending | active;

    clock_gate u_index_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (index_enable),
        .scan_enable(scan_enable),
        .gated_clk  (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
        end else if (scan_enable) begin
            index <= {index[6:0], scan_link[2]};
        end else if (srst) begin
            index <= '0;
        end else if (pending && !restart) begin
            index <= '0;
        end else if (active && grant) begin
            index <= index + 8'd1;
        end
    end

    assign scan_link[3] = index[7];

endmodule

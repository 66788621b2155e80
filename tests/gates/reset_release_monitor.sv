// Measures at which rising clock edge after each rst_n rise a domain's reset is released.
module reset_release_monitor #(
    parameter string NAME  = "",
    parameter string CLOCK = ""
) (
    input logic clock,
    input logic rst_n,
    input logic test_mode,
    input logic released      // the synchronizer's output, high when the domain runs
);

    localparam int EXPECTED_EDGE = 2;
    localparam int JUDGE_EDGE = 3;

    // EVENTS
    // Edge times are kept from each rise of rst_n; the release is judged at the falling edge after
    // the third rising edge, so that a release in the time step of an edge is seen in any order.
    real rise_ns = -1.0;
    real clock_edge_ns = -1.0;
    real release_ns = -1.0;
    real edge_ns [1:JUDGE_EDGE];
    int  edges = 0;
    bit  pending = 1'b0;
    bit  coincident = 1'b0;
    bit  judge_now = 1'b0;

    int rises = 0;
    int judged = 0;
    int at_expected = 0;
    int wrong = 0;
    int unjudged = 0;

    always @(posedge released) release_ns = $realtime;

    always @(posedge rst_n) begin
        rises++;
        rise_ns = $realtime;
        edges = 0;
        judge_now = 1'b0;
        coincident = (clock_edge_ns == rise_ns);
        pending = 1'b1;
        if (test_mode !== 1'b0) begin
            pending = 1'b0;
            unjudged++;
            $display("gate_check: release %s rst_n rose at %.3f ns in test mode, not judged", NAME, rise_ns);
        end
    end

    always @(posedge clock) begin
        clock_edge_ns = $realtime;
        if (pending) begin
            if ($realtime == rise_ns) begin
                coincident = 1'b1;
            end else if (edges < JUDGE_EDGE) begin
                edges++;
                edge_ns[edges] = $realtime;
                if (edges == JUDGE_EDGE)
                    judge_now = 1'b1;
            end
        end
    end

    always @(negedge clock) begin
        if (pending && judge_now)
            judge();
    end

    // A pulse of rst_n that ends before the third edge is judged on the edges seen.
    always @(negedge rst_n) begin
        if (pending) begin
            if (edges >= EXPECTED_EDGE) begin
                judge();
            end else begin
                pending = 1'b0;
                unjudged++;
                $display("gate_check: release %s rst_n rose at %.3f ns and fell after %0d %s edges, not judged",
                         NAME, rise_ns, edges, CLOCK);
            end
        end
    end

    // JUDGEMENT
    function automatic void judge();
        int    release_edge;
        string where;
        pending = 1'b0;
        if (coincident) begin
            unjudged++;
            $display("gate_check: release %s rst_n rose at %.3f ns in the time step of a %s edge, not judged",
                     NAME, rise_ns, CLOCK);
            return;
        end
        judged++;
        release_edge = -1;
        if (release_ns < rise_ns || !released) begin
            where = released ? "already high when rst_n rose" : $sformatf("not released by edge %0d", edges);
        end else if (release_ns < edge_ns[1]) begin
            release_edge = 0;
            where = $sformatf("released at %.3f ns, before the first %s edge", release_ns, CLOCK);
        end else begin
            where = $sformatf("released at %.3f ns, between %s edges", release_ns, CLOCK);
            for (int e = 1; e <= edges; e++) begin
                if (release_ns == edge_ns[e]) begin
                    release_edge = e;
                    where = $sformatf("released at %s edge %0d (%.3f ns)", CLOCK, e, release_ns);
                end
            end
        end
        if (release_edge == EXPECTED_EDGE) begin
            at_expected++;
            $display("gate_check: release %s rst_n rose at %.3f ns, %s", NAME, rise_ns, where);
        end else begin
            wrong++;
            $display("gate_check: error release %s rst_n rose at %.3f ns, %s, expected edge %0d", NAME, rise_ns,
                     where, EXPECTED_EDGE);
        end
    endfunction

    final begin
        $display("gate_check: reset %s clock %s rises %0d judged %0d at_edge_%0d %0d wrong %0d unjudged %0d",
                 NAME, CLOCK, rises, judged, EXPECTED_EDGE, at_expected, wrong, unjudged);
    end

endmodule

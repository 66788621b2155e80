// Byte-parity check of a word through a tree of two-rail cells, with registered final rails.
module two_rail_tree #(
    parameter int BYTES = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    output logic               scan_out,
    input  logic [8*BYTES-1:0] word,
    input  logic               check,      // word is a read to be checked
    output logic               rail0,
    output logic               rail1,
    output logic               checked     // rails hold the result of the last check
);

    // Node numbering: byte leaves, then the cells over the bytes, then the two mask
    // leaves and the two cells that join them in.
    localparam int BYTE_ROOT = 2 * BYTES - 2;
    localparam int BITS_LEAF = 2 * BYTES - 1;
    localparam int RAILS_LEAF = 2 * BYTES;
    localparam int JOIN_CELL = 2 * BYTES + 1;
    localparam int ROOT = 2 * BYTES + 2;
    localparam int NODES = 2 * BYTES + 3;

    // Mask labels: bit 1 selects invert_bits, bit 0 selects invert_rails.
    localparam logic [1:0] LABEL_BITS = 2'b10;
    localparam logic [1:0] LABEL_RAILS = 2'b01;

    function automatic logic [1:0] rotate_label(input logic [1:0] label);
        case (label)
            LABEL_BITS: rotate_label = LABEL_RAILS;
            LABEL_RAILS: rotate_label = LABEL_BITS | LABEL_RAILS;
            default: rotate_label = LABEL_BITS;
        endcase
    endfunction

    // Each cell's two inputs carry different labels and its output carries their sum,
    // walked down from the byte root.
    function automatic logic [1:0] node_label(input int node);
        logic [1:0] labels [2*BYTES];
        logic [1:0] label;
        labels[BYTE_ROOT] = LABEL_RAILS;
        for (int parent = BYTE_ROOT; parent >= BYTES; parent--) begin
            labels[2*(parent-BYTES)] = rotate_label(labels[parent]);
            labels[2*(parent-BYTES)+1] = rotate_label(rotate_label(labels[parent]));
        end
        label = labels[0];
        for (int m = 1; m <= BYTE_ROOT; m++) begin
            if (m == node)
                label = labels[m];
        end
        return label;
    endfunction

    localparam logic [9:0] SEQUENCE_START = 10'h146;  // all four mask pairs in the first four checks
    localparam int BITS_STAGE = 9;     // stage of the sequence that gives invert_bits
    localparam int RAILS_STAGE = 4;    // stage that gives invert_rails

    logic [9:0]         mask_sequence;
    logic [9:0]         mask_complement;
    logic               sequence_feedback;
    logic               complement_feedback;
    logic               invert_bits;
    logic               invert_bits_check;
    logic               invert_rails;
    logic               invert_rails_check;
    logic [8*BYTES-1:0] masked_word;
    logic [NODES-1:0]   node_rail0;
    logic [NODES-1:0]   node_rail1;
    logic [2:0]         scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[2];

    // CHECK MASKS
    // Successive checks see the word through parity-keeping masks, so that every checker
    // line, leaf and cell is exercised even when a byte is constant in normal reads (the
    // zero fields of the state words). Each leaf's label makes both of its rails toggle
    // and gives the two inputs of every cell all four code-word pairs.
    // At the final rails the labels add up to invert_bits alone. The masks follow a
    // maximal-length sequence of 1023 checks, longer than the longest hop pattern, so that
    // no repeating pattern of reads can cancel them there.
    // The complement register runs on its own feedback, so a stuck bit in either register
    // soon shows as a non-code mask leaf. Synthesis must keep both.
    assign sequence_feedback = mask_sequence[9] ^ mask_sequence[6];        // x^10 + x^7 + 1
    assign complement_feedback = mask_complement[9] ~^ mask_complement[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_sequence <= SEQUENCE_START;
            mask_complement <= ~SEQUENCE_START;
        end else if (scan_enable) begin
            {mask_sequence, mask_complement} <= {mask_sequence[8:0], mask_complement, scan_link[0]};
        end else if (srst) begin
            mask_sequence <= SEQUENCE_START;
            mask_complement <= ~SEQUENCE_START;
        end else if (check) begin
            mask_sequence <= {mask_sequence[8:0], sequence_feedback};
            mask_complement <= {mask_complement[8:0], complement_feedback};
        end
    end

    assign scan_link[1] = mask_sequence[9];

    assign invert_bits = mask_sequence[BITS_STAGE];
    assign invert_bits_check = mask_complement[BITS_STAGE];
    assign invert_rails = mask_sequence[RAILS_STAGE];
    assign invert_rails_check = mask_complement[RAILS_STAGE];

    // LEAVES
    // In each nibble three lines take the next label and one the sum of both, so the
    // nibble parity flips with the leaf label and no line keeps a constant mask.
    for (genvar i = 0; i < BYTES; i++) begin : g_byte
        localparam logic [1:0] LEAF_LABEL = node_label(i);
        localparam logic [1:0] LINE_LABEL = rotate_label(LEAF_LABEL);
        localparam logic [1:0] LAST_LABEL = LEAF_LABEL ^ LINE_LABEL;

        logic line_mask;
        logic last_mask;

        assign line_mask = (LINE_LABEL[1] & invert_bits) ^ (LINE_LABEL[0] & invert_rails);
        assign last_mask = (LAST_LABEL[1] & invert_bits) ^ (LAST_LABEL[0] & invert_rails);
        assign masked_word[8*i+7:8*i] = word[8*i+7:8*i] ^ {last_mask, {3{line_mask}}, last_mask, {3{line_mask}}};

        parity_two_rail u_parity (
            .data (masked_word[8*i+7:8*i]),
            .f    (node_rail0[i]),
            .g    (node_rail1[i])
        );
    end

    assign node_rail0[BITS_LEAF] = invert_bits;
    assign node_rail1[BITS_LEAF] = invert_bits_check;
    assign node_rail0[RAILS_LEAF] = invert_rails;
    assign node_rail1[RAILS_LEAF] = invert_rails_check;

    // CELL TREE
    for (genvar n = BYTES; n <= BYTE_ROOT; n++) begin : g_cell
        two_rail_cell u_cell (
            .a0 (node_rail0[2*(n-BYTES)]),
            .a1 (node_rail1[2*(n-BYTES)]),
            .b0 (node_rail0[2*(n-BYTES)+1]),
            .b1 (node_rail1[2*(n-BYTES)+1]),
            .z0 (node_rail0[n]),
            .z1 (node_rail1[n])
        );
    end

    two_rail_cell u_join_cell (
        .a0 (node_rail0[BYTE_ROOT]),
        .a1 (node_rail1[BYTE_ROOT]),
        .b0 (node_rail0[BITS_LEAF]),
        .b1 (node_rail1[BITS_LEAF]),
        .z0 (node_rail0[JOIN_CELL]),
        .z1 (node_rail1[JOIN_CELL])
    );

    two_rail_cell u_root_cell (
        .a0 (node_rail0[JOIN_CELL]),
        .a1 (node_rail1[JOIN_CELL]),
        .b0 (node_rail0[RAILS_LEAF]),
        .b1 (node_rail1[RAILS_LEAF]),
        .z0 (node_rail0[ROOT]),
        .z1 (node_rail1[ROOT])
    );

    // FINAL RAILS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rail0 <= 1'b0;
            rail1 <= 1'b0;
            checked <= 1'b0;
        end else if (scan_enable) begin
            {rail0, rail1, checked} <= {rail1, checked, scan_link[1]};
        end else if (srst) begin
            rail0 <= 1'b0;
            rail1 <= 1'b0;
            checked <= 1'b0;
        end else begin
            checked <= check;
            if (check) begin
                rail0 <= node_rail0[ROOT];
                rail1 <= node_rail1[ROOT];
            end
        end
    end

    assign scan_link[2] = rail0;

endmodule

// Sequence age compare

module seq_older (
    input  wire [5:0] seq_a,
    input  wire [5:0] seq_b,
    output wire       a_older
);

    wire       wrap_a = seq_a[5];
    wire       wrap_b = seq_b[5];
    wire [4:0] pair_a = seq_a[4:0];
    wire [4:0] pair_b = seq_b[4:0];

    // Compare pair indices, reversed across a wrap of the 20-pair buffer
    assign a_older = (wrap_a == wrap_b) ? (pair_a < pair_b) : (pair_a > pair_b);

endmodule

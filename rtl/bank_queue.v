// Bank lookup queue

module bank_queue #(
    parameter QUEUE_DEPTH = 14
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [1:0]  push_valid,
    input  wire [17:0] push_row,
    input  wire [13:0] push_tag,
    input  wire        pop,
    output reg         head_valid,
    output reg  [8:0]  head_row,
    output reg  [6:0]  head_tag
);

    // The head register counts as one of the QUEUE_DEPTH entries
    localparam ENTRIES = QUEUE_DEPTH - 1;

    genvar i;
    integer k;

    // Order the incoming pair, lane 0 first
    wire [15:0] lane0_entry = {push_row[8:0], push_tag[6:0]};
    wire [15:0] lane1_entry = {push_row[17:9], push_tag[13:7]};
    wire [15:0] first_entry = push_valid[0] ? lane0_entry : lane1_entry;
    wire        any_push = |push_valid;
    wire        both_push = &push_valid;

    reg  [ENTRIES-1:0]    read_pointer;
    reg  [ENTRIES-1:0]    write_pointer;
    reg  [4:0]            stored_count;
    wire [16*ENTRIES-1:0] stored_entry;

    // Choose the source of the next head
    wire stored_empty = (stored_count == 5'd0);
    wire head_free = !head_valid | pop;
    wire take_stored = head_free & !stored_empty;
    wire take_input = head_free & stored_empty & any_push;

    // Split the arrivals between head and storage
    wire        store_first = take_input ? both_push : any_push;
    wire        store_second = !take_input & both_push;
    wire [15:0] store_first_entry = take_input ? lane1_entry : first_entry;

    // Write up to two entries at the write pointer
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : slot
            wire       slot_clk;
            wire       at_first = write_pointer[i];
            wire       at_second = write_pointer[(i + ENTRIES - 1) % ENTRIES];
            wire       load = (store_first & at_first) | (store_second & at_second);
            reg [15:0] value;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (load | reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= at_first ? store_first_entry : lane1_entry;
            end

            assign stored_entry[16*i+15:16*i] = value;
        end
    endgenerate

    // Read the oldest stored entry
    reg [15:0] front_entry;

    always @(*) begin
        front_entry = 16'b0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            front_entry = front_entry | ({16{read_pointer[k]}} & stored_entry[16*k +: 16]);
        end
    end

    // Advance pointers and count
    wire [ENTRIES-1:0] write_pointer_one = {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
    wire [ENTRIES-1:0] write_pointer_two = {write_pointer[ENTRIES-3:0], write_pointer[ENTRIES-1:ENTRIES-2]};
    wire [ENTRIES-1:0] read_pointer_one = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
    wire [4:0]         stored_added = {4'b0, store_first} + {4'b0, store_second};

    always @(posedge clk) begin
        if (reset) begin
            read_pointer  <= {{(ENTRIES-1){1'b0}}, 1'b1};
            write_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
            stored_count  <= 5'd0;
        end else begin
            if (take_stored) begin
                read_pointer <= read_pointer_one;
            end
            if (store_second) begin
                write_pointer <= write_pointer_two;
            end else if (store_first) begin
                write_pointer <= write_pointer_one;
            end
            stored_count <= stored_count + stored_added - {4'b0, take_stored};
        end
    end

    // Load the head register
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= take_stored | take_input;
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            if (take_stored) begin
                head_row <= front_entry[15:7];
                head_tag <= front_entry[6:0];
            end else begin
                head_row <= first_entry[15:7];
                head_tag <= first_entry[6:0];
            end
        end
    end

endmodule

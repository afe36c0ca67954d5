// Simulation model of fakeram_256x64

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // Stuck-at fault for the BIST test, armed only by the plusargs below
    reg        fault_armed;
    reg [7:0]  fault_address;
    reg [63:0] fault_mask;
    reg        fault_value;
    integer    fault_cycles;
    integer    clock_count;

`ifndef SYNTHESIS
    reg [8*256-1:0] fault_pattern;
    reg [8*256-1:0] instance_path;
    integer         fault_number;

    // Match the pattern against this instance's path. Pieces between '*'
    // must appear in order, so that a flattened netlist name also matches.
    function automatic path_matches;
        input [8*256-1:0] pattern;
        input [8*256-1:0] path;
        integer pattern_length;
        integer path_length;
        integer piece_start;
        integer piece_length;
        integer position;
        integer scan;
        integer k;
        reg     found;
        reg     same;
        begin
            pattern_length = 0;
            path_length = 0;
            for (k = 0; k < 256; k = k + 1) begin
                if (pattern[8 * k +: 8] != 0) begin
                    pattern_length = k + 1;
                end
                if (path[8 * k +: 8] != 0) begin
                    path_length = k + 1;
                end
            end
            path_matches = (pattern_length > 0);
            position = 0;
            piece_start = 0;
            while (path_matches && piece_start < pattern_length) begin
                piece_length = 0;
                while (piece_start + piece_length < pattern_length &&
                       pattern[8 * (pattern_length - 1 - piece_start - piece_length) +: 8] != "*") begin
                    piece_length = piece_length + 1;
                end
                found = (piece_length == 0);
                for (scan = position; !found && scan + piece_length <= path_length; scan = scan + 1) begin
                    same = 1;
                    for (k = 0; k < piece_length; k = k + 1) begin
                        if (path[8 * (path_length - 1 - scan - k) +: 8] != pattern[8 * (pattern_length - 1 - piece_start - k) +: 8]) begin
                            same = 0;
                        end
                    end
                    if (same) begin
                        found = 1;
                        position = scan + piece_length;
                    end
                end
                path_matches = found;
                piece_start = piece_start + piece_length + 1;
            end
        end
    endfunction

    initial begin
        fault_armed = 0;
        fault_address = 0;
        fault_mask = 0;
        fault_value = 1;
        fault_cycles = 0;
        clock_count = 0;
        fault_pattern = 0;
        if ($value$plusargs("ram_fault=%s", fault_pattern)) begin
            $sformat(instance_path, "%m");
            if (path_matches(fault_pattern, instance_path)) begin
                fault_armed = 1;
                fault_number = 0;
                if ($value$plusargs("ram_fault_address=%d", fault_number)) begin
                    fault_address = fault_number;
                end
                fault_number = 0;
                if ($value$plusargs("ram_fault_bit=%d", fault_number)) begin
                    fault_mask = 64'd1 << fault_number;
                end else begin
                    fault_mask = 64'd1;
                end
                fault_number = 1;
                if ($value$plusargs("ram_fault_value=%d", fault_number)) begin
                    fault_value = fault_number;
                end else begin
                    fault_value = 1;
                end

                // Let the fault vanish after this many clock cycles, 0 keeping it for good
                fault_number = 0;
                if ($value$plusargs("ram_fault_cycles=%d", fault_number)) begin
                    fault_cycles = fault_number;
                end
                $display("fakeram_256x64 %m: bit mask %h stuck at %0d at address %0d", fault_mask, fault_value, fault_address);
            end
        end
    end
`else
    initial begin
        fault_armed = 0;
        fault_address = 0;
        fault_mask = 0;
        fault_value = 1;
        fault_cycles = 0;
        clock_count = 0;
    end
`endif

    always @(posedge clk) begin
        clock_count <= clock_count + 1;
    end

    // Unlike the kit's model, a write replaces the word instead of ORing into it
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            if (fault_armed && addr_in == fault_address && (fault_cycles == 0 || clock_count < fault_cycles)) begin
                rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule

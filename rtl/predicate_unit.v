// Range predicate and projection

module predicate_unit (
    input  wire [63:0] record,
    input  wire [63:0] field_low,
    input  wire [63:0] field_high,
    input  wire [3:0]  field_enable,
    input  wire [1:0]  project_field,
    output wire        pass,
    output reg  [15:0] code
);

    genvar f;

    // Test each enabled field against its bounds
    wire [3:0] field_pass;

    generate
        for (f = 0; f < 4; f = f + 1) begin : field
            wire [15:0] value = record[16*f+15:16*f];
            wire        above_low = (value >= field_low[16*f+15:16*f]);
            wire        below_high = (value <= field_high[16*f+15:16*f]);

            assign field_pass[f] = !field_enable[f] | (above_low & below_high);
        end
    endgenerate

    assign pass = &field_pass;

    // Select the projected code
    always @(*) begin
        case (project_field)
            2'd0:    code = record[15:0];
            2'd1:    code = record[31:16];
            2'd2:    code = record[47:32];
            default: code = record[63:48];
        endcase
    end

endmodule

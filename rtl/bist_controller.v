// March C- BIST controller

module bist_controller (
    input  wire       clk,
    input  wire       reset,
    input  wire       start_request,
    output reg        bist_select,
    output reg        bist_chip_enable,
    output reg        bist_write_enable,
    output reg  [7:0] bist_address,
    output reg        bist_data,
    output wire       bist_clear,
    output reg        bist_compare,
    output reg        bist_expect,
    output reg  [7:0] bist_compare_address,
    output wire       busy
);

    reg       running;
    reg [2:0] element;
    reg [7:0] address;
    reg       phase;

    // Ignore a start while a run is in progress
    wire start = start_request & !bist_select;

    assign bist_clear = start;
    assign busy = bist_select | start;

    // Decode the current operation of the march
    wire two_operations = (element != 3'd0) & (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire rising_value = (element == 3'd1) | (element == 3'd3);
    wire falling_value = (element == 3'd2) | (element == 3'd4);
    wire operation_write = (element == 3'd0) | (two_operations & phase);
    wire operation_value = (rising_value & phase) | (falling_value & !phase);
    wire last_operation = !two_operations | phase;
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_done = last_operation & last_address;
    wire next_descending = (element == 3'd2) | (element == 3'd3);

    // Step through elements, addresses and operations
    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (running) begin
            if (!last_operation) begin
                phase <= 1'b1;
            end else if (!element_done) begin
                phase   <= 1'b0;
                address <= descending ? address - 8'd1 : address + 8'd1;
            end else begin
                phase   <= 1'b0;
                element <= element + 3'd1;
                address <= next_descending ? 8'd255 : 8'd0;
                running <= (element != 3'd5);
            end
        end
    end

    // Register the macro operation, then the compare one cycle later when the data is out
    always @(posedge clk) begin
        if (reset) begin
            bist_select          <= 1'b0;
            bist_chip_enable     <= 1'b0;
            bist_write_enable    <= 1'b0;
            bist_address         <= 8'd0;
            bist_data            <= 1'b0;
            bist_compare         <= 1'b0;
            bist_expect          <= 1'b0;
            bist_compare_address <= 8'd0;
        end else begin
            bist_select          <= start | running | bist_chip_enable;
            bist_chip_enable     <= running;
            bist_write_enable    <= running & operation_write;
            bist_address         <= address;
            bist_data            <= operation_value;
            bist_compare         <= bist_chip_enable & !bist_write_enable;
            bist_expect          <= bist_data;
            bist_compare_address <= bist_address;
        end
    end

endmodule

// Core register file

module register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_wdata,
    input  wire        control_synced,
    output reg         acknowledge_toggle,
    output reg         response_error,
    output reg  [31:0] response_rdata,
    output wire        core_busy,
    output reg         core_synced,
    output wire        irq,

    input  wire        ingress_empty,
    input  wire        load_empty,
    input  wire        load_issue,
    input  wire        drivers_busy,
    input  wire        credits_full,
    input  wire        rob_empty,
    input  wire [3:0]  range_errors,

    output reg  [3:0]  dim_enable,
    output wire [3:0]  output_select,
    output reg         stream_enable,

    output reg         reg_north_valid,
    output reg         reg_south_valid,
    output reg         reg_write,
    output reg         reg_broadcast,
    output reg  [2:0]  reg_slice,
    output reg  [6:0]  reg_addr,
    output reg  [31:0] reg_wdata,

    input  wire        north_reg_valid,
    input  wire [31:0] north_reg_rdata,
    input  wire        south_reg_valid,
    input  wire [31:0] south_reg_rdata,
    input  wire        north_bist_busy,
    input  wire        north_bist_fail,
    input  wire        south_bist_busy,
    input  wire        south_bist_fail
);

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_HOLD   = 3'd2;
    localparam STATE_DRAIN  = 3'd3;
    localparam STATE_APPLY  = 3'd4;
    localparam STATE_SLICE  = 3'd5;

    // Cycles from raising the hold until the empty flag can be trusted
    localparam HOLD_CYCLES = 4'd4;

    // Cycles after the BIST start acknowledge before the busy chain is read
    localparam BIST_SETTLE = 5'd16;

    // Cycles a record write may still be on its way to a bank
    localparam WRITE_FLIGHT = 4'd12;

    reg  [2:0]  state;
    reg         ports_open;
    reg  [1:0]  handshake_reset_pipe;
    reg         command_write;
    reg  [11:0] command_address;
    reg  [31:0] command_wdata;
    reg  [3:0]  hold_count;
    reg         hold;
    reg  [1:0]  hold_tail;
    reg         bist_running;
    reg  [4:0]  bist_settle;
    reg         bist_done;
    reg         need_north;
    reg         need_south;
    reg         got_north;
    reg         got_south;
    reg  [31:0] slice_rdata;
    reg         north_valid_q;
    reg  [31:0] north_rdata_q;
    reg         south_valid_q;
    reg  [31:0] south_rdata_q;
    reg         bist_busy_q;
    reg         bist_fail_q;
    reg  [3:0]  write_flight;
    reg         engine_empty;
    reg  [1:0]  select0;
    reg  [1:0]  select1;
    reg  [31:0] range_error_count;
    reg         irq_status;
    reg         irq_enable;
    reg         range_clear;

    // Decode the captured address
    wire [9:0] word           = command_address[11:2];
    wire       is_control     = (word == 10'd0);
    wire       is_status      = (word == 10'd1);
    wire       is_dim_enable  = (word == 10'd2);
    wire       is_select      = (word == 10'd3);
    wire       is_range       = (word == 10'd4);
    wire       is_irq_status  = (word == 10'd5);
    wire       is_irq_enable  = (word == 10'd6);
    wire       is_field       = (command_address[11:8] == 4'h1) & (command_address[5:2] <= 4'd9);
    wire       is_bist_result = (command_address[11:9] == 3'b100) & !command_address[5];
    wire       start_bist     = is_control & command_wdata[0];
    wire       draining       = command_write & (is_dim_enable | is_select | is_field | (start_bist & !bist_running));
    wire       slice_read     = !command_write & (is_field | is_bist_result);
    wire [6:0] field_addr     = {1'b0, command_address[7:6], command_address[5:2]};
    wire [6:0] result_addr    = {4'b1000, command_address[4:2]};
    wire [2:0] result_slice   = command_address[8:6];

    // Read the top registers
    reg [31:0] top_rdata;

    always @(*) begin
        top_rdata = 32'd0;
        if (is_status) begin
            top_rdata[0] = engine_empty;
            top_rdata[1] = bist_running | bist_busy_q;
            top_rdata[2] = bist_fail_q;
            top_rdata[3] = bist_done;
        end
        if (is_dim_enable) begin
            top_rdata[3:0] = dim_enable;
        end
        if (is_select) begin
            top_rdata[1:0] = select0;
            top_rdata[5:4] = select1;
        end
        if (is_range) begin
            top_rdata = range_error_count;
        end
        if (is_irq_status) begin
            top_rdata[0] = irq_status;
        end
        if (is_irq_enable) begin
            top_rdata[0] = irq_enable;
        end
    end

    wire new_request   = core_synced & control_synced & (request_toggle != acknowledge_toggle);
    wire slices_done   = (got_north | !need_north) & (got_south | !need_south);
    wire respond_top   = (state == STATE_DECODE) & !draining & !slice_read;
    wire respond_apply = (state == STATE_APPLY) & (is_dim_enable | is_select);
    wire respond_slice = (state == STATE_SLICE) & slices_done;
    wire respond       = respond_top | respond_apply | respond_slice;
    wire bist_finished = bist_running & (bist_settle == 5'd0) & !bist_busy_q;

    // Open the ports a cycle after reset, once every slice has left it
    always @(posedge clk) begin
        ports_open <= rst_n;
    end

    // Hold the handshake two cycles into a reset, so that an answer the core
    // gave just before the reset still reaches the control side
    always @(posedge clk) begin
        handshake_reset_pipe <= {handshake_reset_pipe[0], rst_n};
    end

    wire handshake_reset_n = handshake_reset_pipe[1];

    // Adopt the control toggle after reset without executing
    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            core_synced        <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else if (!core_synced) begin
            if (ports_open & control_synced) begin
                core_synced        <= 1'b1;
                acknowledge_toggle <= request_toggle;
            end
        end else if (respond) begin
            acknowledge_toggle <= !acknowledge_toggle;
        end
    end

    // Answer SLVERR for a transfer cut by a core reset
    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            response_error <= 1'b1;
            response_rdata <= 32'd0;
        end else if (respond) begin
            response_error <= 1'b0;
            if (respond_top) begin
                response_rdata <= command_write ? 32'd0 : top_rdata;
            end else if (respond_slice & !command_write) begin
                response_rdata <= slice_rdata;
            end else begin
                response_rdata <= 32'd0;
            end
        end
    end

    // Capture the transfer
    // Load the command registers in every idle cycle through a clock gate, so that the
    // request decode drives one gate instead of 45 enables. Only the load that leaves idle is used.
    wire command_clk;

    clock_gate u_command_gate (
        .clk       (clk),
        .enable    ((state == STATE_IDLE) | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command_write   <= request_write;
        command_address <= request_address;
        command_wdata   <= request_wdata;
    end

    // Step through decode, hold, drain, apply and slice access
    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            hold       <= 1'b0;
            hold_count <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (new_request) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (draining) begin
                        hold       <= 1'b1;
                        hold_count <= HOLD_CYCLES;
                        state      <= STATE_HOLD;
                    end else if (slice_read) begin
                        state <= STATE_SLICE;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_HOLD: begin
                    hold_count <= hold_count - 4'd1;
                    if (hold_count == 4'd1) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (engine_empty) begin
                        state <= STATE_APPLY;
                    end
                end
                STATE_APPLY: begin
                    if (respond_apply) begin
                        hold  <= 1'b0;
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_SLICE;
                    end
                end
                STATE_SLICE: begin
                    if (slices_done) begin
                        hold  <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign core_busy = (state != STATE_IDLE);

    // Send one access on the register lane
    wire send_read  = (state == STATE_DECODE) & slice_read;
    wire send_write = (state == STATE_APPLY) & (is_field | is_control);
    wire read_north = is_field | !result_slice[2];

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_north_valid <= 1'b0;
            reg_south_valid <= 1'b0;
            need_north      <= 1'b0;
            need_south      <= 1'b0;
        end else begin
            reg_north_valid <= send_write | (send_read & read_north);
            reg_south_valid <= send_write | (send_read & !read_north);
            if (send_write | send_read) begin
                need_north <= send_write | read_north;
                need_south <= send_write | !read_north;
            end
        end
    end

    always @(posedge clk) begin
        if (send_write | send_read) begin
            reg_write     <= send_write;
            reg_broadcast <= send_write;
            reg_slice     <= is_field ? 3'd0 : result_slice;
            reg_addr      <= is_control ? 7'h48 : (is_field ? field_addr : result_addr);
            reg_wdata     <= is_control ? 32'd1 : command_wdata;
        end
    end

    // Collect the slice responses
    always @(posedge clk) begin
        if (!rst_n) begin
            north_valid_q <= 1'b0;
            south_valid_q <= 1'b0;
            bist_busy_q   <= 1'b0;
            bist_fail_q   <= 1'b0;
            got_north     <= 1'b0;
            got_south     <= 1'b0;
        end else begin
            north_valid_q <= north_reg_valid;
            south_valid_q <= south_reg_valid;
            bist_busy_q   <= north_bist_busy | south_bist_busy;
            bist_fail_q   <= north_bist_fail | south_bist_fail;
            if (state != STATE_SLICE) begin
                got_north <= 1'b0;
                got_south <= 1'b0;
            end else begin
                got_north <= got_north | north_valid_q;
                got_south <= got_south | south_valid_q;
            end
        end
    end

    always @(posedge clk) begin
        north_rdata_q <= north_reg_rdata;
        south_rdata_q <= south_reg_rdata;
        if ((state == STATE_SLICE) & north_valid_q & need_north) begin
            slice_rdata <= north_rdata_q;
        end else if ((state == STATE_SLICE) & south_valid_q & need_south) begin
            slice_rdata <= south_rdata_q;
        end
    end

    // Keep the ports held until the response has reached the control side
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_tail <= 2'd0;
        end else if (hold & respond) begin
            hold_tail <= 2'd3;
        end else if (hold_tail != 2'd0) begin
            hold_tail <= hold_tail - 2'd1;
        end
    end

    // Track the BIST run and hold the ports until every slice has finished
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_running <= 1'b0;
            bist_settle  <= 5'd0;
            bist_done    <= 1'b0;
        end else if (respond_slice & is_control & command_write) begin
            bist_running <= 1'b1;
            bist_settle  <= BIST_SETTLE;
        end else if (bist_finished) begin
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
        end else if (bist_settle != 5'd0) begin
            bist_settle <= bist_settle - 5'd1;
        end
    end

    // Judge the engine empty from registered flags
    always @(posedge clk) begin
        if (!rst_n) begin
            write_flight  <= 4'd0;
            engine_empty  <= 1'b0;
            stream_enable <= 1'b0;
        end else begin
            if (load_issue) begin
                write_flight <= WRITE_FLIGHT;
            end else if (write_flight != 4'd0) begin
                write_flight <= write_flight - 4'd1;
            end
            engine_empty  <= ingress_empty & load_empty & !drivers_busy & (write_flight == 4'd0)
                           & credits_full & rob_empty;
            stream_enable <= ports_open & !hold & (hold_tail == 2'd0) & !bist_running;
        end
    end

    // Write the top registers
    wire write_top = respond_top & command_write;

    // Add the router's count into the low bits and carry into the rest
    // through prefix ANDs, so that the 32-bit count stays shallow
    wire [31:0] range_base = range_clear ? 32'd0 : range_error_count;
    wire [4:0]  range_low  = {1'b0, range_base[3:0]} + {1'b0, range_errors};
    wire [27:0] range_ones;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin : g_range
            if (bit_index == 0) begin : g_first
                assign range_ones[bit_index] = 1'b1;
            end else begin : g_rest
                assign range_ones[bit_index] = &range_base[4 +: bit_index];
            end
        end
    endgenerate

    wire [27:0] range_high = range_base[31:4] ^ ({28{range_low[4]}} & range_ones);
    wire        range_full = range_low[4] & (&range_base[31:4]);

    always @(posedge clk) begin
        if (!rst_n) begin
            dim_enable        <= 4'hF;
            select0           <= 2'd0;
            select1           <= 2'd1;
            range_error_count <= 32'd0;
            range_clear       <= 1'b0;
            irq_status        <= 1'b0;
            irq_enable        <= 1'b0;
        end else begin
            if (respond_apply & is_dim_enable) begin
                dim_enable <= command_wdata[3:0];
            end
            if (respond_apply & is_select) begin
                select0 <= command_wdata[1:0];
                select1 <= command_wdata[5:4];
            end
            range_clear       <= write_top & is_range;
            range_error_count <= range_full ? 32'hFFFF_FFFF : {range_high, range_low[3:0]};
            if (bist_finished) begin
                irq_status <= 1'b1;
            end else if (write_top & is_irq_status & command_wdata[0]) begin
                irq_status <= 1'b0;
            end
            if (write_top & is_irq_enable) begin
                irq_enable <= command_wdata[0];
            end
        end
    end

    assign output_select = {select1, select0};
    assign irq           = irq_status & irq_enable;

endmodule

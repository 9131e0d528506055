// Register ring node

module epc_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        ring_out_ready,
    output logic        request_valid,
    output logic        request_write,
    output logic [7:0]  request_addr,
    output logic [15:0] request_wdata,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [15:0] response_data
);

    localparam logic [1:0] SLOT_IDLE     = 2'd0;
    localparam logic [1:0] SLOT_DATA     = 2'd1;
    localparam logic [1:0] SLOT_BRIDGE   = 2'd2;
    localparam logic [1:0] SLOT_RESPONSE = 2'd3;

    logic [15:0] entry_0;
    logic [15:0] entry_1;
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  occupancy;
    logic [1:0]  occupancy_next;
    logic        in_ready_q;
    logic        push;
    logic        pop;

    logic        head_is_data;
    logic        head_valid;
    logic [15:0] head_flit;
    logic        head_header;
    logic        head_take;
    logic [15:0] forward_header;

    logic [1:0]  slot;
    logic        take_header;
    logic        take_data;

    logic        out_valid_q;
    logic [15:0] out_data_q;
    logic        out_busy;
    logic        out_own;
    logic        last_own;
    logic        out_advance;
    logic        forward_wait;
    logic        own_wait;
    logic        start_forward;
    logic        start_own;
    logic        continue_forward;
    logic        continue_own;
    logic        flit_valid;
    logic [15:0] flit_data;

    // Gate the handshakes with the reset, so they are low from the moment it asserts
    assign ring_in_ready = in_ready_q & rst_n;
    assign ring_out_valid = out_valid_q & rst_n;
    assign ring_out_data = out_data_q;

    // Capture flits straight from the port
    assign push = ring_in_valid & ring_in_ready;

    always_ff @(posedge clk) begin
        if (push && !write_pointer) begin
            entry_0 <= ring_in_data;
        end
        if (push && write_pointer) begin
            entry_1 <= ring_in_data;
        end
    end

    always_comb begin
        occupancy_next = occupancy;
        if (push && !pop) begin
            occupancy_next = occupancy + 2'd1;
        end
        if (pop && !push) begin
            occupancy_next = occupancy - 2'd1;
        end
    end

    // Ready is a register, so the buffer keeps room for the flit that arrives while it falls.
    // It resets to 1 because the buffer is empty, and the port gating holds it low until the
    // reset ends, so a flit is taken in the first cycle after the reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            occupancy <= 2'd0;
            in_ready_q <= 1'b1;
            head_is_data <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
                head_is_data <= ~head_is_data;
            end
            occupancy <= occupancy_next;
            in_ready_q <= occupancy_next != 2'd2;
        end
    end

    // Decode the head flit
    assign head_valid = occupancy != 2'd0;
    assign head_flit = read_pointer ? entry_1 : entry_0;
    assign head_header = head_valid & ~head_is_data;
    assign head_take = head_header & ~head_flit[15] & (head_flit[13:8] == 6'd0);

    always_comb begin
        forward_header = head_flit;
        if (!head_flit[15]) begin
            forward_header[13:8] = head_flit[13:8] - 6'd1;
        end
    end

    // Take a request addressed to this node
    assign take_header = (slot == SLOT_IDLE) & head_take;
    assign take_data = (slot == SLOT_DATA) & head_valid & head_is_data;
    assign request_valid = slot == SLOT_BRIDGE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= SLOT_IDLE;
        end else begin
            case (slot)
                SLOT_IDLE: begin
                    if (take_header) begin
                        slot <= SLOT_DATA;
                    end
                end
                SLOT_DATA: begin
                    if (take_data) begin
                        slot <= SLOT_BRIDGE;
                    end
                end
                SLOT_BRIDGE: begin
                    if (response_valid) begin
                        slot <= SLOT_RESPONSE;
                    end
                end
                default: begin
                    if (out_advance && continue_own) begin
                        slot <= SLOT_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the request payload, stable while the bridge request is up
    always_ff @(posedge clk) begin
        if (take_header) begin
            request_write <= head_flit[14];
            request_addr <= head_flit[7:0];
        end
        if (take_data) begin
            request_wdata <= head_flit;
        end
    end

    // Choose the next output flit
    assign out_advance = ~out_valid_q | ring_out_ready;
    assign forward_wait = head_header & ~head_take;
    assign own_wait = slot == SLOT_RESPONSE;
    assign start_forward = ~out_busy & forward_wait & (~own_wait | last_own);
    assign start_own = ~out_busy & own_wait & (~forward_wait | ~last_own);
    assign continue_forward = out_busy & ~out_own & head_valid & head_is_data;
    assign continue_own = out_busy & out_own;
    assign flit_valid = start_forward | start_own | continue_forward | continue_own;

    always_comb begin
        flit_data = head_flit;
        if (start_forward) begin
            flit_data = forward_header;
        end
        if (start_own) begin
            flit_data = {1'b1, response_error, 6'd0, request_addr};
        end
        if (continue_own) begin
            flit_data = response_data;
        end
    end

    assign pop = take_header | take_data | (out_advance & (start_forward | continue_forward));

    // Register the output flit and arbitrate at packet boundaries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_busy <= 1'b0;
            out_own <= 1'b0;
            last_own <= 1'b0;
        end else if (out_advance) begin
            out_valid_q <= flit_valid;
            if (start_forward || start_own) begin
                out_busy <= 1'b1;
                out_own <= start_own;
                last_own <= start_own;
            end else if (continue_forward || continue_own) begin
                out_busy <= 1'b0;
            end
        end
    end

    // Reset the data too, so the next node never sees an unknown value
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_data_q <= 16'd0;
        end else if (out_advance && flit_valid) begin
            out_data_q <= flit_data;
        end
    end

endmodule

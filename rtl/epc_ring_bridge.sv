// Ring to core register bridge

module epc_ring_bridge (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [7:0]  request_addr,
    input  logic [15:0] request_wdata,
    output logic        response_valid,
    output logic        response_error,
    output logic [15:0] response_data,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [15:0] reg_rdata,
    input  logic        reg_error
);

    localparam logic [1:0] CORE_WAIT_LOW    = 2'd0;
    localparam logic [1:0] CORE_IDLE        = 2'd1;
    localparam logic [1:0] CORE_EXECUTE     = 2'd2;
    localparam logic [1:0] CORE_ACKNOWLEDGE = 2'd3;

    logic        request_q;
    logic        acknowledge_sync;
    logic        core_down_sync;
    logic [2:0]  quiet_count;
    logic [2:0]  core_down_count;
    logic        quiet;
    logic        core_held;
    logic        issue;
    logic        refuse;
    logic        answer;
    logic        abandon;

    logic        request_sync;
    logic [1:0]  core_state;
    logic [4:0]  settle_count;
    logic        settled;
    logic        core_down_q;
    logic        acknowledge_q;
    logic        acknowledge_error;
    logic [15:0] acknowledge_data;
    logic        reg_req_q;
    logic        reg_write_q;
    logic [7:0]  reg_addr_q;
    logic [15:0] reg_wdata_q;

    // Synchronizers
    sync_2ff u_request_sync (
        .clk (core_clk),
        .d   (request_q),
        .q   (request_sync)
    );

    sync_2ff u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge_q),
        .q   (acknowledge_sync)
    );

    sync_2ff u_core_down_sync (
        .clk (ring_clk),
        .d   (core_down_q),
        .q   (core_down_sync)
    );

    // Ring side of the handshake
    assign quiet = quiet_count == 3'd7;
    assign core_held = core_down_count == 3'd7;
    assign issue = request_valid & ~request_q & ~core_down_sync & ~acknowledge_sync & quiet;
    assign refuse = request_valid & ~request_q & core_down_sync;
    assign answer = request_q & acknowledge_sync;
    assign abandon = request_q & ~acknowledge_sync & core_held;
    assign response_valid = refuse | answer | abandon;

    // A core reset seen while the request is up ends it only once the reset has lasted seven
    // ring cycles. A shorter reset may have ended before the request reached the core, which
    // then executes it, or else the core answers it with an error after its reset. In both
    // cases the acknowledge carries the true outcome.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            core_down_count <= 3'd0;
        end else if (!core_down_sync) begin
            core_down_count <= 3'd0;
        end else if (!core_held) begin
            core_down_count <= core_down_count + 3'd1;
        end
    end

    // After a ring reset or an abandoned request, hold off the next request for seven ring
    // cycles. An acknowledge for the dropped request can still be on its way, and it must be
    // over before a new request is raised, or it would be taken as that request's answer. At
    // the nominal clocks the node's own latency already covers it, and the wait keeps that true
    // for a core clock several times slower.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_q <= 1'b0;
            quiet_count <= 3'd0;
        end else begin
            if (issue) begin
                request_q <= 1'b1;
            end
            if (answer || abandon) begin
                request_q <= 1'b0;
            end
            if (abandon) begin
                quiet_count <= 3'd0;
            end else if (!quiet) begin
                quiet_count <= quiet_count + 3'd1;
            end
        end
    end

    // Register the response from the acknowledge payload, held stable while the acknowledge is up
    always_ff @(posedge ring_clk) begin
        if (response_valid) begin
            response_error <= ~answer | acknowledge_error;
            if (!answer || acknowledge_error || request_write) begin
                response_data <= 16'd0;
            end else begin
                response_data <= acknowledge_data;
            end
        end
    end

    // Flag the core reset to the ring side
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_down_q <= 1'b1;
        end else begin
            core_down_q <= 1'b0;
        end
    end

    // Count out the settling time after a core reset. The reset drops an acknowledge that the
    // core may have raised just before it, and the ring side can still take that acknowledge
    // for up to three ring cycles after it falls. The payload must stay as it was until then, so
    // the post-reset error acknowledge waits 31 core cycles, about seven ring cycles.
    assign settled = settle_count == 5'd31;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle_count <= 5'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 5'd1;
        end
    end

    // Core side of the handshake. After a core reset the core side waits for the request to be
    // seen low, so a request raised before the reset is not executed after it. If it is still
    // up once the reset has settled, it is answered with an error, because the ring side may
    // have missed a short reset.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_state <= CORE_WAIT_LOW;
            acknowledge_q <= 1'b0;
            reg_req_q <= 1'b0;
        end else begin
            reg_req_q <= 1'b0;
            case (core_state)
                CORE_WAIT_LOW: begin
                    if (!request_sync) begin
                        core_state <= CORE_IDLE;
                    end else if (settled) begin
                        acknowledge_q <= 1'b1;
                        core_state <= CORE_ACKNOWLEDGE;
                    end
                end
                CORE_IDLE: begin
                    if (request_sync) begin
                        reg_req_q <= 1'b1;
                        core_state <= CORE_EXECUTE;
                    end
                end
                CORE_EXECUTE: begin
                    if (reg_ack) begin
                        acknowledge_q <= 1'b1;
                        core_state <= CORE_ACKNOWLEDGE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge_q <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Capture the request payload, held stable while the request is up
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_IDLE && request_sync) begin
            reg_write_q <= request_write;
            reg_addr_q <= request_addr;
            reg_wdata_q <= request_wdata;
        end
    end

    // Capture the acknowledge payload, never during a core reset
    always_ff @(posedge core_clk) begin
        if (core_rst_n && core_state == CORE_WAIT_LOW && request_sync && settled) begin
            acknowledge_error <= 1'b1;
        end
        if (core_rst_n && core_state == CORE_EXECUTE && reg_ack) begin
            acknowledge_error <= reg_error;
            acknowledge_data <= reg_rdata;
        end
    end

    assign reg_req = reg_req_q;
    assign reg_write = reg_write_q;
    assign reg_addr = reg_addr_q;
    assign reg_wdata = reg_wdata_q;

endmodule

// Core register file

module epc_core_regs #(
    parameter int LANES = 24
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        reg_error,

    input  logic        running,
    input  logic        stop_pending,
    input  logic        command_incomplete,
    input  logic        start_accept,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [95:0] bist_fail,

    input  logic        start_refused,
    input  logic        load_error,
    input  logic        link_overflow,
    input  logic        link_underrun,
    input  logic        discard_event,
    input  logic [7:0]  guard_miss,
    input  logic        exec_run,
    input  logic        emul_clock_done,

    output logic        load_enable,
    output logic        bist_start,
    output logic        bist_pending
);

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CONFIG      = 8'h01;
    localparam logic [7:0] ADDR_CONTROL     = 8'h02;
    localparam logic [7:0] ADDR_STATUS      = 8'h03;
    localparam logic [7:0] ADDR_FLAGS       = 8'h04;
    localparam logic [7:0] ADDR_DISCARD     = 8'h05;
    localparam logic [7:0] ADDR_GUARD_MISS  = 8'h06;
    localparam logic [7:0] ADDR_CYCLES      = 8'h08;
    localparam logic [7:0] ADDR_EMUL_CLOCKS = 8'h0C;
    localparam logic [7:0] ADDR_BIST_FAIL   = 8'h10;

    logic        write_control;
    logic        write_flags;
    logic        write_discard;
    logic        write_guard_miss;
    logic        read_cycles;
    logic        read_emul_clocks;
    logic        set_load;
    logic        load_allowed;
    logic        bist_allowed;
    logic        load_enable_after;

    logic [5:0]  flags;
    logic [5:0]  flag_set;
    logic        load_enable_refused;
    logic        bist_refused;
    logic [15:0] discard_count;
    logic [15:0] guard_miss_count;
    logic [3:0]  guard_miss_sum;
    logic [3:0]  guard_miss_step;
    logic [16:0] guard_miss_total;
    logic [15:0] cycle_low;
    logic [47:0] cycle_high;
    logic [63:0] cycle_count;
    logic [47:0] cycle_snapshot;
    logic [31:0] emul_count;
    logic [15:0] emul_snapshot;

    logic [15:0] status;
    logic [15:0] read_value;
    logic        read_mapped;

    // Decode a request
    assign write_control    = reg_req && reg_write && (reg_addr == ADDR_CONTROL);
    assign write_flags      = reg_req && reg_write && (reg_addr == ADDR_FLAGS);
    assign write_discard    = reg_req && reg_write && (reg_addr == ADDR_DISCARD);
    assign write_guard_miss = reg_req && reg_write && (reg_addr == ADDR_GUARD_MISS);
    assign read_cycles      = reg_req && !reg_write && (reg_addr == ADDR_CYCLES);
    assign read_emul_clocks = reg_req && !reg_write && (reg_addr == ADDR_EMUL_CLOCKS);

    // Set load_enable only while stopped and idle
    // A start accepted in the same cycle wins, and a BIST start is judged against the
    // load_enable value that the same write leaves.
    assign set_load          = write_control && reg_wdata[0];
    assign load_allowed      = !running && !bist_pending && !start_accept;
    assign load_enable_after = write_control ? (reg_wdata[0] && load_allowed) : load_enable;
    assign bist_allowed      = !running && !load_enable_after && !command_incomplete && !bist_pending && !start_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_enable         <= 1'b0;
            bist_start          <= 1'b0;
            load_enable_refused <= 1'b0;
            bist_refused        <= 1'b0;
        end else begin
            load_enable         <= load_enable_after;
            bist_start          <= write_control && reg_wdata[1] && bist_allowed;
            load_enable_refused <= set_load && !load_allowed;
            bist_refused        <= write_control && reg_wdata[1] && !bist_allowed;
        end
    end

    assign bist_pending = bist_busy || bist_start;

    // Sticky flags, where a set beats a clear in the same cycle
    assign flag_set = {load_enable_refused, bist_refused, link_underrun, link_overflow, load_error, start_refused};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flags <= '0;
        end else if (write_flags) begin
            flags <= (flags & ~reg_wdata[5:0]) | flag_set;
        end else begin
            flags <= flags | flag_set;
        end
    end

    // Discard counter, where a clear beats a count
    always_ff @(posedge clk) begin
        if (!rst_n || write_discard) begin
            discard_count <= '0;
        end else if (discard_event && (discard_count != 16'hFFFF)) begin
            discard_count <= discard_count + 16'd1;
        end
    end

    // Guard-miss counter, summed over the tiles a cycle ahead
    always_comb begin
        guard_miss_sum = '0;
        for (int t = 0; t < 8; t++) begin
            guard_miss_sum = guard_miss_sum + 4'(guard_miss[t]);
        end
    end

    assign guard_miss_total = {1'b0, guard_miss_count} + {13'd0, guard_miss_step};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_miss_step  <= '0;
            guard_miss_count <= '0;
        end else begin
            guard_miss_step <= guard_miss_sum;
            if (write_guard_miss) begin
                guard_miss_count <= '0;
            end else if (guard_miss_total[16]) begin
                guard_miss_count <= 16'hFFFF;
            end else begin
                guard_miss_count <= guard_miss_total[15:0];
            end
        end
    end

    // Execution cycles and emulated clocks, with snapshots of the upper words
    // Split the cycle count, so that the carry into the upper part is a short enable
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_low  <= '0;
            cycle_high <= '0;
            emul_count <= '0;
        end else begin
            if (exec_run) begin
                cycle_low <= cycle_low + 16'd1;
            end
            if (exec_run && (cycle_low == 16'hFFFF)) begin
                cycle_high <= cycle_high + 48'd1;
            end
            if (emul_clock_done) begin
                emul_count <= emul_count + 32'd1;
            end
        end
    end

    assign cycle_count = {cycle_high, cycle_low};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_snapshot <= '0;
            emul_snapshot  <= '0;
        end else begin
            if (read_cycles) begin
                cycle_snapshot <= cycle_count[63:16];
            end
            if (read_emul_clocks) begin
                emul_snapshot <= emul_count[31:16];
            end
        end
    end

    // Read multiplexer
    assign status = {10'd0, stop_pending, bist_done && (bist_fail == '0), bist_done, bist_pending, command_incomplete, running};

    always_comb begin
        read_mapped = 1'b1;
        case (reg_addr)
            ADDR_ID:              read_value = 16'hEC01;
            ADDR_CONFIG:          read_value = {4'd0, 4'd8, 8'(LANES)};
            ADDR_CONTROL:         read_value = {15'd0, load_enable};
            ADDR_STATUS:          read_value = status;
            ADDR_FLAGS:           read_value = {10'd0, flags};
            ADDR_DISCARD:         read_value = discard_count;
            ADDR_GUARD_MISS:      read_value = guard_miss_count;
            ADDR_CYCLES:          read_value = cycle_count[15:0];
            ADDR_CYCLES + 8'd1:   read_value = cycle_snapshot[15:0];
            ADDR_CYCLES + 8'd2:   read_value = cycle_snapshot[31:16];
            ADDR_CYCLES + 8'd3:   read_value = cycle_snapshot[47:32];
            ADDR_EMUL_CLOCKS:     read_value = emul_count[15:0];
            ADDR_EMUL_CLOCKS + 8'd1: read_value = emul_snapshot;
            ADDR_BIST_FAIL:       read_value = bist_fail[15:0];
            ADDR_BIST_FAIL + 8'd1: read_value = bist_fail[31:16];
            ADDR_BIST_FAIL + 8'd2: read_value = bist_fail[47:32];
            ADDR_BIST_FAIL + 8'd3: read_value = bist_fail[63:48];
            ADDR_BIST_FAIL + 8'd4: read_value = bist_fail[79:64];
            ADDR_BIST_FAIL + 8'd5: read_value = bist_fail[95:80];
            default: begin
                read_mapped = 1'b0;
                read_value  = '0;
            end
        endcase
    end

    // Answer one cycle after the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack   <= reg_req;
            reg_error <= reg_req && !read_mapped;
            if (reg_req && read_mapped && !reg_write) begin
                reg_rdata <= read_value;
            end else begin
                reg_rdata <= '0;
            end
        end
    end

endmodule

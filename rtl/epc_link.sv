// Cluster link port

module epc_link #(
    parameter int MACROS = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,

    input  logic         link_in_valid,
    input  logic         link_in_flag,
    input  logic [31:0]  link_in_data,
    output logic         link_in_ready,
    output logic         link_out_valid,
    output logic         link_out_flag,
    output logic [31:0]  link_out_data,
    input  logic         link_out_ready,

    input  logic         running_next,
    input  logic         load_enable,
    input  logic         start_pulse,
    input  logic         exec_run_next,

    input  logic         link_pop,
    output logic         link_head_flag,
    output logic [31:0]  link_head_data,
    input  logic         link_out_load,
    input  logic         link_out_load_flag,
    input  logic [31:0]  link_out_load_data,

    output logic         command_incomplete,
    output logic         load_error,
    output logic         discard_event,
    output logic         link_overflow,
    output logic         link_underrun,
    output logic [7:0]   instr_write,
    output logic [3:0]   instr_macro,
    output logic [7:0]   instr_addr,
    output logic [127:0] write_data,
    output logic [7:0]   block_write,
    output logic [3:0]   block_index,
    output logic [24:0]  block_data,
    output logic         sched_write,
    output logic [7:0]   sched_addr,
    output logic [35:0]  sched_data
);

    logic        in_ready;
    logic        mode_run;
    logic        in_valid;
    logic        in_flag;
    logic [31:0] in_data;
    logic        in_run;
    logic        in_load;
    logic        taken;
    logic        taken_run;

    logic        fifo_flag [2];
    logic [31:0] fifo_data [2];
    logic        read_pointer;
    logic        write_pointer;
    logic [1:0]  fifo_count;
    logic [1:0]  fifo_count_next;
    logic        fifo_nonempty;
    logic        port_run;
    logic        pop_fifo;
    logic        pop_port;
    logic        push;
    logic        empty_pop;
    logic        arrived;

    logic        out_full;
    logic        out_full_next;
    logic        out_shown;
    logic        out_load;
    logic        out_drop;
    logic        out_accept;

    // Accept a word in the cycle that ready is shown
    // A reset synchronizer of its own at the port gates ready and valid, so that nothing is
    // taken or offered from the asynchronous assertion on, before the registers reset.
    assign link_in_ready = in_ready && port_rst_n;
    assign taken         = link_in_valid && link_in_ready;
    assign taken_run     = taken && mode_run;

    // Register the input port, tagged with the mode it arrived in
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_run   <= 1'b0;
            in_load  <= 1'b0;
            mode_run <= 1'b0;
        end else begin
            in_valid <= taken;
            in_run   <= mode_run;
            in_load  <= !mode_run && load_enable;
            mode_run <= running_next;
        end
    end

    always_ff @(posedge clk) begin
        in_flag <= link_in_flag;
        in_data <= link_in_data;
    end

    // Input FIFO
    // The port register counts as a third place, and a pop takes it directly when the FIFO
    // is empty, so one word per cycle passes without ready dropping.
    assign port_run        = in_valid && in_run;
    assign fifo_nonempty   = fifo_count != 2'd0;
    assign pop_fifo        = link_pop && fifo_nonempty;
    assign pop_port        = link_pop && !fifo_nonempty && port_run;
    assign empty_pop       = link_pop && !fifo_nonempty && !port_run;
    assign push            = port_run && !pop_port;
    assign fifo_count_next = fifo_count + 2'(push) - 2'(pop_fifo);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_count    <= 2'd0;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
        end else begin
            fifo_count <= fifo_count_next;
            if (pop_fifo) begin
                read_pointer <= !read_pointer;
            end
            if (push) begin
                write_pointer <= !write_pointer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_flag[write_pointer] <= in_flag;
            fifo_data[write_pointer] <= in_data;
        end
    end

    always_comb begin
        if (fifo_nonempty) begin
            link_head_flag = fifo_flag[read_pointer];
            link_head_data = fifo_data[read_pointer];
        end else if (port_run) begin
            link_head_flag = in_flag;
            link_head_data = in_data;
        end else begin
            link_head_flag = 1'b0;
            link_head_data = '0;
        end
    end

    // Show ready for the next cycle
    // While running, ready needs room for the word in the port register and one more.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= !running_next || ({1'b0, fifo_count_next} + {2'd0, taken_run} <= 3'd1);
        end
    end

    // Flag an underrun once a word has come in since the start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrived       <= 1'b0;
            link_underrun <= 1'b0;
            discard_event <= 1'b0;
        end else begin
            if (start_pulse) begin
                arrived <= 1'b0;
            end else if (port_run) begin
                arrived <= 1'b1;
            end
            link_underrun <= empty_pop && arrived;
            discard_event <= in_valid && !in_run && !in_load;
        end
    end

    // Program loader
    epc_loader #(
        .MACROS (MACROS)
    ) u_loader (
        .clk                (clk),
        .rst_n              (rst_n),
        .load_enable        (load_enable),
        .word_valid         (in_valid && in_load),
        .word               (in_data),
        .command_incomplete (command_incomplete),
        .load_error         (load_error),
        .instr_write        (instr_write),
        .instr_macro        (instr_macro),
        .instr_addr         (instr_addr),
        .write_data         (write_data),
        .block_write        (block_write),
        .block_index        (block_index),
        .block_data         (block_data),
        .sched_write        (sched_write),
        .sched_addr         (sched_addr),
        .sched_data         (sched_data)
    );

    // Output register
    // Valid is registered as the full bit of the next cycle gated by its execution flag, so a
    // word held over a stop is shown again after the next start.
    assign link_out_valid = out_shown && port_rst_n;
    assign out_accept     = link_out_valid && link_out_ready;

    always_comb begin
        out_full_next = out_full;
        out_load      = 1'b0;
        out_drop      = 1'b0;
        if (link_out_load) begin
            if (!out_full || out_accept) begin
                out_full_next = 1'b1;
                out_load      = 1'b1;
            end else begin
                out_drop = 1'b1;
            end
        end else if (out_accept) begin
            out_full_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_full      <= 1'b0;
            out_shown     <= 1'b0;
            link_out_flag <= 1'b0;
            link_overflow <= 1'b0;
        end else begin
            out_full      <= out_full_next;
            out_shown     <= out_full_next && exec_run_next;
            link_overflow <= out_drop;
            if (out_load) begin
                link_out_flag <= link_out_load_flag;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            link_out_data <= link_out_load_data;
        end
    end

endmodule

// Run control

module epc_run_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ctl_start,
    input  logic       ctl_stop,
    input  logic       load_enable,
    input  logic       command_incomplete,
    input  logic       bist_busy,
    output logic [7:0] issue_step,
    output logic       issue_run,
    output logic       start_pulse,
    output logic       start_accept,
    output logic       start_refused,
    output logic       running,
    output logic       running_next,
    output logic       stop_pending,
    output logic       exec_run,
    output logic       exec_run_next,
    output logic       emul_clock_done
);

    logic       start_port;
    logic       stop_port;
    logic [7:0] run_delay;
    logic [5:0] last_delay;
    logic       drained;
    logic       last_step;
    logic       clock_end;

    // Register the controller inputs at the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_port <= 1'b0;
            stop_port  <= 1'b0;
        end else begin
            start_port <= ctl_start;
            stop_port  <= ctl_stop;
        end
    end

    // Decide on a start
    // Stages of run_delay: lookahead, fetch, spine, strip, SRAM, execute, lane output, guard return.
    // A start must wait until the guard of the last step has come back, or that guard
    // would land in a block table after the start has set every guard.
    assign drained      = !issue_run && (run_delay == '0);
    assign start_accept = start_port && drained && !load_enable && !command_incomplete && !bist_busy;
    assign last_step    = issue_step == 8'd255;
    assign clock_end    = last_step && (stop_pending || stop_port);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_refused <= 1'b0;
            start_pulse   <= 1'b0;
        end else begin
            start_refused <= start_port && !issue_run && !start_accept;
            start_pulse   <= start_accept;
        end
    end

    // Count the steps two cycles ahead of the fetch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_run    <= 1'b0;
            issue_step   <= 8'd0;
            stop_pending <= 1'b0;
        end else if (start_accept) begin
            issue_run    <= 1'b1;
            issue_step   <= 8'd0;
            stop_pending <= stop_port;
        end else if (issue_run) begin
            issue_step <= issue_step + 8'd1;
            if (clock_end) begin
                issue_run    <= 1'b0;
                stop_pending <= 1'b0;
            end else if (stop_port) begin
                stop_pending <= 1'b1;
            end
        end
    end

    // Follow each step down the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_delay  <= '0;
            last_delay <= '0;
        end else begin
            run_delay  <= {run_delay[6:0], issue_run};
            last_delay <= {last_delay[4:0], issue_run && last_step};
        end
    end

    assign exec_run_next   = run_delay[4];
    assign exec_run        = run_delay[5];
    assign emul_clock_done = last_delay[5];
    assign running         = issue_run || (run_delay != '0);
    assign running_next    = start_accept || issue_run || (run_delay[6:0] != '0);

endmodule

// Processor cluster

module epc_cluster #(
    parameter int LANES = 24
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    input  logic        link_in_valid,
    input  logic        link_in_flag,
    input  logic [31:0] link_in_data,
    output logic        link_in_ready,
    output logic        link_out_valid,
    output logic        link_out_flag,
    output logic [31:0] link_out_data,
    input  logic        link_out_ready,

    input  logic        ctl_start,
    input  logic        ctl_stop,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        ring_out_ready,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [63:0] scan_in,
    output logic [63:0] scan_out
);

    localparam int TILES  = 8;
    localparam int MACROS = LANES / 2;

    logic core_clock;
    logic ring_clock;
    logic core_reset_n;
    logic link_reset_n;
    logic ring_reset_n;
    logic control_reset_n;
    logic crossbar_reset_n;
    logic [7:0] column_reset_n;

    // Run control
    logic [7:0] issue_step;
    logic       issue_run;
    logic       start_pulse;
    logic       start_accept;
    logic       start_refused;
    logic       running;
    logic       running_next;
    logic       stop_pending;
    logic       exec_run;
    logic       exec_run_next;
    logic       emul_clock_done;

    // Register file
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        reg_error;
    logic        load_enable;
    logic        bist_start;
    logic        bist_pending;

    // Link and loader
    logic         link_pop;
    logic         link_head_flag;
    logic [31:0]  link_head_data;
    logic         link_out_load;
    logic         link_out_load_flag;
    logic [31:0]  link_out_load_data;
    logic         command_incomplete;
    logic         load_error;
    logic         discard_event;
    logic         link_overflow;
    logic         link_underrun;
    logic [7:0]   instr_write;
    logic [3:0]   instr_macro;
    logic [7:0]   instr_addr;
    logic [127:0] load_wdata;
    logic [7:0]   block_write;
    logic [3:0]   block_index;
    logic [24:0]  block_data;
    logic         sched_write;
    logic [7:0]   sched_addr;
    logic [35:0]  sched_data;

    // BIST
    logic         bist_busy;
    logic         bist_done;
    logic         bist_ce;
    logic [7:0]   bist_addr;
    logic         bist_we;
    logic         bist_wdata_load;
    logic [127:0] bist_wdata;
    logic         bist_check;
    logic [1:0]   bist_pattern;
    logic         bist_clear;
    logic [TILES*MACROS-1:0] bist_fail;

    // Exchange
    logic [32*TILES-1:0] tile_word;
    logic [TILES-1:0]    tile_flag;
    logic [32*TILES-1:0] dest_word;
    logic [TILES-1:0]    dest_flag;

    logic [127:0] cmd_wdata;

    // Columns of sequencer, bank and tile
    logic [7:0]              fetch_step [TILES];
    logic [TILES-1:0]        fetch_active;
    logic [TILES-1:0]        step_active;
    logic [TILES-1:0]        tile_run;
    logic [TILES-1:0]        guard_valid;
    logic [TILES-1:0]        guard_value;
    logic [TILES-1:0]        guard_miss;
    logic [TILES-1:0]        cmd_ce;
    logic [7:0]              cmd_addr [TILES];
    logic [MACROS-1:0]       cmd_we [TILES];
    logic [TILES-1:0]        cmd_wdata_load;
    logic [TILES-1:0]        cmd_check;
    logic [1:0]              cmd_pattern [TILES];
    logic [128*MACROS-1:0]   instr_word [TILES];

    // Chains are stitched in layout
    assign scan_out = '0;

    // Clocks and resets
    clock_mux u_core_clock_mux (
        .clk0    (clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clock)
    );

    clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    reset_sync u_core_reset_sync (
        .clk        (core_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    reset_sync u_link_reset_sync (
        .clk        (core_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (link_reset_n)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_clock),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_reset_n)
    );

    // Core reset, one stage for each group of units
    epc_reset_stage u_control_reset (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (control_reset_n)
    );

    epc_reset_stage u_crossbar_reset (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (crossbar_reset_n)
    );

    epc_reset_stage u_column_reset_0 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[0])
    );

    epc_reset_stage u_column_reset_1 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[1])
    );

    epc_reset_stage u_column_reset_2 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[2])
    );

    epc_reset_stage u_column_reset_3 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[3])
    );

    epc_reset_stage u_column_reset_4 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[4])
    );

    epc_reset_stage u_column_reset_5 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[5])
    );

    epc_reset_stage u_column_reset_6 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[6])
    );

    epc_reset_stage u_column_reset_7 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .rst_stage_n (column_reset_n[7])
    );

    // Run control
    epc_run_control u_run_control (
        .clk                (core_clock),
        .rst_n              (control_reset_n),
        .ctl_start          (ctl_start),
        .ctl_stop           (ctl_stop),
        .load_enable        (load_enable),
        .command_incomplete (command_incomplete),
        .bist_busy          (bist_pending),
        .issue_step         (issue_step),
        .issue_run          (issue_run),
        .start_pulse        (start_pulse),
        .start_accept       (start_accept),
        .start_refused      (start_refused),
        .running            (running),
        .running_next       (running_next),
        .stop_pending       (stop_pending),
        .exec_run           (exec_run),
        .exec_run_next      (exec_run_next),
        .emul_clock_done    (emul_clock_done)
    );

    // Register ring and register file
    epc_ring u_ring (
        .ring_clk       (ring_clock),
        .ring_rst_n     (ring_reset_n),
        .core_clk       (core_clock),
        .core_rst_n     (control_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (ring_out_ready),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

    epc_core_regs #(
        .LANES (LANES)
    ) u_core_regs (
        .clk                (core_clock),
        .rst_n              (control_reset_n),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .running            (running),
        .stop_pending       (stop_pending),
        .command_incomplete (command_incomplete),
        .start_accept       (start_accept),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .start_refused      (start_refused),
        .load_error         (load_error),
        .link_overflow      (link_overflow),
        .link_underrun      (link_underrun),
        .discard_event      (discard_event),
        .guard_miss         (guard_miss),
        .exec_run           (exec_run),
        .emul_clock_done    (emul_clock_done),
        .load_enable        (load_enable),
        .bist_start         (bist_start),
        .bist_pending       (bist_pending)
    );

    // Link port and loader
    epc_link #(
        .MACROS (MACROS)
    ) u_link (
        .clk                (core_clock),
        .rst_n              (control_reset_n),
        .port_rst_n         (link_reset_n),
        .link_in_valid      (link_in_valid),
        .link_in_flag       (link_in_flag),
        .link_in_data       (link_in_data),
        .link_in_ready      (link_in_ready),
        .link_out_valid     (link_out_valid),
        .link_out_flag      (link_out_flag),
        .link_out_data      (link_out_data),
        .link_out_ready     (link_out_ready),
        .running_next       (running_next),
        .load_enable        (load_enable),
        .start_pulse        (start_pulse),
        .exec_run_next      (exec_run_next),
        .link_pop           (link_pop),
        .link_head_flag     (link_head_flag),
        .link_head_data     (link_head_data),
        .link_out_load      (link_out_load),
        .link_out_load_flag (link_out_load_flag),
        .link_out_load_data (link_out_load_data),
        .command_incomplete (command_incomplete),
        .load_error         (load_error),
        .discard_event      (discard_event),
        .link_overflow      (link_overflow),
        .link_underrun      (link_underrun),
        .instr_write        (instr_write),
        .instr_macro        (instr_macro),
        .instr_addr         (instr_addr),
        .write_data         (load_wdata),
        .block_write        (block_write),
        .block_index        (block_index),
        .block_data         (block_data),
        .sched_write        (sched_write),
        .sched_addr         (sched_addr),
        .sched_data         (sched_data)
    );

    // Crossbar and schedule
    epc_crossbar u_crossbar (
        .clk            (core_clock),
        .rst_n          (crossbar_reset_n),
        .scan_en        (scan_en),
        .exec_run_next  (exec_run_next),
        .sched_write    (sched_write),
        .sched_addr     (sched_addr),
        .sched_data     (sched_data),
        .tile_word      (tile_word),
        .tile_flag      (tile_flag),
        .link_head_flag (link_head_flag),
        .link_head_data (link_head_data),
        .dest_word      (dest_word),
        .dest_flag      (dest_flag),
        .link_pop       (link_pop),
        .link_out_load  (link_out_load),
        .link_out_flag  (link_out_load_flag),
        .link_out_data  (link_out_load_data)
    );

    // BIST controller
    epc_bist u_bist (
        .clk             (core_clock),
        .rst_n           (control_reset_n),
        .start           (bist_start),
        .busy            (bist_busy),
        .done            (bist_done),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_wdata      (bist_wdata),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .bist_clear      (bist_clear)
    );

    // Write data for every bank
    epc_write_data u_write_data (
        .clk             (core_clock),
        .scan_en         (scan_en),
        .bist_busy       (bist_busy),
        .bist_wdata_load (bist_wdata_load),
        .bist_wdata      (bist_wdata),
        .load_write      (instr_write != '0),
        .load_wdata      (load_wdata),
        .cmd_wdata       (cmd_wdata)
    );

    // Column 0
    epc_sequencer u_sequencer_0 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[0]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[0]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[0]),
        .guard_value  (guard_value[0]),
        .fetch_step   (fetch_step[0]),
        .fetch_active (fetch_active[0]),
        .step_active  (step_active[0]),
        .run          (tile_run[0]),
        .guard_miss   (guard_miss[0])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_0 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[0]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[0]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[0]),
        .fetch_step      (fetch_step[0]),
        .cmd_ce          (cmd_ce[0]),
        .cmd_addr        (cmd_addr[0]),
        .cmd_we          (cmd_we[0]),
        .cmd_wdata_load  (cmd_wdata_load[0]),
        .cmd_check       (cmd_check[0]),
        .cmd_pattern     (cmd_pattern[0])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_0 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[0]),
        .cmd_ce         (cmd_ce[0]),
        .cmd_addr       (cmd_addr[0]),
        .cmd_we         (cmd_we[0]),
        .cmd_wdata_load (cmd_wdata_load[0]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[0]),
        .cmd_pattern    (cmd_pattern[0]),
        .instr_word     (instr_word[0]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[0*MACROS +: MACROS])
    );

    epc_tile u_tile_0 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[0]),
        .instr_word     (instr_word[0]),
        .step_active    (step_active[0]),
        .run            (tile_run[0]),
        .xchg_in        (dest_word[32*0 +: 32]),
        .xchg_in_valid  (dest_flag[0]),
        .xchg_out       (tile_word[32*0 +: 32]),
        .xchg_out_valid (tile_flag[0]),
        .guard_valid    (guard_valid[0]),
        .guard_value    (guard_value[0]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 1
    epc_sequencer u_sequencer_1 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[1]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[1]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[1]),
        .guard_value  (guard_value[1]),
        .fetch_step   (fetch_step[1]),
        .fetch_active (fetch_active[1]),
        .step_active  (step_active[1]),
        .run          (tile_run[1]),
        .guard_miss   (guard_miss[1])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_1 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[1]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[1]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[1]),
        .fetch_step      (fetch_step[1]),
        .cmd_ce          (cmd_ce[1]),
        .cmd_addr        (cmd_addr[1]),
        .cmd_we          (cmd_we[1]),
        .cmd_wdata_load  (cmd_wdata_load[1]),
        .cmd_check       (cmd_check[1]),
        .cmd_pattern     (cmd_pattern[1])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_1 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[1]),
        .cmd_ce         (cmd_ce[1]),
        .cmd_addr       (cmd_addr[1]),
        .cmd_we         (cmd_we[1]),
        .cmd_wdata_load (cmd_wdata_load[1]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[1]),
        .cmd_pattern    (cmd_pattern[1]),
        .instr_word     (instr_word[1]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[1*MACROS +: MACROS])
    );

    epc_tile u_tile_1 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[1]),
        .instr_word     (instr_word[1]),
        .step_active    (step_active[1]),
        .run            (tile_run[1]),
        .xchg_in        (dest_word[32*1 +: 32]),
        .xchg_in_valid  (dest_flag[1]),
        .xchg_out       (tile_word[32*1 +: 32]),
        .xchg_out_valid (tile_flag[1]),
        .guard_valid    (guard_valid[1]),
        .guard_value    (guard_value[1]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 2
    epc_sequencer u_sequencer_2 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[2]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[2]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[2]),
        .guard_value  (guard_value[2]),
        .fetch_step   (fetch_step[2]),
        .fetch_active (fetch_active[2]),
        .step_active  (step_active[2]),
        .run          (tile_run[2]),
        .guard_miss   (guard_miss[2])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_2 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[2]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[2]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[2]),
        .fetch_step      (fetch_step[2]),
        .cmd_ce          (cmd_ce[2]),
        .cmd_addr        (cmd_addr[2]),
        .cmd_we          (cmd_we[2]),
        .cmd_wdata_load  (cmd_wdata_load[2]),
        .cmd_check       (cmd_check[2]),
        .cmd_pattern     (cmd_pattern[2])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_2 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[2]),
        .cmd_ce         (cmd_ce[2]),
        .cmd_addr       (cmd_addr[2]),
        .cmd_we         (cmd_we[2]),
        .cmd_wdata_load (cmd_wdata_load[2]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[2]),
        .cmd_pattern    (cmd_pattern[2]),
        .instr_word     (instr_word[2]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[2*MACROS +: MACROS])
    );

    epc_tile u_tile_2 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[2]),
        .instr_word     (instr_word[2]),
        .step_active    (step_active[2]),
        .run            (tile_run[2]),
        .xchg_in        (dest_word[32*2 +: 32]),
        .xchg_in_valid  (dest_flag[2]),
        .xchg_out       (tile_word[32*2 +: 32]),
        .xchg_out_valid (tile_flag[2]),
        .guard_valid    (guard_valid[2]),
        .guard_value    (guard_value[2]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 3
    epc_sequencer u_sequencer_3 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[3]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[3]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[3]),
        .guard_value  (guard_value[3]),
        .fetch_step   (fetch_step[3]),
        .fetch_active (fetch_active[3]),
        .step_active  (step_active[3]),
        .run          (tile_run[3]),
        .guard_miss   (guard_miss[3])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_3 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[3]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[3]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[3]),
        .fetch_step      (fetch_step[3]),
        .cmd_ce          (cmd_ce[3]),
        .cmd_addr        (cmd_addr[3]),
        .cmd_we          (cmd_we[3]),
        .cmd_wdata_load  (cmd_wdata_load[3]),
        .cmd_check       (cmd_check[3]),
        .cmd_pattern     (cmd_pattern[3])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_3 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[3]),
        .cmd_ce         (cmd_ce[3]),
        .cmd_addr       (cmd_addr[3]),
        .cmd_we         (cmd_we[3]),
        .cmd_wdata_load (cmd_wdata_load[3]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[3]),
        .cmd_pattern    (cmd_pattern[3]),
        .instr_word     (instr_word[3]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[3*MACROS +: MACROS])
    );

    epc_tile u_tile_3 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[3]),
        .instr_word     (instr_word[3]),
        .step_active    (step_active[3]),
        .run            (tile_run[3]),
        .xchg_in        (dest_word[32*3 +: 32]),
        .xchg_in_valid  (dest_flag[3]),
        .xchg_out       (tile_word[32*3 +: 32]),
        .xchg_out_valid (tile_flag[3]),
        .guard_valid    (guard_valid[3]),
        .guard_value    (guard_value[3]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 4
    epc_sequencer u_sequencer_4 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[4]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[4]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[4]),
        .guard_value  (guard_value[4]),
        .fetch_step   (fetch_step[4]),
        .fetch_active (fetch_active[4]),
        .step_active  (step_active[4]),
        .run          (tile_run[4]),
        .guard_miss   (guard_miss[4])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_4 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[4]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[4]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[4]),
        .fetch_step      (fetch_step[4]),
        .cmd_ce          (cmd_ce[4]),
        .cmd_addr        (cmd_addr[4]),
        .cmd_we          (cmd_we[4]),
        .cmd_wdata_load  (cmd_wdata_load[4]),
        .cmd_check       (cmd_check[4]),
        .cmd_pattern     (cmd_pattern[4])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_4 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[4]),
        .cmd_ce         (cmd_ce[4]),
        .cmd_addr       (cmd_addr[4]),
        .cmd_we         (cmd_we[4]),
        .cmd_wdata_load (cmd_wdata_load[4]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[4]),
        .cmd_pattern    (cmd_pattern[4]),
        .instr_word     (instr_word[4]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[4*MACROS +: MACROS])
    );

    epc_tile u_tile_4 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[4]),
        .instr_word     (instr_word[4]),
        .step_active    (step_active[4]),
        .run            (tile_run[4]),
        .xchg_in        (dest_word[32*4 +: 32]),
        .xchg_in_valid  (dest_flag[4]),
        .xchg_out       (tile_word[32*4 +: 32]),
        .xchg_out_valid (tile_flag[4]),
        .guard_valid    (guard_valid[4]),
        .guard_value    (guard_value[4]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 5
    epc_sequencer u_sequencer_5 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[5]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[5]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[5]),
        .guard_value  (guard_value[5]),
        .fetch_step   (fetch_step[5]),
        .fetch_active (fetch_active[5]),
        .step_active  (step_active[5]),
        .run          (tile_run[5]),
        .guard_miss   (guard_miss[5])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_5 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[5]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[5]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[5]),
        .fetch_step      (fetch_step[5]),
        .cmd_ce          (cmd_ce[5]),
        .cmd_addr        (cmd_addr[5]),
        .cmd_we          (cmd_we[5]),
        .cmd_wdata_load  (cmd_wdata_load[5]),
        .cmd_check       (cmd_check[5]),
        .cmd_pattern     (cmd_pattern[5])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_5 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[5]),
        .cmd_ce         (cmd_ce[5]),
        .cmd_addr       (cmd_addr[5]),
        .cmd_we         (cmd_we[5]),
        .cmd_wdata_load (cmd_wdata_load[5]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[5]),
        .cmd_pattern    (cmd_pattern[5]),
        .instr_word     (instr_word[5]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[5*MACROS +: MACROS])
    );

    epc_tile u_tile_5 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[5]),
        .instr_word     (instr_word[5]),
        .step_active    (step_active[5]),
        .run            (tile_run[5]),
        .xchg_in        (dest_word[32*5 +: 32]),
        .xchg_in_valid  (dest_flag[5]),
        .xchg_out       (tile_word[32*5 +: 32]),
        .xchg_out_valid (tile_flag[5]),
        .guard_valid    (guard_valid[5]),
        .guard_value    (guard_value[5]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 6
    epc_sequencer u_sequencer_6 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[6]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[6]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[6]),
        .guard_value  (guard_value[6]),
        .fetch_step   (fetch_step[6]),
        .fetch_active (fetch_active[6]),
        .step_active  (step_active[6]),
        .run          (tile_run[6]),
        .guard_miss   (guard_miss[6])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_6 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[6]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[6]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[6]),
        .fetch_step      (fetch_step[6]),
        .cmd_ce          (cmd_ce[6]),
        .cmd_addr        (cmd_addr[6]),
        .cmd_we          (cmd_we[6]),
        .cmd_wdata_load  (cmd_wdata_load[6]),
        .cmd_check       (cmd_check[6]),
        .cmd_pattern     (cmd_pattern[6])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_6 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[6]),
        .cmd_ce         (cmd_ce[6]),
        .cmd_addr       (cmd_addr[6]),
        .cmd_we         (cmd_we[6]),
        .cmd_wdata_load (cmd_wdata_load[6]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[6]),
        .cmd_pattern    (cmd_pattern[6]),
        .instr_word     (instr_word[6]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[6*MACROS +: MACROS])
    );

    epc_tile u_tile_6 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[6]),
        .instr_word     (instr_word[6]),
        .step_active    (step_active[6]),
        .run            (tile_run[6]),
        .xchg_in        (dest_word[32*6 +: 32]),
        .xchg_in_valid  (dest_flag[6]),
        .xchg_out       (tile_word[32*6 +: 32]),
        .xchg_out_valid (tile_flag[6]),
        .guard_valid    (guard_valid[6]),
        .guard_value    (guard_value[6]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Column 7
    epc_sequencer u_sequencer_7 (
        .clk          (core_clock),
        .rst_n        (column_reset_n[7]),
        .scan_en      (scan_en),
        .issue_step   (issue_step),
        .issue_run    (issue_run),
        .start_pulse  (start_pulse),
        .block_write  (block_write[7]),
        .block_index  (block_index),
        .block_data   (block_data),
        .guard_valid  (guard_valid[7]),
        .guard_value  (guard_value[7]),
        .fetch_step   (fetch_step[7]),
        .fetch_active (fetch_active[7]),
        .step_active  (step_active[7]),
        .run          (tile_run[7]),
        .guard_miss   (guard_miss[7])
    );

    epc_bank_command #(
        .MACROS (MACROS)
    ) u_bank_command_7 (
        .clk             (core_clock),
        .rst_n           (column_reset_n[7]),
        .bist_busy       (bist_busy),
        .bist_ce         (bist_ce),
        .bist_addr       (bist_addr),
        .bist_we         (bist_we),
        .bist_wdata_load (bist_wdata_load),
        .bist_check      (bist_check),
        .bist_pattern    (bist_pattern),
        .load_enable     (load_enable),
        .load_write      (instr_write[7]),
        .load_macro      (instr_macro),
        .load_addr       (instr_addr),
        .fetch_active    (fetch_active[7]),
        .fetch_step      (fetch_step[7]),
        .cmd_ce          (cmd_ce[7]),
        .cmd_addr        (cmd_addr[7]),
        .cmd_we          (cmd_we[7]),
        .cmd_wdata_load  (cmd_wdata_load[7]),
        .cmd_check       (cmd_check[7]),
        .cmd_pattern     (cmd_pattern[7])
    );

    epc_bank #(
        .MACROS (MACROS)
    ) u_bank_7 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[7]),
        .cmd_ce         (cmd_ce[7]),
        .cmd_addr       (cmd_addr[7]),
        .cmd_we         (cmd_we[7]),
        .cmd_wdata_load (cmd_wdata_load[7]),
        .cmd_wdata      (cmd_wdata),
        .cmd_check      (cmd_check[7]),
        .cmd_pattern    (cmd_pattern[7]),
        .instr_word     (instr_word[7]),
        .bist_clear     (bist_clear),
        .fail           (bist_fail[7*MACROS +: MACROS])
    );

    epc_tile u_tile_7 (
        .clk            (core_clock),
        .rst_n          (column_reset_n[7]),
        .instr_word     (instr_word[7]),
        .step_active    (step_active[7]),
        .run            (tile_run[7]),
        .xchg_in        (dest_word[32*7 +: 32]),
        .xchg_in_valid  (dest_flag[7]),
        .xchg_out       (tile_word[32*7 +: 32]),
        .xchg_out_valid (tile_flag[7]),
        .guard_valid    (guard_valid[7]),
        .guard_value    (guard_value[7]),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       ()
    );

endmodule

// Register ring interface

module epc_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        ring_out_ready,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [15:0] reg_rdata,
    input  logic        reg_error
);

    logic        request_valid;
    logic        request_write;
    logic [7:0]  request_addr;
    logic [15:0] request_wdata;
    logic        response_valid;
    logic        response_error;
    logic [15:0] response_data;

    epc_ring_node u_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (ring_out_ready),
        .request_valid  (request_valid),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .response_valid (response_valid),
        .response_error (response_error),
        .response_data  (response_data)
    );

    epc_ring_bridge u_bridge (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .request_valid  (request_valid),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .response_valid (response_valid),
        .response_error (response_error),
        .response_data  (response_data),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

endmodule

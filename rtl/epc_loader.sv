// Program loader

module epc_loader #(
    parameter int MACROS = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         load_enable,
    input  logic         word_valid,
    input  logic [31:0]  word,
    output logic         command_incomplete,
    output logic         load_error,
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

    localparam logic [3:0] OP_INSTR = 4'd1;
    localparam logic [3:0] OP_BLOCK = 4'd2;
    localparam logic [3:0] OP_SCHED = 4'd3;

    typedef enum logic [1:0] {
        HEADER,
        PAYLOAD,
        CHECK
    } load_state_t;

    load_state_t state;
    logic [3:0]  opcode;
    logic [2:0]  tile;
    logic        broadcast;
    logic [3:0]  index;
    logic [7:0]  address;
    logic [2:0]  remaining;
    logic [31:0] check;
    logic [127:0] payload;

    logic [3:0]  word_opcode;
    logic [3:0]  word_count;
    logic [3:0]  word_tile;
    logic [3:0]  word_index;
    logic        word_broadcast;
    logic        word_tile_good;
    logic        header_good;
    logic        check_good;

    // Check a header
    assign word_opcode = word[31:28];
    assign word_count  = word[27:24];
    assign word_tile   = word[23:20];
    assign word_index  = word[19:16];

    // Tile 15 writes every tile at once, for instruction rows and block entries
    assign word_broadcast = word_tile == 4'd15;
    assign word_tile_good = !word_tile[3] || word_broadcast;

    always_comb begin
        case (word_opcode)
            OP_INSTR: header_good = (word_count == 4'd4) && word_tile_good && (int'(word_index) < MACROS);
            OP_BLOCK: header_good = (word_count == 4'd1) && word_tile_good;
            OP_SCHED: header_good = (word_count == 4'd2) && (word_tile == 4'd0) && (word_index == 4'd0);
            default:  header_good = 1'b0;
        endcase
    end

    assign check_good = word == check;

    // Step through header, payload and check word
    // Clearing load_enable drops a command part way through, without a flag.
    always_ff @(posedge clk) begin
        if (!rst_n || !load_enable) begin
            state      <= HEADER;
            load_error <= 1'b0;
        end else begin
            load_error <= 1'b0;
            if (word_valid) begin
                case (state)
                    HEADER: begin
                        if (header_good) begin
                            state <= PAYLOAD;
                        end else begin
                            load_error <= 1'b1;
                        end
                    end
                    PAYLOAD: begin
                        if (remaining == 3'd1) begin
                            state <= CHECK;
                        end
                    end
                    default: begin
                        state <= HEADER;
                        if (!check_good) begin
                            load_error <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    assign command_incomplete = state != HEADER;

    // Hold the command fields
    always_ff @(posedge clk) begin
        if (word_valid) begin
            if (state == HEADER) begin
                if (header_good) begin
                    opcode    <= word_opcode;
                    tile      <= word_tile[2:0];
                    broadcast <= word_broadcast;
                    index     <= word_index;
                    address   <= word[7:0];
                    remaining <= word_count[2:0];
                    check     <= word;
                end
            end else if (state == PAYLOAD) begin
                payload   <= {word, payload[127:32]};
                remaining <= remaining - 3'd1;
                check     <= check ^ word;
            end
        end
    end

    // Write a command whose check word matches
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            instr_write <= '0;
            block_write <= '0;
            sched_write <= 1'b0;
        end else begin
            instr_write <= '0;
            block_write <= '0;
            sched_write <= 1'b0;
            if (load_enable && word_valid && (state == CHECK) && check_good) begin
                for (int t = 0; t < 8; t++) begin
                    instr_write[t] <= (opcode == OP_INSTR) && (broadcast || (tile == 3'(t)));
                    block_write[t] <= (opcode == OP_BLOCK) && (broadcast || (tile == 3'(t)));
                end
                sched_write <= opcode == OP_SCHED;
            end
        end
    end

    assign instr_macro = index;
    assign instr_addr  = address;
    assign write_data  = payload;
    assign block_index = index;
    assign block_data  = payload[120:96];
    assign sched_addr  = address;
    assign sched_data  = payload[99:64];

endmodule

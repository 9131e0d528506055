// March C- controller

module epc_bist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    output logic         busy,
    output logic         done,
    output logic         bist_ce,
    output logic [7:0]   bist_addr,
    output logic         bist_we,
    output logic         bist_wdata_load,
    output logic [127:0] bist_wdata,
    output logic         bist_check,
    output logic [1:0]   bist_pattern,
    output logic         bist_clear
);

    logic       sequencing;
    logic       stripe;
    logic [2:0] element;
    logic       second;
    logic [7:0] count;
    logic [2:0] drain;

    logic       two_operations;
    logic       descending;
    logic       read_inverse;
    logic       write_operation;
    logic       polarity;
    logic       last_at_address;
    logic       last_address;
    logic       last_element;

    // Decode the operation of this cycle
    // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
    assign two_operations = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign read_inverse = (element == 3'd2) | (element == 3'd4);
    assign write_operation = (element == 3'd0) | second;
    assign polarity = write_operation ? (element != 3'd0) & ~read_inverse : read_inverse;
    assign last_at_address = ~two_operations | second;
    assign last_address = count == 8'd255;
    assign last_element = element == 3'd5;

    // Step through elements, addresses and backgrounds. The drain of eight cycles covers the
    // four from these registers to the bank's fail bits, so done follows the last compare.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            sequencing <= 1'b0;
            stripe <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            count <= 8'd0;
            drain <= 3'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            done <= 1'b0;
            sequencing <= 1'b1;
            stripe <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            count <= 8'd0;
            drain <= 3'd0;
        end else if (sequencing) begin
            second <= ~last_at_address;
            if (last_at_address) begin
                count <= count + 8'd1;
                if (last_address && !last_element) begin
                    element <= element + 3'd1;
                end
                if (last_address && last_element) begin
                    element <= 3'd0;
                    stripe <= 1'b1;
                    sequencing <= ~stripe;
                end
            end
        end else if (busy) begin
            drain <= drain + 3'd1;
            if (drain == 3'd7) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Register the command
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
            bist_check <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_ce <= sequencing;
            bist_we <= sequencing & write_operation;
            bist_check <= sequencing & ~write_operation;
            bist_clear <= start & ~busy;
        end
    end

    always_ff @(posedge clk) begin
        if (descending) begin
            bist_addr <= ~count;
        end else begin
            bist_addr <= count;
        end
        bist_pattern <= {stripe, polarity};
    end

    // Drive the write data: even columns hold the polarity, odd columns add the stripe
    assign bist_wdata_load = bist_we;
    assign bist_wdata = {64{bist_pattern[1] ^ bist_pattern[0], bist_pattern[0]}};

endmodule

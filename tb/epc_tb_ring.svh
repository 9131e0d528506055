// Register ring driver and monitor

// Register map
localparam logic [7:0] RING_ID         = 8'h00;
localparam logic [7:0] RING_CONFIG     = 8'h01;
localparam logic [7:0] RING_CONTROL    = 8'h02;
localparam logic [7:0] RING_STATUS     = 8'h03;
localparam logic [7:0] RING_FLAGS      = 8'h04;
localparam logic [7:0] RING_DISCARD    = 8'h05;
localparam logic [7:0] RING_GUARD_MISS = 8'h06;
localparam logic [7:0] RING_CYCLES     = 8'h08;
localparam logic [7:0] RING_EMUL       = 8'h0C;
localparam logic [7:0] RING_BIST_FAIL  = 8'h10;

// STATUS and FLAGS bits
localparam int STATUS_RUNNING      = 0;
localparam int STATUS_INCOMPLETE   = 1;
localparam int STATUS_BIST_BUSY    = 2;
localparam int STATUS_BIST_DONE    = 3;
localparam int STATUS_BIST_PASS    = 4;
localparam int STATUS_STOP_PENDING = 5;

localparam int FLAG_START_REFUSED       = 0;
localparam int FLAG_LOAD_ERROR          = 1;
localparam int FLAG_LINK_OVERFLOW       = 2;
localparam int FLAG_LINK_UNDERRUN       = 3;
localparam int FLAG_BIST_REFUSED        = 4;
localparam int FLAG_LOAD_ENABLE_REFUSED = 5;

// A request that gets no response within this many ring cycles has failed
localparam int RING_TIMEOUT = 600;

typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
} ring_packet_t;

// Traffic state shared by driver, monitor and tasks. Every variable has an initial value,
// because a gate-level run fills the uninitialised ones at random.
ring_packet_t ring_send_queue[$];
ring_packet_t ring_forward_expected[$];
bit           ring_driver_busy   = 1'b0;
int           ring_gap_percent   = 10;
int           ring_ready_percent = 85;

int unsigned  ring_next_ticket   = 0;
int unsigned  ring_serving       = 0;
bit           ring_own_pending   = 1'b0;
bit           ring_own_done      = 1'b0;
bit           ring_own_lost      = 1'b0;
bit           ring_own_write     = 1'b0;
logic [7:0]   ring_own_address   = 8'h00;
bit           ring_own_error     = 1'b0;
logic [15:0]  ring_own_data      = 16'h0000;

int unsigned  ring_own_handed        = 0;
realtime      ring_own_handed_time   = 0.0;
realtime      ring_own_response_time = 0.0;
int unsigned  ring_packets_forwarded = 0;
int unsigned  ring_own_responses     = 0;
int unsigned  ring_reset_edges       = 0;

function automatic ring_packet_t ring_request_packet(input bit write, input logic [5:0] hops,
                                                     input logic [7:0] address, input logic [15:0] data);
    ring_packet_t packet;
    packet.header = {1'b0, write, hops, address};
    packet.data   = write ? data : 16'h0000;
    return packet;
endfunction

// Show how a packet must look after it passes this node
function automatic ring_packet_t ring_passed(input ring_packet_t packet);
    ring_packet_t result;
    result = packet;
    if (!packet.header[15])
        result.header[13:8] = packet.header[13:8] - 6'd1;
    return result;
endfunction

// Driver and monitor state
ring_packet_t ring_current         = '0;
bit           ring_in_second       = 1'b0;
logic [15:0]  ring_out_header      = 16'h0000;
realtime      ring_out_header_time = 0.0;
bit           ring_out_second      = 1'b0;

initial begin
    ring_in_valid  = 1'b0;
    ring_in_data   = 16'h0000;
    ring_out_ready = 1'b0;
end

// Drive ring_in. Both processes are plain always blocks so that they sample the node's
// outputs before the edge updates them.
always @(posedge ring_clk) begin : ring_driver
    if (ring_rst_n !== 1'b1) begin
        // Abandon the packet in progress and everything queued while the ring is reset
        ring_in_valid    <= 1'b0;
        ring_send_queue.delete();
        ring_driver_busy = 1'b0;
        ring_in_second   = 1'b0;
    end else begin
        // Account for a flit taken at this edge
        if (ring_in_valid && ring_in_ready === 1'b1) begin
            if (!ring_in_second) begin
                ring_in_second = 1'b1;
                if (ring_current.header[15] || ring_current.header[13:8] != 6'd0)
                    ring_forward_expected.push_back(ring_passed(ring_current));
            end else begin
                ring_in_second   = 1'b0;
                ring_driver_busy = 1'b0;
                if (!ring_current.header[15] && ring_current.header[13:8] == 6'd0) begin
                    ring_own_handed++;
                    ring_own_handed_time = $realtime;
                end
            end
        end

        if (!ring_driver_busy && ring_send_queue.size() > 0) begin
            ring_current     = ring_send_queue.pop_front();
            ring_driver_busy = 1'b1;
            ring_in_second   = 1'b0;
        end

        // Hold a flit until taken, else offer the next one after a random gap
        if (ring_in_valid && ring_in_ready !== 1'b1) begin
            ring_in_valid <= 1'b1;
        end else if (ring_driver_busy && $urandom_range(99) >= ring_gap_percent) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= ring_in_second ? ring_current.data : ring_current.header;
        end else begin
            ring_in_valid <= 1'b0;
        end
    end
end

// Sort a packet from ring_out into forwarded traffic and own responses
function automatic void ring_take_packet(input logic [15:0] header, input logic [15:0] data);
    ring_packet_t packet;
    string        waiting;
    packet.header = header;
    packet.data   = data;
    waiting       = "";
    if (ring_own_pending && !ring_own_done)
        waiting = $sformatf(", the response to 0x%02h is pending", ring_own_address);

    if (ring_forward_expected.size() > 0 && packet === ring_forward_expected[0]) begin
        void'(ring_forward_expected.pop_front());
        ring_packets_forwarded++;
    end else if (ring_own_pending && !ring_own_done && header[15] === 1'b1 && header[13:8] === 6'd0
                 && header[7:0] === ring_own_address) begin
        ring_own_done          = 1'b1;
        ring_own_error         = header[14];
        ring_own_data          = data;
        ring_own_response_time = ring_out_header_time;
        ring_own_responses++;
        if ((ring_own_error || ring_own_write) && data !== 16'h0000)
            fail($sformatf("ring: response %04h to a write or refused request carries data 0x%04h, expected 0",
                           header, data));
    end else if (ring_forward_expected.size() > 0) begin
        fail($sformatf("ring: packet %04h %04h leaves the node, expected forwarded %04h %04h%s",
                       header, data, ring_forward_expected[0].header, ring_forward_expected[0].data,
                       waiting));
        void'(ring_forward_expected.pop_front());
    end else begin
        fail($sformatf("ring: unexpected packet %04h %04h leaves the node%s", header, data, waiting));
    end
endfunction

// Monitor ring_out and drive its ready
always @(posedge ring_clk) begin : ring_monitor
    if (ring_rst_n !== 1'b1 && test_mode === 1'b0) begin
        // Drop all expectations while the ring is reset, and check both ports are idle
        ring_reset_edges++;
        if (ring_reset_edges >= 3 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
            fail($sformatf("ring: in reset, ring_in_ready=%b ring_out_valid=%b, expected 0 0",
                           ring_in_ready, ring_out_valid));
        ring_out_second = 1'b0;
        ring_forward_expected.delete();
        if (ring_own_pending && !ring_own_done)
            ring_own_lost = 1'b1;
    end else begin
        ring_reset_edges = 0;
        if (ring_out_valid === 1'b1 && ring_out_ready) begin
            if (!ring_out_second) begin
                ring_out_header      = ring_out_data;
                ring_out_header_time = $realtime;
                ring_out_second      = 1'b1;
            end else begin
                ring_out_second = 1'b0;
                ring_take_packet(ring_out_header, ring_out_data);
            end
        end
    end
    ring_out_ready <= ($urandom_range(99) < ring_ready_percent);
end

task automatic ring_wait_cycles(input int count);
    repeat (count) @(posedge ring_clk);
endtask

// Send one request to this node and wait for its response; lost is set when a ring reset
// swallowed it
task automatic ring_request(input bit write, input logic [7:0] address, input logic [15:0] write_data,
                            output logic [15:0] read_data, output bit error, output bit lost);
    int          waited;
    int unsigned ticket;

    // Serve callers in arrival order, so a polling loop cannot starve another process
    ticket = ring_next_ticket++;
    while (ring_serving != ticket || ring_own_pending)
        @(posedge ring_clk);
    ring_own_pending = 1'b1;
    ring_own_done    = 1'b0;
    ring_own_lost    = 1'b0;
    ring_own_write   = write;
    ring_own_address = address;
    ring_send_queue.push_back(ring_request_packet(write, 6'd0, address, write_data));

    waited = 0;
    while (!ring_own_done && !ring_own_lost && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
    end
    if (!ring_own_done && !ring_own_lost)
        fail($sformatf("ring: no response to the request %04h within %0d ring cycles",
                       {1'b0, write, 6'd0, address}, RING_TIMEOUT));
    read_data        = ring_own_done ? ring_own_data : 16'h0000;
    error            = ring_own_done ? ring_own_error : 1'b1;
    lost             = !ring_own_done;
    ring_own_pending = 1'b0;
    ring_serving++;
endtask

task automatic ring_write(input [7:0] addr, input [15:0] data, output bit error);
    logic [15:0] unused;
    bit          lost;
    ring_request(1'b1, addr, data, unused, error, lost);
    if (lost)
        fail($sformatf("ring: write of 0x%02h lost", addr));
endtask

// Repeat a read that a ring reset swallowed, once the ring is back
task automatic ring_read(input [7:0] addr, output [15:0] data, output bit error);
    bit lost;
    int tries;
    tries = 0;
    do begin
        while (ring_rst_n !== 1'b1)
            @(posedge ring_clk);
        ring_request(1'b0, addr, 16'h0000, data, error, lost);
        tries++;
    end while (lost && tries < 4);
    if (lost)
        fail($sformatf("ring: read of 0x%02h lost %0d times", addr, tries));
endtask

// Checked accesses for the tests
task automatic ring_expect_read(input logic [7:0] address, input logic [15:0] expected,
                                input logic [15:0] mask = 16'hFFFF, input bit expect_error = 1'b0);
    logic [15:0] data;
    bit          error;
    ring_read(address, data, error);
    if (error !== expect_error)
        fail($sformatf("ring: read of 0x%02h gave error=%b, expected %b", address, error, expect_error));
    else if (((data ^ expected) & mask) !== 16'h0000)
        fail($sformatf("ring: read of 0x%02h gave 0x%04h, expected 0x%04h (mask 0x%04h)",
                       address, data, expected, mask));
endtask

task automatic ring_expect_write(input logic [7:0] address, input logic [15:0] data,
                                 input bit expect_error = 1'b0);
    bit error;
    ring_write(address, data, error);
    if (error !== expect_error)
        fail($sformatf("ring: write of 0x%04h to 0x%02h gave error=%b, expected %b",
                       data, address, error, expect_error));
endtask

task automatic ring_read_value(input logic [7:0] address, output logic [15:0] data);
    bit error;
    ring_read(address, data, error);
    if (error)
        fail($sformatf("ring: read of 0x%02h gave an error response", address));
endtask

// Make traffic of other nodes: requests still on their way and responses on their way home
function automatic ring_packet_t ring_foreign_packet();
    ring_packet_t packet;
    if ($urandom_range(1)) begin
        packet = ring_request_packet($urandom_range(1), 6'($urandom_range(63, 1)), 8'($urandom),
                                     16'($urandom));
    end else begin
        packet.header = {1'b1, 1'($urandom), 6'd0, 8'($urandom)};
        if ($urandom_range(3) == 0)
            packet.header[13:8] = 6'($urandom);
        packet.data = 16'($urandom);
    end
    return packet;
endfunction

task automatic ring_foreign_traffic(input int packets, input int longest_gap);
    repeat (packets) begin
        repeat ($urandom_range(longest_gap)) @(posedge ring_clk);
        ring_send_queue.push_back(ring_foreign_packet());
    end
endtask

// Wait until every packet sent has come out again
task automatic ring_drain();
    int waited;
    waited = 0;
    while ((ring_send_queue.size() > 0 || ring_driver_busy || ring_forward_expected.size() > 0)
           && waited < RING_TIMEOUT * 4) begin
        @(posedge ring_clk);
        waited++;
    end
    if (ring_send_queue.size() > 0 || ring_driver_busy || ring_forward_expected.size() > 0)
        fail($sformatf("ring: %0d packets to send and %0d to forward still waiting after %0d ring cycles",
                       ring_send_queue.size() + ring_driver_busy, ring_forward_expected.size(),
                       waited));
endtask

// Wait for a falling ring edge at the phase of the core clock that the first call found. Both
// clocks then stand as they did then, so a request sent now reaches the core at the same core
// edge, counted from here, as every other request sent after this wait.
real ring_aligned_phase_ns = -1.0;

task automatic ring_align();
    real phase;
    int  waited;
    waited = 0;
    forever begin
        @(negedge ring_clk);
        phase = $realtime - core_period_ns * $floor($realtime / core_period_ns);
        if (ring_aligned_phase_ns < 0.0)
            ring_aligned_phase_ns = phase;
        if (phase - ring_aligned_phase_ns < 0.001 && ring_aligned_phase_ns - phase < 0.001)
            break;
        waited++;
        if (waited == 400) begin
            fail($sformatf("ring: no falling ring edge at core phase %0.3f ns in %0d ring cycles",
                           ring_aligned_phase_ns, waited));
            break;
        end
    end
endtask

// Both clocks stand as before after this many ring cycles, so the falling ring edges fall into
// that many classes by their phase against the core clock
function automatic int ring_phase_classes();
    longint core_ps;
    longint divisor;
    longint remainder;
    longint rest;
    core_ps   = longint'(core_period_ns * 1000.0);
    divisor   = core_ps;
    remainder = longint'(ring_period_ns * 1000.0);

    // Take the greatest common divisor of both periods in ps
    while (remainder != 0) begin
        rest      = divisor % remainder;
        divisor   = remainder;
        remainder = rest;
    end
    return int'(core_ps / divisor);
endfunction

// Class of the ring cycle that holds a time
function automatic int ring_edge_class(input realtime moment, input int classes);
    return int'(longint'($floor(moment / ring_period_ns)) % longint'(classes));
endfunction

function automatic int ring_cycles_between(input realtime first, input realtime last);
    return int'((last - first) / ring_period_ns);
endfunction

task automatic ring_align_class(input int target, input int classes);
    do
        @(negedge ring_clk);
    while (ring_edge_class($realtime, classes) != target);
endtask

// Configuration packet parser and reply former on clk_cfg.
// Each input word is taken into a holding register and then handled by a small state machine that turns
// headers and payload words into requests for clk_dsp. A request crosses as a toggle with held fields,
// and its result comes back the same way and is turned into a reply that is complete before its first
// word is presented. Only one request or reply is in flight at a time, so replies leave in request order.
module cfg_top (
    input  wire        clk,
    input  wire        rst,
    input  wire        dsp_rst,

    input  wire [31:0] cfg_in_data,
    input  wire        cfg_in_valid,
    output wire        cfg_in_ready,
    output wire [31:0] cfg_out_data,
    output wire        cfg_out_valid,
    input  wire        cfg_out_ready,

    output reg         req_toggle,
    output reg  [2:0]  req_kind,
    output reg  [15:0] req_address,
    output reg  [31:0] req_data,
    input  wire        ack_toggle,
    input  wire [1:0]  ack_status,
    input  wire [47:0] ack_value
);

localparam [2:0] OP_WRITE = 3'd1;
localparam [2:0] OP_READ = 3'd2;
localparam [2:0] OP_TWIDDLE = 3'd3;
localparam [2:0] OP_ESTIMATE = 3'd4;

localparam [2:0] KIND_WRITE = 3'd1;
localparam [2:0] KIND_READ = 3'd2;
localparam [2:0] KIND_TWIDDLE_OPEN = 3'd3;
localparam [2:0] KIND_ESTIMATE = 3'd4;
localparam [2:0] KIND_TWIDDLE_WORD = 3'd5;

localparam [3:0] STATUS_OK = 4'd0;
localparam [3:0] STATUS_ERROR = 4'd2;
localparam [3:0] STATUS_RESET = 4'd3;

localparam [1:0] STATE_HUNT = 2'd0;
localparam [1:0] STATE_WRITE_DATA = 2'd1;
localparam [1:0] STATE_WAIT_ACK = 2'd2;
localparam [1:0] STATE_TWIDDLE_DATA = 2'd3;

// The crossing is held in reset while either domain is
wire link_rst = rst | dsp_rst;

// Input holding register
reg        held_valid;
reg        held_stale;
reg [31:0] held_data;
reg        consume;

assign cfg_in_ready = ~held_valid & ~link_rst;

wire take_in = cfg_in_valid & cfg_in_ready;

always @(posedge clk) begin
    if (take_in) begin
        held_data <= cfg_in_data;
    end
end

always @(posedge clk) begin
    if (rst) begin
        held_valid <= 1'b0;
    end else if (take_in) begin
        held_valid <= 1'b1;
    end else if (consume) begin
        held_valid <= 1'b0;
    end
end

// A word still held while the clk_dsp reset is seen belongs to a request that the reset ends
always @(posedge clk) begin
    if (rst | take_in) begin
        held_stale <= 1'b0;
    end else if (dsp_rst & held_valid) begin
        held_stale <= 1'b1;
    end
end

// Header fields
wire        held_header = held_data[31];
wire [2:0]  held_opcode = held_data[30:28];
wire [11:0] held_count = held_data[27:16];
wire [15:0] held_address = held_data[15:0];

wire [16:0] twiddle_end = {1'b0, held_address} + {5'd0, held_count};
wire        twiddle_range_ok = (held_count != 12'd0) & (twiddle_end <= 17'd512);

// Acknowledge synchronizer and held result
wire ack_sync;

sync_bit u_ack_sync (
    .clk(clk),
    .d(ack_toggle),
    .q(ack_sync)
);

reg        ack_seen;
reg        ack_ready;
reg [1:0]  result_status;
reg [47:0] result_value;

wire ack_event = (ack_sync != ack_seen) & ~link_rst;

always @(posedge clk) begin
    if (link_rst) begin
        ack_seen <= 1'b0;
        ack_ready <= 1'b0;
    end else begin
        ack_seen <= ack_sync;
        ack_ready <= ack_event;
    end
end

always @(posedge clk) begin
    if (ack_event) begin
        result_status <= ack_status;
        result_value <= ack_value;
    end
end

// Reply buffer
reg        reply_valid;
reg [31:0] reply_word0;
reg [31:0] reply_word1;
reg [31:0] reply_word2;
reg [1:0]  reply_left;

reg        reply_load;
reg [2:0]  reply_opcode;
reg [3:0]  reply_status;
reg [15:0] reply_address;
reg [1:0]  reply_payload;

wire [31:0] reply_header = {1'b1, reply_opcode, reply_status, 8'd0, reply_address};
wire        reply_taken = reply_valid & cfg_out_ready;

assign cfg_out_valid = reply_valid;
assign cfg_out_data = reply_word0;

always @(posedge clk) begin
    if (rst) begin
        reply_valid <= 1'b0;
        reply_left <= 2'd0;
    end else if (reply_load) begin
        reply_valid <= 1'b1;
        reply_left <= reply_payload;
    end else if (reply_taken) begin
        if (reply_left == 2'd0) begin
            reply_valid <= 1'b0;
        end else begin
            reply_left <= reply_left - 2'd1;
        end
    end
end

// Reply words leave from word 0, and payload words are counted only with status OK
always @(posedge clk) begin
    if (reply_load) begin
        reply_word0 <= reply_header;
        reply_word2 <= {8'd0, result_value[47:24]};
        if (req_kind == KIND_ESTIMATE) begin
            reply_word1 <= {8'd0, result_value[23:0]};
        end else begin
            reply_word1 <= {1'b0, result_value[30:0]};
        end
    end else if (reply_taken) begin
        reply_word0 <= reply_word1;
        reply_word1 <= reply_word2;
    end
end

// Parser state
reg [1:0]  state;
reg [2:0]  packet_opcode;
reg [15:0] packet_address;
reg [9:0]  twiddle_left;
reg [8:0]  twiddle_index;

reg        send;
reg [2:0]  send_kind;
reg [15:0] send_address;
reg [31:0] send_data;
reg [1:0]  state_next;

wire step = held_valid & ~reply_valid & ~link_rst;

always @(*) begin
    consume = 1'b0;
    send = 1'b0;
    send_kind = KIND_READ;
    send_address = packet_address;
    send_data = held_data;
    reply_load = 1'b0;
    reply_opcode = packet_opcode;
    reply_status = STATUS_OK;
    reply_address = packet_address;
    reply_payload = 2'd0;
    state_next = state;

    case (state)
        STATE_HUNT: begin
            if (step) begin
                consume = 1'b1;
                reply_opcode = held_opcode;
                reply_address = held_address;
                send_address = held_address;
                if (held_header & held_stale) begin
                    reply_load = 1'b1;
                    reply_status = STATUS_RESET;
                end else if (held_header) begin
                    case (held_opcode)
                        OP_WRITE: begin
                            state_next = STATE_WRITE_DATA;
                        end
                        OP_READ: begin
                            send = 1'b1;
                            send_kind = KIND_READ;
                            state_next = STATE_WAIT_ACK;
                        end
                        OP_ESTIMATE: begin
                            send = 1'b1;
                            send_kind = KIND_ESTIMATE;
                            state_next = STATE_WAIT_ACK;
                        end
                        OP_TWIDDLE: begin
                            if (twiddle_range_ok) begin
                                send = 1'b1;
                                send_kind = KIND_TWIDDLE_OPEN;
                                state_next = STATE_WAIT_ACK;
                            end else begin
                                reply_load = 1'b1;
                                reply_status = STATUS_ERROR;
                            end
                        end
                        default: begin
                            reply_load = 1'b1;
                            reply_status = STATUS_ERROR;
                        end
                    endcase
                end
            end
        end

        // A new header cuts the packet short and is left for the next packet
        STATE_WRITE_DATA: begin
            if (step) begin
                if (held_header) begin
                    reply_load = 1'b1;
                    reply_status = STATUS_ERROR;
                    state_next = STATE_HUNT;
                end else begin
                    consume = 1'b1;
                    send = 1'b1;
                    send_kind = KIND_WRITE;
                    state_next = STATE_WAIT_ACK;
                end
            end
        end

        STATE_TWIDDLE_DATA: begin
            if (step) begin
                if (held_header) begin
                    reply_load = 1'b1;
                    reply_status = STATUS_ERROR;
                    state_next = STATE_HUNT;
                end else begin
                    consume = 1'b1;
                    send = 1'b1;
                    send_kind = KIND_TWIDDLE_WORD;
                    send_address = {7'd0, twiddle_index};
                    state_next = STATE_WAIT_ACK;
                end
            end
        end

        STATE_WAIT_ACK: begin
            if (ack_ready) begin
                reply_status = {2'd0, result_status};
                if (result_status != 2'd0) begin
                    reply_load = 1'b1;
                    state_next = STATE_HUNT;
                end else if (req_kind == KIND_TWIDDLE_OPEN) begin
                    state_next = STATE_TWIDDLE_DATA;
                end else if (req_kind == KIND_TWIDDLE_WORD) begin
                    if (twiddle_left == 10'd1) begin
                        reply_load = 1'b1;
                        state_next = STATE_HUNT;
                    end else begin
                        state_next = STATE_TWIDDLE_DATA;
                    end
                end else begin
                    reply_load = 1'b1;
                    state_next = STATE_HUNT;
                    if (req_kind == KIND_READ) begin
                        reply_payload = 2'd1;
                    end
                    if (req_kind == KIND_ESTIMATE) begin
                        reply_payload = 2'd2;
                    end
                end
            end
        end
    endcase

    // A clk_dsp reset ends the open request with one RESET reply
    if (dsp_rst & (state != STATE_HUNT)) begin
        consume = 1'b0;
        send = 1'b0;
        reply_load = 1'b1;
        reply_opcode = packet_opcode;
        reply_status = STATUS_RESET;
        reply_address = packet_address;
        reply_payload = 2'd0;
        state_next = STATE_HUNT;
    end
end

always @(posedge clk) begin
    if (rst) begin
        state <= STATE_HUNT;
    end else begin
        state <= state_next;
    end
end

always @(posedge clk) begin
    if ((state == STATE_HUNT) & step & held_header) begin
        packet_opcode <= held_opcode;
        packet_address <= held_address;
        twiddle_left <= held_count[9:0];
        twiddle_index <= held_address[8:0];
    end else if ((state == STATE_WAIT_ACK) & ack_ready & (req_kind == KIND_TWIDDLE_WORD)) begin
        twiddle_left <= twiddle_left - 10'd1;
        twiddle_index <= twiddle_index + 9'd1;
    end
end

// Request toggle and held request fields
always @(posedge clk) begin
    if (link_rst) begin
        req_toggle <= 1'b0;
    end else if (send) begin
        req_toggle <= ~req_toggle;
    end
end

always @(posedge clk) begin
    if (send) begin
        req_kind <= send_kind;
        req_address <= send_address;
        req_data <= send_data;
    end
end

endmodule

// Detector-domain half of the host bridge, with the configuration and status
// registers. A rise of the synchronized req is taken only while det_ready is
// set. We capture the held address, direction and write data, make the
// register access or pass a table access to the LMS unit's host port, and then
// hold the read data with ack high until req falls.

module config_regs #(
    parameter int NUM_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,
    input  logic        req_async,
    input  logic [11:0] held_addr,
    input  logic        held_write,
    input  logic [31:0] held_wdata,
    output logic        ack,
    output logic [31:0] held_rdata,
    output logic        det_ready,
    output logic        lms_en,
    output logic [1:0]  set_sel,
    output logic [5:0]  cand_weight,
    output logic        fifo_flush,
    output logic        align_lost,
    input  logic        fifo_overflow,
    input  logic        fifo_underflow,
    input  logic [4:0]  fifo_level,
    output logic        host_req,
    output logic        host_write,
    output logic [8:0]  host_index,
    output logic [31:0] host_wdata,
    input  logic        host_done,
    input  logic [31:0] host_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        TABLE_WAIT,
        ACKNOWLEDGE
    } state_t;

    localparam logic [2:0] CTRL_WORD = 3'd0;
    localparam logic [2:0] SET_WORD = 3'd1;
    localparam logic [2:0] CAND_WEIGHT_WORD = 3'd2;
    localparam logic [2:0] STATUS_WORD = 3'd3;
    localparam logic [7:0] VERSION = 8'd1;

    state_t state;
    state_t state_next;

    // Request synchronizer
    logic request;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_req_sync (
        .clk(clk),
        .rst(rst),
        .d  (req_async),
        .q  (request)
    );

    // Ready flag
    // det_ready stays low for at least 16 cycles, which the bridge's two-flop
    // copy on the 5 ns fabric clock can't miss, and rises only with req low, so
    // a request held across the reset is never acted on.
    logic [3:0] settle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            settle_count <= 4'd0;
            det_ready <= 1'b0;
        end else begin
            if (settle_count != 4'd15) begin
                settle_count <= settle_count + 4'd1;
            end
            if (settle_count == 4'd15 && !request) begin
                det_ready <= 1'b1;
            end
        end
    end

    // Request acceptance
    logic accept;

    assign accept = state == IDLE && det_ready && request;

    // Withdrawn requests
    // armed records that req was low since the last accepted request. If it
    // goes low during an access, the bridge was reset and has withdrawn the
    // request, so we finish the access without an ack. An ack raised then
    // could be taken as the answer to the bridge's next request.
    logic armed;
    logic withdrawn;

    assign withdrawn = armed || !request;

    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (!request) begin
            armed <= 1'b1;
        end else if (accept) begin
            armed <= 1'b0;
        end
    end

    // Captured request
    logic [11:2] access_addr;
    logic        access_write;
    logic [31:0] access_wdata;
    logic        table_access;

    always_ff @(posedge clk) begin
        if (accept) begin
            access_addr <= held_addr[11:2];
            access_write <= held_write;
            access_wdata <= held_wdata;
        end
    end

    assign table_access = access_addr[11];
    assign host_write = access_write;
    assign host_index = access_addr[10:2];
    assign host_wdata = access_wdata;

    // Handshake
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (accept) begin
                    state_next = ACCESS;
                end
            end
            ACCESS: begin
                if (table_access) begin
                    state_next = TABLE_WAIT;
                end else if (withdrawn) begin
                    state_next = IDLE;
                end else begin
                    state_next = ACKNOWLEDGE;
                end
            end
            TABLE_WAIT: begin
                if (host_done && withdrawn) begin
                    state_next = IDLE;
                end else if (host_done) begin
                    state_next = ACKNOWLEDGE;
                end
            end
            default: begin
                if (!request) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ack <= 1'b0;
            host_req <= 1'b0;
        end else begin
            state <= state_next;
            ack <= state_next == ACKNOWLEDGE;
            host_req <= state == ACCESS && table_access;
        end
    end

    // Register writes
    logic register_write;
    logic ctrl_write;
    logic set_write;
    logic cand_weight_write;
    logic status_write;

    assign register_write = state == ACCESS && !table_access && access_write;
    assign ctrl_write = register_write && access_addr[4:2] == CTRL_WORD;
    assign set_write = register_write && access_addr[4:2] == SET_WORD;
    assign cand_weight_write = register_write && access_addr[4:2] == CAND_WEIGHT_WORD;
    assign status_write = register_write && access_addr[4:2] == STATUS_WORD;

    // Enable and status bits
    // A FIFO error on the edge of a host write wins in every case. It clears
    // LMS_EN against a write of 1, keeps its status bit set against a W1C and
    // keeps ALIGN_LOST set against a flush.
    logic overflow_flag;
    logic underflow_flag;
    logic fifo_error;

    assign fifo_error = fifo_overflow | fifo_underflow;
    assign fifo_flush = ctrl_write & access_wdata[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            lms_en <= 1'b0;
            overflow_flag <= 1'b0;
            underflow_flag <= 1'b0;
            align_lost <= 1'b0;
        end else begin
            if (fifo_error) begin
                lms_en <= 1'b0;
            end else if (ctrl_write) begin
                lms_en <= access_wdata[0] & ~align_lost;
            end

            if (fifo_error) begin
                align_lost <= 1'b1;
            end else if (fifo_flush) begin
                align_lost <= 1'b0;
            end

            if (fifo_overflow) begin
                overflow_flag <= 1'b1;
            end else if (status_write && access_wdata[0]) begin
                overflow_flag <= 1'b0;
            end

            if (fifo_underflow) begin
                underflow_flag <= 1'b1;
            end else if (status_write && access_wdata[1]) begin
                underflow_flag <= 1'b0;
            end
        end
    end

    // Register read
    logic [31:0] register_rdata;

    always_comb begin
        register_rdata = 32'd0;
        case (access_addr[4:2])
            CTRL_WORD: begin
                register_rdata[0] = lms_en;
            end
            SET_WORD: begin
                register_rdata[1:0] = set_sel;
            end
            CAND_WEIGHT_WORD: begin
                register_rdata[5:0] = cand_weight;
            end
            STATUS_WORD: begin
                register_rdata[0] = overflow_flag;
                register_rdata[1] = underflow_flag;
                register_rdata[2] = align_lost;
                register_rdata[12:8] = fifo_level;
            end
            default: begin
                register_rdata[1:0] = 2'(NUM_TAPS);
                register_rdata[15:8] = VERSION;
            end
        endcase
    end

    // Gated configuration and read data
    logic config_enable;
    logic config_clk;

    assign config_enable = rst || state == ACCESS || host_done;

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (config_enable),
        .scan_enable(scan_enable),
        .gclk       (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (rst) begin
            set_sel <= 2'd0;
            cand_weight <= 6'd0;
        end else begin
            if (set_write) begin
                set_sel <= access_wdata[1:0];
            end
            if (cand_weight_write) begin
                cand_weight <= access_wdata[5:0];
            end
        end
    end

    always_ff @(posedge config_clk) begin
        if (state == ACCESS) begin
            held_rdata <= register_rdata;
        end else if (host_done) begin
            held_rdata <= host_rdata;
        end
    end

endmodule

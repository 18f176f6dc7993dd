// AHB-Lite slave on fab_clk and the fabric half of the bridge into the
// detector domain. BRIDGE_STATUS is answered here with no wait state, and a
// malformed transfer gets a two-cycle ERROR. Every other register and the
// table are reached by holding the address, direction and write data, raising
// req, and completing when the synchronized ack rises, or with ERROR if our
// copy of det_ready falls first.

module ahb_slave (
    input  logic        clk,
    input  logic        rst,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        req,
    output logic [11:0] held_addr,
    output logic        held_write,
    output logic [31:0] held_wdata,
    input  logic        ack_async,
    input  logic        det_ready_async,
    input  logic [31:0] held_rdata
);

    typedef enum logic [1:0] {
        KIND_ERROR,
        KIND_LOCAL,
        KIND_DETECTOR
    } kind_t;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_COPY,
        LOCAL,
        ERROR_FIRST,
        ERROR_LAST,
        WAIT_ACK_LOW,
        REQUEST,
        DONE
    } state_t;

    localparam logic [11:0] BRIDGE_STATUS_ADDR = 12'h020;
    localparam logic [2:0]  SIZE_WORD = 3'd2;
    localparam logic [2:0]  LAST_REGISTER_WORD = 3'd4;

    state_t state;
    state_t state_next;

    // Synchronizers
    logic ack;
    logic det_ready;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_ack_sync (
        .clk(clk),
        .rst(rst),
        .d  (ack_async),
        .q  (ack)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_det_ready_sync (
        .clk(clk),
        .rst(rst),
        .d  (det_ready_async),
        .q  (det_ready)
    );

    // Copy valid after reset
    // Both synchronizers restart from 0, so their outputs mean nothing until
    // two edges after the reset. Every decision that reads them waits for this.
    logic [1:0] settle;
    logic       copy_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign copy_valid = settle[1];

    // Address phase decode
    logic  address_phase;
    logic  word_access;
    logic  register_access;
    kind_t address_kind;

    assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign word_access = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'b00);
    assign register_access = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] <= LAST_REGISTER_WORD);

    always_comb begin
        if (!word_access) begin
            address_kind = KIND_ERROR;
        end else if (ahb_haddr == BRIDGE_STATUS_ADDR) begin
            address_kind = KIND_LOCAL;
        end else if (ahb_haddr[11] || register_access) begin
            address_kind = KIND_DETECTOR;
        end else begin
            address_kind = KIND_ERROR;
        end
    end

    // Transfer in its data phase
    kind_t       phase_kind;
    logic [11:0] phase_addr;
    logic        phase_write;

    always_ff @(posedge clk) begin
        if (address_phase) begin
            phase_kind <= address_kind;
            phase_addr <= ahb_haddr;
            phase_write <= ahb_hwrite;
        end
    end

    // Next state
    function automatic state_t first_state(input kind_t kind, input logic ready);
        case (kind)
            KIND_LOCAL: first_state = LOCAL;
            KIND_DETECTOR: begin
                if (ready) begin
                    first_state = WAIT_ACK_LOW;
                end else begin
                    first_state = ERROR_FIRST;
                end
            end
            default: first_state = ERROR_FIRST;
        endcase
    endfunction

    always_comb begin
        state_next = state;
        case (state)
            WAIT_COPY: begin
                if (copy_valid) begin
                    state_next = first_state(phase_kind, det_ready);
                end
            end
            ERROR_FIRST: begin
                state_next = ERROR_LAST;
            end
            WAIT_ACK_LOW: begin
                if (!det_ready) begin
                    state_next = ERROR_FIRST;
                end else if (!ack) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (ack) begin
                    state_next = DONE;
                end else if (!det_ready) begin
                    state_next = ERROR_FIRST;
                end
            end
            default: begin
                if (!address_phase) begin
                    state_next = IDLE;
                end else if (!copy_valid) begin
                    state_next = WAIT_COPY;
                end else begin
                    state_next = first_state(address_kind, det_ready);
                end
            end
        endcase
    end

    // State and handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            req <= 1'b0;
        end else begin
            state <= state_next;
            req <= state_next == REQUEST;
        end
    end

    // Held request
    // Loaded only as req rises and never reset, so a fabric reset can't change
    // the values while the detector side may still be capturing them.
    always_ff @(posedge clk) begin
        if (state == WAIT_ACK_LOW && state_next == REQUEST) begin
            held_addr <= phase_addr;
            held_write <= phase_write;
            held_wdata <= ahb_hwdata;
        end
    end

    // Bridge status
    logic det_ready_last;
    logic det_reset;

    always_ff @(posedge clk) begin
        if (rst) begin
            det_ready_last <= 1'b0;
            det_reset <= 1'b0;
        end else begin
            det_ready_last <= det_ready;
            if (det_ready_last && !det_ready) begin
                det_reset <= 1'b1;
            end else if (state == LOCAL && phase_write && ahb_hwdata[0]) begin
                det_reset <= 1'b0;
            end
        end
    end

    // Response
    always_ff @(posedge clk) begin
        if (rst) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            ahb_hreadyout <= state_next == IDLE
                           || state_next == LOCAL
                           || state_next == ERROR_LAST
                           || state_next == DONE;
            ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
        end
    end

    always_ff @(posedge clk) begin
        if (state_next == LOCAL) begin
            ahb_hrdata <= {30'd0, det_ready, det_reset};
        end else if (state_next == DONE) begin
            ahb_hrdata <= held_rdata;
        end
    end

endmodule

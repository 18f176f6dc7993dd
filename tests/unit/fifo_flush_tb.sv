// Unit testbench of the skew FIFO flush and status rules (config_regs and input_align)
`timescale 1ns / 1ps

module fifo_flush_tb;

    localparam realtime HALF_PERIOD = 0.625ns;
    localparam realtime SETTLE = 0.3ns;
    localparam int FIFO_DEPTH = 16;
    localparam int ACCESS_TIMEOUT = 40;
    localparam int READY_TIMEOUT = 40;
    localparam int RESET_EDGES = 3;

    // The request is sampled by the synchronizer on the first edge after it
    // rises and reaches its output on the next one. The detector acts on the
    // second edge after that, the fourth counted from the bench's negedge.
    localparam int ACT_DELAY = 4;
    localparam int READY_DELAY = 16;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] SET = 12'h004;
    localparam logic [11:0] CAND_WEIGHT = 12'h008;
    localparam logic [11:0] STATUS = 12'h00C;

    // Rules
    localparam int RULES = 12;
    localparam int WRITE_EDGE = 0;
    localparam int OVERFLOW_FLUSH = 1;
    localparam int UNDERFLOW_FLUSH = 2;
    localparam int LMS_REFUSED = 3;
    localparam int FLUSH_WITH_LMS = 4;
    localparam int ERROR_ON_FLUSH = 5;
    localparam int CTRL_ON_ERROR = 6;
    localparam int STATUS_ON_ERROR = 7;
    localparam int TRAFFIC_ON_FLUSH = 8;
    localparam int LEVEL_AFTER_FLUSH = 9;
    localparam int FLUSH_KEEPS = 10;
    localparam int DETECTOR_RESET = 11;

    string rule_name [RULES] = '{
        "register write edge",
        "overflow then flush",
        "underflow then flush",
        "LMS_EN refused while ALIGN_LOST",
        "flush with LMS_EN in one write",
        "error on the flush edge",
        "CTRL write on an error edge",
        "status clear on the setting edge",
        "word and pair on the flush edge",
        "FIFO_LEVEL after a flush",
        "flush keeps history and settings",
        "detector reset"
    };
    int    rule = WRITE_EDGE;
    int    error_count [RULES];
    string first_error [RULES];

    function automatic void fail(input string message);
        if (error_count[rule] == 0) begin
            first_error[rule] = message;
        end
        error_count[rule]++;
    endfunction

    // Detector side of the bridge and the streams
    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        sample_valid = 1'b0;
    logic [15:0] sample_data = '0;
    logic        neighbor_valid = 1'b0;
    logic [3:0]  neighbor_bits = '0;
    logic        req = 1'b0;
    logic [11:0] held_addr = '0;
    logic        held_write = 1'b0;
    logic [31:0] held_wdata = '0;
    logic        ack;
    logic [31:0] held_rdata;
    logic        det_ready;

    // Between the two modules
    logic        lms_en;
    logic [1:0]  set_sel;
    logic [5:0]  cand_weight;
    logic        fifo_flush;
    logic        fifo_overflow;
    logic        fifo_underflow;
    logic [4:0]  fifo_level;

    // Table port, unused here
    logic        host_req;
    logic        host_write;
    logic [8:0]  host_index;
    logic [31:0] host_wdata;

    // Pair outputs
    logic        pair_valid_e1;
    logic [15:0] samples_e1;
    logic [3:0]  ctx0_e1;
    logic [3:0]  ctx1_e1;
    logic [1:0]  set_e1;
    logic        dly_valid;
    logic [15:0] dly_samples;
    logic [3:0]  dly_neighbor;
    logic [1:0]  dly_set;
    logic        align_lost;
    logic        dly_misaligned;

    config_regs #(
        .NUM_TAPS(1)
    ) u_config_regs (
        .clk           (clk),
        .rst           (rst),
        .scan_enable   (1'b0),
        .req_async     (req),
        .held_addr     (held_addr),
        .held_write    (held_write),
        .held_wdata    (held_wdata),
        .ack           (ack),
        .held_rdata    (held_rdata),
        .det_ready     (det_ready),
        .lms_en        (lms_en),
        .set_sel       (set_sel),
        .cand_weight   (cand_weight),
        .fifo_flush    (fifo_flush),
        .align_lost    (align_lost),
        .fifo_overflow (fifo_overflow),
        .fifo_underflow(fifo_underflow),
        .fifo_level    (fifo_level),
        .host_req      (host_req),
        .host_write    (host_write),
        .host_index    (host_index),
        .host_wdata    (host_wdata),
        .host_done     (1'b0),
        .host_rdata    (32'd0)
    );

    input_align u_input_align (
        .clk           (clk),
        .rst           (rst),
        .scan_enable   (1'b0),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .neighbor_valid(neighbor_valid),
        .neighbor_bits (neighbor_bits),
        .set_sel       (set_sel),
        .fifo_flush    (fifo_flush),
        .align_lost    (align_lost),
        .pair_valid_e1 (pair_valid_e1),
        .samples_e1    (samples_e1),
        .ctx0_e1       (ctx0_e1),
        .ctx1_e1       (ctx1_e1),
        .set_e1        (set_e1),
        .fifo_overflow (fifo_overflow),
        .fifo_underflow(fifo_underflow),
        .fifo_level    (fifo_level),
        .dly_valid     (dly_valid),
        .dly_samples   (dly_samples),
        .dly_neighbor  (dly_neighbor),
        .dly_set       (dly_set),
        .dly_misaligned(dly_misaligned)
    );

    always #(HALF_PERIOD) clk = ~clk;

    // Reference model, one step per det_clk edge
    int          edge_index = 0;
    int          access_edge = -1;
    logic [11:0] access_addr;
    logic        access_write;
    logic [31:0] access_data;

    logic [3:0]  model_words [FIFO_DEPTH];
    int          model_head = 0;
    int          model_level = 0;
    bit          model_overflow = 0;
    bit          model_underflow = 0;
    bit          model_align_lost = 0;
    bit          model_lms_en = 0;
    logic [1:0]  model_set = '0;
    logic [5:0]  model_weight = '0;
    logic [3:0]  model_last_word = '0;
    bit          model_pair = 0;
    logic [15:0] model_samples = '0;
    bit          model_word_valid = 0;
    logic [3:0]  model_word = '0;
    int          model_ready_edge = 0;
    bit          model_started = 0;
    bit          acting;
    bit          flushing;
    bit          underflow_now;
    bit          overflow_now;

    always @(posedge clk) begin
        edge_index++;
        acting = access_edge == edge_index;

        if (rst) begin
            model_head = 0;
            model_level = 0;
            model_overflow = 0;
            model_underflow = 0;
            model_align_lost = 0;
            model_lms_en = 0;
            model_set = '0;
            model_weight = '0;
            model_last_word = '0;
            model_pair = 0;
            model_word_valid = 0;
            model_ready_edge = edge_index + READY_DELAY;
            model_started = 1;
        end else begin
            flushing = acting && access_write && access_addr == CTRL && access_data[1];
            underflow_now = 0;
            overflow_now = 0;

            // Pair read, then the word that enters
            if (model_pair) begin
                if (model_level > 0) begin
                    model_last_word = model_words[model_head];
                    model_head = (model_head + 1) % FIFO_DEPTH;
                    model_level--;
                end else begin
                    model_last_word = '0;
                    underflow_now = 1;
                end
            end

            if (flushing) begin
                model_level = 0;
            end else if (model_word_valid) begin
                if (model_level == FIFO_DEPTH) begin
                    overflow_now = 1;
                end else begin
                    model_words[(model_head + model_level) % FIFO_DEPTH] = model_word;
                    model_level++;
                end
            end

            // Register writes, judged with the flags before this edge
            if (acting && access_write) begin
                case (access_addr)
                    CTRL: model_lms_en = access_data[0] && !model_align_lost;
                    SET: model_set = access_data[1:0];
                    CAND_WEIGHT: model_weight = access_data[5:0];
                    STATUS: begin
                        if (access_data[0]) model_overflow = 0;
                        if (access_data[1]) model_underflow = 0;
                    end
                    default: ;
                endcase
            end

            // Errors of this edge win
            if (flushing) model_align_lost = 0;
            if (overflow_now) model_overflow = 1;
            if (underflow_now) model_underflow = 1;
            if (overflow_now || underflow_now) begin
                model_align_lost = 1;
                model_lms_en = 0;
            end

            model_pair = sample_valid;
            model_samples = sample_data;
            model_word_valid = neighbor_valid;
            model_word = neighbor_bits;
        end
    end

    // Edge-by-edge comparison
    logic [3:0]  expected_word;
    logic [3:0]  expected_ctx0;
    logic [3:0]  expected_ctx1;
    bit          expected_ready;

    always @(posedge clk) begin
        #(SETTLE);
        if (model_started) begin
            expected_ready = !rst && edge_index >= model_ready_edge;
            if (det_ready !== expected_ready) begin
                fail($sformatf("edge %0d: det_ready %b, expected %b", edge_index, det_ready, expected_ready));
            end
            if (lms_en !== model_lms_en) begin
                fail($sformatf("edge %0d: LMS_EN %b, expected %b", edge_index, lms_en, model_lms_en));
            end
            if (fifo_level !== 5'(model_level)) begin
                fail($sformatf("edge %0d: FIFO_LEVEL %0d, expected %0d", edge_index, fifo_level, model_level));
            end
            if (set_sel !== model_set || cand_weight !== model_weight) begin
                fail($sformatf("edge %0d: SET %0d and CAND_WEIGHT 0x%02h, expected %0d and 0x%02h",
                               edge_index, set_sel, cand_weight, model_set, model_weight));
            end
            if (pair_valid_e1 !== model_pair) begin
                fail($sformatf("edge %0d: pair valid %b, expected %b", edge_index, pair_valid_e1, model_pair));
            end else if (model_pair) begin
                expected_word = model_level > 0 ? model_words[model_head] : 4'd0;
                expected_ctx0 = {expected_word[0], expected_word[1], model_last_word[2], model_last_word[3]};
                expected_ctx1 = {expected_word[2], expected_word[3], expected_word[0], expected_word[1]};
                if (ctx0_e1 !== expected_ctx0 || ctx1_e1 !== expected_ctx1) begin
                    fail($sformatf("edge %0d: contexts %0d and %0d, expected %0d and %0d",
                                   edge_index, ctx0_e1, ctx1_e1, expected_ctx0, expected_ctx1));
                end
                if (samples_e1 !== model_samples || set_e1 !== model_set) begin
                    fail($sformatf("edge %0d: samples 0x%04h and set %0d, expected 0x%04h and %0d",
                                   edge_index, samples_e1, set_e1, model_samples, model_set));
                end
            end
        end
    end

    // Stream and handshake steps, each from one negedge to the next
    bit          busy = 0;
    logic [31:0] read_data;
    logic [3:0]  next_word = 4'd5;
    logic [15:0] next_samples = 16'h1357;

    task automatic step(input bit word_valid, input bit pair_valid);
        neighbor_valid = word_valid;
        neighbor_bits = next_word;
        sample_valid = pair_valid;
        sample_data = next_samples;
        if (word_valid) next_word = next_word + 4'd7;
        if (pair_valid) next_samples = next_samples * 16'd5 + 16'd1;
        @(negedge clk);
        neighbor_valid = 1'b0;
        sample_valid = 1'b0;

        if (req && ack) begin
            read_data = held_rdata;
            req = 1'b0;
        end else if (busy && !req && !ack) begin
            busy = 0;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) step(0, 0);
    endtask

    task automatic start_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        if (busy || !det_ready) begin
            fail($sformatf("edge %0d: bench started an access while busy or not ready", edge_index));
        end
        held_addr = address;
        held_write = write;
        held_wdata = data;
        req = 1'b1;
        busy = 1;
        access_edge = edge_index + ACT_DELAY;
        access_addr = address;
        access_write = write;
        access_data = data;
    endtask

    task automatic finish_access();
        int waited;
        waited = 0;
        while (busy && waited < ACCESS_TIMEOUT) begin
            step(0, 0);
            waited++;
        end
        if (busy) begin
            fail($sformatf("edge %0d: no acknowledge for the access to 0x%03h", edge_index, held_addr));
            req = 1'b0;
            busy = 0;
            idle(8);
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        start_access(1, address, data);
        finish_access();
    endtask

    task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
        read_data = 'x;
        start_access(0, address, 32'd0);
        finish_access();
        if (read_data !== expected) begin
            fail($sformatf("edge %0d: read 0x%08h from 0x%03h, expected 0x%08h", edge_index, read_data, address, expected));
        end
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!det_ready && waited < READY_TIMEOUT) begin
            step(0, 0);
            waited++;
        end
        if (!det_ready) begin
            fail($sformatf("edge %0d: det_ready never rose", edge_index));
        end
    endtask

    task automatic detector_reset();
        rst = 1'b1;
        idle(RESET_EDGES);
        rst = 1'b0;
        wait_ready();
        idle(2);
    endtask

    // Flush, clear the sticky bits and enable LMS again
    task automatic recover(input logic [31:0] status_bits);
        write_register(CTRL, 32'h2);
        write_register(STATUS, status_bits);
        write_register(CTRL, 32'h1);
        read_register(STATUS, 32'h0);
    endtask

    task automatic make_underflow();
        step(0, 1);
        idle(2);
    endtask

    initial begin
        for (int i = 0; i < RULES; i++) begin
            error_count[i] = 0;
        end
        @(negedge clk);
        detector_reset();

        // Register write edge
        rule = WRITE_EDGE;
        write_register(CTRL, 32'h1);
        read_register(CTRL, 32'h1);
        write_register(SET, 32'h2);
        write_register(CAND_WEIGHT, 32'h2A);
        read_register(SET, 32'h2);
        read_register(CAND_WEIGHT, 32'h2A);
        read_register(STATUS, 32'h0);

        // Overflow, flush, clear and enable again
        rule = OVERFLOW_FLUSH;
        repeat (FIFO_DEPTH) step(1, 0);
        step(1, 0);
        idle(2);
        read_register(STATUS, 32'h1005);
        write_register(CTRL, 32'h2);
        read_register(STATUS, 32'h0001);
        read_register(CTRL, 32'h0);
        write_register(STATUS, 32'h1);
        read_register(STATUS, 32'h0);
        write_register(CTRL, 32'h1);
        repeat (2) step(1, 0);
        repeat (6) step(1, 1);
        repeat (2) step(0, 1);
        idle(2);
        read_register(STATUS, 32'h0);

        // Overflow one edge before the flush edge
        repeat (FIFO_DEPTH) step(1, 0);
        start_access(1, CTRL, 32'h2);
        idle(1);
        step(1, 0);
        idle(1);
        step(1, 0);
        finish_access();
        read_register(STATUS, 32'h0101);
        recover(32'h1);

        // Underflow, flush, clear and enable again
        rule = UNDERFLOW_FLUSH;
        step(1, 0);
        repeat (3) step(1, 1);
        step(0, 1);
        make_underflow();
        read_register(STATUS, 32'h0006);
        read_register(CTRL, 32'h0);
        write_register(CTRL, 32'h2);
        read_register(STATUS, 32'h0002);
        write_register(STATUS, 32'h2);
        read_register(STATUS, 32'h0);
        write_register(CTRL, 32'h1);
        step(1, 0);
        repeat (4) step(1, 1);
        step(0, 1);
        idle(2);
        read_register(STATUS, 32'h0);

        // Underflow one edge after the flush edge
        start_access(1, CTRL, 32'h2);
        idle(3);
        step(0, 1);
        finish_access();
        read_register(STATUS, 32'h0006);
        recover(32'h2);

        // LMS_EN refused while ALIGN_LOST
        rule = LMS_REFUSED;
        make_underflow();
        write_register(CTRL, 32'h1);
        read_register(CTRL, 32'h0);
        write_register(STATUS, 32'h2);
        write_register(CTRL, 32'h1);
        read_register(STATUS, 32'h0004);
        read_register(CTRL, 32'h0);
        recover(32'h2);

        // A write acting on the edge before the error is taken
        start_access(1, CTRL, 32'h1);
        idle(3);
        step(0, 1);
        finish_access();
        read_register(STATUS, 32'h0006);
        read_register(CTRL, 32'h0);
        recover(32'h2);

        // A write acting on the edge after the error is refused
        write_register(CTRL, 32'h0);
        start_access(1, CTRL, 32'h1);
        idle(1);
        step(0, 1);
        finish_access();
        read_register(CTRL, 32'h0);
        recover(32'h2);

        // Flush and LMS_EN in one write, then LMS_EN alone
        rule = FLUSH_WITH_LMS;
        make_underflow();
        repeat (3) step(1, 0);
        write_register(CTRL, 32'h3);
        read_register(STATUS, 32'h0002);
        read_register(CTRL, 32'h0);
        write_register(CTRL, 32'h1);
        read_register(CTRL, 32'h1);
        write_register(STATUS, 32'h2);
        read_register(STATUS, 32'h0);

        // Underflow on the flush edge, with a word entering on it
        rule = ERROR_ON_FLUSH;
        start_access(1, CTRL, 32'h3);
        idle(2);
        step(1, 1);
        finish_access();
        read_register(STATUS, 32'h0006);
        write_register(CTRL, 32'h1);
        read_register(CTRL, 32'h0);
        recover(32'h2);

        // Underflow on the edge before the flush edge
        start_access(1, CTRL, 32'h2);
        idle(1);
        step(0, 1);
        finish_access();
        read_register(STATUS, 32'h0002);
        recover(32'h2);

        // LMS_EN write on the edge of an underflow
        rule = CTRL_ON_ERROR;
        write_register(CTRL, 32'h0);
        start_access(1, CTRL, 32'h1);
        idle(2);
        step(0, 1);
        finish_access();
        read_register(STATUS, 32'h0006);
        read_register(CTRL, 32'h0);
        recover(32'h2);

        // Sticky bit cleared on the edge of a new underflow
        rule = STATUS_ON_ERROR;
        make_underflow();
        write_register(CTRL, 32'h2);
        read_register(STATUS, 32'h0002);
        start_access(1, STATUS, 32'h2);
        idle(2);
        step(0, 1);
        finish_access();
        read_register(STATUS, 32'h0006);
        recover(32'h2);

        repeat (FIFO_DEPTH) step(1, 0);
        start_access(1, STATUS, 32'h1);
        idle(2);
        step(1, 0);
        finish_access();
        read_register(STATUS, 32'h1005);
        recover(32'h1);

        // A pair and a word on the flush edge, FIFO partly filled
        rule = TRAFFIC_ON_FLUSH;
        repeat (3) step(1, 0);
        start_access(1, CTRL, 32'h3);
        idle(2);
        step(1, 1);
        step(1, 0);
        step(0, 1);
        finish_access();
        idle(2);
        read_register(STATUS, 32'h0);
        read_register(CTRL, 32'h1);

        // A word on the flush edge of a full FIFO
        repeat (FIFO_DEPTH) step(1, 0);
        start_access(1, CTRL, 32'h3);
        idle(2);
        step(1, 0);
        finish_access();
        read_register(STATUS, 32'h0);
        read_register(CTRL, 32'h1);

        // A word and a pair on the flush edge of a full FIFO, a word after it
        repeat (FIFO_DEPTH) step(1, 0);
        start_access(1, CTRL, 32'h3);
        idle(2);
        step(1, 1);
        step(1, 0);
        finish_access();
        read_register(STATUS, 32'h0100);
        read_register(CTRL, 32'h1);
        step(0, 1);
        idle(2);
        read_register(STATUS, 32'h0);

        // FIFO_LEVEL after a flush, and the next pair finds the FIFO empty
        rule = LEVEL_AFTER_FLUSH;
        repeat (5) step(1, 0);
        read_register(STATUS, 32'h0500);
        write_register(CTRL, 32'h3);
        read_register(STATUS, 32'h0);
        step(1, 0);
        read_register(STATUS, 32'h0100);
        write_register(CTRL, 32'h3);
        read_register(STATUS, 32'h0);
        make_underflow();
        read_register(STATUS, 32'h0006);
        recover(32'h2);

        // Neighbor history, SET and CAND_WEIGHT across a flush
        rule = FLUSH_KEEPS;
        step(1, 0);
        repeat (3) step(1, 1);
        repeat (2) step(1, 0);
        write_register(CTRL, 32'h3);
        read_register(SET, 32'h2);
        read_register(CAND_WEIGHT, 32'h2A);
        repeat (2) step(1, 0);
        repeat (3) step(1, 1);
        step(0, 1);
        step(0, 1);
        idle(2);
        read_register(STATUS, 32'h0);

        // Detector reset with ALIGN_LOST, sticky bits and words held
        rule = DETECTOR_RESET;
        make_underflow();
        repeat (FIFO_DEPTH + 1) step(1, 0);
        step(0, 1);
        repeat (4) step(1, 1);
        idle(2);
        read_register(STATUS, 32'h0F07);
        detector_reset();
        read_register(STATUS, 32'h0);
        read_register(CTRL, 32'h0);
        read_register(SET, 32'h0);
        read_register(CAND_WEIGHT, 32'h0);
        write_register(CTRL, 32'h1);
        read_register(CTRL, 32'h1);
        step(1, 0);
        repeat (3) step(1, 1);
        step(0, 1);
        idle(2);
        read_register(STATUS, 32'h0);

        report();
        $finish;
    end

    // Verdict
    task automatic report();
        int failed;
        string names;
        failed = 0;
        names = "";
        for (int i = 0; i < RULES; i++) begin
            if (error_count[i] == 0) begin
                $display("%s: PASS", rule_name[i]);
            end else begin
                $display("%s: FAIL (%0d mismatches, first at %s)", rule_name[i], error_count[i], first_error[i]);
                if (failed > 0) begin
                    names = {names, ", "};
                end
                names = {names, rule_name[i]};
                failed++;
            end
        end
        if (failed == 0) begin
            $display("fifo flush unit: PASS");
        end else begin
            $display("fifo flush unit: FAIL (%0d of %0d rules: %s)", failed, RULES, names);
        end
    endtask

    initial begin
        #(100us);
        $display("fifo flush unit: FAIL (the bench did not finish)");
        $finish;
    end

endmodule
